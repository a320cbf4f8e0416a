#!/usr/bin/env python3
# ============================================================================
# shift_cells.py    Bad ECO case: every tenth cell moved one site
# ============================================================================

import re
import sys

SITE_WIDTH = 54

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- \S+ (\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
physical = ("FILLER", "DECAP", "TAPCELL", "fakeregfile")

shifted = 0
seen = 0
with open(source) as before, open(target, "w") as after:
    for line in before:
        match = pattern.match(line)
        if match and not match.group(2).startswith(physical):
            seen += 1
            if seen % 10 == 0:
                line = f"{match.group(1)}{int(match.group(3)) + SITE_WIDTH}{match.group(4)}\n"
                shifted += 1
        after.write(line)

if not shifted:
    sys.exit(f"shift_cells.py: no cell moved in {source}")
print(f"shift_cells.py: {shifted} of {seen} cells moved one site")
