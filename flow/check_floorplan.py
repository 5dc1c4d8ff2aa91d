#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
# The outline snaps to whole rows and sites, which moves the utilization by
# under 0.3 points, so half a point is allowed. The die is fixed from the
# frozen netlist, so a later, smaller netlist (release 1.2's clock gates
# took out the enable multiplexers) may fill less of it, never more.
UTILIZATION_TOLERANCE = 0.005
ASPECT = 4.0
# Die fixed at RTL freeze, in um
FROZEN_DIE = (421.2, 105.3)
SITE_WIDTH = 0.054
COPY_SEPARATION = 10.0
HALO = 2.0
NARROW_CHANNEL = 10.0
NORTH_BAND = 10.0
CHAINS = 16
# The longest chain sets the shift time. It may exceed the mean by 15%.
CHAIN_SPREAD = 1.15
TOP_SIGNAL_LAYER = 7
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
REGISTERS = re.compile(r"^(SDFH|DFF)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

# Spare cells
SPARE_NAME = re.compile(r"^spare_(?P<group>.+?)_(?:(?P<cluster>c\d\d)_(?P<kind>inv[01]|nand2_[01]|nor2_[01]|aoi22|oai22|xor2|buf[01]|tiehi|tielo)"
                        r"|strip\d+_buf)$")
SPARE_TYPES = ("INV", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "BUF", "TIEHI", "TIELO")
CLUSTER_MIX = {"INV": 2, "NAND2": 2, "NOR2": 2, "AOI22": 1, "OAI22": 1, "XOR2": 1, "BUF": 2, "TIEHI": 1, "TIELO": 1}
STRONG_BUFFER = 4
SPARE_REACH = 20.0
SPARE_AIM = 15.0


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.soft_blockages = []
        for section, body in re.findall(r"^(COMPONENTS|PINS|NETS|REGIONS|GROUPS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.M | re.S):
            statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]
            getattr(self, "_read_" + section.lower())(statements)

    def _read_components(self, statements):
        for statement in statements:
            words = statement.split()
            component = {"master": words[2], "status": None, "halo": None}
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if match:
                component["status"] = match.group(1)
                component["x"] = float(match.group(2)) / self.units
                component["y"] = float(match.group(3)) / self.units
                component["orient"] = match.group(4)
            match = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", statement)
            if match:
                component["halo"] = [float(v) / self.units for v in match.groups()]
            self.components[unescape(words[1])] = component

    def _read_pins(self, statements):
        for statement in statements:
            name = statement.split()[1]
            pin = {"layer": None, "x": None}
            match = re.search(r"\+ LAYER (\S+)", statement)
            if match:
                pin["layer"] = match.group(1)
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            if match:
                pin["x"] = float(match.group(2)) / self.units
                pin["y"] = float(match.group(3)) / self.units
            self.pins[unescape(name)] = pin

    def _read_nets(self, statements):
        for statement in statements:
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]

    def _read_regions(self, statements):
        for statement in statements:
            name = statement.split()[1]
            boxes = [[float(v) / self.units for v in box] for box in re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)]
            self.regions[name] = boxes

    def _read_groups(self, statements):
        for statement in statements:
            words = statement.split()
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(unescape(word))
            region = re.search(r"\+ REGION (\S+)", statement)
            self.groups[words[1]] = {"members": members, "region": region.group(1) if region else None}

    def _read_blockages(self, statements):
        for statement in statements:
            if "PLACEMENT" in statement and "SOFT" in statement:
                for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                    self.soft_blockages.append([float(v) / self.units for v in box])

    def core(self):
        return [min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + ROW_HEIGHT]


def unescape(name):
    return name.replace("\\", "")


