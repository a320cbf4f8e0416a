#!/usr/bin/env python3
# ============================================================================
# check_kit_update.py    Updated kit against the installed one, sampled
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.12
TOLERANCE = 1e-4

# Cells sampled in each corner, with the mark that the update must leave
SAMPLE_CELLS = [
    ("INVx1_ASAP7_75t_SL",  "INVBUF_SLVT", True),
    ("INVx2_ASAP7_75t_SL",  "INVBUF_SLVT", False),
    ("AOI22xp33_ASAP7_75t_R", "AO_RVT",    True),
    ("AOI22xp5_ASAP7_75t_R",  "AO_RVT",    False),
]
CORNERS = ("SS", "TT", "FF")

LAYER_RC_LINE = re.compile(r"^\s*set_layer_rc\s+-layer\s+(M\d+)\b.*?-capacitance\s+(\S+)")
SECTION_LINE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|DIAGUNDER|OVER|UNDER)\s+\d+")
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
DONT_USE_LINE = re.compile(r"^\s*dont_use\s*:\s*true\s*;")


class Checks:
    def __init__(self):
        self.failures = []

    def row(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures.append(text)


def scaled(new, old):
    return abs(new - old * CAP_SCALE) <= TOLERANCE * abs(old * CAP_SCALE)


def read_text(path):
    if not path.is_file():
        sys.exit(f"check_kit_update: FAIL {path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", encoding="ascii") as stream:
            return stream.read()
    return path.read_text(encoding="ascii")


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------

def layer_capacitance(path, layer):
    values = [float(match.group(2)) for match in map(LAYER_RC_LINE.match, read_text(path).splitlines())
              if match and match.group(1) == layer]
    if len(values) != 1:
        sys.exit(f"check_kit_update: FAIL {path} gives {len(values)} capacitances for {layer}")
    return values[0]


def check_layer_rc(checks, platform, kit, layer, control):
    layer_rc = read_text(kit / "layer_rc.tcl")
    sourced = re.findall(r"^\s*source\s+(.*)$", layer_rc, re.M)
    checks.row(len(sourced) == 1 and "setRC.tcl" in sourced[0] and "PLATFORM_DIR" not in sourced[0],
               f"layer_rc.tcl sources the updated setRC.tcl: {sourced}")
    print(f"      {'layer RC':<24} {'installed':>12} {'updated':>12} {'ratio':>8}")
    for name, expect in ((layer, True), (control, False)):
        old = layer_capacitance(platform / "setRC.tcl", name)
        new = layer_capacitance(kit / "setRC.tcl", name)
        passed = scaled(new, old) if expect else new == old
        checks.row(passed, f"{name + ' capacitance (fF/um)':<24} {old:12.5e} {new:12.5e} {new / old:8.4f}")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Rows of capacitance tables: separation, coupling, fringe, resistance
def rule_tables(text):
    tables = {}
    section = None
    rows = None
    for line in text.splitlines():
        header = SECTION_LINE.match(line)
        if header:
            section = (int(header.group(1)), header.group(2), line.strip())
            rows = None
        elif line.startswith("DIST count") and section:
            rows = tables.setdefault(section, [])
        elif line.startswith("END DIST"):
            rows = None
        elif rows is not None and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"check_kit_update: FAIL unparsed rules row {line!r}")
            rows.append([float(field) for field in fields])
    return tables


def check_rules(checks, platform, kit, layer, control):
    old_tables = rule_tables(read_text(platform / "rcx_patterns.rules"))
    new_tables = rule_tables(read_text(kit / "rcx_patterns.rules"))
    checks.row(old_tables.keys() == new_tables.keys(), f"rules have the same {len(old_tables)} tables")
    print(f"      {'rules, metal ' + layer[1:]:<24} {'values':>12} {'least ratio':>12} {'most':>8}")
    for number, expect in ((int(layer[1:]), True), (int(control[1:]), False)):
        ratios = []
        resistance_kept = True
        for section, old_rows in old_tables.items():
            if section[0] != number or section not in new_tables:
                continue
            new_rows = new_tables[section]
            if len(new_rows) != len(old_rows):
                resistance_kept = False
                continue
            for old, new in zip(old_rows, new_rows):
                resistance_kept &= old[0] == new[0] and old[3] == new[3]
                if section[1] == "RESOVER":
                    resistance_kept &= old == new
                    continue
                ratios += [new[column] / old[column] for column in (1, 2) if old[column] != 0.0]
        if not ratios:
            checks.row(False, f"no capacitance of metal {number} in the rules")
            continue
        aim = CAP_SCALE if expect else 1.0
        passed = all(abs(ratio - aim) <= TOLERANCE * aim for ratio in ratios)
        label = f"M{number} coupling and fringe"
        checks.row(passed, f"{label:<24} {len(ratios):12d} {min(ratios):12.4f} {max(ratios):8.4f}")
        checks.row(resistance_kept, f"M{number} separations and resistances unchanged")


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def dont_use_mark(text, cell):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        match = CELL_LINE.match(line)
        if not match or match.group(1) != cell:
            continue
        depth = 0
        for body in lines[number:]:
            if depth == 1 and DONT_USE_LINE.match(body):
                return True
            depth += body.count("{") - body.count("}")
            if depth <= 0 and body is not line:
                return False
        return False
    return None


def mark_text(mark):
    if mark is None:
        return "missing"
    return "dont_use" if mark else "usable"


def library_file(folder, family, corner):
    found = sorted(folder.glob(f"asap7sc7p5t_{family}_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        sys.exit(f"check_kit_update: FAIL {len(found)} libraries of {family} {corner} in {folder}")
    return found[0]


def check_cells(checks, platform, kit):
    print(f"      {'cell':<24} {'corner':>12} {'installed':>12} {'updated':>8}")
    for cell, family, banned in SAMPLE_CELLS:
        for corner in CORNERS:
            old = dont_use_mark(read_text(library_file(platform / "lib" / "NLDM", family, corner)), cell)
            new = dont_use_mark(read_text(library_file(kit / "lib", family, corner)), cell)
            passed = old is False and new is banned
            checks.row(passed, f"{cell:<24} {corner:>12} {mark_text(old):>12} {mark_text(new):>8}")
    listed = set(read_text(kit / "banned_cells.txt").split())
    for cell, _, banned in SAMPLE_CELLS:
        checks.row((cell in listed) == banned, f"{cell} {'on' if banned else 'off'} the banned list")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Samples the updated kit against the installed one.")
    parser.add_argument("--kit", required=True, help="folder of the updated kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="installed ASAP7 platform (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--layer", default="M3", help="raised layer to show")
    parser.add_argument("--control", default="M6", help="layer that must stay as installed")
    arguments = parser.parse_args()
    platform = Path(arguments.platform)
    kit = Path(arguments.kit)

    checks = Checks()
    check_layer_rc(checks, platform, kit, arguments.layer, arguments.control)
    check_rules(checks, platform, kit, arguments.layer, arguments.control)
    check_cells(checks, platform, kit)

    if checks.failures:
        print(f"check_kit_update: FAIL {len(checks.failures)} of the sampled figures")
        sys.exit(1)
    print("check_kit_update: PASS")


if __name__ == "__main__":
    main()
