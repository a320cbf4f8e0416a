#!/usr/bin/env python3
# ============================================================================
# spare_grid.py    Smallest spare-group grid that covers the rows
# ============================================================================

import argparse
import itertools
import sys

BIN = 0.5


def read_layout(path):
    core = None
    rows = []
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [float(value) for value in fields[1:]]
            if len(values) != 4:
                sys.exit(f"spare_grid: FAIL unparsed line: {line.strip()}")
            if kind == "core":
                core = values
            elif kind == "row":
                rows.append(values)
            elif kind == "macro":
                macros.append(values)
            else:
                sys.exit(f"spare_grid: FAIL unknown record {kind}")
    if core is None or not rows:
        sys.exit("spare_grid: FAIL no core or no rows in the layout file")
    return core, rows, macros


class Bins:
    def __init__(self, core, rows):
        self.x0, self.y0 = core[0], core[1]
        self.columns = int((core[2] - core[0]) / BIN + 0.999)
        self.lines = int((core[3] - core[1]) / BIN + 0.999)
        self.row_area = bytearray(self.columns * self.lines)
        for x0, y0, x1, y1 in rows:
            for line in range(self.index_y(y0 + BIN / 2), self.index_y(y1 - BIN / 2) + 1):
                first = self.index_x(x0 + BIN / 2)
                last = self.index_x(x1 - BIN / 2)
                for column in range(first, last + 1):
                    self.row_area[line * self.columns + column] = 1
        self.area_bins = [index for index, value in enumerate(self.row_area) if value]

    def index_x(self, x):
        return min(self.columns - 1, max(0, int((x - self.x0) / BIN)))

    def index_y(self, y):
        return min(self.lines - 1, max(0, int((y - self.y0) / BIN)))

    def centre(self, index):
        line, column = divmod(index, self.columns)
        return self.x0 + (column + 0.5) * BIN, self.y0 + (line + 0.5) * BIN

    # City-block distance from every bin to the nearest point, in bins,
    # by the two-pass transform
    def worst(self, points):
        columns, lines = self.columns, self.lines
        far = columns + lines
        distance = [far] * (columns * lines)
        for x, y in points:
            distance[self.index_y(y) * columns + self.index_x(x)] = 0
        for line in range(lines):
            base = line * columns
            for column in range(columns):
                index = base + column
                value = distance[index]
                if column and distance[index - 1] + 1 < value:
                    value = distance[index - 1] + 1
                if line and distance[index - columns] + 1 < value:
                    value = distance[index - columns] + 1
                distance[index] = value
        for line in range(lines - 1, -1, -1):
            base = line * columns
            for column in range(columns - 1, -1, -1):
                index = base + column
                value = distance[index]
                if column < columns - 1 and distance[index + 1] + 1 < value:
                    value = distance[index + 1] + 1
                if line < lines - 1 and distance[index + columns] + 1 < value:
                    value = distance[index + columns] + 1
                distance[index] = value
        worst_index = max(self.area_bins, key=distance.__getitem__)
        # A bin's centre may sit half a bin from the cell centre that it
        # stands for, in each axis
        return distance[worst_index] * BIN + BIN, self.centre(worst_index)


# A group fits where its row stays free for its whole width
def fits(bins, macros, x, y, width, height):
    if not bins.row_area[bins.index_y(y) * bins.columns + bins.index_x(x)]:
        return False
    for dx in (-width / 2, width / 2):
        if not bins.row_area[bins.index_y(y) * bins.columns + bins.index_x(x + dx)]:
            return False
    for x0, y0, x1, y1 in macros:
        if x0 - width / 2 < x < x1 + width / 2 and y0 - height < y < y1 + height:
            return False
    return True


def nearest_fit(bins, macros, x, y, width, height):
    if fits(bins, macros, x, y, width, height):
        return x, y
    for radius in itertools.count(1):
        if radius * BIN > 60:
            sys.exit(f"spare_grid: FAIL no room for a group near ({x:.1f}, {y:.1f})")
        best = None
        for step in range(-radius, radius + 1):
            rest = radius - abs(step)
            for other in {rest, -rest}:
                cx, cy = x + step * BIN, y + other * BIN
                if fits(bins, macros, cx, cy, width, height):
                    candidate = (abs(step) + abs(other), abs(other), cx, cy)
                    if best is None or candidate < best:
                        best = candidate
        if best:
            return best[2], best[3]


def grid_points(core, columns, lines, bins, macros, width, height):
    points = []
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / lines
    for line in range(lines):
        for column in range(columns):
            x = core[0] + (column + 0.5) * pitch_x
            y = core[1] + (line + 0.5) * pitch_y
            points.append((x, y) + nearest_fit(bins, macros, x, y, width, height))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", required=True)
    options = parser.parse_args()

    core, rows, macros = read_layout(options.layout)
    bins = Bins(core, rows)
    width = core[2] - core[0]
    height = core[3] - core[1]

    # Every grid up to twice the pitch of the bar, smallest count first
    trials = sorted((columns * lines, columns, lines)
                    for columns in range(1, int(2 * width / options.bar) + 2)
                    for lines in range(1, int(2 * height / options.bar) + 2))
    report = open(options.report, "w")
    report.write(f"core {width:.2f} x {height:.2f} um, {len(rows)} rows, {len(macros)} macros\n")
    report.write(f"bar {options.bar} um, margin {options.margin} um, group {options.width:.3f} um\n")
    # A group covers a diamond of the bar's radius at most, so fewer groups
    # than the row area over that diamond's area cannot meet the bar
    row_area = len(bins.area_bins) * BIN * BIN
    least = row_area / (2 * options.bar ** 2)
    report.write(f"row area {row_area:.0f} um2, so at least {least:.1f} groups\n\n")
    report.write(f"{'groups':>6} {'grid':>7} {'moved':>5} {'worst (um)':>10}  worst at\n")
    for count, columns, lines in trials:
        if count < least:
            continue
        points = grid_points(core, columns, lines, bins, macros, options.width, options.height)
        worst, where = bins.worst([(x, y) for _, _, x, y in points])
        moved = sum(1 for gx, gy, x, y in points if (gx, gy) != (x, y))
        report.write(f"{count:6d} {columns:3d} x {lines:<3d} {moved:5d} {worst:10.2f}  "
                     f"({where[0]:.1f}, {where[1]:.1f})\n")
        if worst <= options.bar - options.margin:
            report.write(f"\nchosen: {count} groups, {columns} x {lines}, worst {worst:.2f} um\n")
            report.close()
            with open(options.points, "w") as handle:
                for index, (gx, gy, x, y) in enumerate(points):
                    handle.write(f"{index} {x:.3f} {y:.3f} {gx:.3f} {gy:.3f}\n")
            return 0
    report.write("\nno grid meets the bar\n")
    report.close()
    print("spare_grid: FAIL no grid meets the bar", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
