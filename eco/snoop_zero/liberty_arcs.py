"""Clock-to-output arcs of two Liberty views of the block, by port bus."""

import argparse
import fnmatch
import re
import sys


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = match.groups()
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', body)
            if table:
                tables[kind] = [float(v) for v in table.group(2).split(",")]
        if tables:
            arcs[pin] = tables
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="buses, as patterns such as eg*_data")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    before = read_arcs(args.before)
    after = read_arcs(args.after)
    if not before or not after:
        sys.exit("no clock-to-output arcs read")
    print("%-8s %-14s %5s %12s %12s %14s %10s" % ("corner", "bus", "pins", "worst before", "worst after",
                                                 "largest change", "moved >1 ps"))
    for pattern in args.pins:
        pins = sorted(p for p in before if fnmatch.fnmatchcase(p.split("[")[0], pattern))
        if not pins:
            sys.exit("no pin matches %s" % pattern)
        missing = [p for p in pins if p not in after]
        if missing:
            sys.exit("pins without an arc in the later view: " + " ".join(missing[:5]))
        worst_before = max(max(before[p][k][0] for k in before[p]) for p in pins)
        worst_after = max(max(after[p][k][0] for k in after[p]) for p in pins)
        change = 0.0
        moved = 0
        for pin in pins:
            largest = max(abs(a - b) for kind in before[pin] for a, b in zip(after[pin][kind], before[pin][kind]))
            change = max(change, largest)
            moved += largest > 1.0
        print("%-8s %-14s %5d %9.1f ps %9.1f ps %11.1f ps %10d" % (args.label, pattern, len(pins), worst_before,
                                                                  worst_after, change, moved))


if __name__ == "__main__":
    main()
