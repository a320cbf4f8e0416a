#!/usr/bin/env python3
# ============================================================================
# turn_macro.py    Bad floorplan case: one macro mirrored the wrong way
# ============================================================================

import re
import sys

source, target, instance = sys.argv[1:4]
flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)")

turned = 0
with open(source) as before, open(target, "w") as after:
    for line in before:
        match = pattern.match(line)
        if match:
            line = match.group(1) + flip[match.group(2)] + line[match.end():]
            turned += 1
        after.write(line)

if turned != 1:
    sys.exit(f"turn_macro.py: {instance} found {turned} times in {source}")
