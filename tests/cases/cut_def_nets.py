#!/usr/bin/env python3
# ============================================================================
# cut_def_nets.py    Bad DEF case: file ends halfway through NETS
# ============================================================================

import sys

source, target = sys.argv[1:3]

# Copied line by line up to the middle net of the section, which is cut
# after its first line, so neither END NETS nor END DESIGN is written.
with open(source) as before:
    lines = before.readlines()

start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
if start is None or end is None:
    sys.exit(f"cut_def_nets.py: no NETS section in {source}")

heads = [index for index in range(start + 1, end) if lines[index].lstrip().startswith("- ")]
if len(heads) < 2:
    sys.exit(f"cut_def_nets.py: too few nets in {source}")
cut = heads[len(heads) // 2] + 1

with open(target, "w") as after:
    after.writelines(lines[:cut])
print(f"cut_def_nets.py: {target} ends after line {cut}, inside net {lines[cut - 1].split()[1]}")
