#!/usr/bin/env python3
# ============================================================================
# rename_lef_pin.py    Abstract with one signal pin renamed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="l1_ready")
    parser.add_argument("--name", default="l1_ready_b")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    pin = re.escape(arguments.pin)
    text, count = re.subn(rf"^(  PIN ){pin}$(.*?)^(  END ){pin}$", rf"\g<1>{arguments.name}\2\g<3>{arguments.name}",
                          text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"rename_lef_pin: pin {arguments.pin} found {count} times in {arguments.source}")
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"{arguments.pin} renamed {arguments.name} in {arguments.target}")


if __name__ == "__main__":
    main()
