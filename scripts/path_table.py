#!/usr/bin/env python3
"""Table of the worst paths in a timing report (full_clock_expanded, with input pins)."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ValueError(f"path {start} to {end}: no slack line")
    launch_part, _, capture_part = block.partition("data arrival time")

    # Launch clock and data path
    edge_time = 0.0
    launch_latency = None
    data = []
    in_data = False
    for line in launch_part.splitlines():
        edge = EDGE.match(line)
        if edge:
            edge_time = float(edge.group(2))
            continue
        if "input external delay" in line:
            in_data = True
            continue
        match = LINE.match(line)
        if not match:
            continue
        fanout, delay, time, _, pin, _ = match.groups()
        if not in_data:
            launch_latency = float(time) - edge_time
            if pin.startswith(start + "/"):
                in_data = True
            continue
        data.append((fanout is not None, float(delay), float(time), pin))
    if not data:
        raise ValueError(f"path {start} to {end}: no data path")

    # Capture clock
    capture_latency = None
    capture_edge = 0.0
    for line in capture_part.splitlines():
        edge = EDGE.match(line)
        if edge:
            capture_edge = float(edge.group(2))
            continue
        match = LINE.match(line)
        if match and match.group(5).startswith(end + "/"):
            capture_latency = float(match.group(3)) - capture_edge
            break

    if capture_latency is None:
        raise ValueError(f"path {start} to {end}: no capture clock pin")
    cells = [entry for entry in data if entry[0]]
    # A flop that drives the next one directly has no input pin between them
    if len(cells) > 1 and not any(not entry[0] for entry in data[:-1]):
        raise ValueError(f"path {start} to {end}: no input pins in the report")
    wire = sum(entry[1] for entry in data if not entry[0])
    delay = data[-1][2] - data[0][2] + data[0][1]
    return {
        "start": start, "end": end, "group": group, "slack": float(slack.group(1)),
        "levels": max(0, len(cells) - 1), "data": delay, "wire": wire,
        "launch": launch_latency, "capture": capture_latency,
    }


SCALE = {"ns": 1000.0, "ps": 1.0}
unit = "ns"


def ps(value):
    return "-" if value is None else f"{SCALE[unit] * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", default="clk")
    parser.add_argument("--unit", choices=sorted(SCALE), default="ns", help="time unit of the report")
    args = parser.parse_args()
    global unit
    unit = args.unit
    rows = [parse(block) for block in paths(open(args.report).read())]
    rows = [row for row in rows if row["group"] == args.group][: args.count]
    if len(rows) < args.count:
        print(f"path table: {len(rows)} paths of group {args.group} in {args.report}, {args.count} wanted", file=sys.stderr)
        return 1
    print("slack_ps,levels,data_ps,wire_pct,launch_clock_ps,capture_clock_ps,start,end")
    for row in rows:
        share = 100 * row["wire"] / row["data"] if row["data"] else 0.0
        print(f"{ps(row['slack'])},{row['levels']},{ps(row['data'])},{share:.1f},{ps(row['launch'])},{ps(row['capture'])},"
              f"{row['start']},{row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
