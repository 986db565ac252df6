import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

WRITER = "flow/integration_tables.py (make integration-figures)"
CORNERS = (("slow", "SS"), ("fast", "FF"))

SIGNOFF_ITEMS = {
    "slack": ["setup/func/SS", "output_setup/func/SS", "hold/func/SS", "hold/func/TT", "hold/func/FF",
              "setup/shift/SS", "hold/shift/FF"],
    "clocks": ["port_skew/func/SS/core_clk", "port_skew/func/TT/core_clk", "port_skew/func/FF/core_clk",
               "port_skew/func/SS/ring_clk", "slew/func/TT"],
    "electrical": ["slew/func/SS", "slew/func/TT", "slew/func/FF"],
    "routing": ["rules"],
    "ir": ["drop/VDD", "drop/VSS"],
    "power": ["total"],
    "mutants": ["all"],
}
SIGNOFF_FIGURES = (
    ["clock_arrival_%s_func_%s_ns" % (clock, corner) for clock in ("core_clk", "ring_clk") for corner in ("SS", "FF")]
    + ["clock_arrival_%s_shift_%s_ns" % (clock, corner)
       for clock in ("shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3", "test_clk") for corner in ("SS", "FF")]
    + ["setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns",
       "clock_slew_ps", "power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv", "wire_length_um", "die_area_um2"]
)
SHIFT_SIGNOFF_ITEMS = {"power": ["total"], "ir": ["drop/VDD", "drop/VSS"]}
SHIFT_SIGNOFF_FIGURES = ["power_mw", "ir_drop_pct", "ir_drop_mv"]


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def shown_path(path):
    # a run's files are named from its repository's build folder, wherever
    # that checkout stood, so the tables name no machine path
    absolute = os.path.abspath(path)
    if "/build/" in absolute:
        return "build/" + absolute.split("/build/", 1)[1]
    relative = os.path.relpath(absolute)
    return path if relative.startswith("..") else relative


