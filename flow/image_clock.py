import argparse
import collections
import re

import matplotlib.colors as mcolors
from matplotlib.collections import LineCollection
from matplotlib.lines import Line2D

import image_data

GROUPS = [
    ("core0", "core group 0", "#1f77b4"),
    ("core1", "core group 1", "#ff7f0e"),
    ("core2", "core group 2", "#2ca02c"),
    ("core3", "core group 3", "#d62728"),
    ("ring0", "ring group 0", "#9467bd"),
    ("ring1", "ring group 1", "#8c564b"),
    ("ring2", "ring group 2", "#e377c2"),
    ("ring3", "ring group 3", "#17becf"),
    ("-", "ahead of the group muxes", "#000000"),
]
KINDS = [
    ("buffer", "clock buffer or inverter", "s", 9),
    ("load", "dummy load (clkload)", ".", 6),
    ("gate", "clock gate", "^", 30),
    ("mux", "group clock mux", "*", 160),
]

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--label", required=True)
arguments = parser.parse_args()

layout = image_data.read_layout(arguments.data)
names, masters, groups, boxes = image_data.read_cells(arguments.data)
colours = {key: colour for key, _, colour in GROUPS}
for group in set(groups) - {"."} - set(colours):
    image_data.fail(f"clock group {group} has no colour")

# clock cells by kind
mux = re.compile(r"g_group\[\d+\]\.u_(core|ring)_mux\.u_cell$")
marks = collections.defaultdict(list)
sram_buffers = []
for name, master, group, box in zip(names, masters, groups, boxes):
    if group == ".":
        continue
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if mux.match(name):
        kind = "mux"
    elif master.startswith("ICG"):
        kind = "gate"
    elif name.startswith("clkload"):
        kind = "load"
    else:
        kind = "buffer"
    marks[kind, group].append(centre)
    number = re.fullmatch(r"sram_clock_buffer_(\d+)", name)
    if number:
        sram_buffers.append((int(number.group(1)), centre))
if not sram_buffers:
    image_data.fail("no sram_clock_buffer_N in the database")

# routed clock wires as centre lines
lines = collections.defaultdict(list)
length = collections.Counter()
with open(image_data.data_file(arguments.data, "clock_wires.txt")) as wires:
    for number, line in enumerate(wires, 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in colours:
            image_data.fail(f"clock_wires.txt line {number} not understood: {line.strip()}")
        x0, y0, x1, y1 = map(float, fields[3:])
        if x1 - x0 > y1 - y0:
            segment = ((x0, (y0 + y1) / 2), (x1, (y0 + y1) / 2))
        else:
            segment = (((x0 + x1) / 2, y0), ((x0 + x1) / 2, y1))
        lines[fields[1]].append(segment)
        length[fields[1]] += max(x1 - x0, y1 - y0)

# faint layout
fig, axes, pixels = image_data.figure(layout, legend_width=3.0)
image = image_data.raster(layout, pixels, boxes, [mcolors.to_rgb("#e4e4e4")] * len(boxes))
image_data.show_raster(axes, layout, image)
image_data.draw_frame(axes, layout, macro_fill="#fafafa", edge="#909090")

for key, _, colour in GROUPS:
    if lines[key]:
        axes.add_collection(LineCollection(lines[key], colors=colour, linewidths=0.6, zorder=7))
for kind, _, marker, size in KINDS:
    for key, _, colour in GROUPS:
        points = marks[kind, key]
        if points:
            edge = "black" if kind in ("gate", "mux") else "none"
            axes.scatter(*zip(*points), s=size, marker=marker, color=colour, edgecolors=edge,
                         linewidths=0.6, zorder=8)
for number, (x, y) in sorted(sram_buffers):
    axes.scatter([x], [y], s=90, marker="o", facecolors="none", edgecolors="black", linewidths=1.4, zorder=9)
    axes.annotate(str(number), (x, y), xytext=(-9 if number % 2 == 0 else 9, 6), textcoords="offset points",
                  ha="center", fontsize=8, fontweight="bold", zorder=9,
                  bbox={"facecolor": "white", "edgecolor": "none", "pad": 0.5, "alpha": 0.8})
axes.set_title(f"{arguments.label}: clock tree by group", fontsize=10)

handles = []
for key, text, colour in GROUPS:
    cells = sum(len(marks[kind, key]) for kind, _, _, _ in KINDS)
    if cells or length[key]:
        handles.append(Line2D([], [], color=colour, linewidth=2.5,
                              label=f"{text} ({cells:,} cell{'s' if cells != 1 else ''}, {length[key] / 1000:.2f} mm)"))
for kind, text, marker, size in KINDS:
    handles.append(Line2D([], [], linestyle="none", marker=marker, color="#606060",
                          markeredgecolor="black" if kind in ("gate", "mux") else "#606060",
                          markersize=max(4, size ** 0.5), label=text))
handles.append(Line2D([], [], linestyle="none", marker="o", markerfacecolor="none", markeredgecolor="black",
                      markeredgewidth=1.4, markersize=9, label="sram_clock_buffer_N, N beside it"))
fig.legend(handles=handles, loc="upper right", fontsize=7.5, frameon=False, title="clock group (cells, routed length)",
           title_fontsize=8.5, borderaxespad=1.2)
fig.text(1 - 2.9 / image_data.WIDTH, 0.06, "\n".join([
    "A net's group is that of the group clock mux",
    "found by walking up its drivers. A cell takes",
    "the group of the clock net that it drives, or",
    "for a dummy load of the net it loads. Wires",
    "are the routed clock nets, vias left out,",
    "or an L from driver to pin where unrouted.",
]), fontsize=7, va="bottom", ha="left")
image_data.save(fig, arguments.out)
for key, text, _ in GROUPS:
    cells = {kind: len(marks[kind, key]) for kind, _, _, _ in KINDS}
    print(f"{text:26s} {cells} {length[key]:9.1f} um")
