#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 32
GROUPS = 4
TOP = "trowel_mrb_scan_tb"
HERE = os.path.dirname(os.path.abspath(__file__))
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CHAIN_LINE = re.compile(
    r"^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+) out_parity ([01])$")
RESULT_LINE = re.compile(
    r"^SCANSIM chain (\d+) group (\d+) length (\d+) measured (-?\d+) parity ([01]) measured (-?\d+) (PASS|MISS)$")
ELEMENT_LINE = re.compile(r"^  (flop|latch) (\S+) (\S+) (core|ring) ([01]) ([01])$")
COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


class Failure(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\", "").replace("/", ".")


def read_chains(path):
    chains = {}
    owner = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if match:
                chain, group = int(match[1]), int(match[2])
                if chain in chains:
                    raise Failure(f"{path}:{number}: chain {chain} described twice")
                current = {"group": group, "scan_in": match[3], "scan_out": match[4],
                           "length": int(match[5]), "parity": int(match[6]), "elements": []}
                chains[chain] = current
                continue
            match = ELEMENT_LINE.match(line)
            if match and current is not None:
                name = match[2]
                if name in owner:
                    raise Failure(f"{path}:{number}: {name} is in chains {owner[name]} and {chain}")
                owner[name] = chain
                current["elements"].append({"kind": match[1], "name": name, "inverts": int(match[5]),
                                            "parity": int(match[6])})
                continue
            raise Failure(f"{path}:{number}: unparsed line: {line}")

    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path}: wants chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for chain, entry in chains.items():
        if entry["group"] != chain // 8:
            raise Failure(f"{path}: chain {chain} is in group {entry['group']}, wants {chain // 8}")
        if entry["scan_in"] != f"scan_in[{chain}]" or entry["scan_out"] != f"scan_out[{chain}]":
            raise Failure(f"{path}: chain {chain} runs from {entry['scan_in']} to {entry['scan_out']}")
        flops = sum(1 for element in entry["elements"] if element["kind"] == "flop")
        if flops != entry["length"]:
            raise Failure(f"{path}: chain {chain} lists {flops} flops, length {entry['length']}")
        parity = 0
        for element in entry["elements"]:
            parity ^= element["inverts"]
            if parity != element["parity"]:
                raise Failure(f"{path}: chain {chain}: parity after {element['name']} is inconsistent")
        if parity != entry["parity"]:
            raise Failure(f"{path}: chain {chain}: out_parity {entry['parity']}, elements give {parity}")
    return chains


def read_netlist(path):
    instances = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match[1] not in KEYWORDS:
                instances[plain(match[2])] = (match[1], match[2])
    if not instances:
        raise Failure(f"{path}: no instances found")
    return instances


def legal_netlist(path, out):
    declared = set()
    instances = set()
    declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
    with open(path) as stream:
        text = stream.read().splitlines(keepends=True)
    for line in text:
        match = declaration.match(line)
        if match:
            declared.add(match[1])
            continue
        match = INSTANCE.match(line)
        if match and match[1] not in KEYWORDS:
            instances.add(match[2])
    clashes = sorted(declared & instances)
    if not clashes:
        return path, []

    # Verilog gives nets and instances one name space, which the simulator
    # enforces, so a net named like an instance is renamed in a copy
    tokens = re.compile(r"(?<![\w$\\])(%s)(?![\w$])" % "|".join(re.escape(name) for name in clashes))
    copy = os.path.join(out, "netlist.v")
    with open(copy, "w") as stream:
        stream.write(f"// generated by tests/scan/scan_sim.py from {path}\n")
        for line in text:
            match = INSTANCE.match(line)
            if match and match[1] not in KEYWORDS:
                stream.write(line[:match.end()] + tokens.sub(r"\1_net", line[match.end():]))
            else:
                stream.write(tokens.sub(r"\1_net", line))
    return copy, clashes


def module_names(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def renamed(text, vt):
    return re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text)


