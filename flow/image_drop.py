import argparse
import csv
import math
import re
import tomllib

import matplotlib.pyplot as plt
import numpy as np
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle

import image_data

NETS = ("VDD", "VSS")
BIN = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True)
parser.add_argument("--ir", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--pad", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--label", required=True)
arguments = parser.parse_args()

layout = image_data.read_layout(arguments.data)
macros = {name: box for name, _, *box in layout["macros"]}
x0, y0, x1, y1 = layout["die"]


def supply(net):
    path = image_data.data_file(arguments.ir, f"{net}.log")
    with open(path) as log:
        text = log.read()
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.MULTILINE)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.MULTILINE)
    if not volts or not worst:
        image_data.fail(f"{path} has no supply voltage or worst-case drop line")
    return float(volts.group(1)), float(worst.group(1))


# worst drop in mV of each bin, and of each macro's own node
def drops(net, volts):
    columns = int(math.ceil((x1 - x0) / BIN))
    rows = int(math.ceil((y1 - y0) / BIN))
    grid = np.full((rows, columns), np.nan)
    macro_drop = {}
    path = image_data.data_file(arguments.ir, f"{net}.voltage.csv")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            image_data.fail(f"{path} has an unexpected header {header}")
        nodes = 0
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                image_data.fail(f"{path} line {number} not understood: {row}")
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            drop = 1000 * abs(voltage - volts)
            name = row[0].replace("\\", "")
            if name in macros:
                macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
                continue
            column = min(int((x - x0) / BIN), columns - 1)
            row_index = min(int((y - y0) / BIN), rows - 1)
            if not grid[row_index, column] >= drop:
                grid[row_index, column] = drop
            nodes += 1
    if nodes == 0:
        image_data.fail(f"{path} has no cell node")
    return grid, macro_drop, nodes


# feed points closer than a pad's width belong to one bump
def bumps(net):
    with open(arguments.bumps, "rb") as source:
        points = tomllib.load(source).get("power", {}).get("sources", {}).get(net)
    if not points:
        image_data.fail(f"{arguments.bumps} has no [power.sources] {net}")
    points = [(float(x), float(y)) for _, x, y in points]
    clusters = []
    for point in points:
        joined = [cluster for cluster in clusters
                  if any(math.dist(point, other) <= arguments.pad for other in cluster)]
        merged = [point]
        for cluster in joined:
            merged += cluster
            clusters.remove(cluster)
        clusters.append(merged)
    centres = [tuple(np.mean(cluster, axis=0)) for cluster in clusters]
    return sorted(centres), points


results = {}
for net in NETS:
    volts, worst = supply(net)
    grid, macro_drop, nodes = drops(net, volts)
    results[net] = (volts, worst, grid, macro_drop, nodes, *bumps(net))
top = max(np.nanmax(result[2]) for result in results.values())

# picture: one panel per net on a shared scale
height = 5.6
fig, panels = plt.subplots(1, 2, figsize=(image_data.WIDTH, height), dpi=image_data.DPI)
fig.subplots_adjust(left=0.04, right=0.9, bottom=0.12, top=0.9, wspace=0.12)
for axes, net in zip(panels, NETS):
    volts, worst, grid, macro_drop, nodes, centres, points = results[net]
    other = [net_name for net_name in NETS if net_name != net][0]
    shown = axes.imshow(grid, extent=(x0, x1, y0, y1), origin="lower", cmap="inferno", vmin=0, vmax=top,
                        interpolation="nearest", zorder=0)
    axes.set_facecolor("#d8d8d8")
    image_data.draw_frame(axes, layout, macro_fill="#ffffff", names=False, edge="#404040")
    for name, drop in macro_drop.items():
        mx0, my0, mx1, my1 = macros[name]
        axes.text((mx0 + mx1) / 2, (my0 + my1) / 2, f"{drop:.1f}", rotation=90, ha="center", va="center",
                  fontsize=6.5, zorder=9,
                  bbox={"facecolor": "white", "edgecolor": "none", "pad": 0.8})
    for x, y in results[other][5]:
        axes.add_patch(Rectangle((x - arguments.pad / 2, y - arguments.pad / 2), arguments.pad, arguments.pad,
                                 fill=False, edgecolor="#2b8cbe", linestyle=":", linewidth=0.9, zorder=7))
    for x, y in centres:
        axes.add_patch(Rectangle((x - arguments.pad / 2, y - arguments.pad / 2), arguments.pad, arguments.pad,
                                 fill=False, edgecolor="#00e5ff", linewidth=1.3, zorder=8))
    axes.scatter(*zip(*points), s=3, color="#00e5ff", zorder=8)
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=7)
    axes.set_title(f"{net}: worst cell node {np.nanmax(grid):.1f} mV (solver {1000 * worst:.1f} mV), "
                   f"{len(centres)} bumps", fontsize=9)
    print(f"{net}: supply {volts} V, {nodes} cell nodes, worst {np.nanmax(grid):.2f} mV, "
          f"mean of bins {np.nanmean(grid):.2f} mV, solver worst {1000 * worst:.2f} mV, {len(centres)} bumps")

bar = fig.add_axes([0.915, 0.2, 0.015, 0.65])
fig.colorbar(shown, cax=bar).set_label(f"static drop (mV), worst cell node in each {BIN:g} um bin", fontsize=8)
bar.tick_params(labelsize=7)
fig.suptitle(f"{arguments.label}: static IR drop", fontsize=10)
fig.legend(handles=[
    Line2D([], [], color="#00e5ff", linewidth=1.3, label="bump pad of the net shown, dots: feed points"),
    Line2D([], [], color="#2b8cbe", linestyle=":", linewidth=1.0, label="bump pad of the other net"),
    Line2D([], [], color="#404040", linewidth=1.0, label="SRAM macro, number: drop at its node (mV)"),
    Line2D([], [], color="red", linestyle="--", linewidth=1.0, label="keep-out"),
], loc="lower center", ncol=4, fontsize=7.5, frameon=False, bbox_to_anchor=(0.47, 0.035))
fig.text(0.47, 0.015, f"per-node voltages of sign-off's ir check, {arguments.ir}", ha="center",
         fontsize=7, color="#404040")
image_data.save(fig, arguments.out)
