#!/usr/bin/env python3
"""Group a stage's worst endpoints (flow/common/paths.tcl) into path classes.

A class is the unit of the startpoint, the unit of the endpoint and the
endpoint's pin (D, SI, a block's port and so on). For each class the script
prints the number of endpoints below the slack bound and the worst slack.
"""

import argparse
import collections
import re
import sys


def unit(name):
    """First level of a flat instance or port name, with indices folded."""
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    head = re.split(r"[./]", name)[0]
    return re.sub(r"\d+$", "*", head)


def pin(name):
    if "/" in name:
        return re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[1])
    return "port"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="STAGE.paths written by flow/common/paths.tcl")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps")
    args = parser.parse_args()

    classes = collections.defaultdict(list)
    lines = 0
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{args.paths}:{number}: cannot read '{line.strip()}'")
            check, slack, start, end = fields
            lines += 1
            if check != args.check or float(slack) >= args.below:
                continue
            classes[(unit(start), unit(end), pin(end))].append(float(slack))
    if not lines:
        sys.exit(f"{args.paths}: no paths")
    total = sum(len(v) for v in classes.values())
    print(f"{args.check} endpoints below {args.below:+.1f} ps: {total}")
    print(f"{'count':>6} {'worst ps':>9}  class")
    for key, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks):>6} {min(slacks):>9.1f}  {key[0]} -> {key[1]} ({key[2]})")


if __name__ == "__main__":
    main()