def prepare_models(kit, out, masters):
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    files = []
    available = set()

    # LVT and SLVT views of the kit's RVT models, which share function and pins
    for name in COMBINATIONAL:
        source = os.path.join(kit, "stdcell", name)
        if not os.path.isfile(source):
            raise Failure(f"missing {source}")
        with open(source) as stream:
            text = stream.read()
        for vt in ("R", "L", "SL"):
            target = os.path.join(models, f"{vt}_{name}")
            with open(target, "w") as stream:
                stream.write(f"// generated by tests/scan/scan_sim.py from {source}\n")
                stream.write(text if vt == "R" else renamed(text, vt))
            files.append(target)
            available |= module_names(target)

    sequential = os.path.join(kit, "stdcell", SEQUENTIAL_FILE)
    if not os.path.isfile(sequential):
        raise Failure(f"missing {sequential}")
    files.append(sequential)
    kit_sequential = module_names(sequential)
    available |= kit_sequential

    # delayed flop and latch models, with SLVT copies of the LVT ones
    shims = os.path.join(HERE, "..", "cases", "scan_cells.v")
    with open(shims) as stream:
        text = stream.read()
    target = os.path.join(models, "SL_cells.v")
    with open(target, "w") as stream:
        stream.write(f"// generated by tests/scan/scan_sim.py from {shims}\n")
        stream.write(re.sub(r"^module (\w+)_ASAP7_75t_L\b", r"module \1_ASAP7_75t_SL", text, flags=re.M))
    files += [shims, target]
    delayed = module_names(shims) | module_names(target)
    available |= delayed

    # Icarus cannot parse the edge path in the specify block of the SRAM
    # models, so the block is dropped. It holds only zero delays and checks.
    for master in sorted(m for m in masters if m.startswith("fakeram")):
        source = os.path.join(kit, f"{master}.v")
        if not os.path.isfile(source):
            raise Failure(f"missing {source}")
        target = os.path.join(models, f"{master}.v")
        with open(source) as stream:
            text = stream.read()
        with open(target, "w") as stream:
            stream.write(f"// generated by tests/scan/scan_sim.py from {source}\n")
            stream.write(re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.M | re.S))
        files.append(target)
        available.add(master)

    problems = []
    for master in sorted(masters):
        if master not in available:
            problems.append(f"no simulation model for {master}")
        elif master in kit_sequential and master not in delayed:
            problems.append(f"no delayed model for {master} in tests/cases/scan_cells.v")
    return files, problems


def clock_pin(master):
    return "clk" if master.startswith("fakeram") else "CLK"


def reference(instance):
    return f"dut.{instance} " if instance.startswith("\\") else f"dut.{instance}"


def write_watch(path, chains, instances, shifts, sources):
    chained = []
    group_size = [0] * GROUPS
    problems = []
    for chain in range(CHAINS):
        group = chains[chain]["group"]
        for element in chains[chain]["elements"]:
            name = element["name"]
            if name not in instances:
                problems.append(f"chain {chain}: {name} is not in the netlist")
                continue
            master, instance = instances[name]
            if not SEQUENTIAL.match(master):
                problems.append(f"chain {chain}: {name} is a {master}")
                continue
            chained.append((name, group, reference(instance) + "." + clock_pin(master)))
            group_size[group] += 1

    # the phase counter and its gates run on every test_clk edge by design
    described = {element["name"] for entry in chains.values() for element in entry["elements"]}
    off_chain = []
    for name, (master, instance) in sorted(instances.items()):
        if name in described or name.startswith("u_shift_clock."):
            continue
        if master.startswith("SDF"):
            problems.append(f"scan flop {name} is in no chain")
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            off_chain.append((name, 4, reference(instance) + "." + clock_pin(master)))

    watched = chained + off_chain
    with open(path, "w") as stream:
        stream.write(f"// generated by tests/scan/scan_sim.py from {' and '.join(sources)}\n")
        stream.write(f"localparam int SHIFTS = {shifts};\n")
        stream.write(f"localparam int CHAINED = {len(chained)};\n")
        stream.write(f"localparam int WATCHED = {len(watched)};\n")
        stream.write(f"localparam int OFF_CHAIN = {len(off_chain)};\n")
        stream.write("int group_size [4] = '{%s};\n" % ", ".join(map(str, group_size)))
        stream.write("int chain_length [32] = '{%s};\n" % ", ".join(str(chains[c]["length"]) for c in range(CHAINS)))
        stream.write("int chain_parity [32] = '{%s};\n" % ", ".join(str(chains[c]["parity"]) for c in range(CHAINS)))
        stream.write("string watch_names [WATCHED];\n\n")
        stream.write("initial begin\n")
        for index, (name, _, _) in enumerate(watched):
            stream.write(f'  watch_names[{index}] = "{name}";\n')
        stream.write("end\n\n")
        for index, (_, group, pin) in enumerate(watched):
            stream.write(f"always @(posedge {pin}) note_clock({group}, {index});\n")
    return group_size, len(off_chain), problems


