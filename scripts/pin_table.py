#!/usr/bin/env python3
# ============================================================================
# pin_table.py    Pin and supply tables of the block abstract
# ============================================================================

import argparse
import re
import statistics
import sys

DESIGN = "oatmeal_stb"

# Port groups in the order of the interface, with trailing underscores
# escaped for reStructuredText
GROUPS = (
    (r"commit0\_, commit1\_", r"commit[01]_"),
    (r"load0\_, load1\_", r"load[01]_"),
    (r"fwd0\_, fwd1\_", r"fwd[01]_"),
    (r"l1\_", r"l1_"),
    (r"l2\_", r"l2_"),
    ("clk_core, rst_core_n", r"(clk_core|rst_core_n)$"),
    ("clk_l2, rst_l2_n", r"(clk_l2|rst_l2_n)$"),
    (r"scan\_", r"scan_"),
)


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {DESIGN}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))
    return width, height, pins


def edge_of(box, width, height):
    left, bottom, right, top = box
    if left <= 0.0:
        return "West", (bottom + top) / 2
    if right >= width:
        return "East", (bottom + top) / 2
    if bottom <= 0.0:
        return "South", (left + right) / 2
    if top >= height:
        return "North", (left + right) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="block abstract")
    arguments = parser.parse_args()
    width, height, pins = read_abstract(arguments.lef)

    # Signal pins by group and edge
    rows = {}
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        group = next((label for label, pattern in GROUPS if re.match(pattern, name)), None)
        if group is None:
            fail(f"pin {name} is in no group")
        layer, box = shapes[0]
        edge, position = edge_of(box, width, height)
        if edge is None:
            fail(f"pin {name} does not touch the die edge")
        rows.setdefault((group, edge), []).append((position, layer))

    print(f"Block {width:g} x {height:g} um.")
    print()
    print("======================  =====  ====  ======  ==================  =========")
    print("Group                   Edge   Pins  Layers  Span (um)           Step (um)")
    print("======================  =====  ====  ======  ==================  =========")
    order = [label for label, _ in GROUPS]
    for (group, edge), members in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        positions = sorted(position for position, _ in members)
        layers = ", ".join(sorted({layer for _, layer in members}))
        span = f"{positions[0]:.3f} to {positions[-1]:.3f}"
        steps = [second - first for first, second in zip(positions, positions[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else ""
        print(f"{group:<22}  {edge:<5}  {len(members):>4}  {layers:<6}  {span:<18}  {pitch:>9}")
    print("======================  =====  ====  ======  ==================  =========")
    print()

    # Supply stripes
    print("====  ======  =======  ==========  ==========  ===============  ===============")
    print("Pin   Use     Layer    Stripes     Width (um)  Pitch (um)       First at x (um)")
    print("====  ======  =======  ==========  ==========  ===============  ===============")
    for name, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = sorted(box for shape_layer, box in shapes if shape_layer == layer)
            widths = {round(box[2] - box[0], 3) for box in boxes}
            starts = [box[0] for box in boxes]
            steps = [round(second - first, 3) for first, second in zip(starts, starts[1:])]
            pitch = f"{statistics.median(steps):g}" if steps else ""
            print(f"{name:<4}  {use:<6}  {layer:<7}  {len(boxes):>10}  {', '.join(f'{value:g}' for value in sorted(widths)):>10}  "
                  f"{pitch:>15}  {(starts[0] + boxes[0][2]) / 2:>15.3f}")
    print("====  ======  =======  ==========  ==========  ===============  ===============")
    return 0


if __name__ == "__main__":
    sys.exit(main())
