#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

NETS = ("VDD", "VSS")
LAYERS = ("rails", "bars", "M5", "M6", "M7", "M8", "M9")
VERTICAL = {"M5", "M7", "M9"}

# sign-off reads M8 and M9 at 0.401 ohm a square, not at the extraction
# rules' 0.34 and 0.36, because the platform's database gives them none
UPPER_SHEET_OHMS = {"M8": 0.401, "M9": 0.401}

# via arrays of the grid: cut pitch in x and y (um) and layer of the cut
CUT_PITCH = {
    ("M5", "M6"): ("V5", 0.058, 0.066),
    ("M6", "M7"): ("V6", 0.078, 0.078),
    ("M7", "M8"): ("V7", 0.078, 0.078),
    ("M8", "M9"): ("V8", 0.114, 0.114),
}

# cell rails: M1 and M2 followpins of each net every 0.54 um, joined to M5 by
# a stack of one cut each on V2, V3 and V4
RAIL_WIDTH = 0.018
RAIL_PITCH = 0.54
MACRO_HALO = 1.0
SAMPLES = 10
JOINED_SIEMENS = 1000.0

M8_MAX_WIDTH = 2.0
WIDE_WIDTH = 1.0
WIDE_SPACING = 1.0

# M8 "even": width, spacing, pitch of one VSS/VDD pair, offset from the core
# M9 "band": straps of each net centred on each of its bump columns
MESHES = {
    "old": {
        "M8": {"kind": "pairs", "width": 1.6, "shift": 4.0},
        "M9": {"kind": "pairs", "width": 1.6, "shift": 4.0},
    },
    "new": {
        "M8": {"kind": "even", "width": 1.6, "spacing": 2.4, "pitch": 8.0, "offset": 2.0},
        "M9": {"kind": "band", "width": 1.6, "pitch": 6.4, "count": 3},
    },
    "m8-wide": {
        "M8": {"kind": "even", "width": 2.0, "spacing": 1.0, "pitch": 6.0, "offset": 2.0},
        "M9": {"kind": "band", "width": 1.6, "pitch": 6.4, "count": 3},
    },
    "m9-wide": {
        "M8": {"kind": "even", "width": 1.6, "spacing": 2.4, "pitch": 8.0, "offset": 2.0},
        "M9": {"kind": "band", "width": 2.0, "pitch": 6.4, "count": 3},
    },
    "wide": {
        "M8": {"kind": "even", "width": 2.0, "spacing": 1.0, "pitch": 6.0, "offset": 2.0},
        "M9": {"kind": "band", "width": 2.0, "pitch": 6.4, "count": 3},
    },
}


