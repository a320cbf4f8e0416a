#!/usr/bin/env python3
# ============================================================================
# eco_windows.py    DRC windows that an ECO's changes touch
# ============================================================================

import argparse
import collections
import glob
import hashlib
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import (LEAST_VIA_SHARE, WINDOW_PITCH_UM, BadInput, read_run, read_window, rst_table,
                         window_box, window_name)

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PLACEMENT = ("PLACED", "FIXED", "COVER")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TURNED = ("E", "W", "FE", "FW")

# Wire points are grown by the widest metal of a signal via (VIA45's M5
# enclosure, 60 nm), so a wire that ends on a window line counts for both.
REACH = 60

POINT = re.compile(r"^-?\d+$")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise BadInput(str(error))
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif words[:1] == ["SIZE"] and master is not None:
                try:
                    sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                except (IndexError, ValueError):
                    raise BadInput(f"{path}: unparsed size of {master}: {line.strip()!r}")
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    if not sizes:
        raise BadInput(f"no macro sizes in {' '.join(paths)}")
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(stream, path, first):
    words = []
    for number, line in enumerate(stream, first):
        if line.startswith("END "):
            if words:
                raise BadInput(f"{path}:{number}: statement cut off by {line.strip()!r}")
            return line.split()[1], number
        words += line.split()
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    raise BadInput(f"{path}: file ends inside a section")


def parse_component(words, path):
    if len(words) < 3 or words[0] != "-":
        raise BadInput(f"{path}: unparsed component {' '.join(words[:6])!r}")
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in PLACEMENT and index > 0 and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                break
            return name, (master, x, y, orient)
    raise BadInput(f"{path}: component {name} has no placement")


def parse_wiring(words, path, name):
    elements = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            index += 2
        elif word == "NEW":
            index += 1
        else:
            index += 1
            continue

        # One element: a layer, then points, rects and vias
        if index >= len(words):
            raise BadInput(f"{path}: net {name} ends after a wiring keyword")
        layer = words[index]
        index += 1
        points, rects, vias = [], [], []
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    close = -1
                values = words[index + 1:close]
                if close < 0 or len(values) not in (2, 3):
                    raise BadInput(f"{path}: net {name}: unparsed point {' '.join(words[index:index + 5])!r}")
                try:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                except (TypeError, ValueError):
                    raise BadInput(f"{path}: net {name}: unparsed point {' '.join(words[index:close + 1])!r}")
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                try:
                    if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                        raise ValueError
                    offsets = [int(value) for value in words[index + 2:index + 6]]
                except (IndexError, ValueError):
                    raise BadInput(f"{path}: net {name}: unparsed rect {' '.join(words[index:index + 7])!r}")
                rects.append((last[0] + offsets[0], last[1] + offsets[1],
                              last[0] + offsets[2], last[1] + offsets[3]))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "VIRTUAL":
                raise BadInput(f"{path}: net {name}: virtual points are not read")
            elif POINT.match(word) or last is None:
                raise BadInput(f"{path}: net {name}: unparsed wiring word {word!r}")
            else:
                vias.append((word, last))
                index += 1
        if not points:
            raise BadInput(f"{path}: net {name}: wiring on {layer} without a point")
        elements.append((layer, tuple(points), tuple(rects), tuple(vias)))
    return tuple(sorted(elements))


def read_def(path):
    design = {"die": None, "components": {}, "nets": {}}
    sections = set()
    try:
        stream = open(path)
    except OSError as error:
        raise BadInput(str(error))

    with stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if words[:1] == ["UNITS"] and words[-2:] != ["1000", ";"]:
                raise BadInput(f"{path}:{number}: units other than 1000 per um")
            if words[:1] == ["DIEAREA"]:
                try:
                    values = [int(word) for word in words if POINT.match(word)]
                    if len(values) != 4 or values[:2] != [0, 0]:
                        raise ValueError
                except ValueError:
                    raise BadInput(f"{path}:{number}: unparsed die area {line.strip()!r}")
                design["die"] = values[2], values[3]
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                try:
                    expected = int(words[1])
                except (IndexError, ValueError):
                    raise BadInput(f"{path}:{number}: unparsed {line.strip()!r}")
                store = design["components" if section == "COMPONENTS" else "nets"]
                parts = statements(stream, path, number + 1)
                while True:
                    try:
                        words = next(parts)
                    except StopIteration as end:
                        ended, number = end.value
                        break
                    if section == "COMPONENTS":
                        name, placement = parse_component(words, path)
                        store[name] = placement
                    else:
                        if len(words) < 2 or words[0] != "-":
                            raise BadInput(f"{path}: unparsed net {' '.join(words[:6])!r}")
                        store[words[1]] = parse_wiring(words, path, words[1])
                if ended != section:
                    raise BadInput(f"{path}:{number}: {section} section ends as END {ended}")
                if len(store) != expected:
                    raise BadInput(f"{path}: {len(store)} {section.lower()} read, the header says {expected}")
                sections.add(section)
            elif words[:2] == ["END", "DESIGN"]:
                sections.add("END DESIGN")

    for part in ("COMPONENTS", "NETS", "END DESIGN"):
        if part not in sections:
            raise BadInput(f"{path}: no {part}")
    if design["die"] is None:
        raise BadInput(f"{path}: no die area")
    return design