def run(command, log, timeout, what):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{what} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise Failure(f"{what} failed with exit {result.returncode} (log {log}):\n" + "\n".join(tail))
    return time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog"))
    parser.add_argument("--extra-shifts", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.txt")
    for stale in ("summary.txt", "scan.vvp", "scan.log", "iverilog.log"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    misses = []
    table = []
    notes = []
    try:
        # inputs
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        for path in (args.netlist, args.chains):
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")

        chains = read_chains(args.chains)
        instances = read_netlist(args.netlist)
        masters = {master for master, _ in instances.values()}
        for master in masters:
            if not master.startswith("fakeram") and not CELL.match(master):
                misses.append(f"unknown cell {master} in the netlist")

        # models and watch list
        netlist, clashes = legal_netlist(args.netlist, args.out)
        # the copy lets the flush still run, but the netlist itself is illegal
        if clashes:
            misses.append(f"nets named like instances, which Verilog forbids (renamed in the simulation copy): {' '.join(clashes[:8])}"
                         + (f" and {len(clashes) - 8} more" if len(clashes) > 8 else ""))
        files, problems = prepare_models(args.kit, args.out, masters)
        misses += problems
        shifts = max(entry["length"] for entry in chains.values()) + args.extra_shifts
        group_size, off_chain, problems = write_watch(
            os.path.join(args.out, "scan_watch.vh"), chains, instances, shifts, [args.chains, args.netlist])
        misses += problems
        notes.append("clock pins watched: " + ", ".join(map(str, group_size))
                     + " chained registers and latches in groups 0 to 3,"
                     + f" {off_chain} registers, clock gates and macros outside the chains")
        if misses:
            raise Failure("netlist and chain description do not match")

        # compile and run
        vvp = os.path.join(args.out, "scan.vvp")
        seconds = run(["iverilog", "-g2012", "-s", TOP, "-I", args.out, "-o", vvp,
                       os.path.join(HERE, "trowel_mrb_scan_tb.sv")] + files + [netlist],
                      os.path.join(args.out, "iverilog.log"), args.timeout, "compile")
        notes.append(f"compile {seconds:.0f} s")
        log = os.path.join(args.out, "scan.log")
        seconds = run(["vvp", "-n", vvp], log, args.timeout, "simulation")
        notes.append(f"simulation {seconds:.0f} s, {shifts} shifts per chain")

        # results from the log
        done = None
        first_edge = None
        with open(log) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if line.startswith("MISS"):
                    misses.append(line[4:].strip())
                elif line.startswith("SCANSIM chain"):
                    match = RESULT_LINE.match(line)
                    if not match:
                        raise Failure(f"unparsed result line in {log}: {line}")
                    table.append(match.groups())
                elif line.startswith("SCANSIM first"):
                    first_edge = line[len("SCANSIM "):]
                elif line.startswith("SCANSIM_TB DONE"):
                    done = int(line.split()[-1])
        if done is None:
            raise Failure(f"simulation ended without its result line (log {log})")
        if first_edge:
            notes.append(first_edge)
        if sorted(int(row[0]) for row in table) != list(range(CHAINS)):
            misses.append(f"{len(table)} chain results in the log, wants one for each of {CHAINS} chains")
        for row in table:
            if row[6] != "PASS" and not any(miss.startswith(f"chain {row[0]}:") for miss in misses):
                misses.append(f"chain {row[0]}: result {row[6]}")
        if done != 0 and not misses:
            misses.append(f"testbench counted {done} failures")
    except Failure as error:
        misses.append(str(error))
    except Exception as error:
        misses.append(f"{type(error).__name__}: {error}")

    verdict = "SCANSIM FAIL" if misses or len(table) != CHAINS else "SCANSIM PASS"
    lines = [f"netlist {args.netlist}", f"chains  {args.chains}"] + notes + [""]
    if table:
        lines.append("chain  group  length  measured  parity  measured  result")
        for row in table:
            lines.append("{:>5}  {:>5}  {:>6}  {:>8}  {:>6}  {:>8}  {}".format(*row))
        lines.append("")
    lines += [f"MISS  {miss}" for miss in misses]
    lines.append(verdict)
    with open(summary, "w") as stream:
        stream.write(f"# generated by tests/scan/scan_sim.py\n")
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "SCANSIM PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
