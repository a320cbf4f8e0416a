#!/usr/bin/env python3
# ============================================================================
# shift_model_arc.py    Timing model with one arc moved
# ============================================================================

import argparse
import re
import sys

# Timing types of each check, and whether the early group (the one with an
# sdf_cond) is meant
KINDS = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
         "max_out": ("rising_edge", False), "min_out": ("rising_edge", True)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="l2_data[34]")
    parser.add_argument("--check", choices=sorted(KINDS), default="min_out")
    parser.add_argument("--optimism", type=float, default=10.0, help="ps the arc asks less of the top")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    pin = re.search(rf'^( *)pin\("{re.escape(arguments.pin)}"\) \{{$(.*?)^\1\}}$', text, re.M | re.S)
    if not pin:
        sys.exit(f"shift_model_arc: no pin {arguments.pin} in {arguments.source}")

    # An optimistic setup, hold or late arc is earlier, an early arc later
    kind, early = KINDS[arguments.check]
    shift = arguments.optimism if arguments.check == "min_out" else -arguments.optimism
    body = pin.group(2)
    groups = [group for group in re.finditer(r"^( *)timing\(\) \{$(.*?)^\1\}$", body, re.M | re.S)
              if f"timing_type : {kind};" in group.group(2) and ("sdf_cond" in group.group(2)) == early]
    if len(groups) != 1:
        sys.exit(f"shift_model_arc: {len(groups)} {arguments.check} arcs at {arguments.pin}")
    group = groups[0]

    def shifted(match):
        rows = [",".join(f"{float(value) + shift:.2f}" for value in row.split(","))
                for row in re.findall(r'"([^"]*)"', match.group(2))]
        return match.group(1) + "values(" + ",\\\n ".join(f'"{row}"' for row in rows) + ");"

    tables = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\S+\) \{\s*)values\((.*?)\);",
                    shifted, group.group(2), flags=re.S)
    if tables == group.group(2):
        sys.exit(f"shift_model_arc: no delay or constraint table in the {arguments.check} arc at {arguments.pin}")
    start = pin.start(2) + group.start(2)
    text = text[:start] + tables + text[start + len(group.group(2)):]
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"{arguments.check} arc at {arguments.pin} moved {shift:+g} ps in {arguments.target}")


if __name__ == "__main__":
    main()
