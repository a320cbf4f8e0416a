#!/usr/bin/env python3
# ============================================================================
# check_eco_changes.py    ECO changes against the frozen DEF and bar
# ============================================================================

import argparse
import re
import sys

BAR_PCT = 8.0
MACRO = "fakeregfile_64x64"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REPORT_COUNT = re.compile(r"^(banned instances before|banned instances after|instances replaced|"
                          r"changed beyond the replacements|instances in the frozen netlist)\s+(\d+)\s*$")
REPORT_SHARE = re.compile(r"^share changed beyond the replacements\s+([\d.]+)%\s*$")


class Checks:
    def __init__(self):
        self.failures = []

    def row(self, passed, label, detail):
        print(f"{'pass' if passed else 'FAIL'}  {label:<40} {detail}")
        if not passed:
            self.failures.append(label)


def fail(message):
    print(f"check_eco_changes: FAIL {message}")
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
    missing = {"banned instances before", "banned instances after", "instances replaced",
               "changed beyond the replacements", "instances in the frozen netlist", "share"} - figures.keys()
    if missing:
        fail(f"{path} lacks {sorted(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Holds the ECO's changes to the frozen DEF and the bar.")
    parser.add_argument("--report", required=True, help="the ECO's report")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--banned", required=True, help="banned cell names, one a line")
    arguments = parser.parse_args()

    banned = set(open(arguments.banned).read().split())
    if not banned:
        fail(f"{arguments.banned} lists no cell")
    report = read_report(arguments.report)
    frozen = read_def(arguments.frozen)
    eco = read_def(arguments.eco)
    checks = Checks()

    # Outline, pins and macros
    checks.row(frozen["die"] == eco["die"], "die area unchanged", eco["die"])
    checks.row(frozen["pins"] == eco["pins"], "pins unchanged", f"{len(eco['pins'])} lines")
    frozen_macros = {name: state for name, state in frozen["components"].items() if state[0] == MACRO}
    eco_macros = {name: state for name, state in eco["components"].items() if state[0] == MACRO}
    checks.row(frozen_macros == eco_macros and frozen_macros, "macros unchanged", f"{len(eco_macros)} macros")

    # Instance changes, taps and fill left out
    def logic(components):
        return {name: state for name, state in components.items() if not state[0].startswith(PHYSICAL)}

    before = logic(frozen["components"])
    after = logic(eco["components"])
    replaced = changed = 0
    for name, state in after.items():
        old = before.get(name)
        if old is None:
            changed += 1
        elif old[0] in banned:
            replaced += 1
        elif old[0] != state[0] or old[2:] != state[2:]:
            changed += 1
    changed += len(before.keys() - after.keys())
    share = 100.0 * changed / len(before)
    banned_before = sum(state[0] in banned for state in before.values())
    banned_after = sum(state[0] in banned for state in after.values())

    checks.row(banned_after == 0 and report["banned instances after"] == 0, "no banned instance left",
               f"{banned_after} in the DEF, {report['banned instances after']} in the report")
    checks.row(banned_before == report["banned instances before"] == report["instances replaced"],
               "every banned instance replaced",
               f"{banned_before} in the frozen DEF, {report['instances replaced']} replaced")
    checks.row(len(before) == report["instances in the frozen netlist"], "frozen instances agree",
               f"{len(before)} in the DEF, {report['instances in the frozen netlist']} in the report")

    # A replaced cell that the repair sized again counts as changed in the
    # report, so the report may exceed the DEF by at most the replacements
    checks.row(changed <= report["changed beyond the replacements"] <= changed + replaced,
               "changes agree with the report",
               f"{changed} in the DEFs, {report['changed beyond the replacements']} in the report")
    checks.row(share <= BAR_PCT and report["share"] <= BAR_PCT, f"changes within {BAR_PCT:.0f}%",
               f"{share:.2f}% in the DEFs, {report['share']:.2f}% in the report")

    if checks.failures:
        fail(f"{len(checks.failures)} checks")
    print("check_eco_changes: PASS")


if __name__ == "__main__":
    main()
