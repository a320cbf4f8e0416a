#!/usr/bin/env python3
# ============================================================================
# new_registers.py    Registers of the patched netlist that the frozen lacks
# ============================================================================

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*(DFF\w+|SDF\w+|ASYNC\w+)\s+\\?(\S+)\s*\(")


def registers(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = REGISTER.match(line)
            if match:
                names.add(match.group(2))
    if not names:
        sys.exit(f"no registers found in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("output")
    args = parser.parse_args()

    frozen = registers(args.frozen)
    patched = registers(args.patched)
    removed = sorted(frozen - patched)
    if removed:
        sys.exit(f"{len(removed)} registers of the frozen netlist are gone, first {removed[0]}")
    added = sorted(patched - frozen)
    if not added:
        sys.exit("the patched netlist has no new register")

    # The layout database escapes bus brackets in instance names
    with open(args.output, "w") as handle:
        for name in added:
            handle.write(name.replace("[", "\\[").replace("]", "\\]") + "\n")
    print(f"{len(added)} new registers, {len(patched)} in all")


if __name__ == "__main__":
    main()
