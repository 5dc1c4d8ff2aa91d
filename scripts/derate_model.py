#!/usr/bin/env python3
"""Scales the delay tables of a timing model by the block's on-chip variation derates."""

import argparse
import re
import sys

# Arcs by what the model writer does with the SDC's derates. It applies them
# to the checks (setup, hold, pulse width, period) but leaves the delays of
# clock-to-output arcs as they are. The insertion delay tables stay nominal
# for the parent's tree builder.
DELAYS = {"rising_edge", "falling_edge", "combinational"}
DERATED_BY_WRITER = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period"}
NOMINAL = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")
MARK = "Delay tables scaled by scripts/derate_model.py"


def fail(message):
    print("derate_model: " + message, file=sys.stderr)
    sys.exit(1)


def read_derates(sdc_path):
    """Early and late factors of the SDC's global derates, which must be the same for cells and nets."""
    factors = {}
    with open(sdc_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["set_timing_derate"]:
                continue
            # Every output is driven by a register, so the SRAMs' own derate
            # lies on no clock-to-output path
            if "[" in line:
                continue
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")]
            numbers = [word for word in words if re.fullmatch(r"[0-9]*\.?[0-9]+", word)]
            if len(sides) != 1 or len(kinds) != 1 or len(numbers) != 1 or len(words) != 4:
                fail("can't read the derate in: " + line.strip())
            factors[(sides[0], kinds[0])] = float(numbers[0])
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None:
            fail("%s sets no global %s derate on both cells and nets" % (sdc_path, side))
        if cell != net:
            fail("%s derates %s cells by %g and nets by %g, which one factor can't stand for" % (sdc_path, side, cell, net))
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("a group that opens at character %d never closes" % opening)


def scale_values(table, factor):
    def scale_string(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"%s"' % ",".join("%.2f" % (number * factor) for number in numbers)
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not values:
        fail("a delay table without values: " + table[:80])
    scaled = re.sub(r'"([^"]*)"', scale_string, values.group(1))
    return table[:values.start(1)] + scaled + table[values.end(1):]


def scale_timing(group, early, late, counts):
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
    kind = kind.group(1) if kind else "combinational"
    if kind in DERATED_BY_WRITER or kind in NOMINAL:
        return group
    if kind not in DELAYS:
        fail("timing type %s is neither a delay nor a check that this script knows" % kind)
    # The writer puts the early arc of a pair in the group with an sdf_cond
    factor = early if re.search(r"\bsdf_cond\s*:", group) else late
    result = ""
    position = 0
    for table in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(DELAY_TABLES), group):
        if table.start() < position:
            continue
        end = closing_brace(group, table.end() - 1)
        result += group[position:table.start()] + scale_values(group[table.start():end + 1], factor)
        position = end + 1
        counts["early" if factor == early else "late"] += 1
    return result + group[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the constraints whose global derates the block signs off with")
    parser.add_argument("--model", required=True, help="the timing model as the writer left it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late = read_derates(args.sdc)
    with open(args.model) as stream:
        text = stream.read()
    if MARK in text:
        fail("%s has been scaled before" % args.model)

    counts = {"early": 0, "late": 0}
    result = ""
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if timing.start() < position:
            continue
        end = closing_brace(text, timing.end() - 1)
        result += text[position:timing.start()] + scale_timing(text[timing.start():end + 1], early, late, counts)
        position = end + 1
    result += text[position:]
    if not counts["late"] or not counts["early"]:
        fail("%s has %d late and %d early delay tables, so nothing was scaled on one side" % (args.model, counts["late"], counts["early"]))

    library = re.search(r"^library\s*\([^)]*\)\s*\{\n", result, re.M)
    if not library:
        fail("%s has no library group" % args.model)
    note = "  /* %s: late x%g, early x%g (%d and %d tables). */\n" % (MARK, late, early, counts["late"], counts["early"])
    result = result[:library.end()] + note + result[library.end():]
    with open(args.out, "w") as stream:
        stream.write(result)
    print("derate_model: %s, %d late delay tables x%g and %d early x%g, in %s" % (
        args.model, counts["late"], late, counts["early"], early, args.out))


if __name__ == "__main__":
    main()
