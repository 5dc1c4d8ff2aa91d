#!/usr/bin/env python3
"""Copy a netlist with one flop in the middle of a scan chain bypassed."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_key(text):
    return text.strip()


def plain_name(name):
    """Instance name without the escapes of the netlist or of the record."""
    return name.replace("\\", "")


def read_netlist(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            net = net_key(connection.group(2))
            start = match.start(3) + connection.start(2)
            end = match.start(3) + connection.end(2)
            pins[connection.group(1)] = (net, start, end)
            loads.setdefault(net, []).append((name, connection.group(1)))
        instances[name] = (cell, pins)
    return instances, loads


def is_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    """Buffers and the inverter pairs that repair put on scan paths."""
    return cell.startswith(("BUF", "INV"))


def next_flop(net, instances, loads):
    """The flop whose scan input hangs on net, directly or behind buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if is_flop(cell) and pin == "SI":
                found.append(name)
            elif is_buffer(cell) and pin == "A" and "Y" in pins:
                pending.append(pins["Y"][0])
    if len(found) > 1:
        sys.exit(f"break_scan_chain: net {net} reaches the scan inputs of {', '.join(found)}")
    return found[0] if found else None


def trace_chain(index, instances, loads):
    chain = []
    net = f"scan_in[{index}]"
    while True:
        flop = next_flop(net, instances, loads)
        if flop is None:
            return chain
        if flop in chain:
            sys.exit(f"break_scan_chain: chain {index} loops at {flop}")
        chain.append(flop)
        net = instances[flop][1]["QN"][0]


def read_record(path, index):
    with open(path) as record:
        for line in record:
            fields = line.split()
            if len(fields) >= 7 and fields[0] == str(index):
                return int(fields[2]), fields[4], fields[6]
    sys.exit(f"break_scan_chain: chain {index} is not in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the scan stage")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    instances, loads = read_netlist(text)

    # The traced chain must agree with the record before it is broken
    length, first, last = read_record(args.chains, args.chain)
    chain = trace_chain(args.chain, instances, loads)
    if len(chain) != length or plain_name(chain[0]) != plain_name(first) \
            or plain_name(chain[-1]) != plain_name(last):
        sys.exit(f"break_scan_chain: chain {args.chain} traces to {len(chain)} flops, "
                 f"{chain[0] if chain else '-'} ... {chain[-1] if chain else '-'}, "
                 f"against {length}, {first} ... {last} in the record")

    # The middle flop takes the scan input of the flop before it, so that
    # flop drops out and the chain is one shorter with the other polarity
    position = length // 2
    target = chain[position]
    bypassed = chain[position - 1]
    old_net, start, end = instances[target][1]["SI"]
    new_net = instances[bypassed][1]["SI"][0]
    replacement = new_net + " " if new_net.startswith("\\") else new_net
    with open(args.out, "w") as out:
        out.write(text[:start] + replacement + text[end:])

    print(f"chain {args.chain}: scan input of flop {position + 1} of {length} ({target}) "
          f"moved from {old_net} to {new_net}, which bypasses {bypassed}")


if __name__ == "__main__":
    main()
