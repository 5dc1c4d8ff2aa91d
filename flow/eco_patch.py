#!/usr/bin/env python3
"""Functional ECO: patch the routed netlist where the resynthesized one differs, at the points where the change
enters the logic, and with the fan-in cones of the endpoints that these leave changed."""

import argparse
import bisect
import collections
import functools
import glob
import gzip
import hashlib
import os
import re
import sys
import time

import numpy as np

# Signatures with fewer ones or zeros than one pattern in this many are rare
# functions, which could match an unrelated net by chance, so they are never
# reused.
RARE = 256
NEW_FLOP = "SDFHx1_ASAP7_75t_L"
# Start nets nearest to a substitution point, by a sample of the patterns,
# that are compared on every pattern
CLOSEST = 64
# Patches made before giving up, each with the substitutions that the last
# self-check found wrong blocked
ATTEMPTS = 4
# Order of the edits in the Tcl file
ACTIONS = ["net", "cell", "flop", "disconnect", "connect", "remove_cell", "remove_net"]
FLAVOR = re.compile(r"_(L|R|SL|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|\S")


class Failure(Exception):
    pass


# Liberty

def compile_function(text):
    # The kit's functions use only !, * and + (in Python's order of ~, & and |) with parentheses
    if re.search(r"[\^'&|]|[\w)]\s+[\w(!]", text):
        raise Failure(f"function '{text}' uses an operator that is not handled")

    def operand(match):
        return {"1": "ONES", "0": "ZERO"}.get(match.group(), f"v['{match.group()}']")

    code = re.sub(r"[A-Za-z_]\w*|\b[01]\b", operand, text).replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda v: {code}", {"ONES": ~np.uint64(0), "ZERO": np.uint64(0)})


def read_liberty(directory, pattern):
    cells = {}
    paths = sorted(glob.glob(os.path.join(directory, pattern)))
    if not paths:
        raise Failure(f"no Liberty file matches {directory}/{pattern}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            lines = stream.read().splitlines()
        cell = pin = None
        for line in lines:
            line = line.strip()
            if line.startswith("cell ("):
                name = FLAVOR.sub("", line[6:line.index(")")].strip('" '))
                cell = cells.setdefault(name, {"kind": "comb", "inputs": [], "outputs": {}})
                pin = None
            elif cell is None:
                continue
            elif line.startswith("pin ("):
                pin = line[5:line.index(")")].strip('" ')
            elif line.startswith("pg_pin"):
                pin = None
            elif line.startswith("direction") and pin:
                direction = line.split(":")[1].strip(" ;")
                if direction == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                elif direction == "output":
                    cell["outputs"].setdefault(pin, None)
            elif line.startswith("function") and pin:
                cell["outputs"][pin] = line.split('"')[1]
            elif line.startswith(("ff (", "ff(")):
                cell["kind"] = "register"
            elif line.startswith(("latch (", "latch(")):
                cell["kind"] = "latch"
            elif line.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "clock_gate"
    for cell in cells.values():
        if cell["kind"] == "comb" and None in cell["outputs"].values():
            cell["kind"] = "unknown"
        if cell["kind"] == "comb":
            cell["functions"] = {pin: compile_function(text) for pin, text in cell["outputs"].items()}
            cell["buffer"] = len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == [cell["inputs"][0]]
    return cells


def read_lef_macros(directory):
    macros = {}
    for path in sorted(glob.glob(os.path.join(directory, "*.lef"))):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                base, _, bit = pin.partition("[")
                width = int(bit.rstrip("]")) + 1 if bit else 1
                direction = words[1].lower()
                old_width = macro.get(base, (direction, 0))[1]
                macro[base] = (direction, max(width, old_width), bool(bit))
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Netlist

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}

    def copy(self):
        other = Netlist()
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.cells = {name: [master, dict(pins)] for name, (master, pins) in self.cells.items()}
        return other


