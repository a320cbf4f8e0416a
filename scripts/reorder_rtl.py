#!/usr/bin/env python3
# ============================================================================
# reorder_rtl.py    Neutrally reordered copy of the RTL
# ============================================================================
"""Writes a copy of the RTL whose text is reordered without changing its
function, for the synthesis spread that sizes the outline at RTL freeze.

Within each file, the module-level always_ff and always_comb blocks and
single-line assign statements are taken out and written back in reverse
order where the last of them stood, so that every statement still follows
the declarations that it uses. The file list is written in reverse order.
"""

import argparse
import pathlib
import re
import sys

INDENT = "    "
BLOCK_START = re.compile(r"^    (always_ff|always_comb)\b.*\bbegin\s*$")
BLOCK_END = re.compile(r"^    end\s*$")
ASSIGN = re.compile(r"^    assign\b.*;\s*(//.*)?$")


def reorder(lines):
    items = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if BLOCK_START.match(line):
            end = index + 1
            while end < len(lines) and not BLOCK_END.match(lines[end]):
                end += 1
            if end == len(lines):
                raise ValueError(f"block at line {index + 1} has no end at module level")
            items.append((index, end + 1))
            index = end + 1
        elif ASSIGN.match(line):
            items.append((index, index + 1))
            index += 1
        else:
            index += 1
    if len(items) < 2:
        return lines, len(items)

    # Items are spliced out back to front, then written reversed at the last one's place
    chunks = [lines[start:stop] for start, stop in items]
    result = list(lines)
    insert_at = items[-1][0]
    for start, stop in reversed(items):
        del result[start:stop]
    insert_at -= sum(stop - start for start, stop in items[:-1])
    reordered = [line for chunk in reversed(chunks) for line in chunk]
    result[insert_at:insert_at] = reordered
    return result, len(items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    files = sorted(arguments.source.glob("*.sv"))
    if not files:
        print(f"no RTL in {arguments.source}")
        return 1
    arguments.target.mkdir(parents=True, exist_ok=True)

    written = []
    moved = 0
    for path in files:
        lines = path.read_text().splitlines(keepends=True)
        try:
            result, count = reorder(lines)
        except ValueError as error:
            print(f"{path}: {error}")
            return 1
        if sorted(result) != sorted(lines):
            print(f"{path}: reordering lost or added lines")
            return 1
        out = arguments.target / path.name
        out.write_text("".join(result))
        written.append(str(out))
        moved += count

    (arguments.target / "files.txt").write_text(" ".join(reversed(written)) + "\n")
    print(f"{len(written)} files, {moved} statements reordered, file order reversed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
