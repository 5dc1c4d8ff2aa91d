#!/usr/bin/env python3
"""Hold every wire but the ECO's nets, and splice the ECO's routes back.

hold:   writes a DEF in which every routed signal net except the listed ones
        is a special net, its wires turned into fixed rectangles and vias,
        so that the router sees them as obstacles and routes the listed nets
        alone.
splice: puts the listed nets' routes from the routed copy into the edited
        DEF, whose other nets keep their wires as they were.
only:   writes a DEF with the listed nets alone, for a picture of them.
"""

import argparse
import re
import sys


def fail(message):
    print("eco_wires: " + message)
    sys.exit(1)


def read_widths(lef_path):
    widths = {}
    layer = None
    units = 1000
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
    return {layer: int(round(width * units)) for layer, width in widths.items()}


def read_rules(lines):
    rules = {}
    name = None
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            inside = True
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            break
        elif inside and words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif inside and name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Each net of a section as (name, list of lines)."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            words = line.split()
            if words[:1] != ["-"]:
                fail(f"unexpected line in net section: {line.strip()}")
            current = [words[1].replace("\\", ""), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append(tuple(current))
            current = None
    if current is not None:
        fail(f"net {current[0]} does not end")
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def held_net(name, text, widths, rules):
    """The special net that stands for a routed net's wires."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[-1] != ";":
        fail(f"net {name} does not end in ;")
    tokens = tokens[:-1]
    if "ROUTED" not in tokens:
        return None
    routed = tokens.index("ROUTED")
    header = tokens[:routed - 1]
    rule = None
    if "NONDEFAULTRULE" in header:
        index = header.index("NONDEFAULTRULE")
        rule = header[index + 1]
        del header[index - 1:index + 2]
    if rule is not None and rule not in rules:
        fail(f"net {name}: unknown rule {rule}")
    tail = tokens[routed + 1:]
    extra = []
    if "+" in tail:
        cut = tail.index("+")
        extra = tail[cut:]
        tail = tail[:cut]
    segments = []
    current = []
    for token in tail:
        if token == "NEW":
            segments.append(current)
            current = []
        else:
            current.append(token)
    segments.append(current)

    paths = []
    rects = []
    for segment in segments:
        layer = segment[0]
        rest = segment[1:]
        taper = False
        if rest[:1] == ["TAPER"]:
            taper = True
            rest = rest[1:]
        if layer not in widths:
            fail(f"net {name}: no width for layer {layer}")
        width = widths[layer] if taper or rule is None else rules[rule].get(layer, widths[layer])
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if rect is not None:
                    rect = values
                else:
                    points.append(values)
                index = close + 1
            elif rest[index] == "RECT":
                rect = []
                index += 1
            elif rest[index] == "MASK" or rest[index] == "VIRTUAL":
                fail(f"net {name}: {rest[index]} is not handled")
            else:
                via = rest[index]
                index += 1
        if rect is not None:
            if len(points) != 1 or len(rect) != 4:
                fail(f"net {name}: cannot read a RECT on {layer}")
            x, y = int(points[0][0]), int(points[0][1])
            dx0, dy0, dx1, dy1 = (int(value) for value in rect)
            rects.append(f"+ RECT {layer} ( {x + dx0} {y + dy0} ) ( {x + dx1} {y + dy1} )")
            continue
        resolved = []
        for point in points:
            if len(point) not in (2, 3):
                fail(f"net {name}: cannot read a point on {layer}")
            x = point[0] if point[0] != "*" else resolved[-1][0]
            y = point[1] if point[1] != "*" else resolved[-1][1]
            resolved.append((int(x), int(y), int(point[2]) if len(point) == 3 else width // 2))
        for (x0, y0, e0), (x1, y1, e1) in zip(resolved, resolved[1:]):
            half = width // 2
            if x0 == x1:
                low, high = (y0, y1) if y0 <= y1 else (y1, y0)
                ext_low, ext_high = (e0, e1) if y0 <= y1 else (e1, e0)
                rects.append(f"+ RECT {layer} ( {x0 - half} {low - ext_low} ) ( {x0 + half} {high + ext_high} )")
            elif y0 == y1:
                low, high = (x0, x1) if x0 <= x1 else (x1, x0)
                ext_low, ext_high = (e0, e1) if x0 <= x1 else (e1, e0)
                rects.append(f"+ RECT {layer} ( {low - ext_low} {y0 - half} ) ( {high + ext_high} {y0 + half} )")
            else:
                fail(f"net {name}: diagonal wire on {layer}")
        if via is not None:
            x, y, _ = resolved[-1]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
    lines = ["    " + " ".join(header) + "\n"]
    if paths:
        lines.append("      + ROUTED " + "\n        NEW ".join(paths) + "\n")
    for rect in rects:
        lines.append("      " + rect + "\n")
    lines.append("      " + " ".join(extra) + " ;\n" if extra else "      ;\n")
    return lines


def hold(args):
    lines = open(args.def_path).readlines()
    listed = set(open(args.nets).read().split())
    widths = read_widths(args.lef)
    rules = read_rules(lines)
    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    kept = []
    held = []
    seen = set()
    for name, text in entries(lines, nets_start, nets_end):
        seen.add(name)
        if name in listed:
            kept.append(text)
            continue
        converted = held_net(name, "".join(text), widths, rules)
        if converted is None:
            kept.append(text)
        else:
            held.append(converted)
    missing = listed - seen
    if missing:
        fail(f"listed nets not in the DEF: {sorted(missing)[:5]}")
    specials = entries(lines, special_start, special_end)
    out = []
    out.extend(lines[:special_start])
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    for _, text in specials:
        out.extend(text)
    for text in held:
        out.extend(text)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(kept)} ;\n")
    for text in kept:
        out.extend(text)
    out.extend(lines[nets_end:])
    open(args.out, "w").writelines(out)
    print(f"eco_wires: {len(held)} nets held as special wires, {len(kept)} left as nets, {len(listed)} of them to route")


def splice(args):
    lines = open(args.def_path).readlines()
    listed = set(open(args.nets).read().split())
    routed_lines = open(args.routed).readlines()
    start, end = section(routed_lines, "NETS")
    routes = {name: text for name, text in entries(routed_lines, start, end) if name in listed}
    for name, text in routes.items():
        if not any("ROUTED" in line for line in text):
            fail(f"net {name} was not routed")
    if set(routes) != listed:
        fail(f"routes missing for {sorted(listed - set(routes))[:5]}")
    start, end = section(lines, "NETS")
    out = lines[:start + 1]
    replaced = 0
    for name, text in entries(lines, start, end):
        if name in routes:
            out.extend(routes[name])
            replaced += 1
        else:
            out.extend(text)
    out.extend(lines[end:])
    open(args.out, "w").writelines(out)
    print(f"eco_wires: {replaced} routed nets spliced in")


def only(args):
    lines = open(args.def_path).readlines()
    listed = set(open(args.nets).read().split())
    start, end = section(lines, "NETS")
    kept = [text for name, text in entries(lines, start, end) if name in listed]
    special_start, special_end = section(lines, "SPECIALNETS")
    out = lines[:special_start] + lines[special_end + 1:start]
    out.append(f"NETS {len(kept)} ;\n")
    for text in kept:
        out.extend(text)
    out.extend(lines[end:])
    open(args.out, "w").writelines(out)
    print(f"eco_wires: {len(kept)} nets kept for the picture")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["hold", "splice", "only"])
    parser.add_argument("--def", dest="def_path", required=True, help="edited DEF")
    parser.add_argument("--nets", required=True, help="names of the nets that the ECO routes")
    parser.add_argument("--lef", help="technology LEF, for the wire widths (hold)")
    parser.add_argument("--routed", help="DEF with the listed nets routed (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        if not args.lef:
            fail("hold needs --lef")
        hold(args)
    elif args.mode == "only":
        only(args)
    else:
        if not args.routed:
            fail("splice needs --routed")
        splice(args)


if __name__ == "__main__":
    main()
