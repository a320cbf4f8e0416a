#!/usr/bin/env python3
# ============================================================================
# chain_length_off.py    Bad chain table: one chain one flop too long
# ============================================================================

import sys

source, target, chain = sys.argv[1:4]

changed = 0
with open(source) as before, open(target, "w") as after:
    for line in before:
        fields = line.split()
        if fields and fields[0] == chain:
            flops = fields[-2]
            start = line.rindex(flops, 0, line.rindex(fields[-1]))
            line = line[:start] + str(int(flops) + 1).rjust(len(flops)) + line[start + len(flops):]
            changed += 1
        after.write(line)

if changed != 1:
    sys.exit(f"chain_length_off.py: chain {chain} found {changed} times in {source}")
