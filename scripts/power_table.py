#!/usr/bin/env python3
# Power tables of a sign-off run, for the run record

import argparse
import csv
import io
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COPIES = ("u_main", "u_checker")
REGION_COPY = re.compile(r"^(main|checker|band)(_|$)")
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUP_FIGURES = ("sequential", "combinational", "clock", "macro", "pad")
PART_FIGURES = ("internal", "switching", "leakage")
TABLES = ("group", "unit", "macro", "flops", "enables", "spares")
SPARE = re.compile(r"^spare_((?:main|checker|band)(?:_bank\d)?)_")
SPARE_TYPE = re.compile(r"^([A-Z]+[0-9]*?)x[0-9p]+f?_ASAP7")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")


class InputError(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise InputError(f"no {what}: {path}")
    return path


# Report and power folder

def read_report(path):
    try:
        report = json.loads(need(path, "report").read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise InputError(f"{path}: no power_mw figure, so the power check did not run or did not pass")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


def read_instances(path):
    lines = need(path, "instance power table").read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in INSTANCE_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in INSTANCE_COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        try:
            watts = {column: float(fields[index[column]]) for column in INSTANCE_COLUMNS[2:]}
        except ValueError:
            raise InputError(f"{path} line {number}: not a number in {line!r}")
        if not all(math.isfinite(value) for value in watts.values()):
            raise InputError(f"{path} line {number}: not a finite number in {line!r}")
        name = fields[index["instance"]]
        if not name or name in instances:
            raise InputError(f"{path} line {number}: instance {name!r} empty or repeated")
        instances[name] = {"cell": fields[index["cell"]], **watts}
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def split_physical(instances, path):
    """Fillers and taps, which draw nothing, apart from the logic."""
    physical = {name: values for name, values in instances.items() if PHYSICAL.match(values["cell"])}
    drawing = [name for name, values in physical.items() if any(values[column] for column in INSTANCE_COLUMNS[2:])]
    if drawing:
        raise InputError(f"{path}: the physical cell {drawing[0]} ({physical[drawing[0]]['cell']}) draws power")
    logic = {name: values for name, values in instances.items() if name not in physical}
    if not logic:
        raise InputError(f"{path}: no logic cells")
    return logic, physical


def read_groups(path, instances):
    """Clock and sequential instances, as the power check's timer listed them."""
    groups = {}
    lines = need(path, "timer log of the power check").read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.startswith("GROUP"):
            continue
        match = re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)
        if not match:
            raise InputError(f"{path} line {number}: cannot read {line[:80]!r}")
        groups[match.group(2)] = match.group(1)
    if "sequential" not in groups.values():
        raise InputError(f"{path}: no GROUP sequential lines")
    strangers = [name for name in groups if name not in instances]
    if strangers:
        raise InputError(f"{path}: {len(strangers)} grouped instances are not in instances.tsv, e.g. {strangers[0]}")
    return groups


def read_macro_cells(folder):
    cells = set()
    for path in sorted(folder.glob("macro*.lib")):
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", path.read_text(), re.M))
    return cells


def read_estimates(path):
    """power.macro_mw of a sign-off configuration and its includes."""
    estimates = {}
    pending = [path]
    while pending:
        current = need(pending.pop(), "configuration")
        try:
            settings = tomllib.loads(current.read_text())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{current}: {error}")
        estimates |= settings.get("power", {}).get("macro_mw", {})
        included = settings.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
    if not estimates:
        raise InputError(f"{path}: no power.macro_mw")
    return estimates


def read_regions(path):
    """Region of each instance, from the GROUPS section of a DEF."""
    text = need(path, "DEF").read_text()
    found = re.search(r"^GROUPS\s+(\d+)\s*;(.*?)^END GROUPS", text, re.S | re.M)
    if not found:
        raise InputError(f"{path}: no GROUPS section")
    regions = {}
    statements = [statement.split() for statement in found.group(2).split(";") if statement.strip()]
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot read the group {' '.join(words[:3])}")
        end = next((index for index, word in enumerate(words) if word == "+"), len(words))
        region = words[end + 2] if words[end + 1:end + 2] == ["REGION"] and len(words) > end + 2 else words[1]
        for member in words[2:end]:
            regions[member.replace("\\", "")] = region
    if len(statements) != int(found.group(1)):
        raise InputError(f"{path}: declares {found.group(1)} groups and lists {len(statements)}")
    return regions


def read_activity(path):
    """Transitions a second and share of time high, by pin."""
    pattern = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(need(path, "activity of the power check's simulation").read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path} line {number}: cannot read {line[:80]!r}")
        try:
            rate, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path} line {number}: not a number in {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, high)
    if not activity:
        raise InputError(f"{path}: no pin activity")
    return activity


