#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Windows and markers of sampled sign-off DRC runs
# ============================================================================

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

WINDOW_PITCH_UM = 10.0

# A window's GDS holds every shape that touches the window grown by about
# 0.6 um, so markers up to that far outside it still belong to it.
HALO_UM = 0.7

# Each window is found by where most of its vias lie, since whole shapes far
# beyond the halo (macro pins, long wires) pull its bounding box off.
VIA_LAYERS = [18, 21, 25, 35, 45, 55, 65, 75, 85, 95]
DIE_LAYER = 235
LEAST_VIA_SHARE = 0.5

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class BadInput(Exception):
    pass


def window_name(column, row):
    return f"c{column:02d}r{row:02d}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BadInput(f"{folder}: no report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise BadInput(f"{path}: not JSON ({error})")

    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise BadInput(f"{path}: no drc check")
    if drc.get("status") not in ("pass", "fail"):
        raise BadInput(f"{path}: drc check ended as {drc.get('status')!r}")

    counts = None
    for note in drc.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        raise BadInput(f"{path}: no note on the windows the deck ran on")

    judged = set()
    for item in drc.get("items", []):
        name = item.get("name", "")
        if name.startswith("rule/") and item.get("status") != "pass":
            judged.add(name[len("rule/"):])

    figure = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if not isinstance(figure, int):
        raise BadInput(f"{path}: no drc_violations figure")
    inputs = report.get("inputs", {})
    if not any(name.endswith(".gds") for name in inputs):
        raise BadInput(f"{path}: no GDS among the inputs")
    return counts, judged, figure, drc["status"], inputs


# ----------------------------------------------------------------------------
# Drawn windows
# ----------------------------------------------------------------------------

def read_window(path):
    import klayout.db as db

    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, layer in enumerate(VIA_LAYERS + [DIE_LAYER]):
        layers.map(db.LayerInfo(layer, 0), index)
    options.layer_map = layers
    options.create_other_layers = False

    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise BadInput(f"{path}: unreadable GDS ({error})")
    top = layout.top_cell()
    if top is None:
        raise BadInput(f"{path}: no top cell")

    die = None
    centers = []
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        if layer == DIE_LAYER:
            die = top.dbbox_per_layer(index)
            continue
        for shape in top.shapes(index).each():
            center = shape.dbbox().center()
            centers.append((center.x, center.y))
    if die is None or die.empty():
        raise BadInput(f"{path}: no die boundary on layer {DIE_LAYER}")
    if not centers:
        raise BadInput(f"{path}: no vias")
    return (round(die.width(), 4), round(die.height(), 4)), centers


