#!/usr/bin/env python3
# ============================================================================
# check_checksums.py    Built databases against the README's checksums
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

ROW = re.compile(r"^\|\s*`(build/[^`]+)`[^|]*\|\s*`([0-9a-f]{32})`\s*\|", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readme", required=True)
    args = parser.parse_args()

    rows = ROW.findall(open(args.readme).read())
    if not rows:
        print(f"check_checksums: FAIL no checksum rows in {args.readme}")
        return 1
    failed = 0
    for path, expected in rows:
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            failed += 1
            continue
        digest = hashlib.md5(open(path, "rb").read()).hexdigest()
        if digest == expected:
            print(f"pass  {path} {digest}")
        else:
            print(f"FAIL  {path} {digest}, the README gives {expected}")
            failed += 1
    if failed:
        print(f"check_checksums: FAIL {failed} of {len(rows)} files differ from the README")
        return 1
    print(f"check_checksums: PASS {len(rows)} files as the README gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
