import argparse
import collections
import re

import matplotlib.colors as mcolors
from matplotlib.lines import Line2D
from matplotlib.patches import Patch

import image_data

UNITS = [
    ("ingress", "ingress", "#2ca02c", r"u_ingress\."),
    ("allocator", "line allocator and reference counts", "#17becf", r"u_(line_alloc|refcount)\."),
    ("completion", "completions", "#e377c2", r"u_completion\."),
    ("queues", "replica queues and fan-out scheduler", "#8c564b", r"(g_queue\[\d+\]|u_sched)\."),
    ("bank0", "bank 0 command and read registers", "#08306b", r"u_payload_buffer\.g_bank\[0\]\."),
    ("bank1", "bank 1 command and read registers", "#2171b5", r"u_payload_buffer\.g_bank\[1\]\."),
    ("bank2", "bank 2 command and read registers", "#6baed6", r"u_payload_buffer\.g_bank\[2\]\."),
    ("bank3", "bank 3 command and read registers", "#9ecae1", r"u_payload_buffer\.g_bank\[3\]\."),
    ("descriptor", "descriptor store registers", "#9467bd", r"u_descriptor_store\."),
    ("crossbar", "crossbar", "#ffd700", r"u_crossbar\."),
    ("egress0", "egress port 0", "#7f2704", r"g_egress\[0\]\."),
    ("egress1", "egress port 1", "#d94801", r"g_egress\[1\]\."),
    ("egress2", "egress port 2", "#fd8d3c", r"g_egress\[2\]\."),
    ("egress3", "egress port 3", "#e31a1c", r"g_egress\[3\]\."),
    ("ring", "ring node and CSR", "#bcbd22", r"u_(ring_node|csr)\."),
    ("clock", "clock tree, clock gates and muxes", "#707070",
     r"(g_group\[\d+\]|u_shift_clock)\.|clkbuf|clkload|sram_clock_buffer"),
    ("other", "reset synchronizers and unassigned", "#c8c8c8", r"u_\w+_sync\."),
]
MEMORY_UNITS = {"bank0", "bank1", "bank2", "bank3", "descriptor"}
EGRESS_UNITS = {"egress0", "egress1", "egress2", "egress3"}

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--label", required=True)
arguments = parser.parse_args()

layout = image_data.read_layout(arguments.data)
names, masters, groups, boxes = image_data.read_cells(arguments.data)
patterns = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]


def unit_by_name(name):
    for key, pattern in patterns:
        if pattern.match(name):
            return key
    return None


# signal graph, clock nets left out
fanin = collections.defaultdict(list)
fanout = collections.defaultdict(list)
with open(image_data.data_file(arguments.data, "nets.txt")) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) < 3 or fields[1] not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
            image_data.fail(f"nets.txt line {number} not understood: {line.strip()}")
        if fields[1] == "CLOCK" or fields[2] == "-":
            continue
        for sink in fields[3:]:
            fanin[sink].append(fields[2])
            fanout[fields[2]].append(sink)

# named cells and macros seed the units; everything else, repair buffers
# included, takes the unit of the nearest named cell it drives
unit = {}
for name in sorted(set(fanin) | set(fanout) | set(names)):
    key = unit_by_name(name)
    if key:
        unit[name] = key
seeds = set(unit)

queue = collections.deque(unit)
while queue:
    cell = queue.popleft()
    for driver in fanin[cell]:
        if driver not in unit:
            unit[driver] = unit[cell]
            queue.append(driver)
downstream = set(unit) - seeds

# the crossbar has no register of its own, so its cells are those fed by a
# bank or descriptor read register that end at an egress register
fed = set()
queue = collections.deque(name for name in seeds if unit[name] in MEMORY_UNITS)
while queue:
    cell = queue.popleft()
    for sink in fanout[cell]:
        if sink not in seeds and sink not in fed:
            fed.add(sink)
            queue.append(sink)
for name in fed:
    if unit.get(name) in EGRESS_UNITS:
        unit[name] = "crossbar"

# cells that drive no named cell (output ports, dangling) take the unit of
# the nearest named cell that drives them
queue = collections.deque(unit)
while queue:
    cell = queue.popleft()
    for sink in fanout[cell]:
        if sink not in unit:
            unit[sink] = unit[cell]
            queue.append(sink)
upstream = set(unit) - seeds - downstream

# clock tree cells stay neutral whatever their hierarchy
shown = []
sources = dict.fromkeys(("named", "assigned by the cell driven", "assigned by the driving cell", "unassigned"), 0)
for name, group in zip(names, groups):
    if group != ".":
        shown.append("clock")
        continue
    shown.append(unit.get(name, "other"))
    if name in seeds:
        sources["named"] += 1
    elif name in downstream:
        sources["assigned by the cell driven"] += 1
    elif name in upstream:
        sources["assigned by the driving cell"] += 1
    else:
        sources["unassigned"] += 1
counts = collections.Counter(shown)
for key in ("ingress", "queues", "crossbar", "egress0", "bank0"):
    if counts[key] == 0:
        image_data.fail(f"no cell assigned to {key}: the instance names do not match the unit patterns")

# picture
colours = {key: mcolors.to_rgb(colour) for key, _, colour, _ in UNITS}
order = sorted(range(len(names)), key=lambda index: shown[index] != "other" and shown[index] != "clock")
fig, axes, pixels = image_data.figure(layout, legend_width=3.4)
image = image_data.raster(layout, pixels, boxes[order], [colours[shown[index]] for index in order])
image_data.show_raster(axes, layout, image)
image_data.draw_frame(axes, layout, macro_fill="#f2f2f2")
axes.set_title(f"{arguments.label}: standard cells by unit", fontsize=10)

handles = [Patch(facecolor=colour, edgecolor="none", label=f"{text} ({counts[key]:,})")
           for key, text, colour, _ in UNITS]
handles.append(Patch(facecolor="#f2f2f2", edgecolor="black", label="SRAM macro"))
handles.append(Line2D([], [], color="red", linestyle="--", label="keep-out"))
fig.legend(handles=handles, loc="upper right", fontsize=7.5, frameon=False, title="unit (cells)",
           title_fontsize=8.5, borderaxespad=1.2)
note = "\n".join([
    "Cells named after their RTL hierarchy give the unit.",
    "Unnamed logic and repair buffers take the unit of",
    "the nearest named cell they drive, or failing that",
    "of the nearest one that drives them. The crossbar",
    "is the logic from the bank and descriptor read",
    "registers to the egress registers.",
    "",
    "Cells outside the clock tree:",
    *(f"{value:,} cells {key}" for key, value in sources.items()),
])
fig.text(1 - 3.3 / image_data.WIDTH, 0.06, note, fontsize=7, va="bottom", ha="left")
image_data.save(fig, arguments.out)
for key, text, _, _ in UNITS:
    print(f"{counts[key]:7d}  {text}")
for key, value in sources.items():
    print(f"{value:7d}  {key}")
