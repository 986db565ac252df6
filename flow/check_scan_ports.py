"""Scan port delays against the test_clk edge at the port.

Reads the shift mode's constraints as the timer wrote them on the final
layout (flow/scan_port_sdc.tcl) and holds every scan port to the budget of
the locked limits' entry that binds it. A delay counts from the test_clk edge
at the port when its clock is test_clk itself, defined on the test_clk port
with no source latency, or a virtual clock with no latency whose rising edges
fall on test_clk's rising edges; a -reference_pin, a -clock_fall or a latency
on that clock moves the reference and is a miss. The SDC's -min must be at
most the budget's first figure and its -max at least the second, as sign-off
reads a budget.

Prints one PASS or MISS line for each group of ports with the same clock and
delays, then 'MRB scan port delays: ...', and exits 1 on any miss, on a scan
port without its delays, on a constraint line about a scan port or a clock
that it cannot read, or when nothing was read.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

TOLERANCE = 0.01  # in the SDC's time unit


def fail(message):
    print(f"MISS  {message}")
    sys.exit(1)


def budgets(limits_path, mode):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    entries = limits.get("timing", {}).get("port", [])
    found = []
    for entry in entries:
        name = entry.get("name", "")
        if not name.startswith("scan_"):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        found.append(entry)
    if not found:
        fail(f"{limits_path} gives no scan port budget in {mode} mode")
    return found


def binding(entries, port, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            return entry
    return None


def read_clocks(lines):
    clocks = {}
    latencies = {}
    for line in lines:
        if line.startswith("create_clock ") or line.startswith("create_generated_clock "):
            match = re.match(r"(create_\w+) -name (\S+) (.*)$", line)
            if not match:
                fail(f"unread clock line: {line}")
            kind, name, rest = match.groups()
            period = re.search(r"-period (\S+)", rest)
            waveform = re.search(r"-waveform \{(\S+) (\S+)\}", rest)
            ports = re.search(r"\[get_ports \{(\S+)\}\]\s*$", rest)
            objects = re.search(r"\[get_\w+ ", rest)
            clocks[name] = {
                "kind": kind,
                "period": float(period.group(1)) if period else None,
                "rise": float(waveform.group(1)) if waveform else 0.0,
                "port": ports.group(1) if ports else None,
                "virtual": kind == "create_clock" and not objects,
            }
        elif line.startswith("set_clock_latency "):
            for name in re.findall(r"\[get_clocks \{(\S+)\}\]", line):
                latencies.setdefault(name, []).append(line)
    return clocks, latencies


def reference_miss(clock_name, clocks, latencies, test_clock):
    """Why a clock's edge is not the test_clk edge at the port, or None."""
    if clock_name not in clocks:
        return f"clock {clock_name} is not defined"
    clock = clocks[clock_name]
    if clock_name in latencies:
        return f"clock {clock_name} has a latency: {latencies[clock_name][0]}"
    if clock_name == test_clock:
        return None
    if not clock["virtual"]:
        return f"clock {clock_name} is {'generated' if clock['kind'] != 'create_clock' else 'defined'} inside the block, not at the test_clk port"
    base = clocks[test_clock]
    if clock["period"] is None or base["period"] is None:
        return f"clock {clock_name} or {test_clock} has no period"
    ratio = clock["period"] / base["period"]
    if abs(ratio - round(ratio)) * base["period"] > TOLERANCE or round(ratio) < 1:
        return f"clock {clock_name}'s period {clock['period']:g} is no multiple of {test_clock}'s {base['period']:g}"
    offset = (clock["rise"] - base["rise"]) % base["period"]
    if min(offset, base["period"] - offset) > TOLERANCE:
        return f"clock {clock_name} rises at {clock['rise']:g}, off {test_clock}'s rising edges"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints as the timer wrote them")
    parser.add_argument("--ports", required=True, help="scan ports and their directions")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--test-clock", default="test_clk")
    parser.add_argument("--unit-ns", type=float, required=True, help="the SDC's time unit in ns")
    args = parser.parse_args()

    entries = budgets(args.limits, args.mode)
    with open(args.ports) as handle:
        ports = {}
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[1] not in ("input", "output"):
                fail(f"unread line in {args.ports}: {line.strip()}")
            ports[fields[0]] = fields[1]
    if not ports:
        fail(f"{args.ports} names no scan port")

    # the written SDC continues long commands with a backslash
    with open(args.sdc) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    clocks, latencies = read_clocks(lines)
    if args.test_clock not in clocks or clocks[args.test_clock]["port"] != args.test_clock:
        fail(f"{args.test_clock} is not defined on its port")
    if clocks[args.test_clock]["kind"] != "create_clock":
        fail(f"{args.test_clock} is a generated clock")

    delays = {port: [] for port in ports}
    for line in lines:
        if not (line.startswith("set_input_delay ") or line.startswith("set_output_delay ")):
            continue
        named = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        targets = [port for group in named for port in group.split() if port in ports]
        if not targets:
            continue
        match = re.match(r"set_(input|output)_delay (-?[0-9.]+) (.*)$", line)
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        if not match or not clock:
            fail(f"unread delay line: {line}")
        kind, value, rest = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
        for port in targets:
            if kind != ports[port]:
                fail(f"{port} is an {ports[port]} with a set_{kind}_delay")
            delays[port].append({
                "value": float(value), "clock": clock.group(1), "sides": sides,
                "reference_pin": "-reference_pin" in rest, "clock_fall": "-clock_fall" in rest,
                "included": "-source_latency_included" in rest or "-network_latency_included" in rest,
            })

    groups = {}
    misses = 0
    for port in sorted(ports):
        direction = ports[port]
        entry = binding(entries, port, direction)
        if entry is None:
            fail(f"no locked budget binds {port} ({direction}) in {args.mode} mode")
        low, high = entry["input_ns" if direction == "input" else "output_ns"]
        found = delays[port]
        reasons = []
        if not any("min" in item["sides"] for item in found) or not any("max" in item["sides"] for item in found):
            reasons.append("no -min and -max delay")
        for item in found:
            if item["reference_pin"]:
                reasons.append(f"a -reference_pin on its {item['clock']} delay")
            if item["clock_fall"]:
                reasons.append(f"-clock_fall on its {item['clock']} delay")
            if item["included"]:
                reasons.append("a latency counted into its delay")
            why = reference_miss(item["clock"], clocks, latencies, args.test_clock)
            if why:
                reasons.append(why)
        mins = [item["value"] * args.unit_ns for item in found if "min" in item["sides"]]
        maxes = [item["value"] * args.unit_ns for item in found if "max" in item["sides"]]
        if mins and max(mins) > low + 1e-9:
            reasons.append(f"-min {max(mins):g} ns over the budget's {low:g} ns")
        if maxes and min(maxes) < high - 1e-9:
            reasons.append(f"-max {min(maxes):g} ns under the budget's {high:g} ns")
        clocks_used = ",".join(sorted({item["clock"] for item in found})) or "none"
        summary = (f"{direction} {entry['name']} [{low:g}, {high:g}] ns, clock {clocks_used}, "
                   f"-min {max(mins) if mins else 'none'} -max {min(maxes) if maxes else 'none'} ns")
        verdict = "MISS" if reasons else "PASS"
        misses += bool(reasons)
        key = (verdict, summary, "; ".join(sorted(set(reasons))))
        groups.setdefault(key, []).append(port)

    for (verdict, summary, reasons), members in groups.items():
        shown = ", ".join(members[:3]) + (f" and {len(members) - 3} more" if len(members) > 3 else "")
        print(f"{verdict}  {shown}: {summary}" + (f": {reasons}" if reasons else ""))
    print(f"MRB scan port delays: {len(ports)} ports in {args.mode} mode against the "
          f"{args.test_clock} edge at the port, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
