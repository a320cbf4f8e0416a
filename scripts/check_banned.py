#!/usr/bin/env python3
# ============================================================================
# check_banned.py    No banned kit cell in a netlist
# ============================================================================

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def fail(message):
    print(f"check_banned: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Fails if a netlist holds an instance of a banned cell.")
    parser.add_argument("--banned", required=True, help="banned cell names, one a line")
    parser.add_argument("--netlist", required=True, help="Verilog netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.banned) as stream:
            banned = set(stream.read().split())
        with open(arguments.netlist) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(str(error))
    if not banned:
        fail(f"{arguments.banned} lists no cell")

    instances = 0
    found = []
    for number, line in enumerate(lines, start=1):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances += 1
        if match.group(1) in banned:
            found.append((number, match.group(1), match.group(2)))
    if instances == 0:
        fail(f"no instance read from {arguments.netlist}")

    for number, cell, name in found[:20]:
        print(f"  line {number:>8}  {cell:<28} {name}")
    if found:
        fail(f"{len(found)} of {instances} instances in {arguments.netlist} are banned cells")
    print(f"check_banned: PASS {instances} instances, none of the {len(banned)} banned cells")


if __name__ == "__main__":
    main()
