"""Cells that an ECO added, resized and removed, from the start and final netlists."""

import argparse
import re


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire") or not pins.strip():
            continue
        cells[name.strip().lstrip("\\")] = master
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch-prefix", required=True, help="name prefix of the cells that the patch copied")
    args = parser.parse_args()

    start = read_cells(args.start)
    final = read_cells(args.final)
    added = sorted(n for n in final if n not in start)
    removed = sorted(n for n in start if n not in final)
    resized = sorted(n for n in final if n in start and final[n] != start[n])
    copied = [n for n in added if n.startswith(args.patch_prefix)]
    repair = [n for n in added if not n.startswith(args.patch_prefix)]

    print("cells: %d at the start, %d at the end" % (len(start), len(final)))
    print("added by the patch: %d" % len(copied))
    print("added by the repair: %d" % len(repair))
    for name in repair:
        print("  %s %s" % (name, final[name]))
    print("resized: %d" % len(resized))
    for name in resized:
        print("  %s %s -> %s" % (name, start[name], final[name]))
    print("removed: %d" % len(removed))


if __name__ == "__main__":
    main()