def read_lefs(lef_dir):
    """Size, class and signal-pin x positions of every master."""
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body).group(1)
            pin_x = []
            for pin_body in re.findall(r"PIN \S+(.*?)END \S+", body, re.S):
                if "USE SIGNAL" in pin_body:
                    pin_x += [(float(a) + float(b)) / 2 for a, _, b, _ in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+)", pin_body)]
            directions = {pin: direction for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\S+) ;", body)}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind, "pin_x": pin_x,
                             "inputs": {pin for pin, direction in directions.items() if direction == "INPUT"},
                             "outputs": {pin for pin, direction in directions.items() if direction == "OUTPUT"}}
    return masters


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(check, flow_dir):
    text = "\n".join(open(path).read() for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))))
    value = re.search(r"^set utilization (\S+)", text, re.M)
    check.report(value is not None and abs(float(value.group(1)) - UTILIZATION) < 1e-9,
                 f"settings: floorplan utilization {value.group(1) if value else 'unset'} (target {UTILIZATION})")
    value = re.search(r"^set aspect (\S+)", text, re.M)
    check.report(value is not None and abs(float(value.group(1)) - ASPECT) < 1e-9,
                 f"settings: aspect ratio {value.group(1) if value else 'unset'} (target {ASPECT})")
    value = re.search(r"^set halo (\S+)", text, re.M)
    check.report(value is not None and float(value.group(1)) >= HALO,
                 f"settings: macro halo {value.group(1) if value else 'unset'} um (target {HALO})")
    layers = re.findall(r"set_routing_layers(.*)", text)
    tops = [int(top) for line in layers for top in re.findall(r"M\d+-M(\d+)", line)]
    bottoms = [int(bottom) for line in layers for bottom in re.findall(r"M(\d+)-M\d+", line)]
    check.report(bool(tops) and max(tops) <= TOP_SIGNAL_LAYER and min(bottoms) >= 1,
                 f"settings: routing layers {' '.join(line.strip() for line in layers) or 'unset'} (within M1-M{TOP_SIGNAL_LAYER})")