def workload_period(report, path):
    """The clock period that the power check saw in the workload."""
    items = report.get("checks", {}).get("power", {}).get("items", [])
    periods = {match.group(1): float(match.group(2)) for item in items
               if (match := re.search(r"runs (\S+) at ([\d.eE+-]+) ns", str(item.get("text", ""))))}
    if len(periods) != 1:
        raise InputError(f"{path}: the power check names {len(periods)} workload clocks; give --period-ns")
    return next(iter(periods.values()))


# Classes

def group_of(name, cell, groups, macro_cells):
    """The power check's own order: macros first, then clock, then sequential."""
    if cell in macro_cells:
        return "macro"
    return groups.get(name, "combinational")


def place_of(name, regions):
    """(copy, unit) of an instance."""
    levels = name.split(".")
    if len(levels) > 1 and levels[0] in COPIES:
        return levels[0], levels[1] if len(levels) > 2 else levels[0]
    if len(levels) > 1:
        return "band", levels[0]
    shown = re.search(r"(?:^|_)(main|checker|band)(?:_|$)", name)
    if shown:
        copy = shown.group(1)
        return ("band" if copy == "band" else "u_" + copy), "other logic"
    region = regions.get(name)
    if region and REGION_COPY.match(region):
        copy = REGION_COPY.match(region).group(1)
        return ("band" if copy == "band" else "u_" + copy), "other logic, by region"
    return "unattributed", "unattributed"


def copy_order(copy):
    return {"u_main": 0, "u_checker": 1, "band": 2}.get(copy, 3)


def unit_order(unit):
    return (unit.startswith("other logic"), unit)


# Output

def render(title, header, rows, style):
    if not rows:
        raise InputError(f"table '{title}' is empty")
    cells = [[str(value) for value in row] for row in rows]
    if style == "csv":
        stream = io.StringIO()
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(cells)
        return f"# {title}\n{stream.getvalue()}"
    widths = [max(len(str(row[column])) for row in [header] + cells) for column in range(len(header))]

    def line(row):
        parts = []
        for column, value in enumerate(row):
            numeric = re.fullmatch(r"-|-?[\d.,]+", value) is not None
            parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    if style == "rst":
        rule = "  ".join("=" * width for width in widths)
        body = [rule, line(header), rule] + [line(row) for row in cells] + [rule]
        return f"{title}\n\n" + "\n".join(body) + "\n"
    rule = "  ".join("-" * width for width in widths)
    return f"{title}\n" + "\n".join([line(header), rule] + [line(row) for row in cells]) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}"


# Tables