# ----------------------------------------------------------------------------
# ECO report
# ----------------------------------------------------------------------------

def read_report(path):
    figures, added = {}, set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BadInput(str(error))
    for line in lines:
        match = re.match(r"^(cells of the new logic|instances added|instances moved|instances resized|"
                         r"instances removed|nets routed again)\s+(\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"^(new|added)\s+(\S+)$", line)
        if match:
            added.add(match.group(2))
    missing = {"cells of the new logic", "instances added", "nets routed again"} - set(figures)
    if missing:
        raise BadInput(f"{path}: no {', '.join(sorted(missing))}")
    if len(added) != figures["cells of the new logic"] + figures["instances added"]:
        raise BadInput(f"{path}: {len(added)} cells named, the counts give "
                       f"{figures['cells of the new logic'] + figures['instances added']}")
    return figures, added


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def make_grid(die):
    columns = math.ceil(die[0] / 1000 / WINDOW_PITCH_UM - 1e-9)
    rows = math.ceil(die[1] / 1000 / WINDOW_PITCH_UM - 1e-9)
    return {"die": (die[0] / 1000, die[1] / 1000), "columns": columns, "rows": rows,
            "width": die[0] / columns, "height": die[1] / rows}


def touched(grid, box):
    left, bottom, right, top = box
    first_column = max(int(left // grid["width"]), 0)
    last_column = min(math.ceil(right / grid["width"]) - 1, grid["columns"] - 1)
    first_row = max(int(bottom // grid["height"]), 0)
    last_row = min(math.ceil(top / grid["height"]) - 1, grid["rows"] - 1)
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def cell_box(sizes, name, placement):
    master, x, y, orient = placement
    if master not in sizes:
        raise BadInput(f"component {name}: no LEF size for {master}")
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def wiring_boxes(elements):
    for layer, points, rects, vias in elements:
        for start, end in zip(points, points[1:] or points):
            yield (min(start[0], end[0]) - REACH, min(start[1], end[1]) - REACH,
                   max(start[0], end[0]) + REACH, max(start[1], end[1]) + REACH)
        for via, (x, y) in vias:
            yield x - REACH, y - REACH, x + REACH, y + REACH
        yield from rects


def compare(before, after):
    components = {"added": [], "moved": [], "resized": [], "removed": []}
    for name, placement in after["components"].items():
        old = before["components"].get(name)
        if old is None:
            components["added"].append(name)
        elif old[0] != placement[0]:
            components["resized"].append(name)
        elif old[1:] != placement[1:]:
            components["moved"].append(name)
    components["removed"] = [name for name in before["components"] if name not in after["components"]]

    nets = {"new": [], "rewired": [], "removed": []}
    for name, wiring in after["nets"].items():
        if name not in before["nets"]:
            nets["new"].append(name)
        elif before["nets"][name] != wiring:
            nets["rewired"].append(name)
    nets["removed"] = [name for name in before["nets"] if name not in after["nets"]]
    return components, nets


def without_gds(inputs):
    return {name: digest for name, digest in inputs.items() if not name.endswith(".gds")}


def gds_of(inputs):
    return " ".join(digest[:16] for name, digest in sorted(inputs.items()) if name.endswith(".gds"))


def physical(master):
    return master.startswith(PHYSICAL)


def sorted_cells(cells):
    return sorted(cells, key=lambda cell: (cell[1], cell[0]))


def names(cells):
    return " ".join(window_name(*cell) for cell in sorted_cells(cells))


# ----------------------------------------------------------------------------
# Drawn layout
# ----------------------------------------------------------------------------

# Every stream of the same database writes new dates into the library and
# cell headers, so those dates are left out of the digest.
def layout_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise BadInput(f"{path}: GDS record cut off at byte {index}")
        length = int.from_bytes(data[index:index + 2], "big")
        kind = data[index + 2:index + 4]
        if length < 4 or index + length > len(data):
            raise BadInput(f"{path}: bad GDS record length {length} at byte {index}")
        record = data[index:index + length]
        if kind in (b"\x01\x02", b"\x05\x02"):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        index += length
    return digest.hexdigest()


def window_layouts(run, grid):
    layouts = {}
    for path in glob.glob(os.path.join(run["folder"], "drc", "window*.gds")):
        size, centers = read_window(path)
        votes = collections.Counter((min(int(x * 1000 // grid["width"]), grid["columns"] - 1),
                                     min(int(y * 1000 // grid["height"]), grid["rows"] - 1))
                                    for x, y in centers)
        (cell, count), = votes.most_common(1)
        if count < LEAST_VIA_SHARE * len(centers):
            raise BadInput(f"{path}: no window holds most of its vias")
        layouts[cell] = layout_digest(path)
    return layouts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="DRC windows that an ECO's cells and rerouted nets touch")
    parser.add_argument("--before", required=True, help="DEF the ECO started from")
    parser.add_argument("--after", required=True, help="DEF the ECO wrote")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--report", help="the ECO's report, to compare its counts with the DEFs")
    parser.add_argument("--rst", help="table of the seed folders for the run record")
    parser.add_argument("--drawn", nargs="+", default=[], help="--out folders of signoff --only drc, named seed_N")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        before = read_def(args.before)
        after = read_def(args.after)
        if before["die"] != after["die"]:
            raise BadInput(f"die {before['die']} before, {after['die']} after")
        grid = make_grid(after["die"])
        components, nets = compare(before, after)

        report = read_report(args.report) if args.report else None

        # Cells
        changed = {}
        for kind in ("added", "moved", "resized"):
            for name in components[kind]:
                for cell in touched(grid, cell_box(sizes, name, after["components"][name])):
                    changed.setdefault(cell, set()).add("cells")

        # Nets
        for name in nets["new"] + nets["rewired"]:
            for box in wiring_boxes(after["nets"][name]):
                for cell in touched(grid, box):
                    changed.setdefault(cell, set()).add("nets")

        # Windows where a shape itself differs, wires taken out included
        shapes = {cell for cell, kinds in changed.items() if "cells" in kinds}
        for name in nets["new"]:
            for box in wiring_boxes(after["nets"][name]):
                shapes |= touched(grid, box)
        for name in nets["rewired"]:
            old, new = set(before["nets"][name]), set(after["nets"][name])
            for box in wiring_boxes(tuple((old - new) | (new - old))):
                shapes |= touched(grid, box)

        runs = sorted((read_run(folder) for folder in args.drawn), key=lambda run: run["seed"])
        seeds = [run["seed"] for run in runs]
        if len(set(seeds)) != len(seeds):
            raise BadInput(f"a seed is given twice: {seeds}")
        for run in runs:
            if run["grid"]["die"] != tuple(round(value, 4) for value in grid["die"]):
                raise BadInput(f"{run['folder']}: die {run['grid']['die']}, the DEF's is {grid['die']}")
            if (run["grid"]["columns"], run["grid"]["rows"]) != (grid["columns"], grid["rows"]):
                raise BadInput(f"{run['folder']}: another window grid")
            if without_gds(run["inputs"]) != without_gds(runs[0]["inputs"]):
                raise BadInput(f"{run['folder']}: judged other inputs than {runs[0]['folder']}")

        # A GDS streamed again from the same database has another checksum,
        # so the windows that several seeds drew are compared without dates.
        streams = collections.defaultdict(list)
        drawn_layouts = collections.defaultdict(dict)
        for run in runs:
            streams[gds_of(run["inputs"])].append(run["seed"])
            for cell, digest in window_layouts(run, grid).items():
                drawn_layouts[cell][run["seed"]] = digest
        for cell, digests in drawn_layouts.items():
            if len(set(digests.values())) > 1:
                raise BadInput(f"window {window_name(*cell)} differs between seeds {sorted(digests)}")
        compared = sum(1 for digests in drawn_layouts.values() if len(digests) > 1)
    except BadInput as error:
        print(f"FAIL  eco_windows:input {error}")
        return 1

    # Changes
    print(f"grid  {grid['columns']} x {grid['rows']} windows of "
          f"{grid['width'] / 1000:.4f} x {grid['height'] / 1000:.4f} um")
    for kind, members in components.items():
        logic = [name for name in members
                 if not physical((after if kind != "removed" else before)["components"][name][0])]
        print(f"components {kind:<8} {len(members):>6}  logic {len(logic):>4}  "
              f"physical {len(members) - len(logic):>4}")
    for kind, members in nets.items():
        print(f"nets {kind:<8} {len(members):>6}")
    if report:
        figures, named = report
        added = {name for name in components["added"] if not physical(after["components"][name][0])}
        print(f"report  cells of the new logic {figures['cells of the new logic']}, "
              f"instances added {figures['instances added']}, nets routed again {figures['nets routed again']}")
        if named != added:
            print(f"FAIL  eco_windows:report {len(named - added)} cells named by the report are not added "
                  f"in the DEFs, {len(added - named)} added logic cells are not named")
            return 1
        print(f"report  the {len(named)} cells it names are the logic cells added in the DEFs")

    by_cells = {cell for cell, kinds in changed.items() if "cells" in kinds}
    by_nets = {cell for cell, kinds in changed.items() if "nets" in kinds}
    print(f"changed windows {len(changed)}  (cells {len(by_cells)}, nets {len(by_nets)}, "
          f"nets alone {len(by_nets - by_cells)})")
    print(f"changed  {names(changed)}")
    print(f"shapes differ in {len(shapes)} windows  {names(shapes)}")

    if not runs:
        return 0

    # Seeds
    for digest, seeds in streams.items():
        print(f"GDS SHA-256 {digest}  seeds {' '.join(str(seed) for seed in seeds)}")
    print(f"same layout in the {compared} windows drawn by more than one seed, stream dates left out")
    seen = set()
    rows = []
    for run in runs:
        new = run["drawn"] - seen
        seen |= run["drawn"]
        rows.append([run["seed"], len(run["drawn"]), len(new), len(seen),
                     f"{len(seen & set(changed))} of {len(changed)}",
                     f"{len(seen & shapes)} of {len(shapes)}",
                     len(run["violations"]), sum(run["stock"].values())])
    header = ["Seed", "Drawn", "New", "Union", "Changed", "Shapes differ", "Violations", "Stock markers"]
    table = rst_table(header, rows)
    print(table)

    # Map, north row first: x drawn, o changed and never drawn
    print("row  " + "".join(str(column % 10) for column in range(grid["columns"])))
    for row in reversed(range(grid["rows"])):
        marks = "".join("x" if (column, row) in seen else "o" if (column, row) in changed else "."
                        for column in range(grid["columns"]))
        print(f"{row:>3}  {marks}")

    every = {(column, row) for column in range(grid["columns"]) for row in range(grid["rows"])}
    missed = set(changed) - seen
    print(f"union {len(seen)} of {len(every)} windows")
    print(f"changed never drawn {len(missed)}  {names(missed)}")
    print(f"shapes differ, never drawn {len(shapes - seen)}  {names(shapes - seen)}")
    print(f"never drawn {len(every - seen)}  {names(every - seen)}")
    for cell in sorted_cells(missed):
        left, bottom, right, top = window_box(grid, cell)
        print(f"changed never drawn  {window_name(*cell)}  x {left / 1000:.2f} to {right / 1000:.2f} um  "
              f"y {bottom / 1000:.2f} to {top / 1000:.2f} um  by {' and '.join(sorted(changed[cell]))}")

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(table + "\n")

    violations = sum(len(run["violations"]) for run in runs)
    for run in runs:
        for rule, cell, box in run["violations"]:
            print(f"FAIL  eco_windows:rule/{rule} seed {run['seed']} window {window_name(*cell)}")
    if missed:
        print(f"FAIL  eco_windows:coverage {len(missed)} of {len(changed)} changed windows never drawn")
    print(f"{violations} violations in {len(runs)} runs")
    return 1 if violations or missed else 0


if __name__ == "__main__":
    sys.exit(main())
