#!/usr/bin/env python3
# ============================================================================
# eco_unchanged.py : fail when an ECO layout differs from the frozen one
# ============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def differing_lines(old, new):
    """Lines that one file holds more often than the other."""
    counts = collections.Counter(old)
    counts.subtract(collections.Counter(new))
    return sum(abs(count) for count in counts.values())


def components(lines):
    """Placed instances of a DEF: name to (master, x, y, orientation)."""
    found = {}
    inside = False
    pending = ""
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(pending)
        if match:
            name, master, x, y, orientation = match.groups()
            found[name] = (master, int(x), int(y), orientation)
        pending = ""
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="frozen layout, as a path without .def or .v")
    parser.add_argument("eco", help="ECO layout, as a path without .def or .v")
    args = parser.parse_args()

    frozen_def, eco_def = read_lines(args.frozen + ".def"), read_lines(args.eco + ".def")
    before, after = components(frozen_def), components(eco_def)
    if not before:
        sys.exit(f"eco_unchanged: no placed component in {args.frozen}.def")

    common = before.keys() & after.keys()
    figures = {
        "cells_added": len(after.keys() - before.keys()),
        "cells_removed": len(before.keys() - after.keys()),
        "cells_resized": sum(before[name][0] != after[name][0] for name in common),
        "cells_moved": sum(before[name][1:] != after[name][1:] for name in common),
        "def_lines_differing": differing_lines(frozen_def, eco_def),
        "netlist_lines_differing": differing_lines(read_lines(args.frozen + ".v"), read_lines(args.eco + ".v")),
    }
    for name, value in figures.items():
        print(f"{args.eco}: {name:24s} {value}")
    if any(figures.values()):
        print(f"{args.eco}: FAIL, the ECO layout differs from {args.frozen}")
        sys.exit(1)
    print(f"{args.eco}: pass, DEF and netlist equal {args.frozen}, {len(before)} components")


if __name__ == "__main__":
    main()