def group_table(report, report_path, instances, physical, groups, macro_cells):
    total = figure(report, "power_mw", report_path)
    liberty = {name: 0.0 for name in GROUP_FIGURES}
    counts = {name: 0 for name in GROUP_FIGURES}
    for name, values in instances.items():
        group = group_of(name, values["cell"], groups, macro_cells)
        liberty[group] += values["total_w"]
        counts[group] += 1
    rows = []
    for name in GROUP_FIGURES:
        value = figure(report, f"{name}_power_mw", report_path)
        # The check reports pads even on a block without any
        if name == "pad" and value == 0:
            continue
        rows.append([name, counts[name], f"{value:.3f}", percent(value, total), milliwatts(liberty[name]), f"{value - liberty[name] * 1e3:.3f}"])
    if physical:
        rows.append(["fillers and taps", len(physical), "-", "-", milliwatts(sum(values["total_w"] for values in physical.values())), "-"])
    rows.append(["total", len(instances) + len(physical), f"{total:.3f}", "100.0", milliwatts(sum(liberty.values())),
                 f"{total - sum(liberty.values()) * 1e3:.3f}"])
    header = ["group", "cells", "report_mW", "share_%", "instances_mW", "added_mW"]
    parts = []
    for name in PART_FIGURES:
        value = figure(report, f"{name}_power_mw", report_path)
        parts.append([name, f"{value:.3f}", percent(value, total), milliwatts(sum(values[f"{name}_w"] for values in instances.values()))])
    return [("Power by group", header, rows),
            ("Power by kind", ["kind", "report_mW", "share_%", "instances_mW"], parts)]


def unit_table(instances, groups, macro_cells, regions):
    kinds = ("sequential", "clock", "macro", "combinational")
    totals = {}
    for name, values in instances.items():
        key = place_of(name, regions)
        entry = totals.setdefault(key, {kind: [0, 0.0] for kind in kinds})
        kind = group_of(name, values["cell"], groups, macro_cells)
        if kind not in entry:
            raise InputError(f"instance {name} is in the group {kind}, which this table has no column for")
        entry[kind][0] += 1
        entry[kind][1] += values["total_w"]

    def row(copy, unit, entry):
        cells = sum(count for count, _ in entry.values())
        watts = sum(power for _, power in entry.values())
        out = [copy, unit, cells, milliwatts(watts)]
        for kind in kinds:
            out += [entry[kind][0], milliwatts(entry[kind][1]) if entry[kind][0] else "-"]
        return out

    def add(into, entry):
        for kind in kinds:
            into[kind][0] += entry[kind][0]
            into[kind][1] += entry[kind][1]

    rows = []
    everything = {kind: [0, 0.0] for kind in kinds}
    for copy in sorted({copy for copy, _ in totals}, key=copy_order):
        units = sorted((unit for each, unit in totals if each == copy), key=unit_order)
        subtotal = {kind: [0, 0.0] for kind in kinds}
        for unit in units:
            rows.append(row(copy, unit, totals[copy, unit]))
            add(subtotal, totals[copy, unit])
        if len(units) > 1:
            rows.append(row(copy, "all", subtotal))
        add(everything, subtotal)
    rows.append(row("all", "all", everything))
    header = ["copy", "unit", "cells", "mW", "flops", "flops_mW", "clock", "clock_mW", "macros", "macros_mW", "other", "other_mW"]
    return [("Power by unit and copy (instances.tsv: macros without the sign-off estimates, no fillers or taps)", header, rows)]


def macro_table(instances, macro_cells, estimates, report, report_path):
    rows = []
    liberty = 0.0
    added = 0.0
    for name in sorted(instances, key=lambda name: (copy_order(name.split(".")[0]), name)):
        values = instances[name]
        if values["cell"] not in macro_cells:
            continue
        row = [name, values["cell"], milliwatts(values["internal_w"]), milliwatts(values["switching_w"]),
               milliwatts(values["leakage_w"]), milliwatts(values["total_w"])]
        liberty += values["total_w"]
        if estimates is not None:
            if values["cell"] not in estimates:
                raise InputError(f"the configuration has no power.macro_mw for {values['cell']}")
            estimate = float(estimates[values["cell"]])
            added += estimate
            row += [f"{estimate:.3f}", f"{values['total_w'] * 1e3 + estimate:.3f}"]
        rows.append(row)
    header = ["macro", "cell", "internal_mW", "switching_mW", "leakage_mW", "liberty_mW"]
    if estimates is not None:
        header += ["estimate_mW", "total_mW"]
        reported = figure(report, "macro_power_mw", report_path)
        if rows and abs(liberty * 1e3 + added - reported) > 0.01:
            raise InputError(f"the macros' Liberty power and the configuration's estimates give {liberty * 1e3 + added:.3f} mW, "
                             f"the report's macro_power_mw is {reported:.3f} mW")
        total = ["all", "", "", "", "", milliwatts(liberty), f"{added:.3f}", f"{liberty * 1e3 + added:.3f}"]
    else:
        total = ["all", "", "", "", "", milliwatts(liberty)]
    if rows:
        rows.append(total)
    return [("Power by macro", header, rows)]


