#!/usr/bin/env python3
# ============================================================================
# cut_net.py    Bad routing case: half of one net's wiring removed
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
wanted = sys.argv[3] if len(sys.argv) > 3 else None

# Nets are written one segment a line, so the later half of the segments of
# the first net with enough of them (or of the named one) is dropped.
with open(source) as before:
    lines = before.readlines()

start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
cut = None
index = start + 1
while index < len(lines) and not lines[index].startswith("END NETS"):
    if lines[index].lstrip().startswith("- "):
        name = lines[index].split()[1]
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        segments = [number for number in range(index, end + 1) if re.match(r"^\s+NEW M\d", lines[number])]
        if (wanted is None and len(segments) >= 6) or name == wanted:
            cut = (name, segments[len(segments) // 2:])
            break
        index = end
    index += 1

if cut is None or not cut[1]:
    sys.exit(f"cut_net.py: no net to cut in {source}")

name, dropped = cut
last = dropped[-1]
with open(target, "w") as after:
    for number, line in enumerate(lines):
        if number in dropped:
            if number == last and line.rstrip().endswith(";"):
                after.write("      ;\n")
            continue
        after.write(line)
print(f"cut_net.py: {len(dropped)} segments of {name} removed")
