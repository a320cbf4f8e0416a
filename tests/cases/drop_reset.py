#!/usr/bin/env python3
# ============================================================================
# drop_reset.py    Bad RTL case: one register loses its reset
# ============================================================================

import re
import sys

source, target, register = sys.argv[1:4]
reset_branch = re.compile(r"^\s*if \(reset\) begin")
assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")

dropped = 0
in_reset = False
with open(source) as before, open(target, "w") as after:
    for line in before:
        if reset_branch.match(line):
            in_reset = True
        elif "else" in line or "end" in line.split():
            in_reset = False
        if in_reset and assignment.match(line):
            dropped += 1
            continue
        after.write(line)

if dropped != 1:
    sys.exit(f"drop_reset.py: reset of {register} found {dropped} times in {source}")
