#!/usr/bin/env python3
"""Placement picture of a layout, cells coloured by the region that holds them.

Cells that the start layout lacks (an ECO's), or whose cell matches --mark
(clock gates, say) or whose instance matches --mark-instance (spares), are
drawn on top in red, each at least three pixels wide so that single cells
show. Written as a plain PNG, so it needs no imaging package.
"""

import argparse
import re
import struct
import zlib

COLOURS = {
    "main": (120, 160, 220),
    "main_bank0": (70, 110, 190),
    "main_bank1": (70, 110, 190),
    "checker": (130, 200, 140),
    "checker_bank0": (70, 150, 90),
    "checker_bank1": (70, 150, 90),
    "band": (230, 190, 90),
    "macro": (150, 150, 150),
    "new": (220, 30, 30),
}
BACKGROUND = (255, 255, 255)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    regions = {}
    cells = {}
    section = None
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die = [int(value) / units for value in match.groups()]
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if block:
        for line in block.group(1).splitlines():
            words = line.split()
            if len(words) > 2 and words[0] == "-":
                numbers = [int(value) / units for value in re.findall(r"-?\d+", " ".join(words[2:]))]
                regions[words[1]] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1)):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    del section
    return die, regions, cells


def region_of(regions, x, y):
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return "band"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
    parser.add_argument("--start", help="DEF of the start layout; cells it lacks are drawn in red")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--mark", help="regular expression of cell names to draw in red")
    parser.add_argument("--mark-instance", help="regular expression of instance names to draw in red")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, regions, cells = read_def(args.def_path)
    start = set(read_def(args.start)[2]) if args.start else set(cells)
    marked = re.compile(args.mark) if args.mark else None
    marked_instance = re.compile(args.mark_instance) if args.mark_instance else None
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, least=1):
        left = int((x0 - die[0]) * args.scale)
        right = max(left + least, int((x1 - die[0]) * args.scale))
        top = int((die[3] - y1) * args.scale)
        bottom = max(top + least, int((die[3] - y0) * args.scale))
        for row in range(max(0, top), min(height, bottom)):
            start_index = (row * width + max(0, left)) * 3
            stop_index = (row * width + min(width, right)) * 3
            pixels[start_index:stop_index] = bytes(colour) * ((stop_index - start_index) // 3)

    new = []
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if name not in start or (marked and marked.search(master)) or (marked_instance and marked_instance.search(name)):
            new.append((x, y, cell_width, cell_height))
            continue
        kind = "macro" if cell_height > 1.0 else region_of(regions, x, y)
        fill(x, y, x + cell_width, y + cell_height, COLOURS.get(kind, COLOURS["band"]))
    for x, y, cell_width, cell_height in new:
        fill(x, y, x + cell_width, y + cell_height, COLOURS["new"], least=3)

    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(cells)} cells, {len(new)} drawn in red")


if __name__ == "__main__":
    main()
