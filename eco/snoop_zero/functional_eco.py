"""Functional ECO patch from a resynthesized netlist onto a routed one.

Both netlists are simulated with random words on their key points (ports,
register and latch outputs, macro outputs, tie cells), registers matched by
name or, where synthesis named them differently, by the words of their next
state. An endpoint (register, clock gate or macro input, output port) whose
word differs between the two is changed. Its fan-in cone in the new netlist
is copied into the routed one down to the first nets whose word some routed
net already carries, the endpoint is moved onto the copy, and the cells that
then drive nothing are removed. The edits are written as OpenROAD Tcl.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "clk"}

# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            end = len(text) if end < 0 else end
            body = text[match.end():end]
            sequential = bool(re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M))
            inputs, outputs = [], {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'^\s*function\s*:\s*"([^"]*)"', tail, re.M)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


def compile_function(text):
    # liberty operators: ! and ' negate, * & and juxtaposition and, + | or, ^ xor
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(MASK ^ " + parse_unary() + ")"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ " + result + ")"
        return result

    expression = parse_or()
    return eval("lambda v: " + expression, {"MASK": MASK})


# verilog netlists as written by yosys and OpenROAD

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = clean(net)
        # taps and other physical cells have no signal pins
        if pins:
            instances[clean(name)] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        if cell is None:
            return "macro"
        if cell["sequential"]:
            return "sequential"
        if master.startswith("TIE"):
            return "tie"
        return "logic"


def register_state_pin(pin):
    return pin in ("Q", "QN")


def simulate(netlist, key_words):
    """Words of every net; key_words maps (instance or port, pin) to a word."""
    words = {}
    compiled = {}
    for net, (name, pin) in netlist.driver.items():
        if name is None:
            words[net] = key_words.get((None, pin), 0)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            if current not in netlist.driver:
                words[current] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            kind = netlist.kind(name)
            if kind != "logic" and kind != "tie":
                words[current] = key_words.get((name, pin), 0)
                stack.pop()
                continue
            cell = netlist.library[master]
            missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in words]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell["outputs"][pin])
            values = {p: words.get(pins.get(p), 0) for p in cell["inputs"]}
            words[current] = compiled[key](values)
            stack.pop()

    for net in list(netlist.driver):
        evaluate(net)
    return words


def endpoints(netlist):
    """(instance or None, pin) -> net for every input of a non-logic cell and every output port."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind in ("sequential", "macro"):
            cell = netlist.library.get(master)
            for pin, net in pins.items():
                if pin in CLOCK_PINS or (cell and pin in cell["outputs"]):
                    continue
                if cell is None and pin.startswith(("rd_out", "clk")):
                    continue
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[(None, port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore-pins", nargs="*", default=["SI", "SE"],
                        help="scan pins of the routed netlist's flops, which the new netlist lacks")
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports that the routed netlist adds or rewires (scan outputs)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--debug", action="store_true")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--renamed", help="the new netlist with its registers named as in the routed netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    unknown = sorted({m for m, _ in list(new.instances.values()) + list(routed.instances.values())
                      if m not in library and not m.startswith("fakeram")})
    if unknown:
        sys.exit("cells without a liberty view: " + " ".join(unknown))

    # key point words
    # a register's outputs follow one state word, every other output of a
    # key point has a word of its own; a port held by case analysis is constant
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    def word_for(identity, pin):
        return random.Random("%d/%s/%s" % (args.seed, identity, pin)).getrandbits(WIDTH)

    def key_words(netlist, identity_of):
        words = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                words[(None, port)] = held.get(port, word_for("port", port))
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind(name) not in ("sequential", "macro"):
                continue
            cell = netlist.library.get(master)
            identity = identity_of(name)
            for pin in pins:
                if cell is None:
                    if not pin.startswith("rd_out"):
                        continue
                    words[(name, pin)] = word_for(identity, pin)
                elif pin not in cell["outputs"]:
                    continue
                elif pin == "QN" and master.startswith(("DFF", "SDF")):
                    words[(name, pin)] = MASK ^ word_for(identity, "state")
                elif pin == "Q" and master.startswith(("DFF", "SDF")):
                    words[(name, pin)] = word_for(identity, "state")
                else:
                    words[(name, pin)] = word_for(identity, pin)
        return words

    def state_cells(netlist):
        return sorted(n for n in netlist.instances if netlist.kind(n) in ("sequential", "macro"))

    new_states = state_cells(new)
    routed_states = set(state_cells(routed))
    # a register keeps its name across synthesis runs, except for the suffix
    # of the kind of flop that yosys inferred ($_DFF_P_, $_SDFF_PP0_)
    def base_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    routed_by_base = {}
    for name in routed_states:
        routed_by_base.setdefault(base_name(name), []).append(name)
    matched = {}
    for name in new_states:
        if name in routed_states:
            matched[name] = name
        elif len(routed_by_base.get(base_name(name), [])) == 1:
            matched[name] = routed_by_base[base_name(name)][0]
    new_points = endpoints(new)
    routed_points = endpoints(routed)

    # registers that synthesis named differently, or named alike for other
    # bits (arrays split at other widths), are matched by the words of their
    # next state, in rounds: a pair matched by name whose next states differ
    # is parted, and a register not matched shows one common word, so that
    # one that holds its own value still matches; registers left over with a
    # counterpart of the same name are the changed ones
    def signature(words, points, name, pins):
        return tuple(words.get(points.get((name, p)), 0) for p in pins)

    def new_pins(name):
        return sorted(p for (n, p) in new_points if n == name and p not in args.ignore_pins)

    def routed_pins(name):
        return sorted(p for (n, p) in routed_points if n == name and p not in args.ignore_pins)

    def new_key(words, name):
        return (new.instances[name][0][:3],) + signature(words, new_points, name, new_pins(name))

    def routed_key(words, name):
        master = routed.instances[name][0][:3].replace("SDF", "DFF")
        return (master,) + signature(words, routed_points, name, routed_pins(name))

    confirmed = set()
    for round_number in range(20):
        reverse = {routed_name: new_name for new_name, routed_name in matched.items()}
        new_words = simulate(new, key_words(new, lambda n: n if n in matched else "unmatched"))
        routed_words = simulate(routed, key_words(routed, lambda n: reverse.get(n, "unmatched")))
        parted = [n for n, r in matched.items()
                  if n not in confirmed and new_key(new_words, n) != routed_key(routed_words, r)]
        for name in parted:
            del matched[name]
        if parted:
            say("register match round %d: %d pairs parted" % (round_number + 1, len(parted)))
            continue
        reverse = {routed_name: new_name for new_name, routed_name in matched.items()}
        new_by_signature = {}
        for name in new_states:
            if name not in matched:
                new_by_signature.setdefault(new_key(new_words, name), []).append(name)
        routed_by_signature = {}
        for name in sorted(routed_states - set(reverse)):
            routed_by_signature.setdefault(routed_key(routed_words, name), []).append(name)
        found = 0
        for key, names in new_by_signature.items():
            others = routed_by_signature.get(key, [])
            if len(names) == 1 and len(others) == 1:
                matched[names[0]] = others[0]
                confirmed.add(names[0])
                found += 1
            elif args.debug:
                say("  tie: %s against %s" % (" ".join(names[:4]), " ".join(others[:4])))
        say("register match round %d: %d matched by their next state, %d registers of the new netlist unmatched"
            % (round_number + 1, found, len(new_by_signature and [n for n in new_states if n not in matched])))
        if not found:
            break

    reverse = {routed_name: new_name for new_name, routed_name in matched.items()}
    for name in new_states:
        others = [r for r in routed_by_base.get(base_name(name), []) if r not in reverse]
        if name not in matched and len(others) == 1:
            matched[name] = others[0]
            reverse[others[0]] = name
            say("  changed register matched by name: %s" % others[0])

    new_only = [n for n in new_states if n not in matched]
    reverse = {routed_name: new_name for new_name, routed_name in matched.items()}
    new_words = simulate(new, key_words(new, lambda n: n))
    routed_words = simulate(routed, key_words(routed, lambda n: reverse.get(n, "routed/" + n)))
    if new_only:
        say("unmatched registers of the new netlist: " + " ".join(new_only[:20]))
        sys.exit("registers without a counterpart in the routed netlist")

    # changed endpoints
    changed = []
    for (name, pin), net in sorted(new_points.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if name is None and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.ignore_ports):
            continue
        routed_name = matched.get(name, name) if name is not None else None
        routed_net = routed_points.get((routed_name, pin))
        if routed_net is None:
            sys.exit("endpoint %s/%s has no counterpart in the routed netlist" % (routed_name, pin))
        if new_words.get(net, 0) != routed_words.get(routed_net, 0):
            changed.append((name, routed_name, pin, net, routed_net))
    say("changed endpoints: %d" % len(changed))
    for name, routed_name, pin, net, routed_net in changed:
        say("  %s/%s" % (routed_name or "port", pin))

    # buffer trees of the routed netlist
    def is_buffer(name):
        return name is not None and routed.kind(name) == "logic" \
            and routed.instances[name][0].startswith(("BUF", "HB"))

    def tree_root(net):
        while True:
            driver = routed.driver.get(net)
            if driver is None or not is_buffer(driver[0]):
                return net
            net = routed.instances[driver[0]][1]["A"]

    def tree(net):
        nets, sinks, queue = [], [], [net]
        while queue:
            current = queue.pop()
            nets.append(current)
            for name, pin in routed.loads.get(current, []):
                if is_buffer(name):
                    queue.append(routed.instances[name][1]["Y"])
                else:
                    sinks.append((name, pin))
        return nets, sinks

    # clock gates that the tree builder cloned have no counterpart in the new
    # netlist; each follows the gate whose enable it shares, so its enable is
    # an endpoint with the word of that gate's enable in the new netlist
    originals = {}
    for routed_name, new_name in reverse.items():
        if routed.instances[routed_name][0].startswith("ICG") and (routed_name, "ENA") in routed_points:
            originals.setdefault(tree_root(routed_points[(routed_name, "ENA")]), []).append(new_name)
    clones = 0
    for routed_name in sorted(routed_states - set(reverse)):
        enable = routed_points.get((routed_name, "ENA"))
        if not routed.instances[routed_name][0].startswith("ICG") or enable is None:
            continue
        followed = originals.get(tree_root(enable), [])
        words = {new_words.get(new_points[(n, "ENA")], 0) for n in followed}
        if len(words) != 1:
            sys.exit("clock gate %s follows no gate of the new netlist" % routed_name)
        clones += 1
        net = new_points[(followed[0], "ENA")]
        if new_words.get(net, 0) != routed_words.get(enable, 0):
            changed.append((followed[0], routed_name, "ENA", net, enable))
    say("cloned clock gates: %d, endpoints changed with them: %d" % (clones, len(changed)))

    # a changed endpoint whose buffer tree feeds only endpoints that change
    # alike keeps its tree: the copied cone drives the tree's root in place of
    # the old driver; any other is moved onto the copy
    # the patch, built twice: a buffer tree whose other sinks are cells that the
    # first build removes is driven at its root in the second
    def build(removable):
        groups = {}
        for name, routed_name, pin, net, routed_net in changed:
            groups.setdefault(tree_root(routed_net), []).append((routed_name, pin, net))
        driven = {}
        held_nets = set()
        moves = []
        for root, members in sorted(groups.items()):
            nets, sinks = tree(root)
            words = {new_words.get(net, 0) for _, _, net in members}
            driver = routed.driver.get(root)
            others = set(sinks) - {(r, p) for r, p, _ in members}
            if len(words) == 1 and len(sinks) == len(set(sinks)) and all(cell in removable for cell, _ in others) \
                    and driver is not None and driver[0] is not None and routed.kind(driver[0]) == "logic":
                driven[members[0][2]] = root
                held_nets.update(nets)
            else:
                moves.extend(members)

        # routed nets by word, drivers first, buffers and hold delays last
        def weight(net):
            driver = routed.driver.get(net)
            if driver is None or driver[0] is None:
                return 0
            return 2 if is_buffer(driver[0]) else 1

        by_word = {}
        for net in sorted(routed_words, key=lambda n: (weight(n), n)):
            if net in held_nets:
                continue
            driver = routed.driver.get(net)
            if driver is not None and driver[0] is not None and routed.kind(driver[0]) != "logic" \
                    and routed.instances[driver[0]][0].startswith(("ICG", "DLL", "DHL")):
                continue
            by_word.setdefault(routed_words[net], net)

        # copies of the changed cones
        tcl = []
        created = {}
        copies = []
        count = [0]

        def realize(net):
            if net in created:
                return created[net]
            word = new_words.get(net, 0)
            if net not in driven and word in by_word:
                return by_word[word]
            driver = new.driver.get(net)
            if driver is None or driver[0] is None or new.kind(driver[0]) != "logic":
                sys.exit("net %s of the new netlist has no counterpart in the routed one" % net)
            name, pin = driver
            master, pins = new.instances[name]
            if master.startswith("BUF") and net not in driven:
                created[net] = realize(pins["A"])
                return created[net]
            count[0] += 1
            cell = "%s_cell_%d" % (args.prefix, count[0])
            target = driven.get(net, "%s_net_%d" % (args.prefix, count[0]))
            created[net] = target
            inputs = {p: realize(n) for p, n in pins.items() if p in new.library[master]["inputs"]}
            copies.append((cell, master, pin, target, inputs, net in driven))
            return target

        for net in sorted(driven):
            realize(net)
        moved = []
        for routed_name, pin, net in moves:
            if routed_name is None:
                sys.exit("changed output port %s: moving a port is not supported" % pin)
            moved.append((routed_name, pin, routed_points[(routed_name, pin)], realize(net)))

        # old drivers of the trees that the copies drive, then cells left without loads
        loads = {net: list(items) for net, items in routed.loads.items()}
        queue = []
        for root in driven.values():
            name = routed.driver[root][0]
            tcl.append("eco_patch_release %s" % tcl_word(name))
            queue.append(root)
        for cell, master, pin, target, inputs, drives in copies:
            verb = "eco_patch_drive" if drives else "eco_patch_cell"
            tcl.append("%s %s %s %s %s {%s}" % (verb, cell, master, pin, tcl_word(target),
                                              " ".join("%s %s" % (p, tcl_word(n)) for p, n in sorted(inputs.items()))))
            for p, n in inputs.items():
                loads.setdefault(n, []).append((cell, p))
        for routed_name, pin, routed_net, target in moved:
            tcl.append("eco_patch_move %s %s %s" % (tcl_word(routed_name), pin, tcl_word(target)))
            loads[routed_net] = [l for l in loads.get(routed_net, []) if l != (routed_name, pin)]
            queue.append(routed_net)

        removed = set()
        released = {routed.driver[root][0] for root in driven.values()}
        while queue:
            net = queue.pop()
            driver = routed.driver.get(net)
            if driver is None or driver[0] is None or driver[0] in removed:
                continue
            name = driver[0]
            if routed.kind(name) != "logic":
                continue
            master, pins = routed.instances[name]
            outputs = [n for p, n in pins.items() if p in routed.library[master]["outputs"]]
            if name not in released and any(loads.get(n) for n in outputs):
                continue
            removed.add(name)
            for p, n in pins.items():
                if p in routed.library[master]["inputs"]:
                    loads[n] = [l for l in loads.get(n, []) if l[0] != name]
                    if not loads[n]:
                        queue.append(n)
        return tcl, copies, moved, removed, driven

    tcl, copies, moved, removed, driven = build(set())
    tcl, copies, moved, removed, driven = build(removed)
    for name in sorted(removed):
        tcl.append("eco_patch_remove %s" % tcl_word(name))

    if args.renamed:
        write_renamed(args.new, args.renamed, {n: r for n, r in matched.items() if n != r})
        say("registers of the new netlist renamed after the routed netlist: %d"
            % sum(1 for n, r in matched.items() if n != r))

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    say("buffer trees driven by a copy in place of their old driver: %d; endpoints moved onto a copy: %d"
        % (len(driven), len(moved)))
    say("cells copied from the new netlist: %d" % len(copies))
    masters = {}
    for cell, master, pin, target, inputs, drives in copies:
        masters[master] = masters.get(master, 0) + 1
    for master, number in sorted(masters.items()):
        say("  %s %d" % (master, number))
    say("routed cells left without loads and removed: %d" % len(removed))
    masters = {}
    for name in removed:
        masters[routed.instances[name][0]] = masters.get(routed.instances[name][0], 0) + 1
    for master, number in sorted(masters.items()):
        say("  %s %d" % (master, number))
    report.write("cells copied:\n")
    for cell, master, pin, target, inputs, drives in copies:
        report.write("  %s %s\n" % (cell, master))
    report.write("cells removed:\n")
    for name in sorted(removed):
        report.write("  %s %s\n" % (name, routed.instances[name][0]))
    report.close()


def write_renamed(source, target, renames):
    """The new netlist with its registers named as in the routed netlist."""
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\()", re.M)
    present = {clean(m.group(4)) for m in pattern.finditer(text) if m.group(2) not in ("module", "input", "output", "wire")}
    taken = set(renames.values())
    moved = {}
    for name in present:
        if name in taken and name not in renames:
            other = name + "_synth"
            while other in present or other in taken:
                other += "_"
            moved[name] = other
    renames = dict(renames, **moved)

    def spelled(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "

    def replace(match):
        name = clean(match.group(4))
        if match.group(2) in ("module", "input", "output", "wire") or name not in renames:
            return match.group(0)
        return match.group(1) + match.group(2) + match.group(3) + spelled(renames[name]) + match.group(5)

    with open(target, "w") as handle:
        handle.write(pattern.sub(replace, text))


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
