#!/usr/bin/env python3
"""Checks the abstract against the GDS, and the timing models against the abstract."""

import argparse
import os
import re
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
    return pins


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file whose LEF/DEF layer map made the GDS")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--cell", default="tegmine_tl1")
    args = parser.parse_args()
    if bool(args.slow_lib) != bool(args.fast_lib):
        stop("give both timing models or neither")

    try:
        pins = check_abstract(args)
        if args.slow_lib:
            check_models(args, pins)
    except Exception as error:
        stop("%s: %s" % (type(error).__name__, error))

    if failures:
        print("views: FAIL, %d differences" % len(failures))
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
