#!/usr/bin/env python3
# ============================================================================
# netlist_without_ports.py    Netlist copy with output ports made wires
# ============================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"netlist_without_ports.py: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"netlist_without_ports.py: {missing} not among the ports of {source}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

# The port's nets stay, as wires
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"netlist_without_ports.py: no output declaration of {port}")

with open(target, "w") as handle:
    handle.write(text)
