#!/usr/bin/env python3
"""Checks the hand-off views: the abstract against the GDS, the models and pin order against the
abstract, and the constraints and model arcs in a plain timer session."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("views: FAIL KLayout's Python module is missing, the check could not run")
    sys.exit(2)

failures = []


def fail(message):
    failures.append(message)
    print("views: FAIL " + message)


def stop(message):
    print("views: FAIL " + message)
    print("views: FAIL, the check could not run")
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        stop("missing " + path)
    with open(path) as stream:
        return stream.read()


# Layer numbers that the platform's DEF reader gives each LEF layer
def read_layer_map(lyt_path):
    text = read_text(lyt_path)
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        stop("%s has no layer map for LEF and DEF" % lyt_path)
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1))
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    if "DIEAREA" not in layers:
        stop("%s maps no DIEAREA layer" % lyt_path)
    return layers


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    foreign = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                stop("%s holds more than one macro" % path)
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "FOREIGN":
            foreign = (words[1], float(words[2]) if len(words) > 2 else 0.0, float(words[3]) if len(words) > 3 else 0.0)
        elif key == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": set()}
            pins[words[1]] = pin
        elif key == "END" and pin is not None and words[1:2] == [next(reversed(pins))]:
            pin = None
            layer = None
        elif pin is None:
            continue
        elif key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None:
                stop("%s line %d: a pin rectangle without a layer" % (path, number))
            pin["rects"].add((layer,) + tuple(float(word) for word in words[-4:]))
        elif key in ("POLYGON", "VIA"):
            stop("%s line %d: pin %s has a %s, which this check does not read" % (path, number, next(reversed(pins)), key))
    if macro is None or size is None:
        stop("%s has no macro with a size" % path)
    if not pins:
        stop("%s has no pins" % path)
    if origin != (0.0, 0.0) or (foreign is not None and foreign[1:] != (0.0, 0.0)):
        stop("%s has an origin or foreign offset other than 0 0, which this check does not read" % path)
    return macro, size, foreign, pins


def check_abstract(args):
    layers = read_layer_map(args.lyt)
    macro, size, foreign, pins = read_lef(args.lef)
    if not os.path.isfile(args.gds):
        stop("missing " + args.gds)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        stop("%s has %d top cells" % (args.gds, len(tops)))
    top = tops[0]

    def units(value):
        return int(round(value / dbu))

    if top.name != macro:
        fail("the GDS top cell is %s, the LEF macro %s" % (top.name, macro))
    if foreign is not None and foreign[0] != top.name:
        fail("the LEF names GDS cell %s, the GDS top cell is %s" % (foreign[0], top.name))

    # Outline
    # The die box that the DEF reader writes on its own layer is the outline
    # that the LEF's SIZE must give. The cell's bounding box only measures
    # the drawn shapes, so it is held to lie inside that box, not taken for it.
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outlines = [] if outline_layer is None else list(top.shapes(outline_layer).each())
    if len(outlines) != 1 or not outlines[0].is_box():
        stop("%s has %d shapes on the outline layer %d/%d, not one box" % ((args.gds, len(outlines)) + layers["DIEAREA"]))
    outline = outlines[0].box
    lef_outline = kdb.Box(0, 0, units(size[0]), units(size[1]))
    if outline != lef_outline:
        fail("the LEF outline is %s um, the GDS outline %s um" % (lef_outline.to_dtype(dbu), outline.to_dtype(dbu)))
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        fail("GDS shapes reach beyond the outline: bounding box %s um" % top.bbox().to_dtype(dbu))

    # Pins of the LEF
    lef_shapes = set()
    for name, pin in pins.items():
        if not pin["rects"]:
            fail("LEF pin %s has no shape" % name)
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if layer + ".PIN" not in layers:
                fail("LEF pin %s is on %s, which has no pin layer in the GDS" % (name, layer))
            lef_shapes.add((name, layer, units(x0), units(y0), units(x1), units(y1)))

    # Pins of the GDS: the shapes on each pin layer, named by their net
    # property, and the labels on the matching label layer
    gds_shapes = set()
    labels = {}
    pin_layers = [name[:-4] for name in layers if name.endswith(".PIN")]
    for layer in pin_layers:
        index = layout.find_layer(*layers[layer + ".PIN"])
        if index is not None:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                polygon = shape.polygon
                if name is None or polygon is None or not polygon.is_box():
                    fail("GDS pin shape %s on %s has no name or is no rectangle" % (shape, layer))
                    continue
                box = polygon.bbox()
                gds_shapes.add((str(name), layer, box.left, box.bottom, box.right, box.top))
        index = layout.find_layer(*layers[layer + ".LABEL"]) if layer + ".LABEL" in layers else None
        if index is not None:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                labels.setdefault((shape.text_string, layer), []).append(shape.text_pos)
    if not gds_shapes:
        stop("%s has no pin shapes" % args.gds)

    for name, layer, *corners in sorted(lef_shapes - gds_shapes):
        fail("LEF pin %s on %s at %s um has no GDS pin shape there" % (name, layer, kdb.Box(*corners).to_dtype(dbu)))
    for name, layer, *corners in sorted(gds_shapes - lef_shapes):
        fail("GDS pin %s on %s at %s um has no LEF pin shape there" % (name, layer, kdb.Box(*corners).to_dtype(dbu)))

    # Every pin is labelled inside one of its shapes on each of its layers
    for name in sorted(pins):
        for layer in sorted({shape[1] for shape in gds_shapes if shape[0] == name}):
            boxes = [kdb.Box(*shape[2:]) for shape in gds_shapes if shape[0] == name and shape[1] == layer]
            points = labels.get((name, layer), [])
            if not any(box.contains(point) for box in boxes for point in points):
                fail("GDS pin %s has no label on %s inside its shapes" % (name, layer))

    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
    print("views: outline %.3f x %.3f um in the LEF, %s um in the GDS" % (size + (outline.to_dtype(dbu),)))
    print("views: %d pins (%d signal), %d pin shapes, compared with the GDS" % (len(pins), signals, len(lef_shapes)))
    return pins, size


# Liberty groups as (kind, arguments, attributes, subgroups)
LIBERTY_TOKENS = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKENS.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        subgroups = []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError("%s: unexpected %s after %s" % (path, tokens[position + 1], name))
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                subgroups.append(group(name, values))
            else:
                attributes[name] = values
                if tokens[position] == ";":
                    position += 1
        position += 1
        return (kind, arguments, attributes, subgroups)

    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        stop("%s is no Liberty library" % path)
    position = 5
    return group("library", [tokens[2].strip('"')])


def liberty_pins(group):
    for subgroup in group[3]:
        if subgroup[0] == "pin":
            yield subgroup
        elif subgroup[0] == "bus":
            yield from liberty_pins(subgroup)


# Timing models: ports against the abstract, and the fast model's
# clock-to-output under the slow one's
def read_model(path, cell_name):
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [cell_name]:
        stop("%s holds cells %s, not %s alone" % (path, [cell[1] for cell in cells], cell_name))
    pins = {}
    arcs = set()
    delays = {}
    for pin in liberty_pins(cells[0]):
        name = pin[1][0]
        pins[name] = pin[2].get("direction", "")
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            arcs.add((timing[2].get("related_pin", ""), name, kind))
            # Late arcs only: the early twin of an arc carries an sdf_cond
            if kind in ("rising_edge", "minimum_period") and "sdf_cond" not in timing[2]:
                values = []
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        values += [float(value) for row in table[2]["values"] for value in row.split(",")]
                delays[(name, kind)] = sum(values) / len(values)
    return pins, arcs, delays


def check_models(args, lef_pins):
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    delays = {}
    for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
        pins, arcs, delays[corner] = read_model(path, args.cell)
        missing = sorted(set(signals) - set(pins))
        extra = sorted(set(pins) - set(signals))
        if missing or extra:
            fail("the %s model lacks pins %s and has pins %s that the LEF lacks" % (corner, missing[:5], extra[:5]))
        wrong = sorted(name for name in set(signals) & set(pins) if pins[name] != signals[name])
        if wrong:
            fail("the %s model gives %d pins another direction than the LEF, first %s" % (corner, len(wrong), wrong[0]))
        print("views: %s model %s, %d pins, %d arcs" % (corner, os.path.basename(path), len(pins), len(arcs)))

    # With both corners in one session the fast model can take the slow
    # corner's clock-to-output or minimum period, so each must be shorter
    # in the fast model
    slow = delays["slow"]
    fast = delays["fast"]
    if not any(kind == "rising_edge" for _, kind in slow):
        stop("%s has no clock-to-output arcs" % args.slow_lib)
    for name, kind in sorted(slow):
        if (name, kind) not in fast:
            fail("the fast model has no %s arc at %s" % (kind, name))
        elif fast[(name, kind)] >= slow[(name, kind)]:
            fail("%s at %s is no shorter in the fast model (mean %.1f ps against %.1f)" % (kind, name, fast[(name, kind)], slow[(name, kind)]))
    for kind in ("minimum_period", "rising_edge"):
        pairs = [(slow[key], fast[key]) for key in slow if key[1] == kind and key in fast]
        print("views: %d %s arcs, mean %.1f ps (slow) and %.1f ps (fast)" % (
            len(pairs), kind, sum(pair[0] for pair in pairs) / max(1, len(pairs)), sum(pair[1] for pair in pairs) / max(1, len(pairs))))


PIN_ORDER_HEADER = ["edge", "position", "port", "direction", "layer", "x_um", "y_um"]


# Pin order against the abstract: every signal pin once, on the edge, layer
# and centre of its LEF shape, numbered along each edge from its west or
# south end
def check_pin_order(path, lef_pins, size):
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != PIN_ORDER_HEADER:
        fail("pin order %s has the header %s, not %s" % (path, rows[0] if rows else "none", ",".join(PIN_ORDER_HEADER)))
        return
    seen = set()
    along = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PIN_ORDER_HEADER):
            fail("pin order line %d has %d fields" % (number, len(row)))
            continue
        edge, position, port, direction, layer, x, y = row
        pin = signals.get(port)
        if pin is None or port in seen:
            fail("pin order line %d: port %s is %s" % (number, port, "listed twice" if port in seen else "no signal pin of the LEF"))
            continue
        seen.add(port)
        if len(pin["rects"]) != 1:
            fail("pin order line %d: LEF pin %s has %d shapes, not one" % (number, port, len(pin["rects"])))
            continue
        shape_layer, x0, y0, x1, y1 = next(iter(pin["rects"]))
        touches = [name for name, hit in (("north", y1 == size[1]), ("east", x1 == size[0]), ("south", y0 == 0), ("west", x0 == 0)) if hit]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if touches != [edge] or direction != pin["direction"] or layer != shape_layer:
            fail("pin order line %d: %s is %s, %s, %s; the LEF has %s, %s, %s" % (
                number, port, edge, direction, layer, "/".join(touches) or "no edge", pin["direction"], shape_layer))
        if abs(float(x) - centre[0]) > 0.0005 or abs(float(y) - centre[1]) > 0.0005:
            fail("pin order line %d: %s at (%s, %s) um, the LEF shape's centre is (%.4f, %.4f)" % (number, port, x, y, *centre))
        along.setdefault(edge, []).append((int(position), float(x) if edge in ("north", "south") else float(y), port))
    for port in sorted(set(signals) - seen):
        fail("pin order lacks port %s" % port)
    for edge, entries in sorted(along.items()):
        positions = [entry[0] for entry in entries]
        if positions != list(range(1, len(entries) + 1)):
            fail("pin order: the %s edge is numbered %s..., not 1 to %d in order" % (edge, positions[:5], len(entries)))
        for before, after in zip(entries, entries[1:]):
            if after[1] <= before[1]:
                fail("pin order: on the %s edge, %s (position %d) does not lie beyond %s" % (edge, after[2], after[0], before[2]))
    print("views: pin order of %d ports compared with the LEF" % len(seen))


# Hand-off constraints
# Every command must be a constraint with its values written out: no
# variable, and nothing that reads, sources or opens a file, since a
# parent's timer has neither the files nor the procedures.
FILE_COMMANDS = {"source", "include", "open", "exec", "file", "load", "package", "glob", "socket", "cd", "pwd"}
CONSTRAINT = re.compile(r"(create|set|get|all|current|remove|reset|group)_\w+$")


def tcl_words(text):
    """Line, command name and variable use of each command outside comments and braces."""
    names = []
    variables = []
    depth = 0
    line = 1
    start = True
    comment = False
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            if text[index + 1:index + 2] == "\n":
                line += 1
            index += 2
            continue
        if char == "\n":
            line += 1
            if comment:
                comment = False
            if depth == 0:
                start = True
            index += 1
            continue
        if comment or char in " \t":
            index += 1
            continue
        if depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
        elif char == "#" and start:
            comment = True
        elif char in ";[":
            start = True
        elif char == "{":
            depth = 1
            start = False
        elif char == "$":
            variables.append(line)
        elif char not in "]\"":
            word = re.match(r'[^\s;\[\]{}$"\\]+', text[index:]).group(0)
            if start:
                names.append((line, word))
                start = False
            index += len(word)
            continue
        index += 1
    return names, variables


def check_constraints(args, path):
    text = read_text(path)
    first = text.split("\n", 1)[0]
    clean = True
    if not re.match(r"#.*\bgenerated\b.*\bby\b\s*\S+", first, re.I):
        fail("%s line 1 does not say that the file is generated and by what: %s" % (path, first))
        clean = False
    names, variables = tcl_words(text)
    for line, name in names:
        if name in FILE_COMMANDS or name.startswith("read_") or name.startswith("write_"):
            fail("%s line %d sources or opens a file (%s)" % (path, line, name))
            clean = False
        elif not CONSTRAINT.match(name):
            fail("%s line %d runs %s, which is no constraint" % (path, line, name))
            clean = False
    for line in variables:
        fail("%s line %d reads a variable" % (path, line))
        clean = False
    if not names:
        stop("%s holds no commands" % path)
    if not clean:
        print("views: %s is not plain SDC, so no timer reads it" % path)
        return
    report = run_timer(args, "constraints", "ss", path)
    lines = read_text(report).splitlines()
    if lines[-1:] != ["constraints: PASS"]:
        for line in lines[1:]:
            if not line.startswith(("worst_slack_", "constraints:")):
                fail("%s in the timer: %s" % (path, line.strip()))
        fail("%s did not read clean in the timer, see %s" % (path, report))
        return
    slacks = dict(line.split() for line in lines if line.startswith("worst_slack_"))
    print("views: %s reads clean in a plain timer session at SS, check_setup too; worst slack %s ps setup, %s ps hold" % (
        path, slacks.get("worst_slack_max", "?"), slacks.get("worst_slack_min", "?")))


# Model arcs against the timer
# One output and one input of each edge. Each arc is read at an index point
# of its own tables, and the timer computes the same path at that slew and
# load with the derates of the constraints. The checks leave out the clock
# uncertainty in both.
ARC_OUTPUTS = ("resp_valid", "fault_valid", "miss_valid")
ARC_INPUTS = ("req_valid", "fault_ready", "fill_valid")
ARC_TOLERANCE_PS = 2.0
ARC_TOLERANCE_SHARE = 0.01


def model_tables(path, cell_name):
    library = parse_liberty(path)
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        stop("%s has no cell %s" % (path, cell_name))
    tables = {}
    for pin in liberty_pins(cells[0]):
        tables[(pin[1][0], "capacitance")] = float(pin[2].get("capacitance", 0.0))
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            side = "early" if "sdf_cond" in timing[2] else "late"
            for table in timing[3]:
                if table[0] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                # Scalar tables (minimum period) have no template and are not compared
                template = templates.get(table[1][0] if table[1] else "")
                if template is None:
                    continue
                axes = []
                for number in (1, 2):
                    variable = template.get("variable_%d" % number)
                    if variable:
                        index = table[2].get("index_%d" % number) or template["index_%d" % number]
                        axes.append((variable, [float(value) for value in index[0].split(",")]))
                rows = [[float(value) for value in row.split(",")] for row in table[2]["values"]]
                tables[(pin[1][0], kind, side, table[0])] = (timing[2].get("related_pin", ""), axes, rows)
    return tables


def table_value(table, point):
    _, axes, rows = table
    positions = [axis.index(point[variable]) for variable, axis in axes]
    return rows[positions[0]][positions[1]] if len(positions) == 2 else rows[0][positions[0]]


def common_index(pairs, target, above=None):
    """The index value nearest the target that every (table, variable) pair
    holds, and above a floor if one is given."""
    values = None
    for table, variable in pairs:
        axis = dict(table[1]).get(variable)
        if axis is None:
            return None
        values = set(axis) if values is None else values & set(axis)
    if values and above is not None:
        values = {value for value in values if value > above}
    return min(values, key=lambda value: (abs(value - target), value)) if values else None


def check_model_arcs(args):
    for corner, path in (("ss", args.slow_lib), ("ff", args.fast_lib)):
        tables = model_tables(path, args.cell)
        chosen = {}
        for port in ARC_OUTPUTS:
            for side in ("late", "early"):
                for edge in ("rise", "fall"):
                    chosen[("output", port, side, edge)] = tables.get((port, "rising_edge", side, "cell_" + edge))
        for port in ARC_INPUTS:
            for check in ("setup", "hold"):
                for edge in ("rise", "fall"):
                    chosen[(check, port, "", edge)] = tables.get((port, check + "_rising", "late", edge + "_constraint"))
        missing = [key for key, table in chosen.items() if table is None]
        if missing:
            fail("the %s model lacks the arcs %s" % (corner, missing[:4]))
            continue
        clocks = {table[0] for table in chosen.values()}
        if len(clocks) != 1:
            stop("the %s model's arcs relate to %s, not one clock" % (corner, sorted(clocks)))
        clock = clocks.pop()

        # Index points: one clock slew for every arc, then a load for each
        # output and a slew for each input
        clock_slew = common_index([(table, "input_net_transition" if key[0] == "output" else "related_pin_transition")
                                   for key, table in chosen.items()], 40.0)
        if clock_slew is None:
            stop("the %s model's arcs share no index of the clock slew" % corner)
        request = ["clock %s %g" % (clock, clock_slew)]
        points = {}
        # The writer gives an output the capacitance of its own wire and
        # counts it into the load index, as a parent's timer adds it, so the
        # timer's load outside the block is the index less that capacitance
        for port in ARC_OUTPUTS:
            own = tables[(port, "capacitance")]
            load = common_index([(table, "total_output_net_capacitance") for key, table in chosen.items() if key[1] == port],
                                10.0 + own, above=own)
            if load is None or load <= own:
                stop("the %s model's arcs at %s share no index of the load above the pin's own %.4f fF" % (corner, port, own))
            points[port] = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            request.append("output %s %.4f" % (port, load - own))
        for port in ARC_INPUTS:
            slew = common_index([(table, "constrained_pin_transition") for key, table in chosen.items() if key[1] == port], 40.0)
            if slew is None:
                stop("the %s model's arcs at %s share no index of the data slew" % (corner, port))
            points[port] = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}
            request.append("input %s %g" % (port, slew))

        report = run_timer(args, "arcs", corner, args.model_sdc, "\n".join(request) + "\n")
        figures = {}
        for line in read_text(report).splitlines()[1:]:
            words = line.split()
            if words[0] == "output":
                figures[("output", words[1], words[2], words[3])] = words[4]
            else:
                figures[(words[0], words[1], "", words[2])] = words[3]

        compared = 0
        worst = 0.0
        for key, table in sorted(chosen.items()):
            kind, port, side, edge = key
            model = table_value(table, points[port])
            timer = figures.get(key)
            if timer is None or timer == "none":
                fail("the timer has no figure for %s %s %s %s at %s" % (kind, port, side, edge, corner))
                continue
            timer = float(timer)
            allowed = max(ARC_TOLERANCE_PS, ARC_TOLERANCE_SHARE * abs(timer))
            name = "%s %s%s %s" % (kind, port, " " + side if side else "", edge)
            print("views: %s %s: model %.2f ps, timer %.2f ps" % (corner, name, model, timer))
            if abs(model - timer) > allowed:
                fail("the %s model's %s is %.2f ps, %.2f ps from the timer's %.2f (allowed %.2f)" % (
                    corner, name, model, model - timer, timer, allowed))
            worst = max(worst, abs(model - timer))
            compared += 1
        print("views: %s model, %d arcs at clock slew %g ps against the timer with the derates of %s, worst difference %.2f ps" % (
            corner, compared, clock_slew, args.model_sdc, worst))


# One session of the plain timer, reused while its inputs are unchanged
def run_timer(args, task, corner, sdc, request=""):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "8_view_timing.tcl")
    inputs = hashlib.sha256()
    for path in (script, sdc, args.netlist, args.spef):
        with open(path, "rb") as stream:
            inputs.update(hashlib.sha256(stream.read()).digest())
    inputs.update(("%s %s %s %s" % (task, corner, args.platform, request)).encode())
    key = inputs.hexdigest()
    os.makedirs(args.timer_dir, exist_ok=True)
    name = os.path.join(args.timer_dir, "%s_%s_%s" % (task, corner, os.path.splitext(os.path.basename(sdc))[0]))
    report = name + ".rpt"
    if os.path.isfile(report) and os.path.isfile(name + ".key") and read_text(name + ".key").strip() == key:
        print("views: %s from the timer, inputs unchanged since it ran" % report)
        return report
    if request:
        with open(name + ".arcs", "w") as stream:
            stream.write(request)
    for stale in (report, name + ".key"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, PLATFORM_DIR=args.platform, VIEW_CORNER=corner, VIEW_TASK=task, VIEW_REPORT=report,
                       VIEW_NETLIST=args.netlist, VIEW_SPEF=args.spef, VIEW_SDC=sdc, VIEW_ARCS=name + ".arcs")
    with open(name + ".log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    if not os.path.isfile(report) or result.returncode not in (0, 1) or (result.returncode == 1 and task != "constraints"):
        stop("the timer session for %s at %s ended with %d and no report, see %s.log" % (sdc, corner, result.returncode, name))
    with open(name + ".key", "w") as stream:
        stream.write(key + "\n")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file whose LEF/DEF layer map made the GDS")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--pins", help="pin order file")
    parser.add_argument("--sdc", action="append", default=[], help="hand-off constraints, read in a plain timer session")
    parser.add_argument("--model-sdc", help="constraints whose derates the models' arcs must carry")
    parser.add_argument("--platform", help="ASAP7 platform folder, for the timer's Liberty")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--timer-dir", help="folder for the timer's sessions")
    parser.add_argument("--cell", default="tegmine_tl1")
    args = parser.parse_args()
    if bool(args.slow_lib) != bool(args.fast_lib):
        stop("give both timing models or neither")
    if args.model_sdc and not args.slow_lib:
        stop("--model-sdc needs the timing models")
    if (args.sdc or args.model_sdc) and not all((args.platform, args.netlist, args.spef, args.timer_dir)):
        stop("the timer needs --platform, --netlist, --spef and --timer-dir")

    try:
        pins, size = check_abstract(args)
        if args.slow_lib:
            check_models(args, pins)
        if args.pins:
            check_pin_order(args.pins, pins, size)
        for sdc in args.sdc:
            check_constraints(args, sdc)
        if args.model_sdc:
            check_model_arcs(args)
    except Exception as error:
        stop("%s: %s" % (type(error).__name__, error))

    if failures:
        print("views: FAIL, %d differences" % len(failures))
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
