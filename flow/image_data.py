import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

# figure size: 1200 pixels across
DPI = 100
WIDTH = 12.0


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def data_file(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    return path


def read_layout(folder):
    layout = {"macros": []}
    with open(data_file(folder, "layout.txt")) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields[:1] == ["macro"] and len(fields) == 7:
                layout["macros"].append((fields[1], fields[2], *map(float, fields[3:])))
            elif fields[:1] in (["die"], ["core"], ["keepout"]) and len(fields) == 5:
                layout[fields[0]] = tuple(map(float, fields[1:]))
            else:
                fail(f"layout.txt line {number} not understood: {line.strip()}")
    for key in ("die", "core", "keepout"):
        if key not in layout:
            fail(f"layout.txt has no {key} line")
    if not layout["macros"]:
        fail("layout.txt lists no macro")
    return layout


def read_cells(folder):
    names, masters, groups, boxes = [], [], [], []
    with open(data_file(folder, "cells.txt")) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 7:
                fail(f"cells.txt line {number} not understood: {line.strip()}")
            names.append(fields[0])
            masters.append(fields[1])
            boxes.append([float(value) for value in fields[2:6]])
            groups.append(fields[6])
    return names, masters, groups, np.array(boxes)


# die axes at a fixed number of pixels per micron
def figure(layout, legend_width):
    x0, y0, x1, y1 = layout["die"]
    margin = 0.35
    die_width = WIDTH - legend_width - 2 * margin
    die_height = die_width * (y1 - y0) / (x1 - x0)
    height = die_height + 2 * margin + 0.3
    fig = plt.figure(figsize=(WIDTH, height), dpi=DPI)
    axes = fig.add_axes([margin / WIDTH, margin / height, die_width / WIDTH, die_height / height])
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=7)
    pixels = (int(round(die_width * DPI)), int(round(die_height * DPI)))
    return fig, axes, pixels


# each box paints every pixel it touches, later boxes on top
def raster(layout, pixels, boxes, colours, background=(1.0, 1.0, 1.0)):
    x0, y0, x1, y1 = layout["die"]
    width, height = pixels
    image = np.empty((height, width, 3))
    image[:] = background
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    left = np.clip(np.floor((boxes[:, 0] - x0) * scale_x).astype(int), 0, width - 1)
    right = np.clip(np.ceil((boxes[:, 2] - x0) * scale_x).astype(int), left + 1, width)
    bottom = np.clip(np.floor((boxes[:, 1] - y0) * scale_y).astype(int), 0, height - 1)
    top = np.clip(np.ceil((boxes[:, 3] - y0) * scale_y).astype(int), bottom + 1, height)
    for index in range(len(boxes)):
        image[height - top[index]:height - bottom[index], left[index]:right[index]] = colours[index]
    return image


def show_raster(axes, layout, image):
    x0, y0, x1, y1 = layout["die"]
    axes.imshow(image, extent=(x0, x1, y0, y1), interpolation="nearest", origin="upper", zorder=0)


def macro_label(name):
    parts = name.split(".")
    return parts[0] + "\n" + ".".join(parts[1:])


def draw_frame(axes, layout, macro_fill="none", names=True, edge="black", font=6.0):
    x0, y0, x1, y1 = layout["die"]
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=0.8, zorder=5))
    for name, master, mx0, my0, mx1, my1 in layout["macros"]:
        axes.add_patch(Rectangle((mx0, my0), mx1 - mx0, my1 - my0, facecolor=macro_fill, edgecolor=edge,
                                 linewidth=0.8, zorder=4))
        if names:
            axes.text((mx0 + mx1) / 2, (my0 + my1) / 2, macro_label(name), rotation=90, ha="center",
                      va="center", fontsize=font, zorder=6, linespacing=1.3)
    kx0, ky0, kx1, ky1 = layout["keepout"]
    axes.add_patch(Rectangle((kx0, ky0), kx1 - kx0, ky1 - ky0, fill=False, edgecolor="red", linewidth=1.2,
                             linestyle="--", hatch="//", zorder=5))
    axes.text((kx0 + kx1) / 2, (ky0 + ky1) / 2, "keep-out", ha="center", va="center", fontsize=7,
              color="red", zorder=6, bbox={"facecolor": "white", "edgecolor": "none", "pad": 1.0})


def save(fig, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    fig.savefig(path, dpi=DPI, metadata={"Description": f"written by flow/{os.path.basename(sys.argv[0])}"})
    plt.close(fig)
    print(f"wrote {path}")