def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path, macros):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def net_reference():
        token = take()
        if "'" in token:
            raise Failure(f"{path}: constant connection {token} is not handled")
        name = db_name(token)
        if tokens[position] == "[":
            take()
            name += f"[{take()}]"
            take("]")
        return name

    while position < len(tokens):
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bits = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = db_name(take())
                names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                if token == "input":
                    netlist.inputs += names
                elif token == "output":
                    netlist.outputs += names
                elif token == "inout":
                    raise Failure(f"{path}: inout port {name} is not handled")
                if take() == ";":
                    break
        elif token == "assign":
            raise Failure(f"{path}: assign statements are not handled")
        elif token == "endmodule":
            break
        else:
            master = token
            name = db_name(take())
            pins = {}
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = []
                if tokens[position] == "{":
                    take()
                    while True:
                        nets.append(net_reference())
                        if take() == "}":
                            break
                elif tokens[position] != ")":
                    nets.append(net_reference())
                take(")")
                if tokens[position] == ",":
                    take()
                if master in macros and pin not in macros[master]:
                    raise Failure(f"{path}: {name}/{pin} is not in the LEF of {master}")
                if master in macros and macros[master][pin][2]:
                    width = macros[master][pin][1]
                    if nets and len(nets) != width:
                        raise Failure(f"{path}: {name}/{pin} has {len(nets)} bits, the LEF {width}")
                    for bit, net in zip(range(width - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]"] = net
                elif len(nets) > 1:
                    raise Failure(f"{path}: {name}/{pin} is given a bus")
                elif nets:
                    pins[pin] = nets[0]
            take(")")
            take(";")
            netlist.cells[name] = [master, pins]
    return netlist


class Library:
    """Pin directions and kinds of the standard cells and macros."""

    def __init__(self, cells, macros):
        self.cells = cells
        self.macros = {name: pins for name, pins in macros.items() if FLAVOR.sub("", name) not in cells}
        self.keys = {}

    def key(self, master):
        if master not in self.keys:
            self.keys[master] = FLAVOR.sub("", master)
        return self.keys[master]

    def kind(self, master):
        if master in self.macros:
            return "macro"
        cell = self.cells.get(self.key(master))
        if cell is None:
            raise Failure(f"no Liberty function or LEF macro for {master}")
        return cell["kind"]

    def cell(self, master):
        return self.cells[self.key(master)]

    def is_output(self, master, pin):
        if master in self.macros:
            return self.macros[master][pin.partition("[")[0]][0] == "output"
        return pin in self.cell(master)["outputs"]


class Connectivity:
    def __init__(self, netlist, library):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port in netlist.inputs:
            self.drivers[port].append((None, port))
        for port in netlist.outputs:
            self.loads[port].append((None, port))
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def driver(self, net):
        found = self.drivers.get(net)
        return found[0] if found else None


def clock_nets(netlist, library, connectivity):
    roots = set()
    pending = []
    for name, (master, pins) in netlist.cells.items():
        if library.kind(master) in ("register", "clock_gate") and "CLK" in pins:
            pending.append(pins["CLK"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = connectivity.driver(net)
        if driver is None or driver[0] is None:
            roots.add(net)
            continue
        master, pins = netlist.cells[driver[0]]
        kind = library.kind(master)
        if kind == "clock_gate":
            pending.append(pins["CLK"])
        elif kind == "comb":
            pending += [pins[pin] for pin in library.cell(master)["inputs"] if pin in pins]

    # Forward from the roots, which also takes in branches that reach only macros
    clock = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in clock:
            continue
        clock.add(net)
        for name, pin in connectivity.loads.get(net, []):
            if name is None:
                continue
            master, pins = netlist.cells[name]
            kind = library.kind(master)
            if kind == "comb":
                pending += [pins[out] for out in library.cell(master)["outputs"] if out in pins]
            elif kind == "clock_gate" and pin == "CLK" and "GCLK" in pins:
                pending.append(pins["GCLK"])
    return clock


# Simulation

class Values:
    """Simulated words of every net, and the logic level of nets that gates drive."""

    def __init__(self, matrix, index, level):
        self.matrix = matrix
        self.index = index
        self.level = level

    def __getitem__(self, net):
        return self.matrix[self.index[net]]


@functools.lru_cache(maxsize=None)
def leaf_value(key, seed, words):
    """Random words for a leaf, the same for its key in every netlist.

    A quarter of the words are uniform. In the next quarter every bus (the
    leaves of one name but for their last index) is all zeros, all ones or
    uniform, the same for all its bits, so that compares of a whole register
    with a constant come true together; a patch that differed only where an
    interval register was zero and a counter all ones passed the other
    patterns. In each group of the other half every leaf leans one way (a
    one in 4 to 64 chance of a one, or of a zero), so that wide compares
    match and counters fill. We saw the two syntheses differ where two ways
    of the tag compare hit at once, which uniform patterns never reach.
    """
    digest = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=16).digest(), "little")
    rng = np.random.default_rng([seed, digest])
    indices = list(re.finditer(r"\\?\[\d+\\?\]", key))
    bus = key[:indices[-1].start()] + key[indices[-1].end():] if indices else key
    bus_digest = int.from_bytes(hashlib.blake2b(bus.encode(), digest_size=16).digest(), "little")
    bus_rng = np.random.default_rng([seed, bus_digest, 1])
    half = words // 2
    quarter = half // 2
    group = half // 8
    uniform = np.frombuffer(rng.bytes(8 * half), np.uint64)
    forced = np.frombuffer(bus_rng.bytes(8 * quarter), np.uint64)
    ones = np.frombuffer(bus_rng.bytes(8 * quarter), np.uint64)
    whole = (uniform[quarter:] & ~forced) | (forced & ones)
    leaning = np.bitwise_and.accumulate(np.frombuffer(rng.bytes(8 * 6 * group), np.uint64).reshape(6, group))
    zeros = [leaning[inputs - 1] for inputs in (2, 3, 4, 6)]
    return np.concatenate([uniform[:quarter], whole] + zeros + [~part for part in zeros])


def simulate(netlist, library, connectivity, seed, words, leaf_bits):
    """Signature of every net (digest, count of ones, leaves it depends on), the cells left in loops and the values.

    The leaves are bits of an integer, given out by leaf_bits, which both
    netlists share.
    """
    nets = sorted(set(connectivity.drivers) | set(connectivity.loads))
    index = {net: i for i, net in enumerate(nets)}
    # Open inputs read the zero row, open outputs write the scratch row
    zero_row = len(nets)
    scratch_row = len(nets) + 1
    values = np.zeros((len(nets) + 2, words), np.uint64)
    support = {}

    def leaf(net, key):
        values[index[net]] = leaf_value(key, seed, words)
        support[net] = leaf_bits.setdefault(key, 1 << len(leaf_bits))

    for port in netlist.inputs:
        leaf(port, f"port:{port}")
    comb = {}
    for name, (master, pins) in netlist.cells.items():
        kind = library.kind(master)
        if kind == "comb":
            comb[name] = library.cell(master)
        elif kind not in ("register", "clock_gate", "macro"):
            raise Failure(f"{name} ({master}) is a {kind} cell, which is not handled")
        else:
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    leaf(net, f"register:{name}" if kind == "register" else f"{kind}:{name}/{pin}")

    # Levels, so that cells of one master and level are evaluated together
    comb_driver = {}
    for name, cell in comb.items():
        pins = netlist.cells[name][1]
        for pin in cell["outputs"]:
            if pin in pins:
                comb_driver[pins[pin]] = name
    waiting = {}
    for name, cell in comb.items():
        pins = netlist.cells[name][1]
        waiting[name] = sum(1 for pin in cell["inputs"] if pins.get(pin) in comb_driver)
    ready = [name for name, count in waiting.items() if count == 0]
    net_level = {}
    groups = collections.defaultdict(list)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        cell = comb[name]
        level = 1 + max([net_level.get(pins.get(pin), 0) for pin in cell["inputs"]], default=0)
        groups[(level, library.key(master))].append(pins)
        for pin in cell["outputs"]:
            if pin not in pins:
                continue
            net_level[pins[pin]] = level
            for load, _ in connectivity.loads.get(pins[pin], []):
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
    looped = sorted(name for name, count in waiting.items() if count > 0)

    for level, key in sorted(groups):
        cell = library.cells[key]
        members = groups[(level, key)]
        for first in range(0, len(members), 2048):
            batch = members[first:first + 2048]
            arguments = {pin: values[[index[pins[pin]] if pin in pins else zero_row for pins in batch]]
                         for pin in cell["inputs"]}
            for pin, function in cell["functions"].items():
                values[[index[pins[pin]] if pin in pins else scratch_row for pins in batch]] = function(arguments)
        for pins in members:
            leaves = 0
            for pin in cell["inputs"]:
                leaves |= support.get(pins.get(pin), 0)
            for pin in cell["outputs"]:
                if pin in pins:
                    support[pins[pin]] = leaves

    signatures = {}
    for first in range(0, len(nets), 4096):
        ones = np.bitwise_count(values[first:first + 4096]).sum(axis=1, dtype=np.int64)
        for i in range(first, min(first + 4096, len(nets))):
            signatures[nets[i]] = (hash(values[i].tobytes()), int(ones[i - first]), support.get(nets[i], 0))
    return signatures, looped, Values(values, index, net_level)


def endpoints(netlist, library, connectivity, clock):
    """Compared pins: kind and key against the net on them (None when unconnected)."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = library.kind(master)
        if kind == "register":
            found[("register", name)] = pins.get("D")
        elif kind == "clock_gate":
            found[("clock_gate", name)] = pins.get("ENA")
        elif kind == "macro":
            for base, (direction, width, bus) in library.macros[master].items():
                if direction != "input":
                    continue
                for pin in ([f"{base}[{bit}]" for bit in range(width)] if bus else [base]):
                    if pins.get(pin) not in clock:
                        found[("macro", f"{name}/{pin}")] = pins.get(pin)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


class Patch:
    """Edits that give the start netlist the new netlist's function.

    The start netlist here is a working copy: the substitutions below change
    it in place, and the edits of this class are made on its final state.
    """

    def __init__(self, start, new, library, start_connectivity, new_connectivity, start_signatures, new_signatures,
                 clock, words):
        self.start = start
        self.new = new
        self.library = library
        self.start_connectivity = start_connectivity
        self.new_connectivity = new_connectivity
        self.start_signatures = start_signatures
        self.new_signatures = new_signatures
        self.patterns = 64 * words
        self.edits = []
        self.copied = collections.Counter()
        self.kept = collections.Counter()
        self.mapped = {}
        self.copies = {}
        self.owner = {}
        self.count = 0
        self.taken = set(start.cells) | set(start_connectivity.drivers) | set(start_connectivity.loads)
        # Start nets that the patch loads, and those whose function it changes
        self.reused = set()
        self.modified = set()
        # Nets and cells that a trial substitution feeds, which its logic must not use
        self.blocked = set()
        self.blocked_cells = set()

        # Start nets by signature, the best first
        self.clock = clock
        self.candidates = collections.defaultdict(list)
        self.ranks = {}
        for net in start_signatures:
            self.index(net)

    def index(self, net):
        if net in self.clock or not self.start_connectivity.drivers.get(net):
            return
        digest, ones, leaves = self.start_signatures[net]
        gate = self.gate(self.start, self.start_connectivity, net)
        rank = (gate is not None and gate[2]["buffer"], len(self.start_connectivity.loads.get(net, [])), net)
        bisect.insort(self.candidates[(digest, leaves)], rank)
        self.ranks[net] = ((digest, leaves), rank)

    def unindex(self, net):
        if net in self.ranks:
            key, rank = self.ranks.pop(net)
            self.candidates[key].remove(rank)

    def save(self):
        return len(self.edits), self.count, dict(self.mapped), dict(self.copies), set(self.reused), self.copied.copy()

    def restore(self, state):
        del self.edits[state[0]:]
        self.count = state[1]
        self.mapped, self.copies, self.reused, self.copied = state[2:]

    def forget(self, nets):
        """Drop reuse of start nets whose function has changed."""
        self.mapped = {net: old for net, old in self.mapped.items() if old not in nets}
        for cell, copy in list(self.copies.items()):
            if any(net in nets for net in self.start.cells[copy][1].values()):
                del self.copies[cell]

    def name(self, prefix):
        self.count += 1
        while f"{prefix}{self.count}" in self.taken:
            self.count += 1
        return f"{prefix}{self.count}"

    def gate(self, netlist, connectivity, net):
        """Combinational cell driving a net: name, pins and Liberty cell."""
        driver = connectivity.driver(net)
        if driver is None or driver[0] is None:
            return None
        master, pins = netlist.cells[driver[0]]
        if self.library.kind(master) != "comb":
            return None
        return driver[0], pins, self.library.cell(master)

    def equal(self, net, old):
        """Signatures equal, on the same leaves, and not of a rare function."""
        digest, ones, leaves = self.new_signatures[net]
        rare = self.patterns // RARE
        return rare <= ones <= self.patterns - rare and (digest, leaves) == self.start_signatures[old][::2]

    def leaf(self, net):
        driver = self.new_connectivity.driver(net)
        if driver is None:
            raise Failure(f"net {net} of the new netlist has no driver")
        if driver[0] is None:
            return driver[1]
        if self.library.kind(self.new.cells[driver[0]][0]) == "comb":
            return None
        found = self.start.cells.get(driver[0], [None, {}])[1].get(driver[1])
        if found is None:
            raise Failure(f"{driver[0]}/{driver[1]} has no net in the start netlist")
        return found

    def add_register(self, name, reference):
        net = self.name("eco_net_")
        self.edits.append(("net", net))
        self.edits.append(("flop", name, NEW_FLOP, reference))
        self.edits.append(("connect", name, "QN", net))
        self.mapped[self.new.cells[name][1]["QN"]] = net

    def find(self, net):
        """Start net of equal function that the patch may use, or None."""
        if net in self.mapped and self.mapped[net] not in self.blocked:
            return self.mapped[net]
        digest, _, leaves = self.new_signatures[net]
        for rank in self.candidates.get((digest, leaves), []):
            if rank[-1] not in self.modified and rank[-1] not in self.blocked and self.equal(net, rank[-1]):
                return rank[-1]
        return None

    def walk(self, net, endpoint):
        """Start net that carries the function of a new net, copying gates where none does."""
        if net in self.mapped and self.mapped[net] not in self.blocked:
            return self.mapped[net]
        result = self.leaf(net)
        if result is None:
            result = self.find(net)
        if result is not None:
            self.reused.add(result)
        else:
            cell, pin = self.new_connectivity.driver(net)
            master, pins = self.new.cells[cell]
            if cell not in self.copies or self.copies[cell] in self.blocked_cells:
                copy = self.name("eco_")
                self.copies[cell] = copy
                self.owner[copy] = module(endpoint[1])
                self.edits.append(("cell", copy, master))
                self.copied[endpoint] += 1
                for input_pin in self.library.cell(master)["inputs"]:
                    if input_pin in pins:
                        self.edits.append(("connect", copy, input_pin, self.walk(pins[input_pin], endpoint)))
            result = self.name("eco_net_")
            self.edits.append(("net", result))
            self.edits.append(("connect", self.copies[cell], pin, result))
        self.mapped[net] = result
        return result

    def rework(self, net, old, endpoint):
        """Give a start net the function of a new net by reconnecting the gate that drives it.

        That gate must drive nothing else and have the new gate's function. Most
        changed registers differ from their old cone only in a shared enable or
        select, so this keeps the placed gates and reconnects one pin of each.
        """
        if net in self.mapped:
            return False
        outer = net
        new_gate = self.gate(self.new, self.new_connectivity, net)
        while new_gate is not None and new_gate[2]["buffer"]:
            net = new_gate[1][new_gate[2]["inputs"][0]]
            new_gate = self.gate(self.new, self.new_connectivity, net)
        chain = []
        while True:
            if old in self.reused or old in self.modified or len(self.start_connectivity.loads.get(old, [])) != 1:
                return False
            chain.append(old)
            old_gate = self.gate(self.start, self.start_connectivity, old)
            if old_gate is None or not old_gate[2]["buffer"]:
                break
            old = old_gate[1].get(old_gate[2]["inputs"][0])
        if new_gate is None or old_gate is None or len(old_gate[2]["outputs"]) != 1 \
                or new_gate[2]["outputs"] != old_gate[2]["outputs"] or new_gate[2]["inputs"] != old_gate[2]["inputs"]:
            return False
        self.modified.update(chain)

        cell, old_pins = old_gate[0], old_gate[1]
        for pin in old_gate[2]["inputs"]:
            new_input = new_gate[1].get(pin)
            old_input = old_pins.get(pin)
            if new_input is None:
                if old_input is not None:
                    self.edits.append(("disconnect", cell, pin))
                continue
            if old_input is not None:
                same = self.mapped[new_input] if new_input in self.mapped else self.leaf(new_input)
                if same == old_input or self.equal(new_input, old_input):
                    self.reused.add(old_input)
                    continue
                if self.rework(new_input, old_input, endpoint):
                    continue
            target = self.walk(new_input, endpoint)
            if old_input is not None:
                self.edits.append(("disconnect", cell, pin))
            self.edits.append(("connect", cell, pin, target))
        self.kept[endpoint] += 1
        self.mapped[outer] = chain[0]
        return True

    def add_registers(self, changed):
        """New registers, each beside an existing one on the same clock."""
        library = self.library
        new_cells = self.new.cells
        start_cells = self.start.cells
        self.references = {}
        clock_groups = collections.defaultdict(list)
        for name, (master, pins) in new_cells.items():
            if library.kind(master) == "register" and name in start_cells:
                clock_groups[pins.get("CLK")].append(name)
        for kind, name in sorted(changed):
            if kind != "register" or name in start_cells:
                continue
            group = clock_groups.get(new_cells[name][1].get("CLK"))
            if not group:
                raise Failure(f"new register {name} has no existing register on its clock")
            reference = min(group, key=lambda other: (-len(os.path.commonprefix([other, name])), other))
            self.references[name] = reference
            self.add_register(name, reference)

    def build(self, changed):
        start_cells = self.start.cells
        for kind, name in sorted(changed):
            net = changed[(kind, name)]
            if kind == "port":
                raise Failure(f"output port {name} changed, which this patch does not handle")
            cell, pin = {"register": (name, "D"), "clock_gate": (name, "ENA")}.get(kind, name.rsplit("/", 1))
            old = start_cells.get(cell, [None, {}])[1].get(pin)
            if net is not None and old is not None and self.rework(net, old, (kind, name)):
                continue
            target = self.walk(net, (kind, name)) if net is not None else None
            if old is not None:
                self.edits.append(("disconnect", cell, pin))
            if target is not None:
                self.edits.append(("connect", cell, pin, target))


def endpoint_pin(key):
    kind, name = key
    if kind == "register":
        return name, "D"
    if kind == "clock_gate":
        return name, "ENA"
    if kind == "macro":
        return tuple(name.rsplit("/", 1))
    return None, name


class Substitution:
    """Patch points where the change enters the logic.

    A start net whose function is close to that of a new net with no match
    is given the new net's logic: its loads in the fan-in of changed
    endpoints move to a copy of that logic. The move is kept when it makes
    endpoints equal to the new netlist's and makes no other endpoint differ.
    """

    def __init__(self, patch, start_values, new_values, start_endpoints, new_endpoints, changed, new_clock, tries,
                 blocked):
        self.patch = patch
        self.blocked = blocked
        self.netlist = patch.start
        self.connectivity = patch.start_connectivity
        self.library = patch.library
        self.signatures = patch.start_signatures
        self.new_signatures = patch.new_signatures
        self.values = start_values
        self.new_values = new_values
        self.new_clock = new_clock
        self.tries = tries
        self.rare = patch.patterns // RARE
        self.original = set(self.netlist.cells)
        self.extra = {}
        self.changed = dict(changed)
        self.new_endpoints = new_endpoints
        self.endpoint_net = {key: net for key, net in start_endpoints.items() if key in new_endpoints}
        self.pin_endpoint = {}
        self.net_endpoints = collections.defaultdict(set)
        for key, net in self.endpoint_net.items():
            self.pin_endpoint[endpoint_pin(key)] = key
            if net is not None:
                self.net_endpoints[net].add(key)
        self.accepted = []
        self.trials = 0
        self.gates = {}
        self.zero = np.zeros(new_values.matrix.shape[1], np.uint64)
        self.sample = np.arange(0, new_values.matrix.shape[1], 64)

        # The new registers so far, as the working netlist's own
        created = {edit[1] for edit in patch.edits if edit[0] == "net"}
        self.commit(patch.edits)
        patch.edits.clear()
        for new_net, net in patch.mapped.items():
            if net in created:
                self.extra[net] = new_values[new_net]
                self.signatures[net] = self.new_signatures[new_net]
                patch.index(net)

    def value(self, net):
        return self.extra[net] if net in self.extra else self.values[net]

    def store(self, net, words):
        if net in self.values.index:
            self.values.matrix[self.values.index[net]] = words
        else:
            self.extra[net] = words

    def commit(self, edits):
        netlist, connectivity, library = self.netlist, self.connectivity, self.library
        for edit in edits:
            action = edit[0]
            if action in ("cell", "flop"):
                netlist.cells[edit[1]] = [edit[2], {}]
                if action == "flop":
                    reference = netlist.cells[edit[3]][1]
                    for pin in ("CLK", "SE"):
                        netlist.cells[edit[1]][1][pin] = reference[pin]
                        connectivity.loads[reference[pin]].append((edit[1], pin))
            elif action == "connect":
                netlist.cells[edit[1]][1][edit[2]] = edit[3]
                if library.is_output(netlist.cells[edit[1]][0], edit[2]):
                    connectivity.drivers[edit[3]].append((edit[1], edit[2]))
                else:
                    connectivity.loads[edit[3]].append((edit[1], edit[2]))
            elif action != "net":
                raise Failure(f"edit {action} is not expected in a substitution")

    def start_cone(self):
        """Original gates in the fan-in of the changed endpoints, and the nets they drive."""
        cells = set()
        driven = set()
        seen = set()
        pending = [self.endpoint_net[key] for key in self.changed if self.endpoint_net.get(key)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.patch.gate(self.netlist, self.connectivity, net)
            if gate is not None:
                if gate[0] in self.original:
                    cells.add(gate[0])
                    driven.add(net)
                pending += [gate[1][pin] for pin in gate[2]["inputs"] if pin in gate[1]]
        return cells, driven

    def unmatched(self):
        """New nets in the fan-in of the changed endpoints that no start net matches, shallowest first."""
        patch = self.patch
        nets = set()
        pending = [net for net in self.changed.values() if net is not None]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            gate = patch.gate(patch.new, patch.new_connectivity, net)
            if gate is not None:
                pending += [gate[1][pin] for pin in gate[2]["inputs"] if pin in gate[1]]
        found = []
        for net in nets:
            ones = self.new_signatures[net][1]
            if net in self.new_clock or not self.rare <= ones <= patch.patterns - self.rare:
                continue
            if patch.gate(patch.new, patch.new_connectivity, net) is not None and patch.find(net) is None:
                found.append(net)
        return sorted(found, key=lambda net: (self.new_values.level.get(net, 0), net))

    def gate(self, cell):
        """Liberty cell, input pins and nets, and output nets of a working gate (None for other cells)."""
        if cell not in self.gates:
            master, pins = self.netlist.cells[cell]
            found = None
            if self.library.kind(master) == "comb":
                function = self.library.cell(master)
                found = (function, [(pin, pins.get(pin)) for pin in function["inputs"]],
                         [(pin, pins[pin]) for pin in function["outputs"] if pin in pins])
            self.gates[cell] = found
        return self.gates[cell]

    def fanout(self, loads):
        """Comb cells that the moved loads feed, in order, and their output nets."""
        cells = {}
        pending = [cell for cell, _ in loads if cell is not None]
        while pending:
            cell = pending.pop()
            if cell in cells:
                continue
            gate = self.gate(cell)
            if gate is None:
                continue
            cells[cell] = gate
            for _, out in gate[2]:
                pending += [load for load, _ in self.connectivity.loads.get(out, ()) if load is not None]
        producer = {out: cell for cell, gate in cells.items() for _, out in gate[2]}
        waiting = dict.fromkeys(cells, 0)
        users = collections.defaultdict(list)
        for cell, gate in cells.items():
            for _, net in gate[1]:
                if net in producer:
                    waiting[cell] += 1
                    users[producer[net]].append(cell)
        order = [cell for cell, count in waiting.items() if count == 0]
        for cell in order:
            for user in users[cell]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
        if len(order) != len(cells):
            raise Failure("a loop in the fan-out of a substitution")
        return order, set(producer)

    def reach(self):
        """Changed endpoints in the fan-out of each new net, as bits of an integer."""
        patch = self.patch
        bits = {key: 1 << i for i, key in enumerate(sorted(self.changed))}
        reach = collections.defaultdict(int)
        for key, net in self.changed.items():
            if net is not None:
                reach[net] |= bits[key]
        pending = list(reach)
        seen = set(pending)
        while pending:
            net = pending.pop()
            gate = patch.gate(patch.new, patch.new_connectivity, net)
            if gate is not None:
                for pin in gate[2]["inputs"]:
                    if pin in gate[1] and gate[1][pin] not in seen:
                        seen.add(gate[1][pin])
                        pending.append(gate[1][pin])
        # Loads lie on higher levels than their inputs
        for net in sorted(seen, key=lambda net: -self.new_values.level.get(net, 0)):
            gate = patch.gate(patch.new, patch.new_connectivity, net)
            if gate is not None:
                for pin in gate[2]["inputs"]:
                    if pin in gate[1]:
                        reach[gate[1][pin]] |= reach[net]
        return bits, reach

    def propagate(self, order, moved, net, columns):
        """Words and leaves of the nets that a move changes, on the given patterns (all for None).

        Only gates with a changed input are evaluated. None when a net that
        reaches an endpoint equal to the new netlist's changes.
        """
        def current(other):
            return self.value(other) if columns is None else self.value(other)[columns]

        new_words = self.new_values[net] if columns is None else self.new_values[net][columns]
        new_leaves = self.new_signatures[net][2]
        zero = self.zero if columns is None else self.zero[columns]
        words = {}
        support = {}
        for cell in order:
            function, pins, outputs = self.gate(cell)
            arguments = {}
            inputs = 0
            active = False
            for pin, source in pins:
                if (cell, pin) in moved:
                    arguments[pin] = new_words
                    inputs |= new_leaves
                    active = True
                elif source is None:
                    arguments[pin] = zero
                elif source in words:
                    arguments[pin] = words[source]
                    inputs |= support[source]
                    active = True
                else:
                    arguments[pin] = current(source)
                    inputs |= self.signatures[source][2]
            if not active:
                continue
            for pin, out in outputs:
                result = function["functions"][pin](arguments)
                if inputs == self.signatures[out][2] and np.array_equal(result, current(out)):
                    continue
                if any(other not in self.changed for other in self.net_endpoints.get(out, ())):
                    return None
                words[out] = result
                support[out] = inputs
        return words, support

    def compare(self, reached, moved, net, words, support, columns):
        """Endpoints that a move makes equal to the new netlist's, or None if it makes one differ.

        On all patterns this is the self-check's comparison.
        """
        fixed = []
        for key in reached:
            if endpoint_pin(key) in moved:
                result = self.new_values[net] if columns is None else self.new_values[net][columns]
                leaves = self.new_signatures[net][2]
            elif self.endpoint_net[key] in words:
                result = words[self.endpoint_net[key]]
                leaves = support[self.endpoint_net[key]]
            else:
                continue
            reference = self.new_endpoints[key]
            if leaves != self.new_signatures[reference][2]:
                equal = False
            elif columns is None:
                equal = hash(result.tobytes()) == self.new_signatures[reference][0]
            else:
                equal = np.array_equal(result, self.new_values[reference][columns])
            if equal and key in self.changed:
                fixed.append(key)
            elif not equal and key not in self.changed:
                return None
        return fixed

    def trial(self, net, target, loads):
        """Move loads of the start net target onto a copy of the new net's logic; True if kept.

        The copy carries the new net's words, so the fan-out is simulated
        first, and the logic is copied only for a move that is kept.
        """
        patch = self.patch
        key = (target, tuple(loads))
        if key not in self.fanouts:
            order, outputs = self.fanout(loads)
            reached = {other for out in outputs for other in self.net_endpoints.get(out, ())}
            reached |= {self.pin_endpoint[pin] for pin in loads if pin in self.pin_endpoint}
            self.fanouts[key] = order, outputs, {other for other in reached if self.new_endpoints[other] is not None}
        order, outputs, reached = self.fanouts[key]
        bits = sum(self.bits.get(other, 0) for other in reached if other in self.changed)
        if not bits & self.reaches.get(net, 0):
            return False
        self.trials += 1

        # A sample of the patterns first, which turns most moves down at less cost
        moved = set(loads)
        for columns in (self.sample, None):
            result = self.propagate(order, moved, net, columns)
            if result is None:
                return False
            words, support = result
            fixed = self.compare(reached, moved, net, words, support, columns)
            if not fixed:
                return False

        # Copy the new net's logic, away from the nets that the move changes
        state = patch.save()
        patch.blocked, patch.blocked_cells = outputs, set(order)
        try:
            copy = patch.walk(net, ("substitution", target))
        finally:
            patch.blocked, patch.blocked_cells = set(), set()
        edits = patch.edits[state[0]:]
        del patch.edits[state[0]:]
        created = {edit[1] for edit in edits if edit[0] == "net"}
        origin = {old: new for new, old in patch.mapped.items() if old in created}
        if copy not in origin:
            raise Failure(f"the logic of {net} was not copied for {target}")

        # Keep it
        self.commit(edits)
        for cell, pin in loads:
            self.gates.pop(cell, None)
            self.netlist.cells[cell][1][pin] = copy
            self.connectivity.loads[target].remove((cell, pin))
            self.connectivity.loads[copy].append((cell, pin))
            other = self.pin_endpoint.get((cell, pin))
            if other is not None:
                self.net_endpoints[target].discard(other)
                self.net_endpoints[copy].add(other)
                self.endpoint_net[other] = copy
        for old, new in origin.items():
            self.extra[old] = self.new_values[new]
            self.signatures[old] = self.new_signatures[new]
            patch.index(old)
        for other, result in words.items():
            patch.unindex(other)
            self.store(other, result)
            self.signatures[other] = (hash(result.tobytes()), int(np.bitwise_count(result).sum()), support[other])
            patch.index(other)
        for other in (target, copy):
            patch.unindex(other)
            patch.index(other)
        patch.forget(set(words))
        for other in fixed:
            del self.changed[other]
        self.fanouts.clear()

        owner = collections.Counter(module(other[1]) for other in sorted(fixed)).most_common(1)[0][0]
        cells = [edit[1] for edit in edits if edit[0] == "cell"]
        for cell in cells:
            patch.owner[cell] = owner
        self.accepted.append((target, len(cells), len(fixed), len(loads), owner))
        print(f"substitution at {target}: {len(cells)} cells, {len(loads)} loads moved, {len(fixed)} endpoints "
              f"made equal, {len(self.changed)} left")
        return True

    def closest(self, net, pool, pool_words):
        """Start nets of the pool nearest to a new net, within a quarter of the patterns.

        A sample of the patterns picks them out and every pattern ranks them.
        A start net that reads a leaf which the new net does not read computes
        some other function: we saw one such move pass simulation and fail a
        formal check.
        """
        if not pool:
            return []
        target = self.new_values[net]
        leaves = self.new_signatures[net][2]
        rough = np.bitwise_count(pool_words ^ target[self.sample]).sum(axis=1)
        nearest = np.argpartition(rough, CLOSEST)[:CLOSEST] if len(pool) > CLOSEST else range(len(pool))
        found = []
        for i in sorted(nearest, key=lambda i: (rough[i], i)):
            if self.signatures[pool[i]][2] & ~leaves:
                continue
            distance = int(np.bitwise_count(self.value(pool[i]) ^ target).sum())
            if distance <= self.patch.patterns // 4:
                found.append((distance, pool[i]))
        return [other for _, other in sorted(found)[:self.tries]]

    def run(self):
        """Try the substitution points, shallowest first, until a pass keeps none; return the endpoints left."""
        patch = self.patch
        self.bits, self.reaches = self.reach()
        self.fanouts = {}
        while True:
            accepted = len(self.accepted)
            pool = None
            for net in self.unmatched():
                if pool is None:
                    cells, driven = self.start_cone()
                    changed_pins = {endpoint_pin(key) for key in self.changed}
                    pool = [other for other in sorted(driven) if other not in patch.clock
                            and other not in patch.modified and other not in self.blocked
                            and self.rare <= self.signatures[other][1] <= patch.patterns - self.rare]
                    pool_words = np.stack([self.value(other)[self.sample] for other in pool]) if pool else None
                if patch.find(net) is not None:
                    continue
                for other in self.closest(net, pool, pool_words):
                    loads = [(cell, pin) for cell, pin in self.connectivity.loads.get(other, [])
                             if cell in cells or (cell, pin) in changed_pins]
                    if loads and self.trial(net, other, loads):
                        pool = None
                        break
            if len(self.accepted) == accepted:
                return self.changed


def sweep(start, start_connectivity, patched, library, clock):
    """Remove gates left without loads, and return their names."""
    connectivity = Connectivity(patched, library)
    pending = [net for net in start_connectivity.loads
               if len(connectivity.loads.get(net, [])) < len(start_connectivity.loads[net])]
    for name, (master, pins) in patched.cells.items():
        if name not in start.cells and library.kind(master) == "comb":
            pending += [pins[pin] for pin in library.cell(master)["outputs"] if pin in pins]
    removed = set()
    while pending:
        net = pending.pop()
        driver = connectivity.driver(net)
        if driver is None or driver[0] is None or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = patched.cells[name]
        if library.kind(master) != "comb" or any(n in clock for n in pins.values()):
            continue
        outputs = [pins[pin] for pin in library.cell(master)["outputs"] if pin in pins]
        if any(load[0] not in removed for out in outputs for load in connectivity.loads.get(out, [])):
            continue
        removed.add(name)
        pending += [pins[pin] for pin in library.cell(master)["inputs"] if pin in pins]
    for name in removed:
        del patched.cells[name]
    return removed & set(start.cells)


def difference(start, patched, references):
    """Edits that turn the start netlist into the patched one."""
    def nets(netlist):
        found = set(netlist.inputs) | set(netlist.outputs)
        for _, pins in netlist.cells.values():
            found.update(pins.values())
        return found

    start_nets = nets(start)
    patched_nets = nets(patched)
    edits = [("net", net) for net in sorted(patched_nets - start_nets)]
    for name, (master, pins) in patched.cells.items():
        if name not in start.cells:
            if name in references:
                edits.append(("flop", name, master, references[name]))
                edits += [("connect", name, pin, net) for pin, net in pins.items() if pin not in ("CLK", "SE")]
            else:
                edits.append(("cell", name, master))
                edits += [("connect", name, pin, net) for pin, net in pins.items()]
            continue
        old = start.cells[name][1]
        for pin in sorted(set(old) | set(pins)):
            if old.get(pin) != pins.get(pin):
                if pin in old:
                    edits.append(("disconnect", name, pin))
                if pin in pins:
                    edits.append(("connect", name, pin, pins[pin]))
    edits += [("remove_cell", name) for name in start.cells if name not in patched.cells]
    edits += [("remove_net", net) for net in sorted(start_nets - patched_nets)]
    return edits


def apply_edits(start, edits, library):
    patched = start.copy()
    for edit in sorted(edits, key=lambda edit: ACTIONS.index(edit[0])):
        action = edit[0]
        if action in ("cell", "flop"):
            if edit[1] in patched.cells:
                raise Failure(f"cell {edit[1]} already exists")
            patched.cells[edit[1]] = [edit[2], {}]
            if action == "flop":
                reference = patched.cells[edit[3]][1]
                patched.cells[edit[1]][1].update({pin: reference[pin] for pin in ("CLK", "SE")})
        elif action == "connect":
            pins = patched.cells[edit[1]][1]
            if edit[2] in pins:
                raise Failure(f"{edit[1]}/{edit[2]} is already connected")
            pins[edit[2]] = edit[3]
        elif action == "disconnect":
            if patched.cells[edit[1]][1].pop(edit[2], None) is None:
                raise Failure(f"{edit[1]}/{edit[2]} is not connected")
        elif action == "remove_cell":
            del patched.cells[edit[1]]
    return patched


# Check

def check(patched, new, library, new_connectivity, seed, words):
    problems = []
    connectivity = Connectivity(patched, library)
    for net, drivers in connectivity.drivers.items():
        if len(drivers) > 1:
            problems.append(f"net {net} has {len(drivers)} drivers")
    for net, loads in connectivity.loads.items():
        if not connectivity.drivers.get(net):
            problems.append(f"net {net} is used but not driven ({loads[0][0] or 'port'}/{loads[0][1]})")
    leaf_bits = {}
    signatures, looped, _ = simulate(patched, library, connectivity, seed, words, leaf_bits)
    if looped:
        problems.append(f"{len(looped)} cells in combinational loops, such as {looped[0]}")

    new_signatures, _, _ = simulate(new, library, new_connectivity, seed, words, leaf_bits)
    new_endpoints = endpoints(new, library, new_connectivity, clock_nets(new, library, new_connectivity))
    patched_endpoints = endpoints(patched, library, connectivity, clock_nets(patched, library, connectivity))
    differ = []
    for key, net in sorted(new_endpoints.items()):
        if key not in patched_endpoints:
            problems.append(f"{key[0]} {key[1]} is missing from the patched netlist")
            continue
        other = patched_endpoints[key]
        if new_signatures.get(net, ())[::2] != signatures.get(other, ())[::2]:
            differ.append(key)
            if len(differ) <= 10:
                problems.append(f"{key[0]} {key[1]} differs from the new netlist")
    if len(differ) > 10:
        problems.append(f"{len(differ) - 10} more endpoints differ")
    if not new_endpoints:
        problems.append("no endpoint was compared")
    return problems, len(new_endpoints), differ


def fanout_pins(netlist, connectivity, library, net):
    """Endpoint pins that a start net reaches through combinational cells."""
    found = set()
    pending = [net]
    seen = {net}
    while pending:
        for cell, pin in connectivity.loads.get(pending.pop(), []):
            if cell is None or library.kind(netlist.cells[cell][0]) != "comb":
                found.add((cell, pin))
                continue
            for out_pin, out_net in netlist.cells[cell][1].items():
                if library.is_output(netlist.cells[cell][0], out_pin) and out_net not in seen:
                    seen.add(out_net)
                    pending.append(out_net)
    return found


# Output

def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, edits):
    commands = {"net": "eco_net", "cell": "eco_cell", "flop": "eco_flop", "disconnect": "eco_disconnect",
                "connect": "eco_connect", "remove_cell": "eco_remove_cell", "remove_net": "eco_remove_net"}
    with open(path, "w") as stream:
        for action in ACTIONS:
            for edit in edits:
                if edit[0] == action:
                    stream.write(" ".join([commands[action]] + [tcl_name(word) for word in edit[1:]]) + "\n")


def module(name):
    return ".".join(name.split(".")[:2])


def removed_modules(start, connectivity, library, removed):
    """Module of each removed gate: that of the first register, macro or port in its old fan-out."""
    found = collections.Counter()
    for name in removed:
        owner = "(no load)"
        seen = {name}
        queue = collections.deque([name])
        while queue and owner == "(no load)":
            cell = queue.popleft()
            master, pins = start.cells[cell]
            if library.kind(master) != "comb":
                owner = module(cell)
                break
            for pin in library.cell(master)["outputs"]:
                for load, port in connectivity.loads.get(pins.get(pin), []):
                    if load is None:
                        owner = "(ports)"
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
        found[owner] += 1
    return found


def write_report(path, changed, remaining, substitution, patch, edits, start, start_connectivity, library, removed,
                 seconds, checked):
    added = collections.Counter(edit[2] for edit in edits if edit[0] in ("cell", "flop"))
    gone = collections.Counter(start.cells[name][0] for name in removed)
    lines = ["Endpoints changed"]
    lines += [f"  {kind:<40} {count:6d}" for kind, count in sorted(collections.Counter(k for k, _ in changed).items())]
    lines += ["", "Endpoints changed by module"]
    modules = collections.Counter(module(name) for _, name in changed)
    lines += [f"  {name:<40} {count:6d}" for name, count in sorted(modules.items())]

    lines += ["", "Substitutions (start net, cells of the new logic, loads moved, endpoints made equal)"]
    lines += [f"  {net:<24} {cells:6d} {loads:6d} {fixed:6d}  {owner}"
              for net, cells, fixed, loads, owner in substitution.accepted]
    lines += [f"  {len(substitution.accepted)} kept of {substitution.trials} tried, "
              f"{len(changed) - len(remaining)} endpoints made equal, {len(remaining)} left for cone copies"]

    for title, masters in (("Cells added", added), ("Cells removed", gone)):
        lines += ["", title]
        lines += [f"  {master:<40} {count:6d}" for master, count in sorted(masters.items())]
        lines += [f"  {'total':<40} {sum(masters.values()):6d}"]
    owners = collections.Counter()
    for edit in edits:
        if edit[0] == "flop":
            owners[module(edit[1])] += 1
        elif edit[0] == "cell":
            owners[patch.owner[edit[1]]] += 1
    lost = removed_modules(start, start_connectivity, library, removed)
    lines += ["", "Cells added and removed by module (added: the endpoint or substitution they were made for; "
                  "removed: their old fan-out)"]
    lines += [f"  {name:<40} {owners[name]:6d} {lost[name]:6d}" for name in sorted(set(owners) | set(lost))]
    lines += ["", f"Nets created {sum(1 for edit in edits if edit[0] == 'net')}, "
                  f"removed {sum(1 for edit in edits if edit[0] == 'remove_net')}"]
    lines += ["", f"Start gates kept with inputs reconnected {sum(patch.kept.values())}"]
    lines += ["", "New registers and their references"]
    lines += [f"  {name}  {reference}" for name, reference in sorted(patch.references.items())]
    lines += ["", "Largest copied cones (cells first copied for the endpoint)"]
    cones = collections.Counter({key: count for key, count in patch.copied.items() if key[0] != "substitution"})
    lines += [f"  {count:6d}  {kind} {name}" for (kind, name), count in cones.most_common(10)]
    lines += ["", f"Self-check at another seed: {checked} endpoints equal to the new netlist's, "
                  "no undriven net, no loop", f"Run time {seconds:.1f} s"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--liberty-files", default="*_RVT_TT_*.lib*",
                        help="one corner and flavour of the Liberty files, whose functions serve all flavours")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    # A counter's top bit can differ only once its low bits are all ones. We
    # saw such differences (one pattern in 32,768) missed at 65,536 patterns,
    # so the default is four times that.
    parser.add_argument("--words", type=int, default=4096, help="random patterns in 64-bit words")
    parser.add_argument("--tries", type=int, default=3,
                        help="closest start nets tried at each substitution point, 0 for cone copies alone")
    parser.add_argument("--block", action="append", default=[], metavar="NET",
                        help="start net never used as a substitution point")
    parser.add_argument("--drop-edit", type=int, metavar="N",
                        help="leave out the Nth connection before the self-check, which must then fail")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)
    began = time.time()

    cells = read_liberty(arguments.liberty_dir, arguments.liberty_files)
    library = Library(cells, read_lef_macros(arguments.lef_dir))
    start = read_netlist(arguments.start, library.macros)
    new = read_netlist(arguments.new, library.macros)
    print(f"read {len(start.cells)} start cells and {len(new.cells)} new cells in {time.time() - began:.1f} s")

    # Compare endpoints
    start_connectivity = Connectivity(start, library)
    new_connectivity = Connectivity(new, library)
    start_clock = clock_nets(start, library, start_connectivity)
    leaf_bits = {}
    start_signatures, looped, start_values = simulate(start, library, start_connectivity, arguments.seed,
                                                      arguments.words, leaf_bits)
    if looped:
        raise Failure(f"the start netlist has {len(looped)} cells in loops, such as {looped[0]}")
    new_signatures, looped, new_values = simulate(new, library, new_connectivity, arguments.seed, arguments.words,
                                                  leaf_bits)
    if looped:
        raise Failure(f"the new netlist has {len(looped)} cells in loops, such as {looped[0]}")
    start_endpoints = endpoints(start, library, start_connectivity, start_clock)
    new_clock = clock_nets(new, library, new_connectivity)
    new_endpoints = endpoints(new, library, new_connectivity, new_clock)

    # An endpoint whose leaves changed counts as changed even where the
    # signatures agree. Its difference needs a rare state, such as a counter's
    # low bits all ones, and random patterns miss it.
    changed = {}
    by_leaves = 0
    for key, net in new_endpoints.items():
        old = start_endpoints.get(key, "missing")
        if old == "missing" and key[0] != "register":
            raise Failure(f"{key[0]} {key[1]} of the new netlist is not in the start netlist")
        if old == "missing" or net is None or old is None:
            if net != old:
                changed[key] = net
        elif new_signatures[net][0] != start_signatures[old][0]:
            changed[key] = net
        elif new_signatures[net][2] != start_signatures[old][2]:
            changed[key] = net
            by_leaves += 1
    print(f"{len(changed)} of {len(new_endpoints)} endpoints changed, {by_leaves} of them by their leaves alone")

    # Substitution points, then the cones of the endpoints still changed, on a
    # working copy of the start netlist. A substitution is judged on one set
    # of patterns, so one that the self-check at another seed finds wrong is
    # blocked, with every other whose fan-out reaches the same endpoints, and
    # the patch is made again.
    blocked = set(arguments.block)
    for attempt in range(1, ATTEMPTS + 1):
        working = start.copy()
        patch = Patch(working, new, library, Connectivity(working, library), new_connectivity,
                      dict(start_signatures), dict(new_signatures), start_clock, arguments.words)
        patch.add_registers(changed)
        # Trials write the start netlist's values in place
        values = Values(start_values.matrix.copy(), start_values.index, start_values.level)
        substitution = Substitution(patch, values, new_values, start_endpoints, new_endpoints, changed,
                                    new_clock, arguments.tries, blocked)
        remaining = substitution.run() if arguments.tries else changed
        print(f"attempt {attempt}: {len(substitution.accepted)} substitutions kept of {substitution.trials} tried, "
              f"{len(remaining)} endpoints left for cone copies, {time.time() - began:.1f} s")
        patch.build(remaining)
        patched = apply_edits(working, patch.edits, library)
        removed = sweep(start, start_connectivity, patched, library, start_clock)
        edits = difference(start, patched, patch.references)

        # Self-check with another seed
        leaf_value.cache_clear()
        if arguments.drop_edit:
            connects = [i for i, edit in enumerate(edits) if edit[0] == "connect"]
            dropped = connects[arguments.drop_edit - 1]
            print(f"leaving out {' '.join(edits[dropped])}")
            edits = edits[:dropped] + edits[dropped + 1:]
        patched = apply_edits(start, edits, library)
        problems, checked, differ = check(patched, new, library, new_connectivity, arguments.seed + 1,
                                          arguments.words)
        leaf_value.cache_clear()
        if not problems:
            break
        for problem in problems:
            print(f"ERROR: {problem}", file=sys.stderr)
        # Of the substitutions whose fan-out reaches a failing endpoint, the
        # last one kept is blocked: it was judged with the others in place
        failing = {endpoint_pin(key) for key in differ}
        culprits = [target for target, *_ in substitution.accepted
                    if fanout_pins(start, start_connectivity, library, target) & failing]
        if arguments.drop_edit or not culprits or len(problems) > len(differ):
            print("self-check failed, nothing written", file=sys.stderr)
            return 1
        print(f"attempt {attempt}: self-check failed, substitution at {culprits[-1]} blocked "
              f"(fan-out of {' '.join(culprits)} reaches the failing endpoints)")
        blocked.add(culprits[-1])
    else:
        print("self-check failed after every attempt, nothing written", file=sys.stderr)
        return 1

    write_tcl(arguments.tcl, edits)
    lines = write_report(arguments.report, changed, remaining, substitution, patch, edits, start, start_connectivity,
                         library, removed, time.time() - began, checked)
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
