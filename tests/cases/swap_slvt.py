#!/usr/bin/env python3
# ============================================================================
# swap_slvt.py    Bad threshold case: every third cell made SLVT
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- \S+ )(\w+_ASAP7_75t_)(L|R)(\s)")
physical = ("FILLER", "DECAP", "TAPCELL")

swapped = 0
seen = 0
in_components = False
with open(source) as before, open(target, "w") as after:
    for line in before:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = pattern.match(line) if in_components else None
        if match and not match.group(2).startswith(physical):
            seen += 1
            if seen % 3 == 0:
                line = match.group(1) + match.group(2) + "SL" + match.group(4) + line[match.end():]
                swapped += 1
        after.write(line)

if not swapped:
    sys.exit(f"swap_slvt.py: no cell swapped in {source}")
print(f"swap_slvt.py: {swapped} cells made SLVT")
