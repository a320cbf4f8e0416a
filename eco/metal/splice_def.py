#!/usr/bin/env python3
# ============================================================================
# splice_def.py    Routes of the scratch session into the edited DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice_def: FAIL no NETS section in {path}")
    body = text[start:end]
    first = body.index("\n", 1) + 1
    entries = {}
    for match in re.finditer(r"(?ms)^\s*- (\S+) .*?;\s*$", body[first:]):
        entries[match.group(1)] = (start + first + match.start(), start + first + match.end())
    return entries


def routing(entry):
    index = entry.find("+ ROUTED")
    if index < 0:
        return None
    return entry[index:entry.rindex(";")].rstrip()


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed, tapped = [], []
    for line in open(args.nets):
        fields = line.split()
        if fields and fields[0] == "route":
            routed.append(def_name(fields[1]))
        elif fields and fields[0] == "tap":
            tapped.append(def_name(fields[1]))
    if not routed:
        sys.exit("splice_def: FAIL no changed nets listed")

    edited = open(args.edited).read()
    scratch = open(args.scratch).read()
    edited_entries = net_entries(edited, args.edited)
    scratch_entries = net_entries(scratch, args.scratch)

    # Whole routes of the changed nets, and the stubs of the tapped nets
    # after their kept wires
    replacements = []
    for name in routed + sorted(set(tapped)):
        if name not in edited_entries or name not in scratch_entries:
            sys.exit(f"splice_def: FAIL net {name} is missing from a DEF")
        start, end = edited_entries[name]
        entry = edited[start:end]
        new = routing(scratch[slice(*scratch_entries[name])])
        if new is None:
            sys.exit(f"splice_def: FAIL the scratch session left {name} unrouted")
        old = routing(entry)
        head = entry[:entry.rindex(";")].rstrip() if old is None else entry[:entry.find("+ ROUTED")].rstrip()
        if name in tapped:
            if old is None:
                sys.exit(f"splice_def: FAIL tapped net {name} has no wire to keep")
            body = old + "\n      NEW " + new[len("+ ROUTED "):]
        else:
            if old is not None:
                sys.exit(f"splice_def: FAIL changed net {name} kept its old wire")
            body = new
        replacements.append((start, end, f"{head}\n      {body} ;"))

    for start, end, text in sorted(replacements, reverse=True):
        edited = edited[:start] + text + edited[end:]
    with open(args.out, "w") as handle:
        handle.write(edited)
    print(f"splice_def: {len(routed)} nets routed, {len(set(tapped))} stubs added")


if __name__ == "__main__":
    main()
