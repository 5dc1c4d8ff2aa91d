#!/usr/bin/env python3
"""Windows that sign-off's DRC runs covered, from the window clips they left.

Each run folder holds drc/window*.gds, one clip a window. Wires that cross
a window are kept whole, so a window is named by the box of its well layer
(1/0), whose shapes the clip cuts, rounded to 0.1 um. The same window drawn
by two seeds then counts once.
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def windows(run):
    found = set()
    for path in sorted(glob.glob(os.path.join(run, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        box = layout.top_cell().dbbox_per_layer(layout.layer(1, 0))
        if box.empty():
            sys.exit(f"{path}: no shapes on layer 1/0")
        found.add((round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders (with drc/)")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        found = windows(run)
        if not found:
            print(f"{run}: no window clips")
            sys.exit(1)
        print(f"{run}: {len(found)} windows, {len(found - union)} not seen before")
        union |= found
    print(f"windows covered: {len(union)}")


if __name__ == "__main__":
    main()
