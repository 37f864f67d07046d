#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : windows covered by draws of the DRC deck
# ============================================================================

import argparse
import glob
import math
import statistics
import sys

import klayout.db as db


# The deck runs on cuts of the die, one per 10 um window, each holding the
# shapes near its window. A cut is placed in its window by the median centre
# of its small shapes, so two neighbours can merge, and the count is a lower
# bound of the windows checked.
def windows(run, width, height, size):
    columns = math.ceil(width / size)
    rows = math.ceil(height / size)
    step_x = width / columns
    step_y = height / rows
    found = set()
    cuts = sorted(glob.glob(run + "/drc/window*.gds"))
    for cut in cuts:
        layout = db.Layout()
        layout.read(cut)
        top = layout.top_cell()
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 2 and box.height() < 2:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if xs:
            found.add((int(statistics.median(xs) // step_x), int(statistics.median(ys) // step_y)))
    return found, len(cuts), columns * rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    union = set()
    total = 0
    for run in args.runs:
        found, cuts, total = windows(run, args.width, args.height, args.window)
        if not cuts:
            sys.exit(f"drc_windows: {run} holds no window cuts")
        union |= found
        print(f"{run}: {cuts} cuts, {len(found)} windows placed")
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