def check_utilization(check, floorplan, masters):
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan.components.values():
        master = masters[component["master"]]
        if master["class"] in ("CORE", "BLOCK"):
            area += master["width"] * master["height"]
    utilization = area / core_area
    check.report(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                 f"floorplan: utilization {100 * utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                 f"(at most {100 * UTILIZATION:.0f} + {100 * UTILIZATION_TOLERANCE:.1f}% on the die fixed at RTL freeze)")
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    check.report(abs(width - FROZEN_DIE[0]) < 1e-6 and abs(height - FROZEN_DIE[1]) < 1e-6,
                 f"floorplan: die {width:.3f} x {height:.3f} um (fixed at RTL freeze: {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um)")
    # The die's width may miss four times its height by what one row and
    # one site of rounding allow.
    shortfall = abs(width - ASPECT * height)
    allowed = ASPECT * ROW_HEIGHT + SITE_WIDTH
    check.report(shortfall <= allowed + 1e-6,
                 f"floorplan: die aspect ratio {width / height:.4f}, width {shortfall:.3f} um off {ASPECT:.0f} x height "
                 f"(target {ASPECT}, within {allowed:.3f} um)")


def region_of(name, placed):
    """Copy or band whose groups hold the instance (main_bank0 counts as main)."""
    if not hasattr(placed, "group_of"):
        placed.group_of = {member: group for group, body in placed.groups.items() for member in body["members"]}
    group = placed.group_of.get(name)
    return group.split("_")[0] if group else None


def family_boxes(placed, family):
    return [box for name, boxes in placed.regions.items() if name.split("_")[0] == family for box in boxes]


def family_span(placed, family):
    boxes = family_boxes(placed, family)
    if not boxes:
        return [0, 0, 0, 0]
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def check_regions(check, placed, masters):
    for family in ("main", "checker", "band"):
        check.report(family in placed.groups and family_boxes(placed, family),
                     f"regions: group and region {family} present")
    if not all(family in placed.groups for family in ("main", "checker")):
        return
    outside = []
    for group, body in placed.groups.items():
        region = placed.regions.get(body["region"], [])
        for name in body["members"]:
            component = placed.components.get(name)
            if component is None or component["status"] is None:
                outside.append(name)
                continue
            if masters[component["master"]]["class"] == "BLOCK":
                region = family_boxes(placed, group.split("_")[0])
            box = box_of(component, masters)
            if not any(box[0] >= r[0] - 1e-6 and box[2] <= r[2] + 1e-6 and box[1] >= r[1] - 1e-6 and box[3] <= r[3] + 1e-6 for r in region):
                outside.append(name)
    check.report(not outside, f"regions: every grouped cell lies inside its region ({len(outside)} outside{', such as ' + outside[0] if outside else ''})")
    loose = [name for name, component in placed.components.items()
             if masters[component["master"]]["class"] in ("CORE", "BLOCK") and region_of(name, placed) is None]
    check.report(not loose, f"regions: every cell and macro belongs to a region ({len(loose)} do not{', such as ' + loose[0] if loose else ''})")
    wrong = [name for name in placed.components
             if re.match(r"^u_(main|checker)[./]", name) and region_of(name, placed) != re.split(r"[./]", name)[0][2:]]
    check.report(not wrong, f"regions: cells named in a copy are grouped with it ({len(wrong)} are not{', such as ' + wrong[0] if wrong else ''})")
    # A clock gate clocks registers of one copy (or of the band) and stands
    # in that copy's region, beside them. Synthesis names its own gates
    # without a unit, so the name rule above does not reach them.
    gates = 0
    astray = []
    drivers = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if pin == "GCLK":
                drivers[inst] = net
    for name, component in placed.components.items():
        if not component["master"].startswith("ICG"):
            continue
        loads = {region_of(inst, placed) for inst, pin in placed.nets.get(drivers.get(name), [])
                 if inst != name and inst in placed.components}
        if not loads:
            astray.append(f"{name} clocks nothing")
            continue
        gates += 1
        if len(loads) != 1 or region_of(name, placed) not in loads:
            astray.append(f"{name} in {region_of(name, placed)} clocks {'/'.join(sorted(str(r) for r in loads))}")
    check.report(gates and not astray,
                 f"regions: each of {gates} clock gates stands in the region of the registers it clocks "
                 f"({len(astray)} do not{', such as ' + astray[0] if astray else ''})")
    boxes = defaultdict(list)
    for name, component in placed.components.items():
        family = region_of(name, placed)
        if family in ("main", "checker") and component["status"]:
            boxes[family].append(box_of(component, masters))
    gap = min(b[0] for b in boxes["checker"]) - max(b[2] for b in boxes["main"])
    check.report(gap >= COPY_SEPARATION, f"regions: main and checker cells and macros stand {gap:.2f} um apart (at least {COPY_SEPARATION})")


def check_macros(check, placed, masters):
    core = placed.core()
    macros = {n: c for n, c in placed.components.items() if masters[c["master"]]["class"] == "BLOCK"}
    check.report(len(macros) == 16, f"macros: {len(macros)} placed (16 expected)")
    boxes = {n: box_of(c, masters) for n, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        check.report(component["orient"] in MACRO_ORIENTS,
                     f"macros: {name} orientation {MACRO_ORIENTS.get(component['orient'], component['orient'])} (R0 or MY)")
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6
        check.report(inside and component["status"] in ("FIXED", "FIRM"), f"macros: {name} fixed inside the core")
        halo = component["halo"]
        check.report(halo is not None and min(halo) >= HALO - 1e-6, f"macros: {name} halo {halo} (at least {HALO} um)")
        on_south = abs(box[1] - core[1]) < 1e-3
        # A stacked macro may stand up to one M4 pitch higher, which puts its pins on the tracks
        stacked = any(-1e-3 < box[1] - other[3] - 2 * HALO < M4_PITCH + 1e-3 and other[0] < box[2] and box[0] < other[2]
                      for other_name, other in boxes.items() if other_name != name)
        check.report(on_south or stacked, f"macros: {name} stands in a column on the south edge")
        check.report(core[3] - box[3] - HALO >= NORTH_BAND,
                     f"macros: {name} leaves the north band ({core[3] - box[3] - HALO:.2f} um above its halo)")

    # The checker mirrors the main copy, and the tag macros stand nearest
    # the intake, on the band's side of the banks
    for name, component in sorted(macros.items()):
        if not name.startswith("u_main"):
            continue
        twin = "u_checker" + name[len("u_main"):]
        if twin not in macros:
            check.report(False, f"mirror: {name} has no twin {twin}")
            continue
        box, twin_box = boxes[name], boxes[twin]
        mirrored_x = core[0] + core[2] - box[2]
        flipped = {"N": "FN", "FN": "N"}.get(component["orient"]) == macros[twin]["orient"]
        check.report(abs(twin_box[0] - mirrored_x) < 0.1 and abs(twin_box[1] - box[1]) < 1e-3 and flipped,
                     f"mirror: {twin} mirrors {name}")
    for copy, inward in (("u_main", max), ("u_checker", min)):
        tags = [boxes[n] for n in macros if n.startswith(copy) and macros[n]["master"] == "fakeregfile_64x64"]
        banks = [boxes[n] for n in macros if n.startswith(copy) and macros[n]["master"] != "fakeregfile_64x64"]
        if tags and banks:
            ok = all(t[0] > max(b[2] for b in banks) for t in tags) if inward is max else all(t[2] < min(b[0] for b in banks) for t in tags)
            check.report(ok, f"macros: {copy}'s tag macros stand nearest the intake, between the banks and the band")

    # Keep-outs: no cell in a halo, and soft blockages over narrow channels
    intruders = []
    for name, component in placed.components.items():
        if name in macros or component["status"] is None:
            continue
        box = box_of(component, masters)
        for macro, mbox in boxes.items():
            halo = macros[macro]["halo"] or [0, 0, 0, 0]
            keep_out = [mbox[0] - halo[0], mbox[1] - halo[1], mbox[2] + halo[2], mbox[3] + halo[3]]
            if overlap(box, keep_out):
                intruders.append(name)
                break
    check.report(not intruders, f"keep-outs: no cell within a macro's halo ({len(intruders)} inside{', such as ' + intruders[0] if intruders else ''})")
    for a, abox in boxes.items():
        for b, bbox in boxes.items():
            if a == b:
                continue
            gap_x = bbox[0] - abox[2]
            y0, y1 = max(abox[1], bbox[1]), min(abox[3], bbox[3])
            if 0 < gap_x < NARROW_CHANNEL and y1 > y0:
                channel = [abox[2], y0, bbox[0], y1]
                between = any(overlap(channel, other) for other in boxes.values())
                if between:
                    continue
                covered = any(s[0] <= channel[0] + 1e-3 and s[2] >= channel[2] - 1e-3 and s[1] <= channel[1] + 1e-3 and s[3] >= channel[3] - 1e-3
                              for s in placed.soft_blockages)
                check.report(covered, f"keep-outs: {gap_x:.2f} um channel between {a} and {b} under a soft blockage")
    return macros, boxes


def macro_facing(component, masters):
    """Side of the macro that its signal pins are on, as placed."""
    master = masters[component["master"]]
    west = sum(1 for x in master["pin_x"] if x < master["width"] / 2) >= len(master["pin_x"]) / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_facing(check, placed, masters, macros, boxes):
    """Connected cells beyond the pin edge against those beyond the back edge.

    A check-bit macro feeds the words of both data macros of its bank, whose
    logic stands on either side of it, so its pins need only face into the
    channel between them: the counts are shown, and the bank test below
    holds it to the channel.
    """
    connected = defaultdict(set)
    for net, pins in placed.nets.items():
        members = [inst for inst, _ in pins if inst != "PIN"]
        if len(members) > 50:
            continue
        for inst in members:
            if inst in macros:
                connected[inst] |= {m for m in members if m not in macros}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        side = macro_facing(component, masters)
        xs = [placed.components[c]["x"] for c in connected[name] if placed.components[c]["status"]]
        west = sum(1 for x in xs if x < box[0])
        east = sum(1 for x in xs if x >= box[2])
        front, back = (west, east) if side == "west" else (east, west)
        in_channel = component["master"] == "fakeram7_256x32"
        ok = bool(xs) and (front >= back or in_channel)
        check.report(ok, f"facing: {name} pins face {side}: {front} of its {len(xs)} cells stand before them, {back} behind"
                     + (" (in its bank channel)" if in_channel else ""))

    # Each bank's data macros face one channel, with the check-bit macro in it
    banks = defaultdict(list)
    for name in macros:
        banks[re.split(r"[./]", name)[:-2].__str__()].append(name)
    for bank, names in sorted(banks.items()):
        data = sorted((boxes[n][0], n) for n in names if placed.components[n]["master"] == "fakeram_256x128")
        check_bits = [n for n in names if placed.components[n]["master"] == "fakeram7_256x32"]
        if len(data) != 2 or len(check_bits) != 1:
            continue
        (_, west), (_, east) = data
        facing = macro_facing(macros[west], masters) == "east" and macro_facing(macros[east], masters) == "west"
        channel = [boxes[west][2], boxes[east][0]]
        inside = channel[0] <= boxes[check_bits[0]][0] and boxes[check_bits[0]][2] <= channel[1]
        check.report(facing and inside, f"banks: {west} and {east} face one channel, {check_bits[0]} stands in it")


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def check_pins(check, placed):
    main = family_span(placed, "main")
    band = family_span(placed, "band")
    half = (main[0] + main[2]) / 2
    faults = []
    for name, pin in sorted(placed.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            faults.append(f"{name} unplaced")
            continue
        edge = edge_of(pin, placed.die)
        layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"].startswith("M") else 99
        if layer > TOP_SIGNAL_LAYER:
            faults.append(f"{name} on {pin['layer']}")
        if re.match(r"(req|resp)_", name):
            ok = edge == "north" and half - 1e-3 <= pin["x"] <= main[2] + 1e-3
        elif re.match(r"(miss|fill)_", name):
            ok = edge == "south" and half - 1e-3 <= pin["x"] <= main[2] + 1e-3
        elif re.match(r"(fault|scan)_", name):
            ok = edge == "east"
        elif name in ("clk", "rst_n"):
            ok = edge == "north" and band[0] - 5 <= pin["x"] <= band[2] + 5
        else:
            ok = False
        if not ok:
            faults.append(f"{name} on the {edge} edge at x {pin['x']:.2f}")
    check.report(not faults, f"pins: {len(placed.pins)} on their edges and layers ({'; '.join(faults[:5]) or 'none misplaced'})")


def check_chains(check, placed):
    pins_of = defaultdict(dict)
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of[inst][pin] = net
    flops = {n for n, c in placed.components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in placed.components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    check.report(not plain, f"chains: every flop is a scan flop ({len(plain)} are not)")

    def next_hop(net, seen):
        """Scan flops and scan outputs reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in placed.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, 0))
            elif inst in flops and pin == "SI":
                found.append((inst, pin, 0))
            elif BUFFERS.match(placed.components[inst]["master"]) and inst not in seen and pin == "A":
                seen.add(inst)
                inverts = 1 if INVERTERS.match(placed.components[inst]["master"]) else 0
                out = pins_of[inst].get("Y")
                found += [(i, p, n + inverts) for i, p, n in next_hop(out, seen)]
        return found

    in_chain = set()
    lengths = []
    broken = []
    mixed = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        nets = [net for net, pins in placed.nets.items() if ("PIN", port) in pins]
        if not nets:
            broken.append(f"{port} drives nothing")
            continue
        chain = []
        inversions = 0
        net = nets[0]
        while True:
            hops = next_hop(net, set())
            flops_next = [h for h in hops if h[0] != "PIN"]
            outs = [h for h in hops if h[0] == "PIN"]
            if len(flops_next) == 1 and flops_next[0][0] not in in_chain:
                inst, _, inverts = flops_next[0]
                chain.append(inst)
                in_chain.add(inst)
                inversions += inverts + 1
                net = pins_of[inst].get("QN")
                continue
            if not flops_next and len(outs) == 1 and outs[0][1] == f"scan_out[{index}]":
                inversions += outs[0][2]
                break
            broken.append(f"chain {index} breaks after {len(chain)} flops")
            break
        regions = {region_of(inst, placed) for inst in chain}
        if len(regions) != 1:
            mixed.append(f"chain {index} spans {sorted(r or 'none' for r in regions)}")
        polarity = "inverted" if inversions % 2 else "same"
        region = next(iter(regions)) if len(regions) == 1 else "mixed"
        print(f"      chain {index:2d}: {len(chain):5d} flops, region {region}, output {polarity}")
        lengths.append(len(chain))
    check.report(not broken and len(lengths) == CHAINS, f"chains: {len(lengths)} traced from scan_in to scan_out ({'; '.join(broken[:3]) or 'all whole'})")
    check.report(not mixed, f"chains: each within one region ({'; '.join(mixed[:3]) or 'all'})")
    missing = flops - in_chain
    check.report(not missing, f"chains: every scan flop on a chain ({len(missing)} left out of {len(flops)})")
    if lengths:
        mean = sum(lengths) / len(lengths)
        check.report(max(lengths) <= CHAIN_SPREAD * mean,
                     f"chains: lengths {min(lengths)} to {max(lengths)}, longest within {int(100 * (CHAIN_SPREAD - 1))}% of the mean {mean:.0f}")


def spare_type(master):
    """Kind and drive strength of a spare's master (BUFx4f gives BUF, 4)."""
    match = re.match(r"^(INV|NAND2|NOR2|AOI22|OAI22|XOR2|BUF|TIEHI|TIELO)x(\d+)", master)
    return (match.group(1), int(match.group(2))) if match else ("other", 0)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area_of(components, masters):
    return sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components)


def check_spares(check, placed, masters, floorplan):
    group_of = {member: group for group, body in placed.groups.items() for member in body["members"]}
    spares = {name: component for name, component in placed.components.items() if name.startswith("spare_")}
    clusters = defaultdict(list)
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if match and match.group("cluster"):
            clusters[f"spare_{match.group('group')}_{match.group('cluster')}"].append(name)

    # Spares by group and type
    groups = sorted(set(placed.groups) | {group_of.get(name, "none") for name in spares})
    counts = defaultdict(lambda: defaultdict(int))
    for name, component in spares.items():
        counts[group_of.get(name, "none")][spare_type(component["master"])[0]] += 1
    columns = list(SPARE_TYPES) + (["other"] if any(counts[group]["other"] for group in groups) else [])
    print(f"      {'group':14s}" + "".join(f"{column:>7s}" for column in columns) + f"{'total':>7s}{'clusters':>10s}")
    for group in groups + ["total"]:
        if group == "total":
            row = {column: sum(counts[g][column] for g in groups) for column in columns}
            held = len(clusters)
        else:
            row = counts[group]
            held = sum(1 for names in clusters.values() if group_of.get(names[0]) == group)
        print(f"      {group:14s}" + "".join(f"{row[column]:7d}" for column in columns) + f"{sum(row.values()):7d}{held:10d}")

    # Share of the cells, and utilization with the spares
    cells = [c for c in placed.components.values()
             if masters[c["master"]]["class"].startswith("CORE") and not masters[c["master"]]["class"].startswith(PHYSICAL_ONLY)]
    macros = [c for c in placed.components.values() if masters[c["master"]]["class"] == "BLOCK"]
    cell_area = area_of(cells, masters)
    spare_area = area_of(spares.values(), masters)
    registers = [name for name, component in spares.items() if SEQUENTIAL.match(component["master"])]
    loose = len(spares) - sum(len(names) for names in clusters.values())
    check.report(bool(spares) and not registers,
                 f"spares: {len(spares)} placed ({len(clusters)} clusters and {loose} cells outside them, {len(registers)} registers), "
                 f"{100 * len(spares) / max(len(cells), 1):.2f}% of the {len(cells)} cells and {100 * spare_area / max(cell_area, 1e-9):.2f}% of their area")
    # The outline was fixed from the netlist's utilization at the floorplan,
    # which repair and the clock tree later raise for any layout; the spares
    # add to that figure.
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    netlist_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in floorplan.components.values()
                       if masters[c["master"]]["class"] in ("CORE", "BLOCK"))
    utilization = (netlist_area + spare_area) / core_area
    limit = UTILIZATION + UTILIZATION_TOLERANCE
    check.report(utilization <= limit,
                 f"spares: floorplan utilization {100 * utilization:.2f}% with the spares, which add {100 * spare_area / core_area:.2f} points "
                 f"(at most {100 * limit:.1f}% on the die fixed at RTL freeze)")

    # Region and name
    outside = []
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        group = group_of.get(name)
        if not match or match.group("group") != group:
            outside.append(f"{name} in group {group}")
            continue
        region = placed.groups[group]["region"]
        box = box_of(component, masters) if component["status"] else None
        if box is None or not any(box[0] >= r[0] - 1e-6 and box[2] <= r[2] + 1e-6 and box[1] >= r[1] - 1e-6 and box[3] <= r[3] + 1e-6
                                  for r in placed.regions.get(region, [])):
            outside.append(f"{name} {'unplaced' if box is None else f'at ({box[0]:.2f}, {box[1]:.2f})'}, outside region {region}")
    check.report(bool(spares) and not outside,
                 f"spares: each inside its group's region and named for that group ({len(outside)} are not{', such as ' + outside[0] if outside else ''})")

    # Cluster mix
    short = []
    for cluster, names in sorted(clusters.items()):
        have = defaultdict(int)
        strong = 0
        for name in names:
            kind, drive = spare_type(spares[name]["master"])
            have[kind] += 1
            strong += kind == "BUF" and drive >= STRONG_BUFFER
        missing = [f"{need - have[kind]} {kind}" for kind, need in CLUSTER_MIX.items() if have[kind] < need]
        if not strong:
            missing.append(f"a BUF of drive {STRONG_BUFFER}")
        if missing:
            short.append(f"{cluster} lacks {', '.join(missing)}")
    mix = ", ".join(f"{need} {kind}" for kind, need in CLUSTER_MIX.items())
    check.report(bool(clusters) and not short,
                 f"spares: each of {len(clusters)} clusters holds {mix}, one BUF of drive {STRONG_BUFFER} or more "
                 f"({len(short)} do not{', such as ' + short[0] if short else ''})")

    # A cluster near every register
    # Only clusters of the register's own copy or band count, because a
    # spare may serve only the logic of the region it stands in.
    centres = defaultdict(list)
    for names in clusters.values():
        points = [centre(box_of(spares[name], masters)) for name in names if spares[name]["status"]]
        if points:
            family = (group_of.get(names[0]) or "none").split("_")[0]
            centres[family].append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    distances = []
    for name, component in placed.components.items():
        if REGISTERS.match(component["master"]) and component["status"]:
            family = region_of(name, placed)
            x, y = centre(box_of(component, masters))
            distances.append((min((math.hypot(x - cx, y - cy) for cx, cy in centres.get(family, [])), default=math.inf), name, family))
    worst = max(distances, default=(math.inf, "none", None))
    beyond = defaultdict(int)
    for distance, _, family in distances:
        beyond[family] += distance > SPARE_REACH
    check.report(bool(distances) and not sum(beyond.values()),
                 f"spares: every register within {SPARE_REACH:.0f} um of a cluster of its own region ({sum(beyond.values())} of {len(distances)} are not: "
                 f"{', '.join(f'{family} {beyond[family]}' for family in ('main', 'checker', 'band'))}), worst {worst[0]:.2f} um at {worst[1]}, "
                 f"{sum(1 for d in distances if d[0] > SPARE_AIM)} beyond {SPARE_AIM:.0f} um")

    # Fixed, and tied off while unused
    unfixed = [f"{name} {component['status']}" for name, component in sorted(spares.items()) if component["status"] != "FIXED"]
    check.report(bool(spares) and not unfixed,
                 f"spares: every spare FIXED ({len(unfixed)} are not{', such as ' + unfixed[0] if unfixed else ''})")
    nets_of = defaultdict(list)
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if inst in spares:
                nets_of[inst].append((unescape(pin), net))
    ties = {}
    for cluster, names in clusters.items():
        for name in names:
            if spare_type(spares[name]["master"])[0] == "TIELO":
                ties.update({net: cluster for pin, net in nets_of[name] if pin in masters[spares[name]["master"]]["outputs"]})
    group_ties = defaultdict(set)
    for net, cluster in ties.items():
        group_ties[group_of.get(clusters[cluster][0])].add(net)

    def others(net, name):
        return [(inst, pin) for inst, pin in placed.nets.get(net, []) if inst != name and (inst == "PIN" or inst in placed.components)]

    # A spare is in use once one of its pins is on a net, other than a tie
    # net, that reaches another cell or a port. Cells that a net names but
    # the DEF lacks are skipped, so a net left behind by a removed cell does
    # not count.
    def in_use(net, name):
        return net not in ties and bool(others(net, name))

    used = {name for name in spares if any(in_use(net, name) for _, net in nets_of[name])}
    untied = []
    for name in sorted(set(spares) - used):
        master = masters[spares[name]["master"]]
        tie_cell = spare_type(spares[name]["master"])[0] == "TIELO"
        match = SPARE_NAME.match(name)
        cluster = f"spare_{match.group('group')}_{match.group('cluster')}" if match and match.group("cluster") else None
        allowed = {net for net, owner in ties.items() if owner == cluster} if cluster else group_ties.get(group_of.get(name), set())
        for pin in sorted(master["inputs"]):
            nets = [net for other, net in nets_of[name] if other == pin] or [None]
            if any(net not in allowed for net in nets):
                untied.append(f"{name} {pin} on {nets[0] or 'no net'}, not a tie net of {cluster or group_of.get(name)}")
        for pin, net in nets_of[name]:
            if pin in master["outputs"] and others(net, name) and not (tie_cell and ties.get(net) == cluster):
                untied.append(f"{name} {pin} drives {net}")
    check.report(bool(spares) and not untied,
                 f"spares: every unused input on its own cluster's TIELO, every unused output open "
                 f"({len(untied)} pins are not{', such as ' + untied[0] if untied else ''})")

    # Used spares serve their own copy or band
    served = defaultdict(set)
    for name in used:
        master = masters[spares[name]["master"]]
        for pin, net in nets_of[name]:
            if in_use(net, name):
                wanted = "inputs" if pin in master["outputs"] else "outputs"
                served[name] |= {region_of(inst, placed) for inst, other_pin in others(net, name)
                                 if inst != "PIN" and unescape(other_pin) in masters[placed.components[inst]["master"]][wanted]}
    astray = []
    by_family = defaultdict(int)
    for name in sorted(used):
        family = (group_of.get(name) or "none").split("_")[0]
        by_family[family] += 1
        if served[name] != {family}:
            astray.append(f"{name} in {family} serves {'/'.join(sorted(str(f) for f in served[name])) or 'nothing'}")
    check.report(bool(spares) and not astray,
                 f"spares: {len(used)} used ({', '.join(f'{family} {by_family[family]}' for family in ('main', 'checker', 'band'))}), "
                 f"each in the region of the copy it serves ({len(astray)} are not{', such as ' + astray[0] if astray else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, for the utilization")
    parser.add_argument("--placed", required=True, help="DEF of the placed layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--flow", required=True, help="folder of the stage scripts, for the settings")
    args = parser.parse_args()

    masters = read_lefs(args.lef_dir)
    check = Check()
    check_settings(check, args.flow)
    floorplan = Def(args.floorplan)
    check_utilization(check, floorplan, masters)
    placed = Def(args.placed)
    check_regions(check, placed, masters)
    macros, boxes = check_macros(check, placed, masters)
    check_facing(check, placed, masters, macros, boxes)
    check_pins(check, placed)
    check_chains(check, placed)
    check_spares(check, placed, masters, floorplan)
    print(f"check_floorplan: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
