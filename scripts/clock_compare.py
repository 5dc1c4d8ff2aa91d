#!/usr/bin/env python3
"""Clock sinks of an ECO's layout against its base's, at one corner.

Reads the sink tables that the clock report writes (CLOCK_SINKS) for both
layouts. Every sink must be in both, its arrival within the tolerance of
the base's, and every flop's hold slack at or above the margin. Prints the
skew and insertion of both and the largest changes, and exits with 1 on a
failure.
"""

import argparse
import sys


def read_sinks(path):
    sinks = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    if not lines or lines[0].split() != ["sink", "arrival_ps", "insertion_ps", "hold_ps"]:
        print(f"FAIL {path} is not a sink table")
        sys.exit(1)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            print(f"FAIL {path} line {number} cannot be read: {line}")
            sys.exit(1)
        name, arrival, insertion, hold = words
        sinks[name] = (float(arrival), float(insertion), None if hold == "-" else float(hold))
    if not sinks:
        print(f"FAIL {path} holds no sinks")
        sys.exit(1)
    return sinks


def figures(sinks):
    flops = [value for name, value in sinks.items() if value[2] is not None]
    arrivals = [value[0] for value in flops]
    holds = [value[2] for value in flops]
    return max(arrivals) - min(arrivals), max(value[1] for value in sinks.values()), min(holds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="sink table of the base layout")
    parser.add_argument("--eco", required=True, help="sink table of the ECO's layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="largest arrival change allowed")
    parser.add_argument("--hold-margin-ps", type=float, default=5.0)
    args = parser.parse_args()

    base = read_sinks(args.base)
    eco = read_sinks(args.eco)
    failures = []
    missing = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    if missing:
        failures.append(f"{len(missing)} sinks of the base are missing, such as {missing[0]}")
    if added:
        failures.append(f"{len(added)} sinks are new, such as {added[0]}")
    common = sorted(set(base) & set(eco))
    moved = sorted(((abs(eco[name][0] - base[name][0]), name) for name in common), reverse=True)
    held = [(eco[name][2] - base[name][2], name) for name in common
            if eco[name][2] is not None and base[name][2] is not None]
    held.sort()
    over = [entry for entry in moved if entry[0] > args.tolerance_ps]
    if over:
        failures.append(f"{len(over)} sinks moved by more than {args.tolerance_ps:.1f} ps, the most {over[0][1]} by {over[0][0]:.2f} ps")

    base_skew, base_insertion, base_hold = figures(base)
    eco_skew, eco_insertion, eco_hold = figures(eco)
    if eco_hold < args.hold_margin_ps:
        failures.append(f"worst hold slack at the flops {eco_hold:.2f} ps is under the {args.hold_margin_ps:.1f} ps margin")

    print(f"clock sinks at {args.corner}: {len(common)} in both layouts")
    print(f"skew_ps base {base_skew:.2f} eco {eco_skew:.2f}")
    print(f"insertion_ps base {base_insertion:.2f} eco {eco_insertion:.2f}")
    print(f"worst_flop_hold_ps base {base_hold:.2f} eco {eco_hold:.2f}")
    print(f"largest arrival change {moved[0][0]:.2f} ps ({moved[0][1]})" if moved else "no sink in both")
    changed = [entry for entry in held if abs(entry[0]) >= 0.01]
    print(f"flops whose hold slack changed: {len(changed)}")
    for change, name in changed[:5]:
        print(f"  {name} {base[name][2]:.2f} -> {eco[name][2]:.2f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock compare: FAIL" if failures else "clock compare: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