def read_windows(folder, drawn_count, window_total):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise BadInput(f"{folder}: no drawn windows (drc/window*.gds)")
    if len(paths) != drawn_count:
        raise BadInput(f"{folder}: {len(paths)} window GDS files, the report says {drawn_count}")

    die = None
    windows = {}
    for path in sorted(paths):
        size, centers = read_window(path)
        if die is None:
            die = size
            columns = math.ceil(die[0] / WINDOW_PITCH_UM - 1e-9)
            rows = math.ceil(die[1] / WINDOW_PITCH_UM - 1e-9)
            if columns * rows != window_total:
                raise BadInput(f"{folder}: a {columns} x {rows} grid on the die "
                               f"{die[0]} x {die[1]} um, the report says {window_total} windows")
            width, height = die[0] / columns, die[1] / rows
        elif size != die:
            raise BadInput(f"{path}: die {size}, other windows {die}")

        votes = collections.Counter((min(int(x // width), columns - 1), min(int(y // height), rows - 1))
                                    for x, y in centers)
        (cell, count), = votes.most_common(1)
        if count < LEAST_VIA_SHARE * len(centers):
            raise BadInput(f"{path}: no window holds most of its vias "
                           f"({window_name(*cell)} holds {count} of {len(centers)})")
        if cell in windows:
            raise BadInput(f"{path}: window {window_name(*cell)} also in {windows[cell]}")
        windows[cell] = os.path.basename(path)

    grid = {"die": die, "columns": columns, "rows": rows, "width": width, "height": height}
    return grid, set(windows)


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def window_box(grid, cell):
    column, row = cell
    return (column * grid["width"], row * grid["height"],
            (column + 1) * grid["width"], (row + 1) * grid["height"])


def owner(grid, drawn, x, y):
    column, row = int(x // grid["width"]), int(y // grid["height"])
    best, distance = None, None
    for cell in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
        if cell not in drawn:
            continue
        left, bottom, right, top = window_box(grid, cell)
        away = max(left - x, 0.0, x - right, bottom - y, y - top)
        if distance is None or away < distance:
            best, distance = cell, away
    if distance is None or distance > HALO_UM:
        return None
    return best


def read_markers(folder, grid, drawn):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        raise BadInput(f"{folder}: no marker list (drc/violations.txt)")
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            try:
                rule = words[0]
                box = tuple(float(word) for word in words[1:])
            except (IndexError, ValueError):
                box = ()
            if len(box) != 4:
                raise BadInput(f"{path}:{number}: unparsed line {line.strip()!r}")
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            cell = owner(grid, drawn, x, y)
            if cell is None:
                raise BadInput(f"{path}:{number}: marker at ({x:.3f}, {y:.3f}) lies in no drawn window")
            markers.append((rule, cell, box))
    return markers


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def seed_of(folder):
    match = re.search(r"seed_(\d+)$", os.path.normpath(folder))
    if not match:
        raise BadInput(f"{folder}: the folder name does not end in seed_N")
    return int(match.group(1))


def read_run(folder):
    if not os.path.isdir(folder):
        raise BadInput(f"{folder}: no such folder")
    seed = seed_of(folder)
    (drawn_count, window_total), judged, figure, status, inputs = read_report(folder)
    grid, drawn = read_windows(folder, drawn_count, window_total)
    markers = read_markers(folder, grid, drawn)

    violations = [marker for marker in markers if marker[0] in judged]
    if len(violations) != figure:
        raise BadInput(f"{folder}: {len(violations)} markers in failed rules, "
                       f"the report's drc_violations is {figure}")
    if (status == "fail") != bool(judged):
        raise BadInput(f"{folder}: drc check {status} with failed rules {sorted(judged) or 'none'}")
    stock = collections.Counter(marker[0] for marker in markers if marker[0] not in judged)
    return {"seed": seed, "folder": folder, "grid": grid, "drawn": drawn, "inputs": inputs,
            "violations": violations, "stock": stock, "markers": markers, "judged": judged}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(grid, cell):
    left, bottom, right, top = window_box(grid, cell)
    return f"{left:.2f} to {right:.2f}", f"{bottom:.2f} to {top:.2f}"


def summarize(runs):
    grid = runs[0]["grid"]
    for run in runs[1:]:
        if run["grid"] != grid:
            raise BadInput(f"{run['folder']}: window grid differs from {runs[0]['folder']}")
        if run["inputs"] != runs[0]["inputs"]:
            raise BadInput(f"{run['folder']}: judged other inputs than {runs[0]['folder']}")
    every = {(column, row) for column in range(grid["columns"]) for row in range(grid["rows"])}

    seen = set()
    seed_rows = []
    for run in runs:
        new = run["drawn"] - seen
        seen |= run["drawn"]
        seed_rows.append([run["seed"], len(run["drawn"]), len(new), len(seen),
                          len(run["violations"]), sum(run["stock"].values())])

    violation_rows = []
    for run in runs:
        for rule, cell, box in sorted(run["violations"], key=lambda marker: (marker[0], marker[2])):
            violation_rows.append([run["seed"], rule, window_name(*cell),
                                   f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}",
                                   " ".join(f"{value:g}" for value in box)])

    # The same stock marker is drawn again by every seed that draws its window
    stock = collections.defaultdict(set)
    for run in runs:
        for rule, cell, box in run["markers"]:
            if rule not in run["judged"]:
                stock[rule].add(box)

    return {"grid": grid, "every": every, "seen": seen, "seed_rows": seed_rows,
            "violation_rows": violation_rows, "stock": stock}


def write_rst(summary, runs, path):
    grid = summary["grid"]
    never = sorted(summary["every"] - summary["seen"], key=lambda cell: (cell[1], cell[0]))
    lines = [f".. Generated by scripts/drc_windows.py from {len(runs)} sign-off DRC runs", ""]
    for name, digest in sorted(runs[0]["inputs"].items()):
        lines.append(f"Input ``{name}``: SHA-256 ``{digest[:16]}``.")
    lines.append("")

    lines += [f"Window grid: {grid['columns']} x {grid['rows']} windows of "
              f"{grid['width']:.4f} x {grid['height']:.4f} um on the die of "
              f"{grid['die'][0]} x {grid['die'][1]} um. Union: {len(summary['seen'])} of "
              f"{len(summary['every'])} windows.", ""]

    lines.append(rst_table(["Seed", "Drawn", "New", "Union", "Violations", "Stock markers"],
                           summary["seed_rows"]))
    lines.append("")

    # Map of the die, north row first
    lines.append("::")
    lines.append("")
    lines.append("    row  " + "".join(str(column % 10) for column in range(grid["columns"])))
    for row in reversed(range(grid["rows"])):
        marks = "".join("x" if (column, row) in summary["seen"] else "."
                        for column in range(grid["columns"]))
        lines.append(f"    {row:>3}  {marks}")
    lines.append("")

    if never:
        rows = [[window_name(*cell), cell[0], cell[1], *span(grid, cell)] for cell in never]
        lines.append(rst_table(["Window", "Column", "Row", "x (um)", "y (um)"], rows))
    else:
        lines.append("Every window was drawn.")
    lines.append("")

    if summary["violation_rows"]:
        lines.append(rst_table(["Seed", "Rule", "Window", "x (um)", "y (um)", "Marker box (um)"],
                               summary["violation_rows"]))
    else:
        lines.append("No marker lies in a judged rule.")
    lines.append("")

    rows = [[rule, len(boxes)] for rule, boxes in sorted(summary["stock"].items())]
    lines.append(rst_table(["Stock rule", "Distinct markers"], rows))
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_csv(runs, path):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/drc_windows.py\n")
        handle.write("seed,window,column,row,x_min_um,y_min_um,x_max_um,y_max_um\n")
        for run in runs:
            for cell in sorted(run["drawn"], key=lambda cell: (cell[1], cell[0])):
                box = window_box(run["grid"], cell)
                handle.write(f"{run['seed']},{window_name(*cell)},{cell[0]},{cell[1]},"
                             + ",".join(f"{value:.4f}" for value in box) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Windows and markers of sampled DRC runs")
    parser.add_argument("folders", nargs="+", help="--out folders of signoff --only drc, named seed_N")
    parser.add_argument("--rst", help="tables for the run record")
    parser.add_argument("--csv", help="every drawn window of every seed")
    args = parser.parse_args()

    try:
        runs = sorted((read_run(folder) for folder in args.folders), key=lambda run: run["seed"])
        seeds = [run["seed"] for run in runs]
        if len(set(seeds)) != len(seeds):
            raise BadInput(f"a seed is given twice: {seeds}")
        summary = summarize(runs)
    except BadInput as error:
        print(f"FAIL  drc_windows:input {error}")
        return 1

    grid = summary["grid"]
    print(f"grid  {grid['columns']} x {grid['rows']} windows of "
          f"{grid['width']:.4f} x {grid['height']:.4f} um")
    print(f"{'seed':>4}  {'drawn':>5}  {'new':>4}  {'union':>5}  {'violations':>10}  {'stock':>6}")
    for seed, drawn, new, union, violations, stock in summary["seed_rows"]:
        print(f"{seed:>4}  {drawn:>5}  {new:>4}  {union:>5}  {violations:>10}  {stock:>6}")
    for run in runs:
        names = " ".join(window_name(*cell) for cell in sorted(run["drawn"], key=lambda cell: (cell[1], cell[0])))
        print(f"seed {run['seed']}: {names}")

    never = sorted(summary["every"] - summary["seen"], key=lambda cell: (cell[1], cell[0]))
    print(f"union {len(summary['seen'])} of {len(summary['every'])} windows")
    for cell in never:
        x_span, y_span = span(grid, cell)
        print(f"never drawn  {window_name(*cell)}  x {x_span} um  y {y_span} um")

    if args.rst:
        write_rst(summary, runs, args.rst)
    if args.csv:
        write_csv(runs, args.csv)

    for row in summary["violation_rows"]:
        print(f"FAIL  drc_windows:rule/{row[1]} seed {row[0]} window {row[2]} at ({row[3]}, {row[4]})")
    print(f"{len(summary['violation_rows'])} violations in {len(runs)} runs")
    return 1 if summary["violation_rows"] else 0


if __name__ == "__main__":
    sys.exit(main())