def read_lines(path):
    if not os.path.isfile(path):
        fail("missing input %s" % path)
    with open(path) as stream:
        return stream.read().split("\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value, digits=1):
    text = "%.*f" % (digits, value)
    whole, _, fraction = text.partition(".")
    sign = "-" if whole.startswith("-") else ""
    whole = whole.lstrip("-")
    if len(whole) > 4:
        whole = "{:,}".format(int(whole))
    return sign + whole + ("." + fraction if fraction else "")


def count(value):
    return "{:,}".format(value) if value >= 10000 else str(value)


def span(values, digits=3):
    low, high = min(values), max(values)
    if low == high:
        return "%.*f" % (digits, low)
    return "%.*f to %.*f" % (digits, low, digits, high)


def bus_key(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def indices(values):
    return ", ".join(str(value) for value in sorted(values)) or "none"


class Tables:
    def __init__(self, out, origin):
        self.out = out
        self.origin = origin
        self.order = []

    def write(self, name, title, header, rows, note=None):
        if not rows:
            fail("table %s has no rows" % name)
        lines = [".. written by %s" % WRITER, ".. from %s" % self.origin, "",
                 ".. list-table:: %s" % title, "   :header-rows: 1", ""]
        for row in [header] + rows:
            if len(row) != len(header):
                fail("table %s: row %s has %d cells, header %d" % (name, row, len(row), len(header)))
            for index, cell in enumerate(row):
                text = str(cell).replace("\n", " ")
                lines.append(("   * - " if index == 0 else "     - ") + text if text else
                             ("   * -" if index == 0 else "     -"))
        if note:
            lines += ["", note]
        with open(os.path.join(self.out, name + ".rst"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        self.order.append((name, title))


# inputs of the layout session
def read_layout(path):
    layout = {"macros": [], "pins": [], "supply": [], "straps": [], "wire": {}, "routed": {}}
    for number_, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("die", "core") and len(fields) == 2:
                layout[kind] = [float(value) for value in fields[1].split()]
            elif kind == "macro" and len(fields) == 6:
                layout["macros"].append({"name": fields[1], "master": fields[2], "orient": fields[3],
                                         "box": [float(value) for value in fields[4].split()],
                                         "obstructions": fields[5].split(",") if fields[5] else []})
            elif kind == "pin" and len(fields) == 8:
                layout["pins"].append({"name": fields[1], "direction": fields[2], "edge": fields[3],
                                       "layer": fields[4], "at": float(fields[5]), "width": float(fields[6]),
                                       "depth": float(fields[7])})
            elif kind == "supply" and len(fields) == 4:
                layout["supply"].append((fields[1], int(fields[2]), fields[3]))
            elif kind == "strap" and len(fields) == 7:
                layout["straps"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                                         float(fields[6])))
            elif kind == "wire" and len(fields) == 4:
                layout["wire"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "routed_nets" and len(fields) == 3:
                layout["routed"][fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            fail("%s line %d not understood: %s" % (path, number_, line))
    for key in ("die", "core"):
        if key not in layout:
            fail("%s has no %s line" % (path, key))
    for key in ("macros", "pins", "straps", "wire"):
        if not layout[key]:
            fail("%s has no %s lines" % (path, key))
    return layout


# the clock group report of flow/cts_report.tcl
def read_clock_report(path, corner):
    lines = read_lines(path)
    latency = {}
    clocks = set()
    spread = None
    port_mean = None
    slew = leaf = None
    clock = None
    for number_, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.match(r"^(\w+) latency \(ps\) by group: registers, mean, min, max, skew$", line)
        if match:
            clock = match.group(1)
            clocks.add(clock)
            continue
        match = re.match(r"^(\w+): no propagated arrival$", line)
        if match:
            clocks.add(match.group(1))
            clock = None
            continue
        match = re.match(r"^  (\w+),(\w+|-)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match and clock:
            if match.group(1) != corner:
                fail("%s line %d is for corner %s, the session loaded %s" % (path, number_, match.group(1), corner))
            latency[(clock, match.group(2))] = (int(match.group(3)),) + tuple(float(match.group(index))
                                                                             for index in range(4, 7))
            continue
        if re.match(r"^core_clk port registers against the mean, window [\d.]+ ps"
                    r"(: registers, min, mean, max, outside)?$", line):
            clock = None
            continue
        # the report by port interface: the corner's mean, then a row per
        # interface and one for all port registers, as offsets from that mean
        match = re.match(r"^  (\w+)\s+mean\s+(-?[\d.]+)$", line)
        if match:
            if match.group(1) != corner:
                fail("%s line %d is for corner %s, the session loaded %s" % (path, number_, match.group(1), corner))
            port_mean = float(match.group(2))
            continue
        match = re.match(r"^    (\w+)\s+(\d+)\s+([-+][\d.]+)\s+([-+][\d.]+)\s+([-+][\d.]+)\s+(\d+)$", line)
        if match and port_mean is not None:
            if match.group(1) == "all":
                spread = {"mean": port_mean, "registers": int(match.group(2)),
                          "early": float(match.group(3)), "late": float(match.group(5)),
                          "outside": int(match.group(6))}
            continue
        match = re.match(r"^  (\w+)\s+mean\s+(-?[\d.]+)\s+port registers\s+(\d+)\s+spread\s+([-+][\d.]+)\s+"
                         r"([-+][\d.]+)\s+outside (\d+)$", line)
        if match:
            spread = {"mean": float(match.group(2)), "registers": int(match.group(3)),
                      "early": float(match.group(4)), "late": float(match.group(5)),
                      "outside": int(match.group(6))}
            continue
        match = re.match(r"^longest leaf net (\S+), (\d+) registers over ([\d.]+) um \(half perimeter\)$", line)
        if match:
            leaf = (match.group(1).replace("\\", ""), int(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"^worst register clock-pin slew ([\d.]+) ps at (\S+)$", line)
        if match:
            slew = (float(match.group(1)), match.group(2))
            continue
        if re.match(r"^worst tree-pin slew [\d.]+ ps at \S+, \d+ of \d+ clock input pins over [\d.]+ ps$", line):
            continue
        fail("%s line %d not understood: %s" % (path, number_, line))
    for wanted in ("core_clk", "ring_clk", "shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"):
        if wanted not in clocks:
            fail("%s has no section for %s" % (path, wanted))
    if slew is None or leaf is None:
        fail("%s has no leaf net or clock-pin slew line" % path)
    return {"latency": latency, "spread": spread, "slew": slew, "leaf": leaf}


# the figures of flow/eco_timing.tcl
def read_slack_figures(path):
    figures = {}
    for number_, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        match = re.match(r"^([a-z ]+): (\S+)$", line)
        if not match:
            fail("%s line %d not understood: %s" % (path, number_, line))
        figures[match.group(1)] = match.group(2)
    for key in ("setup wns", "setup tns", "hold wns", "hold tns", "output setup wns", "slew misses"):
        if key not in figures:
            fail("%s has no '%s' line" % (path, key))
    return figures


# the extra figures of flow/integration_timing.tcl
def read_session(path):
    session = {"clock": {}, "reference": {}, "registers": {}, "latency": {}, "port_registers": [],
               "endpoints": {}, "ports": {}}
    for number_, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clock" and len(fields) == 5:
                session["clock"][fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif kind == "reference" and len(fields) == 3:
                match = re.search(r"-reference_pin (\S+)", fields[2])
                session["reference"][fields[1]] = match.group(1).strip("{}") if match else fields[2]
            elif kind == "registers" and len(fields) == 3:
                session["registers"][fields[1]] = int(fields[2])
            elif kind == "latency" and len(fields) == 7:
                session["latency"][(fields[1], fields[2])] = (int(fields[3]),) + tuple(float(value)
                                                                                     for value in fields[4:7])
            elif kind == "port_registers" and len(fields) == 11:
                registers = int(fields[4])
                session["port_registers"].append({
                    "interface": fields[1], "direction": fields[2], "clock": fields[3], "registers": registers,
                    "mean": float(fields[5]) if registers else None,
                    "window": float(fields[6]) if registers else None,
                    "early": float(fields[7]) if registers else None,
                    "late": float(fields[8]) if registers else None,
                    "outside": int(fields[9]) if registers else None, "latest": fields[10]})
            elif kind == "endpoints" and len(fields) == 5:
                session["endpoints"][fields[1]] = (fields[2], int(fields[3]), fields[4])
            elif kind == "ports" and len(fields) == 5:
                session["ports"][fields[1]] = (fields[2], int(fields[3]), fields[4])
            else:
                raise ValueError
        except ValueError:
            fail("%s line %d not understood: %s" % (path, number_, line))
    for key in ("clock", "registers", "endpoints", "ports"):
        if not session[key]:
            fail("%s has no %s lines" % (path, key))
    return session


# pass and miss lines of the reused checks
def read_check(path, name):
    lines = read_lines(path)
    results = []
    closing = None
    for number_, line in enumerate(lines, 1):
        match = re.match(r"^(ok|MISS)\s+(.*)$", line)
        if match:
            results.append(("pass" if match.group(1) == "ok" else "miss", match.group(2), number_))
        if re.match(r"^%s: " % name, line):
            closing = line
    if closing is None:
        fail("%s has no closing line of %s (the check did not finish)" % (path, name))
    if not results:
        fail("%s has no ok or MISS line" % path)
    return results, closing


def read_chains(path):
    chains = {}
    chain = None
    for number_, line in enumerate(read_lines(path), 1):
        match = re.match(r"^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+) out_parity ([01])\s*$",
                         line)
        if match:
            chain = int(match.group(1))
            chains[chain] = {"group": int(match.group(2)), "length": int(match.group(5)), "flops": 0,
                             "core": 0, "ring": 0, "latches": 0}
            continue
        match = re.match(r"^\s+(flop|latch) (\S+) (\S+) (core|ring) ([01]) ([01])\s*$", line)
        if match and chain is not None:
            element = chains[chain]
            if match.group(1) == "latch":
                element["latches"] += 1
            else:
                element["flops"] += 1
                element[match.group(4)] += 1
            continue
        if re.match(r"^\s*(#.*)?$", line):
            continue
        fail("%s line %d not understood: %s" % (path, number_, line))
    if not chains:
        fail("%s describes no chain" % path)
    for chain, element in chains.items():
        if element["flops"] != element["length"]:
            fail("%s: chain %d lists %d flops, length %d" % (path, chain, element["flops"], element["length"]))
    return chains


def netlist_ports(path):
    text = open(path).read() if os.path.isfile(path) else fail("missing input %s" % path)
    match = re.search(r"\bmodule\s+trowel_mrb\s*\((.*?)\);", text, re.S)
    if not match:
        fail("%s has no module trowel_mrb header" % path)
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text[match.end():],
                                   re.M):
        names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for index in range(min(low, high), max(low, high) + 1):
                    ports.add("%s[%d]" % (name, index))
            else:
                ports.add(name)
        if re.search(r"^\s*endmodule", text[match.end():declaration.start() + match.end()], re.M):
            break
    return ports


# report.json of a sign-off run, with the line of each copied text
class Signoff:
    def __init__(self, folder, odb_hash, label):
        self.path = os.path.join(folder, "report.json")
        lines = read_lines(self.path)
        try:
            self.report = json.loads("\n".join(lines))
        except ValueError as error:
            fail("%s is not JSON: %s" % (self.path, error))
        self.label = label
        hashes = [value for key, value in self.report.get("inputs", {}).items() if key.endswith("/6_final.odb")]
        if len(hashes) != 1:
            fail("%s names %d final databases among its inputs, want one" % (self.path, len(hashes)))
        if hashes[0] != odb_hash:
            fail("%s signed another layout (6_final.odb sha256 %s, the results hold %s)"
                 % (self.path, hashes[0][:12], odb_hash[:12]))
        self.item_lines = {}
        self.figure_lines = {}
        self.verdict_line = None
        check = None
        item = None
        for number_, line in enumerate(lines, 1):
            match = re.match(r'^  "(\w+)": \{$', line)
            if match:
                check = match.group(1)
                continue
            match = re.match(r'^ {5}"name": "(.*)",$', line)
            if match:
                item = match.group(1)
                continue
            if re.match(r'^ {5}"text": ', line) and check and item:
                self.item_lines[(check, item)] = number_
                continue
            match = re.match(r'^  "(\w+)": [-\d.eE+]+,?$', line)
            if match and check is None:
                self.figure_lines[match.group(1)] = number_
            if re.match(r'^ "verdict": "\w+",$', line):
                self.verdict_line = number_

    def source(self, number_):
        return "%s:%d" % (shown_path(self.path), number_)

    def item(self, check, name):
        checks = self.report.get("checks", {})
        if check not in checks:
            fail("%s has no check %s" % (self.path, check))
        for entry in checks[check].get("items", []):
            if entry.get("name") == name:
                if (check, name) not in self.item_lines:
                    fail("%s: the text of %s %s is not on a line of its own" % (self.path, check, name))
                return entry["status"], entry["text"], self.source(self.item_lines[(check, name)])
        fail("%s: check %s has no item %s" % (self.path, check, name))

    def figure(self, key):
        figures = self.report.get("figures", {})
        if key not in figures or figures[key] is None:
            fail("%s has no figure %s" % (self.path, key))
        if key not in self.figure_lines:
            fail("%s: figure %s is not on a line of its own" % (self.path, key))
        return figures[key], self.source(self.figure_lines[key])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--signoff-shift", default="")
    parser.add_argument("--handoff", default="")
    parser.add_argument("--handoff-logs", default="")
    arguments = parser.parse_args()

    results = arguments.results
    for name in ("6_final.odb", "6_final.spef", "6_final.v", "scan_chains.txt"):
        if not os.path.isfile(os.path.join(results, name)):
            fail("missing input %s" % os.path.join(results, name))
    odb = os.path.join(results, "6_final.odb")
    odb_hash = sha256(odb)
    os.makedirs(arguments.out, exist_ok=True)
    tables = Tables(arguments.out, "%s (6_final.odb sha256 %s)" % (shown_path(results), odb_hash))
    work = arguments.work
    reports = os.path.join(work, "reports")

    layout = read_layout(os.path.join(work, "layout.tsv"))
    sessions = {}
    groups = {}
    slack = {}
    for mode in ("func", "shift"):
        for corner, _ in CORNERS:
            sessions[mode, corner] = read_session(os.path.join(reports, "integration_%s_%s.txt" % (mode, corner)))
            groups[mode, corner] = read_clock_report(
                os.path.join(reports, "integration_clock_groups_%s_%s.rpt" % (mode, corner)), corner)
            slack[mode, corner] = read_slack_figures(
                os.path.join(reports, "mrb_eco_integration_%s_%s.figures" % (mode, corner)))
    floorplan, floorplan_closing = read_check(os.path.join(work, "check_floorplan.log"), "check_floorplan")
    cells, cells_closing = read_check(os.path.join(work, "check_cells.log"), "check_cells")
    chains = read_chains(os.path.join(results, "scan_chains.txt"))

    # outline
    die, core = layout["die"], layout["core"]
    keepout = (die[2] - arguments.keepout, die[3] - arguments.keepout, die[2], die[3])
    macros = sorted(layout["macros"], key=lambda macro: macro["box"][0])
    rows = [["block", "%.2f x %.2f" % (die[2] - die[0], die[3] - die[1])],
            ["die", "%.2f to %.2f by %.2f to %.2f" % (die[0], die[2], die[1], die[3])],
            ["core", "%.3f to %.3f by %.3f to %.3f" % (core[0], core[2], core[1], core[3])],
            ["keep-out", "%.2f to %.2f by %.2f to %.2f" % (keepout[0], keepout[2], keepout[1], keepout[3])],
            ["macro row", "%.3f to %.3f by %.3f to %.3f" % (
                min(macro["box"][0] for macro in macros), max(macro["box"][2] for macro in macros),
                min(macro["box"][1] for macro in macros), max(macro["box"][3] for macro in macros))]]
    # openings run from the die's edges, since pins may sit between the die
    # and the core edge (scan_in[0] at 0.78 um, the core edge at 1.08 um, in
    # the layouts of the Release 1.1 attempts)
    openings = []
    edge = die[0]
    previous = None
    for macro in macros:
        if macro["box"][0] > edge + 1e-6:
            label = "west end" if previous is None else "between %s and %s" % (previous["name"], macro["name"])
            bank = re.search(r"g_bank\[(\d+)\]", previous["name"]) if previous else None
            if bank and "g_bank[%s]" % bank.group(1) in macro["name"]:
                label = "bank %s" % bank.group(1)
            openings.append((label, edge, macro["box"][0]))
        if macro["box"][1] <= core[1] + 2.0:
            edge = max(edge, macro["box"][2])
            previous = macro
    openings.append(("east channel", edge, die[2]))
    rows.append(["openings of the south edge between macros",
                 ", ".join("%.3f to %.3f (%s)" % (low, high, label) for label, low, high in openings)])
    tables.write("outline", "Outline (um)", ["item", "extent (um)"], rows)

    tables.write("macros", "Macros (um)", ["instance", "master", "orientation", "x", "y", "obstructed layers"],
                 [[macro["name"], macro["master"], macro["orient"], "%.3f to %.3f" % (macro["box"][0], macro["box"][2]),
                   "%.3f to %.3f" % (macro["box"][1], macro["box"][3]), ", ".join(macro["obstructions"]) or "none"]
                  for macro in macros])

    # pins
    pins = layout["pins"]
    ports = netlist_ports(os.path.join(results, "6_final.v"))
    pin_names = {pin["name"] for pin in pins}
    if ports != pin_names:
        fail("6_final.v and 6_final.odb differ in ports: %d only in the netlist, %d only in the database"
             % (len(ports - pin_names), len(pin_names - ports)))
    rows = []
    for edge_name in ("west", "east", "north", "south"):
        for layer in sorted({pin["layer"] for pin in pins if pin["edge"] == edge_name}):
            group = sorted(pin["at"] for pin in pins if pin["edge"] == edge_name and pin["layer"] == layer)
            pitch = min((b - a for a, b in zip(group, group[1:])), default=None)
            sizes = sorted({"%.3f x %.3f" % (pin["width"], pin["depth"]) for pin in pins
                            if pin["edge"] == edge_name and pin["layer"] == layer})
            rows.append([edge_name, layer, count(len(group)), span(group),
                         "%.3f" % pitch if pitch is not None else "-", ", ".join(sizes)])
    rows.append(["all", ", ".join(sorted({pin["layer"] for pin in pins})), "{:,}".format(len(pins)), "", "", ""])
    tables.write("pin_edges", "Signal pins by edge (centres along the edge from the die origin, um)",
                 ["edge", "layer", "pins", "span", "minimum pitch", "width x depth"], rows)

    interfaces = [("ing_*, cpl_*", r"^(ing|cpl)_"), ("eg0_*", r"^eg0_"), ("eg1_*", r"^eg1_"), ("eg2_*", r"^eg2_"),
                  ("eg3_*", r"^eg3_"), ("ring_*", r"^ring_"), ("scan_*", r"^scan_"),
                  ("core_clk, ring_clk, test_clk, core_rst_n", r"^(core_clk|ring_clk|test_clk|core_rst_n)$")]
    rows = []
    for label, pattern in interfaces:
        group = [pin for pin in pins if re.match(pattern, pin["name"])]
        if not group:
            fail("no pin matches %s" % label)
        for edge_name in sorted({pin["edge"] for pin in group}):
            on_edge = [pin for pin in group if pin["edge"] == edge_name]
            rows.append([label, edge_name, ", ".join(sorted({pin["layer"] for pin in on_edge})), count(len(on_edge)),
                         span([pin["at"] for pin in on_edge])])
    tables.write("pin_interfaces", "Signal pins by interface (um)", ["ports", "edge", "layer", "pins", "span"], rows)

    for edge_name, axis in (("west", "y"), ("east", "y"), ("north", "x"), ("south", "x")):
        buses = defaultdict(list)
        for pin in pins:
            if pin["edge"] != edge_name:
                continue
            base, _ = bus_key(pin["name"])
            if edge_name == "south" and base in ("scan_in", "scan_out"):
                continue
            buses[base].append(pin["at"])
        rows = [[base, len(values), span(values)] for base, values in
                sorted(buses.items(), key=lambda item: (min(item[1]), item[0]))]
        tables.write("pins_" + edge_name, "Pins of the %s edge, centres in %s (um)" % (edge_name, axis),
                     ["port", "bits", "span (um)"], rows)

    rows = []
    for label, low, high in openings:
        inside = [pin for pin in pins if pin["edge"] == "south" and low <= pin["at"] <= high]
        scan_in = [bus_key(pin["name"])[1] for pin in inside if bus_key(pin["name"])[0] == "scan_in"]
        scan_out = [bus_key(pin["name"])[1] for pin in inside if bus_key(pin["name"])[0] == "scan_out"]
        others = sorted({bus_key(pin["name"])[0] for pin in inside} - {"scan_in", "scan_out"})
        rows.append([label, span([pin["at"] for pin in inside]) if inside else "no pin", indices(scan_in),
                     indices(scan_out), ", ".join(others) or "none"])
    south = [pin for pin in pins if pin["edge"] == "south"]
    placed = sum(1 for pin in south if any(low <= pin["at"] <= high for _, low, high in openings))
    if placed != len(south):
        fail("%d south pins lie behind a macro" % (len(south) - placed))
    tables.write("pins_scan", "Scan ports by opening of the south edge (um)",
                 ["opening", "span of its pins", "scan_in", "scan_out", "other ports"], rows)

    # clocks
    rows = []
    func_clocks = sessions["func", "slow"]["clock"]
    shift_clocks = sessions["shift", "slow"]["clock"]
    for mode, clocks in (("func", func_clocks), ("shift", shift_clocks)):
        for name, (period, kind, source) in sorted(clocks.items()):
            rows.append([name, "%s %s" % (kind, source), "%s ps" % number(period, 2), mode])
    tables.write("clocks", "Clocks of the constraints", ["clock", "source", "period", "mode"], rows)

    # insertion delays in func
    def latency_cell(entry):
        return "%.1f, %.1f to %.1f" % (entry[1], entry[2], entry[3]) if entry else "no arrival"

    rows = []
    for clock, keys in (("core_clk", ["all", "core0", "core1", "core2", "core3"]),
                        ("ring_clk", ["all", "ring0", "ring1", "ring2", "ring3"])):
        for key in keys:
            slow_entry = groups["func", "slow"]["latency"].get((clock, key))
            fast_entry = groups["func", "fast"]["latency"].get((clock, key))
            if slow_entry is None and fast_entry is None:
                continue
            registers = {entry[0] for entry in (slow_entry, fast_entry) if entry}
            label = "%s, %s" % (clock, "all groups" if key == "all" else "group %s" % key[-1])
            rows.append([label, " / ".join("{:,}".format(value) for value in sorted(registers)),
                         latency_cell(slow_entry), latency_cell(fast_entry)])
    tables.write("insertion", "Clock insertion delays in func mode",
                 ["tree and group", "registers", "SS mean, min to max (ps)", "FF mean, min to max (ps)"], rows)

    rows = []
    for corner, label in CORNERS:
        report = groups["func", corner]
        means = [report["latency"][("core_clk", "core%d" % group)][1] for group in range(4)
                 if ("core_clk", "core%d" % group) in report["latency"]]
        if len(means) != 4:
            fail("the func clock report at %s lacks a core group" % corner)
        spread = report["spread"]
        if spread is None:
            fail("the func clock report at %s has no port register line" % corner)
        rows.append([label, "%.1f to %.1f (%.1f apart)" % (min(means), max(means), max(means) - min(means)),
                     "{:,}".format(spread["registers"]), "%.1f" % spread["mean"],
                     "%+.1f to %+.1f" % (spread["early"], spread["late"]), spread["outside"],
                     "%.1f ps at %s" % report["slew"]])
    tables.write("clock_summary", "core_clk group means and port registers against the core_clk mean",
                 ["corner", "core group means (ps)", "port registers", "core_clk mean (ps)",
                  "port registers from the mean (ps)", "outside 5% of the period",
                  "worst register clock-pin slew"], rows,
                 note="Longest leaf net: %s, %d registers over %.1f um of half perimeter." % groups["func", "slow"]["leaf"])

    rows = []
    by_interface = defaultdict(dict)
    for corner, _ in CORNERS:
        for entry in sessions["func", corner]["port_registers"]:
            by_interface[(entry["interface"], entry["direction"], entry["clock"])][corner] = entry
    for (interface, direction, clock), entries in by_interface.items():
        cells_row = [interface, direction, clock]
        slow_entry = entries.get("slow")
        fast_entry = entries.get("fast")
        if slow_entry is None or fast_entry is None:
            fail("port registers of %s %s are missing at one corner" % (interface, direction))
        cells_row.append(slow_entry["registers"])
        for entry in (slow_entry, fast_entry):
            if entry["registers"]:
                cells_row.append("%+.1f to %+.1f, %d outside %.1f" % (entry["early"], entry["late"], entry["outside"],
                                                                       entry["window"]))
            else:
                cells_row.append("none")
        cells_row.append(slow_entry["latest"])
        rows.append(cells_row)
    tables.write("port_registers", "Port registers by interface, from the mean arrival of their clock (ps)",
                 ["interface", "ports", "clock", "registers", "SS", "FF", "latest at SS"], rows)

    # shift mode
    rows = []
    registers = sessions["shift", "slow"]["registers"]
    for group in range(4):
        clock = "shift_clk%d" % group
        slow_entry = groups["shift", "slow"]["latency"].get((clock, "all"))
        fast_entry = groups["shift", "fast"]["latency"].get((clock, "all"))
        timed = []
        for tree in ("core", "ring"):
            entry = groups["shift", "slow"]["latency"].get((clock, "%s%d" % (tree, group)))
            if entry:
                timed.append("%s %s" % ("{:,}".format(entry[0]), tree))
        total = registers.get("core%d" % group, 0) + registers.get("ring%d" % group, 0)
        timed_count = slow_entry[0] if slow_entry else 0
        rows.append([clock, "{:,}".format(timed_count) + (" (%s)" % ", ".join(timed) if len(timed) > 1 else ""),
                     "{:,}".format(total), "{:,}".format(total - timed_count),
                     latency_cell(slow_entry), latency_cell(fast_entry)])
    test = [sessions["shift", corner]["latency"].get(("test_clk", "all")) for corner, _ in CORNERS]
    if test[0] is None or test[1] is None:
        fail("the shift sessions report no test_clk register")
    rows.append(["test_clk, phase counter", test[0][0], test[0][0], 0, latency_cell(test[0]), latency_cell(test[1])])
    tables.write("shift_insertion", "Shift-clock insertion delays from the test_clk edge at the port",
                 ["clock", "registers timed", "registers of the group", "without a rising-edge arrival",
                  "SS mean, min to max (ps)", "FF mean, min to max (ps)"], rows)

    # timing
    rows = []
    for mode in ("func", "shift"):
        for corner, label in CORNERS:
            figures = slack[mode, corner]
            session = sessions[mode, corner]
            setup = session["endpoints"]["setup"]
            hold = session["endpoints"]["hold"]
            output = session["ports"]["output_setup"]
            inputs = session["ports"]["input_hold"]
            rows.append([mode, label,
                         "%s ps, TNS %s ps, %d endpoints, worst %s" % (figures["setup wns"], figures["setup tns"],
                                                                      setup[1], setup[2]),
                         "%s ps, TNS %s ps, %d endpoints, worst %s" % (figures["hold wns"], figures["hold tns"],
                                                                      hold[1], hold[2]),
                         "%s ps, %d ports, worst %s" % output,
                         "%s ps, %d ports, worst %s" % inputs,
                         figures["slew misses"]])
    tables.write("timing", "Worst slack by mode and corner, one corner a session on the extracted parasitics",
                 ["mode", "corner", "setup", "hold", "output setup", "input hold", "slew misses"], rows)

    rows = []
    for mode in ("func", "shift"):
        names = sorted(sessions[mode, "slow"]["reference"])
        for name in names:
            rows.append([mode, name] + [sessions[mode, corner]["reference"].get(name, "-") for corner, _ in CORNERS])
    tables.write("reference_pins", "Reference pins of the port delays (the register clock pin nearest the mean)",
                 ["mode", "clock", "SS", "FF"], rows)

    # chains
    lengths = [chain["length"] for chain in chains.values()]
    period = shift_clocks.get("test_clk", (None,))[0]
    if period is None:
        fail("the shift session reports no test_clk")
    per_group = defaultdict(int)
    for chain in chains.values():
        per_group[chain["group"]] += 1
    latched = [str(number_) for number_, chain in sorted(chains.items()) if chain["latches"]]
    longest = max(lengths)
    rows = [["chains", "%d, %s a group" % (len(chains), "/".join(str(per_group[group]) for group in sorted(per_group)))],
            ["flops a chain", span(lengths, 0)],
            ["flops", "{:,} ({:,} on core subtrees, {:,} on the ring subtree)".format(
                sum(lengths), sum(chain["core"] for chain in chains.values()),
                sum(chain["ring"] for chain in chains.values()))],
            ["lockup latches", "%d%s" % (sum(chain["latches"] for chain in chains.values()),
                                         ", in chains " + ", ".join(latched) if latched else "")],
            ["full load", "{:,} test_clk cycles, {:.2f} us at {:.1f} ns".format(
                4 * longest, 4 * longest * period / 1e6, period / 1e3)]]
    tables.write("chains", "Scan chains (scan_chains.txt)", ["item", "figure"], rows)

    # layers and mesh
    layers = sorted({layer for _, layer in layout["wire"]}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    rows = []
    totals = {kind: sum(value for (wire_kind, _), value in layout["wire"].items() if wire_kind == kind)
              for kind in ("signal", "clock")}
    for layer in layers:
        signal = layout["wire"].get(("signal", layer), 0.0)
        clock = layout["wire"].get(("clock", layer), 0.0)
        rows.append([layer, "%.1f" % (signal / 1000), "%.1f" % (clock / 1000),
                     "%.0f%%" % (100 * clock / totals["clock"]) if totals["clock"] else "-"])
    rows.append(["all", "%.1f" % (totals["signal"] / 1000), "%.1f" % (totals["clock"] / 1000), "100%"])
    tables.write("wire_by_layer", "Routed wire by layer (mm), %s clock nets and %s other signal nets"
                 % ("{:,}".format(layout["routed"].get("clock", 0)), "{:,}".format(layout["routed"].get("signal", 0))),
                 ["layer", "signal nets", "clock nets", "share of the clock wire"], rows)

    def layer_range(names):
        ordered = sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        return ordered[0] if len(ordered) == 1 else "%s to %s" % (ordered[0], ordered[-1])

    strap_layers = sorted({strap[1] for strap in layout["straps"]}, key=lambda name: int(re.sub(r"\D", "", name)))
    obstructions = sorted({layer for macro in macros for layer in macro["obstructions"]},
                          key=lambda name: int(re.sub(r"\D", "", name)))
    rows = [["signals", layer_range([layer for (kind, layer), value in layout["wire"].items() if kind == "signal" and value > 0])],
            ["clock nets", layer_range([layer for (kind, layer), value in layout["wire"].items() if kind == "clock" and value > 0])],
            ["supplies", ", ".join(strap_layers)],
            ["supply pins", ", ".join("%s %d pin%s on %s" % (name, pins_, "" if pins_ == 1 else "s", layer)
                                      for name, pins_, layer in layout["supply"])],
            ["macro obstructions", layer_range(obstructions) if obstructions else "none"]]
    tables.write("layers", "Layers in use", ["nets", "layers"], rows)

    straps = defaultdict(list)
    for net, layer, direction, width, centre, length in layout["straps"]:
        straps[(layer, net, direction)].append((centre, width, length))
    rows = []
    for (layer, net, direction), shapes in sorted(straps.items(),
                                                  key=lambda item: (int(re.sub(r"\D", "", item[0][0])), item[0][1:])):
        centres = sorted({round(centre, 3) for centre, _, _ in shapes})
        steps = defaultdict(int)
        for a, b in zip(centres, centres[1:]):
            steps[round(b - a, 3)] += 1
        pitch = max(steps.items(), key=lambda item: (item[1], -item[0]))[0] if steps else None
        widths = sorted({round(width, 3) for _, width, _ in shapes})
        rows.append([layer, net, direction, ", ".join("%.3f" % width for width in widths), len(centres),
                     "%.3f" % pitch if pitch is not None else "-", span(centres)])
    tables.write("mesh", "Supply straps (um), pitch being the most common step between centres of one net",
                 ["layer", "net", "direction", "width", "lines", "pitch", "centres"], rows)

    rows = [["flow/check_floorplan.tcl", status, text, "%s:%d" % (shown_path(os.path.join(work, "check_floorplan.log")), line)]
            for status, text, line in floorplan]
    rows += [["flow/check_cells.tcl", status, text, "%s:%d" % (shown_path(os.path.join(work, "check_cells.log")), line)]
             for status, text, line in cells]
    tables.write("layout_checks", "Checks of the final layout", ["check", "result", "figure", "source"], rows,
                 note="%s; %s" % (floorplan_closing, cells_closing))

    # copies from sign-off and from the hand-off read-back
    sources = []
    if arguments.signoff:
        for folder, items, figures, label in ((arguments.signoff, SIGNOFF_ITEMS, SIGNOFF_FIGURES, "sign-off"),
                                              (arguments.signoff_shift, SHIFT_SIGNOFF_ITEMS, SHIFT_SIGNOFF_FIGURES,
                                               "shift sign-off")):
            if not folder:
                continue
            report = Signoff(folder, odb_hash, label)
            rows = []
            for check, names in items.items():
                for name in names:
                    status, text, source = report.item(check, name)
                    rows.append([check, name, status, text, source])
            tables.write("signoff" if label == "sign-off" else "signoff_shift", "Checks of %s (copied)" % label,
                         ["check", "item", "status", "text", "source"], rows)
            if report.verdict_line is None or "verdict" not in report.report:
                fail("%s has no verdict" % report.path)
            rows = [["verdict", report.report["verdict"], report.source(report.verdict_line)]]
            for key in figures:
                value, source = report.figure(key)
                if key.endswith("_ns"):
                    shown = "%.1f ps" % (value * 1000)
                elif isinstance(value, float):
                    shown = number(value, 1) if abs(value) >= 1000 else "%.4g" % value
                else:
                    shown = str(value)
                rows.append([key, shown, source])
            tables.write("signoff_figures" if label == "sign-off" else "signoff_shift_figures",
                         "Figures of %s (copied)" % label, ["figure", "value", "source"], rows)
            sources.append(shown_path(report.path))
    elif arguments.signoff_shift:
        fail("the shift sign-off is named without the sign-off")

    if arguments.handoff or arguments.handoff_logs:
        if not (arguments.handoff and arguments.handoff_logs):
            fail("the hand-off views and the logs of their read-back are named together or not at all")
        manifest_path = os.path.join(arguments.handoff, "manifest.json")
        try:
            manifest = json.loads("\n".join(read_lines(manifest_path)))
        except ValueError as error:
            fail("%s is not JSON: %s" % (manifest_path, error))
        if manifest.get("database_sha256") != odb_hash:
            fail("%s was built from another layout (%s, sha256 %s)" % (
                manifest_path, manifest.get("database"), str(manifest.get("database_sha256"))[:12]))
        arcs = defaultdict(dict)
        rows = []
        for corner, label in (("ss", "SS"), ("ff", "FF")):
            path = os.path.join(arguments.handoff_logs, "handoff_check_liberty_%s.log" % corner)
            lines = read_lines(path)
            header = [index for index, line in enumerate(lines) if re.match(r"^corner\s+port\s+arc\s+edge", line)]
            if len(header) != 1:
                fail("%s has %d arc tables, want one" % (path, len(header)))
            for index in range(header[0] + 1, len(lines)):
                line = lines[index]
                match = re.match(r"^(slow|fast)\s+(\S+)\s+(setup|hold|clock-to-output)\s+(rise|fall)\s+"
                                 r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
                if not match:
                    break
                arcs[(match.group(2), match.group(3))][(label, match.group(4))] = (
                    float(match.group(5)), float(match.group(7)), "%s:%d" % (shown_path(path), index + 1))
            if not any(source[2].startswith(shown_path(path)) for entry in arcs.values() for source in entry.values()):
                fail("%s has an empty arc table" % path)
            if not any(line.startswith("check_liberty: model read") for line in lines):
                fail("%s does not close with check_liberty's pass line" % path)
        order = []
        for port, arc in arcs:
            if port not in order:
                order.append(port)
        for port in order:
            names = [arc for (name, arc) in arcs if name == port]
            entries = [arcs[(port, arc)] for arc in names]
            for entry in entries:
                for key in (("SS", "rise"), ("FF", "rise")):
                    if key not in entry:
                        fail("the arc table lacks %s %s of %s" % (key[0], key[1], port))
            rows.append([port, ", ".join(names),
                         ", ".join("%.1f" % entry[("SS", "rise")][0] for entry in entries),
                         ", ".join("%.1f" % entry[("FF", "rise")][0] for entry in entries),
                         "%.1f" % max(abs(value[1]) for entry in entries for value in entry.values()),
                         entries[0][("SS", "rise")][2]])
        tables.write("handoff_arcs", "Port arcs of the Liberty views, rising edges, against the clock edge at the port "
                     "(ps, copied from make handoff-check)",
                     ["port", "arc", "Liberty SS", "Liberty FF", "largest difference from the block, both corners",
                      "source"], rows)

        rows = []
        for mode in ("func", "shift"):
            row = [mode]
            for corner in ("ss", "ff"):
                path = os.path.join(arguments.handoff_logs, "handoff_check_timing_%s_%s.log" % (mode, corner))
                lines = read_lines(path)
                for side in ("setup", "hold"):
                    found = [(index, line) for index, line in enumerate(lines, 1)
                             if re.match(r"^figures: trowel_mrb_%s \w+ %s worst slack (-?[\d.]+) ps$" % (mode, side),
                                         line)]
                    if len(found) != 1:
                        fail("%s has %d %s slack lines, want one" % (path, len(found), side))
                    value = float(found[0][1].split()[-2])
                    row.append("%+.1f ps (%s:%d)" % (value, shown_path(path), found[0][0]))
            rows.append(row)
        tables.write("handoff_slack", "Worst slack of the netlist with each SPEF and SDC (copied from make handoff-check)",
                     ["mode", "SS setup", "SS hold", "FF setup", "FF hold"], rows)

        rows = []
        for name in ("handoff_check_lef.log", "handoff_check_timing_func_ss.log"):
            path = os.path.join(arguments.handoff_logs, name)
            for index, line in enumerate(read_lines(path), 1):
                if re.match(r"^(ok|MISS)\s+", line):
                    status, _, text = line.partition(" ")
                    # a line that names a file by its machine path names it as shown_path does
                    text = re.sub(r"/\S*/build/", "build/", text.strip())
                    rows.append([name, "pass" if status == "ok" else "miss", text, "%s:%d" % (shown_path(path), index)])
        tables.write("handoff_views", "Read-back of the LEF abstract and the SPEF (copied from make handoff-check)",
                     ["log", "result", "line", "source"], rows)
        sources.append(shown_path(manifest_path))

    # combined file
    lines = [".. written by %s" % WRITER, ".. from %s" % tables.origin, ""]
    if sources:
        lines += [".. copied from %s" % ", ".join(sources), ""]
    for name, _ in tables.order:
        with open(os.path.join(arguments.out, name + ".rst")) as stream:
            body = [line for line in stream.read().split("\n") if not line.startswith(".. written by")
                    and not line.startswith(".. from ")]
        while body and not body[0]:
            body.pop(0)
        lines += [".. %s.rst" % name, ""] + body
    with open(os.path.join(arguments.out, "integration_figures.rst"), "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    print("integration-figures: %d tables in %s" % (len(tables.order), arguments.out))


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print("integration-figures: ERROR %s" % error, file=sys.stderr)
        sys.exit(1)
