#!/usr/bin/env python3
# ============================================================================
# wrong_checksum.py    A README copy with one checksum digit changed
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^\|\s*`build/[^`]+`[^|]*\|\s*`([0-9a-f]{32})`", text, re.M)
if not match:
    sys.exit(f"wrong_checksum: no checksum row in {source}")
last = match.end(1) - 1
digit = "0" if text[last] != "0" else "1"
open(target, "w").write(text[:last] + digit + text[last + 1:])
print(f"wrong_checksum: last digit of the first checksum set to {digit}")
