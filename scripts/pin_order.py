#!/usr/bin/env python3
"""Pin order of the block, read from the final DEF, as a CSV for chip integration."""

import argparse
import csv
import sys

EDGES = ("north", "east", "south", "west")

# Orientation of a pin shape: (x, y) in the pin's frame to the die's frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print("pin_order: " + message, file=sys.stderr)
    sys.exit(1)


def read_def_head(path):
    """Units, die box and the PINS statements; the rest of the file is not read."""
    units = None
    die = None
    statements = []
    in_pins = False
    text = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            text += " " + line.strip()
            while ";" in text:
                statement, text = text.split(";", 1)
                if statement.strip():
                    statements.append(statement.split())
        else:
            fail("%s has no complete PINS section" % path)
    if units is None or die is None:
        fail("%s gives no units or no die area" % path)
    return units, die, statements


def parse_pin(words):
    """Name, direction, use and the shapes of one PINS statement, in DEF units."""
    if words[0] != "-":
        fail("unexpected pin statement: " + " ".join(words[:6]))
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    ports = []
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            ports.append(layers)
            layers = []
        elif word == "LAYER":
            at = index + 2
            while words[at] != "(":
                at += 2
            x0, y0, x1, y1 = (int(words[at + k]) for k in (1, 2, 5, 6))
            layers.append((words[index + 1], x0, y0, x1, y1))
            index = at + 7
            continue
        elif word in ("POLYGON", "VIA"):
            fail("pin %s has a %s shape, which this script does not read" % (pin["name"], word))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in layers:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + point[0] for point in corners]
                ys = [y + point[1] for point in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            layers = []
            index += 6
            continue
        index += 1
    if layers:
        fail("pin %s has a shape without a placement" % pin["name"])
    return pin


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = []
    if y1 == die[3]:
        touches.append("north")
    if x1 == die[2]:
        touches.append("east")
    if y0 == die[1]:
        touches.append("south")
    if x0 == die[0]:
        touches.append("west")
    return touches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, statements = read_def_head(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        fail("can't read %s: %s" % (args.def_path, error))
    rows = []
    for words in statements:
        pin = parse_pin(words)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail("port %s has %d shapes, not one" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        touches = edge_of(shape, die)
        if len(touches) != 1:
            fail("port %s touches the edges %s, not exactly one" % (pin["name"], touches or "none"))
        layer, x0, y0, x1, y1 = shape
        rows.append({
            "edge": touches[0],
            "port": pin["name"],
            "direction": pin["direction"].lower(),
            "layer": layer,
            "x": (x0 + x1) / 2 / units,
            "y": (y0 + y1) / 2 / units,
        })
    if not rows:
        fail("%s has no signal pins" % args.def_path)

    # Along each edge from its west or south end
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["x"] if row["edge"] in ("north", "south") else row["y"]))
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["edge", "position", "port", "direction", "layer", "x_um", "y_um"])
        position = 0
        previous = None
        for row in rows:
            position = position + 1 if row["edge"] == previous else 1
            previous = row["edge"]
            writer.writerow([row["edge"], position, row["port"], row["direction"], row["layer"],
                             "%.3f" % row["x"], "%.3f" % row["y"]])

    counts = ", ".join("%s %d" % (edge, sum(row["edge"] == edge for row in rows)) for edge in EDGES)
    print("pin_order: %d ports (%s) in %s" % (len(rows), counts, args.out))


if __name__ == "__main__":
    main()