def flop_outputs(name, activity, output_pins):
    found = [activity[f"{name}.{pin}"] for pin in output_pins if f"{name}.{pin}" in activity]
    if not found:
        raise InputError(f"no activity for any of the pins {', '.join(output_pins)} of the flop {name}")
    return max(rate for rate, _ in found)


def flop_row(copy, unit, entry):
    flops, quiet, power, quiet_power = entry
    return [copy, unit, flops, quiet, percent(quiet, flops), milliwatts(power), milliwatts(quiet_power) if quiet else "-"]


def flop_table(instances, groups, macro_cells, regions, activity, workload_ns, period_ns, threshold, output_pins):
    cycles = workload_ns / period_ns
    counts = {}
    for name, values in instances.items():
        if group_of(name, values["cell"], groups, macro_cells) != "sequential":
            continue
        rate = flop_outputs(name, activity, output_pins)
        share = rate * 1e-9 * period_ns
        entry = counts.setdefault(place_of(name, regions), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += values["total_w"]
        if share < threshold / 100:
            entry[1] += 1
            entry[3] += values["total_w"]
    rows = []
    everything = [0, 0, 0.0, 0.0]
    for copy in sorted({copy for copy, _ in counts}, key=copy_order):
        subtotal = [0, 0, 0.0, 0.0]
        units = sorted((unit for each, unit in counts if each == copy), key=unit_order)
        for unit in units:
            rows.append(flop_row(copy, unit, counts[copy, unit]))
            subtotal = [sum(pair) for pair in zip(subtotal, counts[copy, unit])]
        if len(units) > 1:
            rows.append(flop_row(copy, "all", subtotal))
        everything = [sum(pair) for pair in zip(everything, subtotal)]
    if rows:
        rows.append(flop_row("all", "all", everything))
    title = (f"Flop activity: flops whose {'/'.join(output_pins)} changes in fewer than {threshold:g}% of "
             f"{cycles:,.0f} cycles ({workload_ns:g} ns at {period_ns:g} ns)")
    header = ["copy", "unit", "flops", "quiet", "quiet_%", "flops_mW", "quiet_mW"]
    return [(title, header, rows)]


def enable_table(instances, macro_cells, activity, period_ns, pins):
    rows = []
    for name in sorted(instances, key=lambda name: (copy_order(name.split(".")[0]), name)):
        if instances[name]["cell"] not in macro_cells:
            continue
        found = [(pin, activity[f"{name}.{pin}"]) for pin in pins if f"{name}.{pin}" in activity]
        if not found:
            raise InputError(f"no activity for any of the pins {', '.join(pins)} of the macro {name}")
        for pin, (rate, high) in found:
            rows.append([name, pin, f"{100 * high:.1f}", f"{rate * 1e-9 * period_ns:.3f}"])
    return [("Macro pins: share of time high and transitions a cycle", ["macro", "pin", "high_%", "transitions_per_cycle"], rows)]


def spare_table(instances):
    """Spare cells by region and type: count, leakage and total power."""
    totals = {}
    for name, values in instances.items():
        found = SPARE.match(name)
        if not found:
            continue
        kind = SPARE_TYPE.match(values["cell"])
        if not kind:
            raise InputError(f"spare {name} has a cell of no known type, {values['cell']}")
        for key in ((found.group(1), kind.group(1)), (found.group(1), "all"), ("all", kind.group(1)), ("all", "all")):
            entry = totals.setdefault(key, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += values["leakage_w"]
            entry[2] += values["total_w"]
    if not totals:
        raise InputError("no spare cells among the instances")
    rows = [[region, kind, count, f"{leakage * 1e6:.3f}", f"{total * 1e6:.3f}"]
            for (region, kind), (count, leakage, total) in sorted(totals.items(), key=lambda item: (item[0][0] == "all", item[0]))]
    return [("Spare cells", ["region", "type", "cells", "leakage_uW", "total_uW"], rows)]


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off run.")
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--tables", default="group,unit,macro",
                        help=f"comma-separated, of {','.join(TABLES)}; flops and enables need the simulation's activity")
    parser.add_argument("--format", choices=("text", "csv", "rst"), default="text")
    parser.add_argument("--report", type=Path, help="default: RUN/report.json")
    parser.add_argument("--instances", type=Path, help="default: RUN/power/instances.tsv")
    parser.add_argument("--groups", type=Path, help="default: RUN/power/clocks.log")
    parser.add_argument("--activity", type=Path, help="default: RUN/activity/activity.tcl")
    parser.add_argument("--config", type=Path, help="sign-off configuration whose power.macro_mw adds to each macro")
    parser.add_argument("--def", dest="def_path", type=Path, help="DEF whose GROUPS give the copy of cells with made-up names")
    parser.add_argument("--period-ns", type=float, help="workload clock period; default: the power check's")
    parser.add_argument("--quiet-pct", type=float, default=2.0)
    parser.add_argument("--flop-pins", default="Q,QN")
    parser.add_argument("--macro-pins", default="ce_in,we_in,wen_in,ren_in,clk,wclk,rclk")
    args = parser.parse_args()

    tables = args.tables.split(",")
    unknown = [name for name in tables if name not in TABLES]
    if unknown:
        raise InputError(f"no table {', '.join(unknown)}; choose from {', '.join(TABLES)}")

    report_path = args.report or args.run / "report.json"
    report = read_report(report_path)
    power_folder = args.run / "power"
    instances_path = args.instances or power_folder / "instances.tsv"
    instances, physical = split_physical(read_instances(instances_path), instances_path)
    groups = read_groups(args.groups or power_folder / "clocks.log", instances)
    macro_cells = read_macro_cells(power_folder)
    regions = read_regions(args.def_path) if args.def_path else {}
    estimates = read_estimates(args.config) if args.config else None

    # Activity tables
    activity = None
    if "flops" in tables or "enables" in tables:
        activity = read_activity(args.activity or args.run / "activity" / "activity.tcl")
        period_ns = args.period_ns or workload_period(report, report_path)
        workload_ns = figure(report, "workload_ns", report_path)

    output = []
    for name in tables:
        if name == "group":
            output += group_table(report, report_path, instances, physical, groups, macro_cells)
        elif name == "unit":
            output += unit_table(instances, groups, macro_cells, regions)
        elif name == "macro":
            output += macro_table(instances, macro_cells, estimates, report, report_path)
        elif name == "flops":
            output += flop_table(instances, groups, macro_cells, regions, activity, workload_ns, period_ns,
                                 args.quiet_pct, args.flop_pins.split(","))
        elif name == "enables":
            output += enable_table(instances, macro_cells, activity, period_ns, args.macro_pins.split(","))
        elif name == "spares":
            output += spare_table(instances)
    print("\n".join(render(title, header, rows, args.format) for title, header, rows in output), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"power table: {error}", file=sys.stderr)
        sys.exit(1)
