#!/usr/bin/env python3
# Hold buffers as a share of cell area, and SLVT cells as a share of all cells, in a placed DEF

import argparse
import re
import sys

# Limits of the specification, in percent
HOLD_AREA_LIMIT = 10.0
SLVT_CELL_LIMIT = 35.0

# Classes that hold no logic: taps, fillers and decaps, end caps
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_components(path):
    """(instance, master) pairs of the DEF's COMPONENTS section."""
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ValueError("no COMPONENTS section in " + path)
    components = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    if len(components) != int(found.group(1)):
        raise ValueError("%s declares %s components and lists %d" % (path, found.group(1), len(components)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="instance names of the hold buffers that timing repair adds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    hold = re.compile(args.hold_pattern)
    for instance, master in read_components(args.def_path):
        if master not in masters:
            raise ValueError("no LEF for " + master)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_CLASSES):
            continue
        cells += 1
        area += masters[master]["area"]
        if master.endswith("_SL"):
            slvt += 1
        if hold.match(instance):
            hold_cells += 1
            hold_area += masters[master]["area"]
    if not cells:
        raise ValueError("no logic cells in " + args.def_path)

    hold_share = 100.0 * hold_area / area
    slvt_share = 100.0 * slvt / cells
    failures = []
    if hold_share >= HOLD_AREA_LIMIT:
        failures.append("hold buffers take %.2f%% of the cell area, not under %.0f%%" % (hold_share, HOLD_AREA_LIMIT))
    if slvt_share > SLVT_CELL_LIMIT:
        failures.append("SLVT cells are %.2f%% of all cells, over %.0f%%" % (slvt_share, SLVT_CELL_LIMIT))
    lines = [
        "cells %d" % cells,
        "cell_area_um2 %.1f" % area,
        "hold_buffers %d" % hold_cells,
        "hold_buffer_area_um2 %.1f" % hold_area,
        "hold_buffer_area_pct %.2f" % hold_share,
        "slvt_cells %d" % slvt,
        "slvt_cell_pct %.2f" % slvt_share,
    ]
    lines += ["FAIL " + failure for failure in failures]
    lines.append("cells: FAIL" if failures else "cells: PASS")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("cells: cannot run: %s" % error)
        sys.exit(2)
