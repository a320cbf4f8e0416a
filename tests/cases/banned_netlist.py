#!/usr/bin/env python3
# ============================================================================
# banned_netlist.py    Bad netlist case: one inverter made banned
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
inverter = re.compile(r"^(\s*)INVx\d+_ASAP7_75t_(L|R)(\s)")

swapped = None
with open(source) as before, open(target, "w") as after:
    for line in before:
        if swapped is None and inverter.match(line):
            line = inverter.sub(r"\1INVx1_ASAP7_75t_SL\3", line, count=1)
            swapped = line.split()[1]
        after.write(line)

if swapped is None:
    sys.exit(f"banned_netlist.py: no LVT or RVT inverter in {source}")
print(f"banned_netlist.py: {swapped} made INVx1_ASAP7_75t_SL")