class InputError(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input file {path}")
    return path


def read_make_variables(path):
    values = {}
    for line in require(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def make_number(values, name, path, count=1):
    if name not in values:
        raise InputError(f"{path}: no {name}")
    try:
        numbers = [float(field) for field in values[name].split()]
    except ValueError:
        raise InputError(f"{path}: {name} is not a number list: {values[name]!r}") from None
    if len(numbers) != count:
        raise InputError(f"{path}: {name} needs {count} numbers, has {values[name]!r}")
    return numbers if count > 1 else numbers[0]


def read_low_stripes(path):
    stripes = {}
    pattern = re.compile(r"add_pdn_stripe\s+-grid\s+core\s+-layer\s+(M[567])\s+-width\s+([\d.]+)"
                         r"\s+-spacing\s+([\d.]+)\s+-pitch\s+([\d.]+)\s+-offset\s+([\d.]+)")
    for line in require(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            width, spacing, pitch, offset = (float(value) for value in match.groups()[1:])
            stripes[match.group(1)] = {"width": width, "spacing": spacing, "pitch": pitch, "offset": offset}
    for layer in ("M5", "M6", "M7"):
        if layer not in stripes:
            raise InputError(f"{path}: no {layer} stripe of the core grid")
    return stripes


def read_layer_rc(path):
    layers = {}
    vias = {}
    for line in require(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+([\d.Ee+-]+)", line)
        if match:
            target = layers if match.group(1) == "layer" else vias
            target[match.group(2)] = float(match.group(3)) * 1000.0
    for name in ("M1", "M2", "M4", "M5", "M6", "M7"):
        if name not in layers:
            raise InputError(f"{path}: no resistance for {name}")
    for name in ("V2", "V3", "V4", "V5", "V6", "V7", "V8"):
        if name not in vias:
            raise InputError(f"{path}: no resistance for {name}")
    return layers, vias


def read_lef_widths(path):
    widths = {}
    layer = None
    for line in require(path).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"\s*END\s+", line):
            layer = None
    for name in ("M1", "M2", "M4", "M5", "M6", "M7"):
        if name not in widths:
            raise InputError(f"{path}: no width for {name}")
    return widths


def read_macro_lef(path, net):
    text = require(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pin = re.search(rf"PIN\s+{net}\b(.*?)END\s+{net}\b", text, re.S)
    if not size or not pin:
        raise InputError(f"{path}: no SIZE or no {net} pin")
    bars = [tuple(float(value) for value in rect)
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(1))]
    if "LAYER M4" not in pin.group(1) or len(bars) < 2:
        raise InputError(f"{path}: {net} has no M4 bars")
    width, height = float(size.group(1)), float(size.group(2))
    thickness = np.mean([top - bottom for _, bottom, _, top in bars])
    return {"size": (width, height), "bar_width": thickness, "bar_pitch": height / len(bars)}


def read_macros(path):
    macros = []
    for line in require(path).read_text().splitlines():
        match = re.search(r"FLW-0912\]\s+(\S+)\s+(\S+)\s+at\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            if "u_descriptor_store" in name:
                master = "fakeram_256x64"
            elif "u_payload_buffer" in name:
                master = "fakeram_256x128"
            else:
                raise InputError(f"{path}: macro {name} is neither a payload nor a descriptor macro")
            macros.append({"name": name, "master": master, "x": float(match.group(3)), "y": float(match.group(4))})
    if not macros:
        raise InputError(f"{path}: no FLW-0912 macro placement lines")
    return macros


def read_limits(path):
    with require(path).open("rb") as handle:
        limits = tomllib.load(handle)
    try:
        return limits["limits"]["ir_drop_pct"], limits["power"]["macro_mw"]
    except KeyError as missing:
        raise InputError(f"{path}: no {missing}") from None


def read_feeds(path):
    with require(path).open("rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if net not in sources:
            raise InputError(f"{path}: no power.sources.{net}")
    return {net: sorted((round(x, 3), round(y, 3)) for _, x, y in sources[net]) for net in NETS}


class Floorplan:
    def __init__(self, root, floorplan_log):
        config = root / "flow/config.mk"
        values = read_make_variables(config)
        self.die = make_number(values, "DIE_AREA", config, 4)
        self.core = make_number(values, "CORE_AREA", config, 4)
        keepout = make_number(values, "KEEPOUT_SIZE", config)
        self.keepout = (self.die[2] - keepout, self.die[3] - keepout, self.die[2], self.die[3])
        self.bump_pitch = make_number(values, "BUMP_PITCH", config)
        self.bump_first = {"VDD": make_number(values, "BUMP_VDD_FIRST", config),
                           "VSS": make_number(values, "BUMP_VSS_FIRST", config)}
        self.pad = make_number(values, "BUMP_PAD", config)
        self.low_stripes = read_low_stripes(root / "flow/pdn.tcl")
        self.macros = read_macros(floorplan_log)

    def bumps(self, net):
        half = self.pad / 2
        first = self.bump_first[net]
        found = []
        x = first
        while x + half <= self.die[2]:
            y = first
            while y + half <= self.die[3]:
                if not (x + half > self.keepout[0] and y + half > self.keepout[1]):
                    found.append((x, y))
                y += self.bump_pitch
            x += self.bump_pitch
        return found


def clip_keepout(rect, keepout):
    x0, y0, x1, y1 = rect
    kx0, ky0, kx1, ky1 = keepout
    if x1 <= kx0 or x0 >= kx1 or y1 <= ky0 or y0 >= ky1:
        return [rect]
    pieces = []
    if x1 - x0 < y1 - y0:
        if y0 < ky0:
            pieces.append((x0, y0, x1, ky0))
    elif x0 < kx0:
        pieces.append((x0, y0, kx0, y1))
    return pieces


def periodic_straps(layer, width, pitch, first_centre, floorplan):
    cx0, cy0, cx1, cy1 = floorplan.core
    straps = []
    centre = first_centre
    limit = cx1 if layer in VERTICAL else cy1
    while centre + width / 2 <= limit + 1e-9:
        if layer in VERTICAL:
            rect = (centre - width / 2, cy0, centre + width / 2, cy1)
        else:
            rect = (cx0, centre - width / 2, cx1, centre + width / 2)
        straps.extend(clip_keepout(rect, floorplan.keepout))
        centre += pitch
    return straps


def strap_centres(layer, spec, net, floorplan):
    origin = floorplan.core[0] if layer in VERTICAL else floorplan.core[1]
    first = floorplan.bump_first[net]
    if spec["kind"] == "pairs":
        return [(first + side * spec["shift"], floorplan.bump_pitch) for side in (-1, 1)]
    if spec["kind"] == "band":
        count = spec["count"]
        return [(first + (index - (count - 1) / 2) * spec["pitch"], floorplan.bump_pitch) for index in range(count)]
    if spec["kind"] == "even":
        # pdngen lays a stripe pair ground first, as the built M5 and M7 show
        step = 0.0 if net == "VSS" else spec["width"] + spec["spacing"]
        return [(origin + spec["offset"] + step, spec["pitch"])]
    raise ValueError(spec["kind"])


def mesh_straps(mesh, net, floorplan):
    straps = {}
    for layer, stripe in floorplan.low_stripes.items():
        origin = floorplan.core[0] if layer in VERTICAL else floorplan.core[1]
        step = 0.0 if net == "VSS" else stripe["width"] + stripe["spacing"]
        straps[layer] = periodic_straps(layer, stripe["width"], stripe["pitch"], origin + stripe["offset"] + step,
                                        floorplan)
    for layer in ("M8", "M9"):
        spec = MESHES[mesh][layer]
        straps[layer] = []
        for centre, pitch in strap_centres(layer, spec, net, floorplan):
            origin = floorplan.core[0] if layer in VERTICAL else floorplan.core[1]
            while centre - spec["width"] / 2 < origin:
                centre += pitch
            straps[layer].extend(periodic_straps(layer, spec["width"], pitch, centre, floorplan))
    return straps


def check_rules(mesh, floorplan):
    problems = []
    both = {net: mesh_straps(mesh, net, floorplan) for net in NETS}
    for layer in ("M8", "M9"):
        width = MESHES[mesh][layer]["width"]
        if layer == "M8" and width > M8_MAX_WIDTH:
            problems.append(f"M8 straps {width} um wide exceed MAXWIDTH {M8_MAX_WIDTH}")
        axis = (0, 2) if layer in VERTICAL else (1, 3)
        spans = sorted({(round(rect[axis[0]], 4), round(rect[axis[1]], 4)) for net in NETS for rect in both[net][layer]})
        for (low, high), (next_low, _) in zip(spans, spans[1:]):
            gap = next_low - high
            if width > WIDE_WIDTH and gap < WIDE_SPACING - 1e-6:
                problems.append(f"{layer} straps at {high:.3f} and {next_low:.3f} are {gap:.3f} um apart")
                break
    half = floorplan.pad / 2
    for pad_net in NETS:
        for x, y in floorplan.bumps(pad_net):
            for net in NETS:
                for x0, y0, x1, y1 in both[net]["M9"]:
                    if x1 <= x - half or x0 >= x + half or y1 <= y - half or y0 >= y + half:
                        continue
                    if net != pad_net:
                        problems.append(f"{net} M9 strap at x {x0:.2f}..{x1:.2f} under the {pad_net} pad at {x} {y}")
                    elif x0 < x - half - 1e-9 or x1 > x + half + 1e-9:
                        problems.append(f"{net} M9 strap at x {x0:.2f}..{x1:.2f} leaves its pad at {x} {y}")
    return problems


def feed_points(net, straps, floorplan):
    half = floorplan.pad / 2
    points = []
    for x, y in floorplan.bumps(net):
        fed = False
        for x0, y0, x1, y1 in straps:
            centre = (x0 + x1) / 2
            if centre < x - half or centre > x + half:
                continue
            for along in (y - half, y, y + half):
                if y0 <= along <= y1:
                    points.append((centre, along, x1 - x0))
                    fed = True
        if not fed:
            raise InputError(f"no {net} M9 strap under the bump at {x} {y}")
    return points


def overlap(low, high, cell, count):
    edges = np.arange(count + 1) * cell
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0.0, None)


class Grid:
    def __init__(self, floorplan, cell):
        self.cell = cell
        self.nx = int(math.ceil(floorplan.die[2] / cell - 1e-9))
        self.ny = int(math.ceil(floorplan.die[3] / cell - 1e-9))
        self.size = self.nx * self.ny

    def index(self, layer, rows, columns):
        return LAYERS.index(layer) * self.size + rows * self.nx + columns


def raster_layer(layer, rects, sheet, grid):
    # metal extent across the strap in each cell, and conductance along and
    # across the straps between neighbouring cells
    shape = (grid.ny, grid.nx)
    across = np.zeros(shape)
    along = np.zeros(shape)
    lateral = np.zeros(shape)
    area = np.zeros(shape)
    centres_x = (np.arange(grid.nx) + 0.5) * grid.cell
    centres_y = (np.arange(grid.ny) + 0.5) * grid.cell
    for x0, y0, x1, y1 in rects:
        ox = overlap(x0, x1, grid.cell, grid.nx)
        oy = overlap(y0, y1, grid.cell, grid.ny)
        area += np.outer(oy, ox)
        if layer in VERTICAL:
            width, length, spans = ox, oy, (centres_y >= y0) & (centres_y <= y1)
            run = spans[:-1] & spans[1:]
            along[:-1, :] += np.outer(run, width / (sheet * grid.cell))
            across += np.outer(length > 0, width)
            pair = (width[:-1] > 0) & (width[1:] > 0)
            distance = np.where(pair, (width[:-1] + width[1:]) / 2, 1.0)
            lateral[:, :-1] += np.outer(length, np.where(pair, 1.0 / (sheet * distance), 0.0))
        else:
            width, length, spans = oy, ox, (centres_x >= x0) & (centres_x <= x1)
            run = spans[:-1] & spans[1:]
            along[:, :-1] += np.outer(width / (sheet * grid.cell), run)
            across += np.outer(width, length > 0)
            pair = (width[:-1] > 0) & (width[1:] > 0)
            distance = np.where(pair, (width[:-1] + width[1:]) / 2, 1.0)
            lateral[:-1, :] += np.outer(np.where(pair, 1.0 / (sheet * distance), 0.0), length)
    return {"across": across, "along": along, "lateral": lateral, "area": area}


def region_samples(floorplan, macro_lefs, grid):
    step = grid.cell / SAMPLES
    xs = (np.arange(grid.nx * SAMPLES) + 0.5) * step
    ys = (np.arange(grid.ny * SAMPLES) + 0.5) * step
    px, py = np.meshgrid(xs, ys)
    cx0, cy0, cx1, cy1 = floorplan.core
    kx0, ky0, kx1, ky1 = floorplan.keepout
    logic = (px > cx0) & (px < cx1) & (py > cy0) & (py < cy1)
    logic &= ~((px > kx0) & (py > ky0))
    owner = np.full(px.shape, -1)
    for number, macro in enumerate(floorplan.macros):
        width, height = macro_lefs[macro["master"]]["size"]
        x0, y0 = macro["x"], macro["y"]
        inside = (px > x0) & (px < x0 + width) & (py > y0) & (py < y0 + height)
        owner[inside] = number
        logic &= ~((px > x0 - MACRO_HALO) & (px < x0 + width + MACRO_HALO)
                   & (py > y0 - MACRO_HALO) & (py < y0 + height + MACRO_HALO))
    return logic, owner, step * step


def block_sum(values):
    rows, columns = values.shape
    return values.reshape(rows // SAMPLES, SAMPLES, columns // SAMPLES, SAMPLES).sum(axis=(1, 3))


def macro_powers(floorplan, macro_lefs, macro_total_mw, macro_adders, split):
    if split == "area":
        areas = [np.prod(macro_lefs[macro["master"]]["size"]) for macro in floorplan.macros]
        return [macro_total_mw * area / sum(areas) for area in areas]
    # each macro's Liberty power is about the same, and sign-off adds the
    # limits' macro_mw of its master on top
    adders = []
    for macro in floorplan.macros:
        if macro["master"] not in macro_adders:
            raise InputError(f"limits: no macro_mw for {macro['master']}")
        adders.append(macro_adders[macro["master"]])
    liberty = (macro_total_mw - sum(adders)) / len(adders)
    if liberty < 0:
        raise InputError(f"macro power {macro_total_mw} mW is below the limits' macro_mw sum {sum(adders)} mW")
    return [liberty + adder for adder in adders]


def solve_net(mesh, net, setup):
    floorplan, grid, kit = setup["floorplan"], setup["grid"], setup["kit"]
    straps = mesh_straps(mesh, net, floorplan)
    shape = (grid.ny, grid.nx)
    rows, columns = np.indices(shape)
    edges_a, edges_b, conductance = [], [], []

    def connect(layer_a, layer_b, values, row_shift, column_shift):
        mask = values > 0
        r, c = np.nonzero(mask)
        edges_a.append(grid.index(layer_a, r, c))
        edges_b.append(grid.index(layer_b, r + row_shift, c + column_shift))
        conductance.append(values[mask])

    metal = {}
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        sheet = kit["sheet"][layer]
        metal[layer] = raster_layer(layer, straps[layer], sheet, grid)
        along, lateral = metal[layer]["along"], metal[layer]["lateral"]
        if layer in VERTICAL:
            connect(layer, layer, along[:-1, :], 1, 0)
            connect(layer, layer, lateral[:, :-1], 0, 1)
        else:
            connect(layer, layer, along[:, :-1], 0, 1)
            connect(layer, layer, lateral[:-1, :], 1, 0)

    for (lower, upper), (cut, pitch_x, pitch_y) in CUT_PITCH.items():
        vertical, horizontal = (lower, upper) if lower in VERTICAL else (upper, lower)
        crossing = metal[vertical]["across"] * metal[horizontal]["across"]
        crossing = np.where((metal[lower]["area"] > 0) & (metal[upper]["area"] > 0), crossing, 0.0)
        cuts = np.maximum(crossing / (pitch_x * pitch_y), np.where(crossing > 0, 1.0, 0.0))
        connect(lower, upper, cuts / kit["via"][cut], 0, 0)

    # cell rails and macro bars, joined to every M5 strap of the net that crosses them
    logic, owner, macro_current = setup["logic"], setup["owner"], setup["macro_current"]
    m5_fraction = metal["M5"]["across"] / floorplan.low_stripes["M5"]["width"]
    rail_step = (kit["rail_conductance"]) * np.ones(shape)
    rail_run = np.where(logic[:, :-1] & logic[:, 1:], rail_step[:, :-1], 0.0)
    connect("rails", "rails", rail_run, 0, 1)
    stack = grid.cell / RAIL_PITCH * m5_fraction / kit["rail_stack_ohms"]
    connect("rails", "M5", np.where(logic, stack, 0.0), 0, 0)

    bar_run = np.where((owner[:, :-1] >= 0) & (owner[:, :-1] == owner[:, 1:]), 1.0, 0.0)
    bar_conductance = np.zeros(shape)
    bar_stack = np.zeros(shape)
    for number, macro in enumerate(floorplan.macros):
        bars = setup["macro_lefs"][macro["master"]][net]
        mine = owner == number
        bar_conductance[mine] = bars["bar_width"] / kit["sheet"]["M4"] / bars["bar_pitch"]
        bar_stack[mine] = grid.cell / bars["bar_pitch"] / kit["via"]["V4"]
    connect("bars", "bars", bar_run * bar_conductance[:, :-1], 0, 1)
    connect("bars", "M5", np.where(owner >= 0, bar_stack * m5_fraction, 0.0), 0, 0)

    # sinks
    hubs = len(floorplan.macros)
    total = len(LAYERS) * grid.size + hubs
    current = np.zeros(total)
    current[grid.index("rails", rows, columns).ravel()] += setup["logic_amps"].ravel()
    if setup["joined"]:
        # sign-off's solver ties all pin shapes of an instance to one node, so
        # each macro's bars are joined there and its current enters there
        for number in range(hubs):
            r, c = np.nonzero(owner == number)
            edges_a.append(grid.index("bars", r, c))
            edges_b.append(np.full(r.size, len(LAYERS) * grid.size + number))
            conductance.append(np.full(r.size, JOINED_SIEMENS))
            current[len(LAYERS) * grid.size + number] = setup["macro_amps"][number]
    else:
        current[grid.index("bars", rows, columns).ravel()] += macro_current.ravel()

    # feeds
    fixed = np.zeros(total, dtype=bool)
    points = feed_points(net, straps["M9"], floorplan)
    m9_area = metal["M9"]["area"]
    for x, y, width in points:
        half = width / 2
        centres_x = (np.arange(grid.nx) + 0.5) * grid.cell
        centres_y = (np.arange(grid.ny) + 0.5) * grid.cell
        covered = np.outer(np.abs(centres_y - y) <= half, np.abs(centres_x - x) <= half) & (m9_area > 0)
        if not covered.any():
            covered[int(y // grid.cell), int(x // grid.cell)] = True
        fixed[grid.index("M9", rows[covered], columns[covered])] = True

    a = np.concatenate(edges_a)
    b = np.concatenate(edges_b)
    g = np.concatenate(conductance)
    used = np.zeros(total, dtype=bool)
    used[a] = True
    used[b] = True
    if (current[~used] > 0).any():
        raise InputError(f"{mesh} {net}: current drawn where no metal of the net is")
    fixed &= used
    number = np.full(total, -1)
    number[used] = np.arange(used.sum())
    count = int(used.sum())
    ia, ib = number[a], number[b]
    laplacian = coo_matrix((np.concatenate([g, g, -g, -g]),
                            (np.concatenate([ia, ib, ia, ib]), np.concatenate([ia, ib, ib, ia]))),
                           shape=(count, count)).tocsr()

    # every piece of metal that draws current must reach a feed
    pieces, label = connected_components(laplacian, directed=False)
    fed_pieces = np.unique(label[number[fixed]])
    drawn = np.unique(label[number[used & (current > 0)]])
    stranded = np.setdiff1d(drawn, fed_pieces)
    if stranded.size:
        raise InputError(f"{mesh} {net}: {stranded.size} pieces of the grid draw current and reach no feed")
    keep = np.isin(label, fed_pieces)
    free = keep & ~fixed[used]
    drop = np.zeros(count)
    system = laplacian[free][:, free]
    drop[free] = spsolve(system.tocsc(), current[used][free])

    volts = np.full(total, np.nan)
    volts[used] = drop
    layers = volts[:len(LAYERS) * grid.size].reshape(len(LAYERS), grid.ny, grid.nx)
    macros = layers[1].copy()
    if setup["joined"]:
        for number in range(hubs):
            macros[owner == number] = volts[len(LAYERS) * grid.size + number]
    cells = np.fmax(np.where(setup["logic_area"] > 0, layers[0], np.nan),
                    np.where(owner >= 0, macros, np.nan))
    worst = np.nanargmax(cells)
    row, column = np.unravel_index(worst, cells.shape)
    return {
        "map": cells,
        "worst_v": float(cells[row, column]),
        "worst_at": (float((column + 0.5) * grid.cell), float((row + 0.5) * grid.cell)),
        "points": points,
        "straps": straps,
        "layers": layers,
        "fed_current": float(current[used].sum()),
    }


def read_placed_power(folder, logic_area, cell):
    places = {}
    with require(Path(folder) / "ir/VSS.voltage.csv").open() as handle:
        for row in csv.DictReader(handle):
            places[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]))
    path = require(Path(folder) / "power/instances.tsv")
    watts = np.zeros(logic_area.shape)
    inside_rows, inside_columns = np.nonzero(logic_area > 0)
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                continue
            name = row["instance"].replace("\\", "")
            if name not in places:
                raise InputError(f"{path}: {name} has no place in the ir node list")
            x, y = places[name]
            line, column = min(int(y / cell), logic_area.shape[0] - 1), min(int(x / cell), logic_area.shape[1] - 1)
            if logic_area[line, column] <= 0:
                nearest = np.argmin((inside_rows - line) ** 2 + (inside_columns - column) ** 2)
                line, column = inside_rows[nearest], inside_columns[nearest]
            watts[line, column] += float(row["total_w"])
    if watts.sum() <= 0:
        raise InputError(f"{path}: no cell power")
    return watts


def compare_reference(result, net, reference, supply, grid):
    path = require(Path(reference) / f"ir/{net}.voltage.csv")
    xs, ys, drops = [], [], []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                raise InputError(f"{path}: unreadable line {row}") from None
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if net == "VDD" else volts)
    if not drops:
        raise InputError(f"{path}: no node voltages")
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    columns = np.clip((xs / grid.cell).astype(int), 0, grid.nx - 1)
    rows = np.clip((ys / grid.cell).astype(int), 0, grid.ny - 1)
    model = result["map"][rows, columns]
    good = ~np.isnan(model)
    error = model[good] - drops[good]
    worst = int(np.argmax(drops))
    return {
        "nodes": int(good.sum()),
        "signoff_worst_mv": 1000 * float(drops[worst]),
        "signoff_worst_at": (float(xs[worst]), float(ys[worst])),
        "model_at_signoff_worst_mv": 1000 * float(model[worst]) if good[worst] else None,
        "mean_error_mv": 1000 * float(error.mean()),
        "rms_error_mv": 1000 * float(np.sqrt((error ** 2).mean())),
        "correlation": float(np.corrcoef(model[good], drops[good])[0, 1]),
    }


def draw_map(result, mesh, net, setup, path, scale_mv):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    floorplan = setup["floorplan"]
    limit_mv = setup["limit_mv"]
    figure, axes = plt.subplots(figsize=(7.6, 6.6))
    image = axes.imshow(1000 * result["map"], origin="lower", cmap="inferno", vmin=0, vmax=scale_mv,
                        extent=(0, setup["grid"].nx * setup["grid"].cell, 0, setup["grid"].ny * setup["grid"].cell),
                        interpolation="nearest")
    axes.contour((np.arange(setup["grid"].nx) + 0.5) * setup["grid"].cell,
                 (np.arange(setup["grid"].ny) + 0.5) * setup["grid"].cell,
                 np.nan_to_num(1000 * result["map"]), levels=[limit_mv], colors="cyan", linewidths=0.8)
    for x0, y0, x1, y1 in result["straps"]["M9"]:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white", linewidth=0.2, alpha=0.5))
    for macro in floorplan.macros:
        width, height = setup["macro_lefs"][macro["master"]]["size"]
        axes.add_patch(Rectangle((macro["x"], macro["y"]), width, height, fill=False, edgecolor="white", linewidth=0.7))
    half = floorplan.pad / 2
    for x, y in floorplan.bumps(net):
        axes.add_patch(Rectangle((x - half, y - half), floorplan.pad, floorplan.pad, fill=False,
                                 edgecolor="lime", linewidth=1.0))
    kx0, ky0, kx1, ky1 = floorplan.keepout
    axes.add_patch(Rectangle((kx0, ky0), kx1 - kx0, ky1 - ky0, fill=False, edgecolor="red", hatch="//", linewidth=0.8))
    x, y = result["worst_at"]
    axes.plot([x], [y], marker="x", color="cyan", markersize=9, mew=2)
    worst_mv = 1000 * result["worst_v"]
    axes.set_title(f"{net}, mesh {mesh}: worst {worst_mv:.1f} mV ({100 * result['worst_v'] / setup['supply']:.2f}%) "
                   f"at ({x:.1f}, {y:.1f}) um", fontsize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_xlim(0, floorplan.die[2])
    axes.set_ylim(0, floorplan.die[3])
    bar = figure.colorbar(image, ax=axes, fraction=0.04)
    bar.set_label(f"static drop at cell rails and macro pins (mV), {limit_mv:.1f} mV limit in cyan")
    figure.text(0.01, 0.01, f"flow/drop_estimate.py --mesh {mesh}: {setup['grid'].cell:g} um grid model, "
                f"{setup['total_mw']:g} mW at {setup['supply']:g} V, cell power {setup['load']}\n"
                f"green: {net} pads, white: macros and {net} M9 straps, red: keep-out", fontsize=7)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(path, dpi=130, metadata={"Software": None})
    plt.close(figure)


def main():
    root = Path(__file__).resolve().parent.parent
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description="static drop estimate of the M8/M9 supply mesh")
    parser.add_argument("--mesh", default="old,new", help=f"comma list of {', '.join(MESHES)}, or all")
    parser.add_argument("--out", default=str(root / "build/h-drop"))
    parser.add_argument("--cell", type=float, default=1.0, help="grid cell in um")
    parser.add_argument("--total-mw", type=float, default=94.5)
    parser.add_argument("--macro-mw", type=float, default=57.9)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--macro-split", choices=("limits", "area"), default="limits",
                        help="limits: equal Liberty share plus the limits' macro_mw; area: by macro area")
    parser.add_argument("--macro-pins", choices=("joined", "bars"), default="joined",
                        help="joined: each macro's bars meet at one node, as in sign-off; bars: current spread over the bars")
    parser.add_argument("--floorplan-log",
                        default=str(root / "build/flow/logs/asap7/trowel_mrb/base/2_1_floorplan.log"))
    parser.add_argument("--platform", default=str(flow_home / "platforms/asap7"))
    parser.add_argument("--reference", help="a sign-off run folder of the old mesh, to compare the model with its ir check")
    parser.add_argument("--placed-power", action="store_true",
                        help="spread the cell power as placed in the --reference run, in place of evenly")
    parser.add_argument("--no-maps", action="store_true")
    arguments = parser.parse_args()

    meshes = list(MESHES) if arguments.mesh == "all" else arguments.mesh.split(",")
    for mesh in meshes:
        if mesh not in MESHES:
            parser.error(f"unknown mesh {mesh}; known: {', '.join(MESHES)}")
    if not 0.2 <= arguments.cell <= 2.0:
        parser.error("--cell must lie between 0.2 and 2.0 um")
    if arguments.placed_power and not arguments.reference:
        parser.error("--placed-power needs --reference")
    setup = build_setup(arguments, root)
    return run(arguments, meshes, setup)


def build_setup(arguments, root):
    platform = Path(arguments.platform)
    floorplan = Floorplan(root, arguments.floorplan_log)
    layer_ohms, via_ohms = read_layer_rc(platform / "setRC.tcl")
    widths = read_lef_widths(platform / "lef/asap7_tech_1x_201209.lef")
    limit_pct, macro_adders = read_limits(root / "signoff/trowel_mrb.limits.toml")
    built_feeds = read_feeds(root / "signoff/bumps.toml")
    macro_lefs = {}
    for master in sorted({macro["master"] for macro in floorplan.macros}):
        lef = platform / f"lef/{master}.lef"
        bars = {net: read_macro_lef(lef, net) for net in NETS}
        macro_lefs[master] = {"size": bars["VDD"]["size"], **bars}

    sheet = {name: layer_ohms[name] * widths[name] for name in ("M1", "M2", "M4", "M5", "M6", "M7")}
    sheet.update(UPPER_SHEET_OHMS)
    kit = {
        "sheet": sheet,
        "via": via_ohms,
        "rail_conductance": (RAIL_WIDTH / sheet["M1"] + RAIL_WIDTH / sheet["M2"]) / RAIL_PITCH,
        "rail_stack_ohms": via_ohms["V2"] + via_ohms["V3"] + via_ohms["V4"],
    }

    grid = Grid(floorplan, arguments.cell)
    logic_mw = arguments.total_mw - arguments.macro_mw
    logic, owner, sample_area = region_samples(floorplan, macro_lefs, grid)
    logic_area = block_sum(logic * sample_area)
    powers = macro_powers(floorplan, macro_lefs, arguments.macro_mw, macro_adders, arguments.macro_split)
    macro_current = np.zeros((grid.ny, grid.nx))
    macro_amps = []
    cell_owner = np.full((grid.ny, grid.nx), -1)
    share = np.zeros((grid.ny, grid.nx))
    for number, macro in enumerate(floorplan.macros):
        inside = block_sum((owner == number) * sample_area)
        density = powers[number] / 1000 / arguments.supply / inside.sum()
        macro_current += density * inside
        macro_amps.append(powers[number] / 1000 / arguments.supply)
        cell_owner = np.where(inside > share, number, cell_owner)
        share = np.maximum(share, inside)
    setup = {
        "floorplan": floorplan,
        "grid": grid,
        "kit": kit,
        "macro_lefs": macro_lefs,
        "logic": logic_area > 0,
        "logic_area": logic_area,
        "logic_amps": logic_mw / 1000 / arguments.supply * logic_area / logic_area.sum(),
        "owner": cell_owner,
        "macro_current": macro_current,
        "macro_amps": macro_amps,
        "joined": arguments.macro_pins == "joined",
        "supply": arguments.supply,
        "total_mw": arguments.total_mw,
        "limit_mv": 10 * limit_pct * arguments.supply,
        "limit_pct": limit_pct,
        "sheet": sheet,
        "powers": powers,
        "built_feeds": built_feeds,
    }
    setup["load"] = "spread evenly"
    if getattr(arguments, "placed_power", False):
        placed = read_placed_power(arguments.reference, logic_area, arguments.cell)
        setup["logic_amps"] = logic_mw / 1000 / arguments.supply * placed / placed.sum()
        setup["load"] = "as placed in the reference run"
    return setup


def run(arguments, meshes, setup):
    floorplan, grid, logic_area, powers = setup["floorplan"], setup["grid"], setup["logic_area"], setup["powers"]
    logic_mw = arguments.total_mw - arguments.macro_mw
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    load = setup["load"]
    summary = {
        "inputs": {
            "total_mw": arguments.total_mw,
            "macro_mw": arguments.macro_mw,
            "supply_v": arguments.supply,
            "cell_load": load,
            "macro_split": arguments.macro_split,
            "macro_pins": arguments.macro_pins,
            "macro_mw_each": {macro["name"]: round(power, 3) for macro, power in zip(floorplan.macros, powers)},
            "logic_area_um2": round(float(logic_area.sum()), 1),
            "cell_um": arguments.cell,
            "sheet_ohms": {name: round(value, 4) for name, value in setup["sheet"].items()},
            "limit_pct": setup["limit_pct"],
            "limit_mv": setup["limit_mv"],
        },
        "meshes": {},
    }
    heading = [f"cells {logic_mw:.1f} mW {load} over {logic_area.sum():.0f} um2, macros "
               + ", ".join(f"{power:.2f}" for power in powers) + f" mW ({arguments.macro_split}, {arguments.macro_pins}),"
               f" {arguments.cell:g} um cells"]
    failed = False
    rows = []
    for mesh in meshes:
        problems = check_rules(mesh, floorplan)
        if problems:
            print(f"{mesh}: breaks the mesh rules: " + "; ".join(problems[:4]))
            failed = True
            continue
        spec = MESHES[mesh]
        heading.append(f"{mesh}: " + ", ".join(
            f"{layer} {spec[layer]['kind']} {spec[layer]['width']} um" for layer in ("M8", "M9")) + ", rules met")
        summary["meshes"][mesh] = {"M8": spec["M8"], "M9": spec["M9"]}
        for net in NETS:
            result = solve_net(mesh, net, setup)
            if mesh == "new":
                points = sorted((round(x, 3), round(y, 3)) for x, y, _ in result["points"])
                if points != setup["built_feeds"][net]:
                    raise InputError(f"signoff/bumps.toml: the {net} feed points differ from the new mesh's")
            worst_mv = 1000 * result["worst_v"]
            entry = {
                "worst_mv": round(worst_mv, 2),
                "worst_pct": round(100 * result["worst_v"] / arguments.supply, 3),
                "worst_at_um": [round(value, 1) for value in result["worst_at"]],
                "mean_mv": round(1000 * float(np.nanmean(result["map"])), 2),
                "feed_points": len(result["points"]),
                "within_limit": bool(worst_mv <= setup["limit_mv"]),
            }
            if arguments.reference and mesh == "old":
                entry["reference"] = compare_reference(result, net, arguments.reference, arguments.supply, grid)
            summary["meshes"][mesh][net] = entry
            rows.append((mesh, net, entry))
            if not arguments.no_maps:
                draw_map(result, mesh, net, setup, out / f"{mesh}-{net}.png", max(25.0, 1.5 * setup["limit_mv"]))

    # the old mesh's shortfall against sign-off (local rail ends, placed load)
    # is added to every mesh, since the M8/M9 mesh does not change it
    gaps = {}
    for mesh, net, entry in rows:
        if "reference" in entry:
            gaps[net] = max(0.0, entry["reference"]["signoff_worst_mv"] - entry["worst_mv"])
    for mesh, net, entry in rows:
        if net in gaps:
            entry["with_old_gap_mv"] = round(entry["worst_mv"] + gaps[net], 2)

    lines = heading + [f"{'mesh':10} {'net':4} {'worst mV':>9} {'%':>6}  {'at (um)':>16}  {'mean mV':>8}"
                       f"  {'+old gap':>8}  limit {setup['limit_mv']:.1f} mV"]
    for mesh, net, entry in rows:
        x, y = entry["worst_at_um"]
        verdict = "" if entry["within_limit"] else "  over"
        gap = f"{entry['with_old_gap_mv']:8.2f}" if "with_old_gap_mv" in entry else f"{'-':>8}"
        lines.append(f"{mesh:10} {net:4} {entry['worst_mv']:9.2f} {entry['worst_pct']:6.2f}  ({x:6.1f}, {y:6.1f})"
                     f"  {entry['mean_mv']:8.2f}  {gap}{verdict}")
        reference = entry.get("reference")
        if reference:
            sx, sy = reference["signoff_worst_at"]
            there = reference["model_at_signoff_worst_mv"]
            there = "no cell node" if there is None else f"{there:.2f} mV"
            lines.append(f"{'':10} {'':4} sign-off worst {reference['signoff_worst_mv']:.2f} mV at ({sx:.1f}, {sy:.1f}),"
                         f" model there {there}; over {reference['nodes']}"
                         f" cell nodes mean error {reference['mean_error_mv']:+.2f} mV, rms {reference['rms_error_mv']:.2f}"
                         f" mV, correlation {reference['correlation']:.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (out / "drop.txt").write_text(text)
    (out / "drop.json").write_text(json.dumps(summary, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"drop_estimate: {error}", file=sys.stderr)
        sys.exit(2)
