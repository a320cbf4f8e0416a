#!/usr/bin/env python3
# ============================================================================
# check_flush_changes.py    Flush ECO changes against the release DEF
# ============================================================================

import argparse
import re
import sys

BAR_PCT = 2.0
MACRO = "fakeregfile_64x64"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
NEW_LOGIC_PREFIX = "flush_eco_"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REPORT_COUNT = re.compile(r"^(cells of the new logic|changed beyond the new logic|"
                          r"instances in the release netlist|banned instances)\s+(\d+)\s*$")
REPORT_SHARE = re.compile(r"^share changed beyond the new logic\s+([\d.]+)%\s*$")


class Checks:
    def __init__(self):
        self.failures = []

    def row(self, passed, label, detail):
        print(f"{'pass' if passed else 'FAIL'}  {label:<40} {detail}")
        if not passed:
            self.failures.append(label)


def fail(message):
    print(f"check_flush_changes: FAIL {message}")
    sys.exit(1)


def read_def(path):
    design = {"die": None, "pins": [], "components": {}}
    section = None
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                design["die"] = line.strip()
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "pins":
                design["pins"].append(line.strip())
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    fail(f"unparsed component in {path}: {line.strip()!r}")
    if design["die"] is None or not design["components"]:
        fail(f"{path} has no die area or no components")
    return design


def read_report(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        count = REPORT_COUNT.match(line)
        share = REPORT_SHARE.match(line)
        if count:
            figures[count.group(1)] = int(count.group(2))
        elif share:
            figures["share"] = float(share.group(1))
    missing = {"cells of the new logic", "changed beyond the new logic", "instances in the release netlist",
               "banned instances", "share"} - figures.keys()
    if missing:
        fail(f"{path} lacks {sorted(missing)}")
    return figures


def def_name(name):
    # DEF escapes bus brackets as the layout database does
    return name.strip().replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description="Holds the flush ECO's changes to the release DEF and the bar.")
    parser.add_argument("--report", required=True, help="the flush ECO's report")
    parser.add_argument("--release", required=True, help="DEF of the release database")
    parser.add_argument("--eco", required=True, help="DEF of the flush ECO")
    parser.add_argument("--banned", required=True, help="banned cell names, one a line")
    parser.add_argument("--new-registers", required=True, help="registers of the patched netlist, one a line")
    arguments = parser.parse_args()

    banned = set(open(arguments.banned).read().split())
    if not banned:
        fail(f"{arguments.banned} lists no cell")
    registers = {def_name(line) for line in open(arguments.new_registers) if line.strip()}
    if not registers:
        fail(f"{arguments.new_registers} lists no register")
    report = read_report(arguments.report)
    release = read_def(arguments.release)
    eco = read_def(arguments.eco)
    checks = Checks()

    # Outline, pins and macros
    checks.row(release["die"] == eco["die"], "die area unchanged", eco["die"])
    checks.row(release["pins"] == eco["pins"], "pins unchanged", f"{len(eco['pins'])} lines")
    release_macros = {name: state for name, state in release["components"].items() if state[0] == MACRO}
    eco_macros = {name: state for name, state in eco["components"].items() if state[0] == MACRO}
    checks.row(release_macros == eco_macros and release_macros, "macros unchanged", f"{len(eco_macros)} macros")

    def logic(components):
        return {name: state for name, state in components.items() if not state[0].startswith(PHYSICAL)}

    before = logic(release["components"])
    after = logic(eco["components"])

    # Every new register is a scan flop of the updated kit
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    missing = [name for name in registers if name not in after and escaped(name) not in after]
    checks.row(not missing, "every new register placed", f"{len(registers) - len(missing)} of {len(registers)}"
               + (f", first missing {sorted(missing)[0]}" if missing else ""))
    plain = [name for name in registers
             if not after.get(name, after.get(escaped(name), ("SDFH",)))[0].startswith("SDFH")]
    checks.row(not plain, "every new register a scan flop", f"{len(plain)} without scan")

    # Changes beyond the new logic: its own cells and registers are left out
    def is_new_logic(name):
        return name.startswith(NEW_LOGIC_PREFIX) or name in registers or def_name(name) in registers

    new_logic = changed = 0
    for name, state in after.items():
        old = before.get(name)
        if old is None and is_new_logic(name):
            new_logic += 1
        elif old is None or old[0] != state[0] or old[2:] != state[2:]:
            changed += 1
    changed += len(before.keys() - after.keys())
    share = 100.0 * changed / len(before)
    banned_after = sum(state[0] in banned for state in after.values())

    checks.row(banned_after == 0 and report["banned instances"] == 0, "no banned instance",
               f"{banned_after} in the DEF, {report['banned instances']} in the report")
    checks.row(len(before) == report["instances in the release netlist"], "release instances agree",
               f"{len(before)} in the DEF, {report['instances in the release netlist']} in the report")
    checks.row(new_logic == report["cells of the new logic"], "new logic agrees with the report",
               f"{new_logic} in the DEFs, {report['cells of the new logic']} in the report")
    checks.row(changed == report["changed beyond the new logic"], "changes agree with the report",
               f"{changed} in the DEFs, {report['changed beyond the new logic']} in the report")
    checks.row(share <= BAR_PCT and report["share"] <= BAR_PCT, f"changes within {BAR_PCT:.0f}%",
               f"{share:.2f}% in the DEFs, {report['share']:.2f}% in the report")

    if checks.failures:
        fail(f"{len(checks.failures)} checks")
    print("check_flush_changes: PASS")


if __name__ == "__main__":
    main()
