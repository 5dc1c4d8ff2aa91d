#!/usr/bin/env python3
"""Turn one output port of a flat netlist into an inner wire (stdin to stdout)."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("remove_port: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"remove_port: {port} is not a port")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                      rf"\1wire\2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port}")
sys.stdout.write(text)
