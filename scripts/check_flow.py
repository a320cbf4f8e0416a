#!/usr/bin/env python3
# ============================================================================
# check_flow.py    Routed layout held to the flow's own checks
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

from pending import Ledger

SLACK_HEADER = ["corner", "setup", "(ps)", "TNS", "(ps)", "failing", "hold", "(ps)", "hold", "TNS"]
NUMBER = r"-?\d+(?:\.\d+)?"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout facts from the layout tool
# ----------------------------------------------------------------------------

def run_layout_tool(arguments, work):
    facts_file = os.path.join(work, "facts.txt")
    setup_file = os.path.join(work, "check_setup.txt")
    log_file = os.path.join(work, "layout.log")
    if not os.path.isfile(arguments.wiring_check):
        raise Failure(f"missing input {arguments.wiring_check}")
    for path in (facts_file, setup_file):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, LAYOUT_FILE=os.path.abspath(arguments.layout),
                       SDC_FILE=os.path.abspath(arguments.sdc), FACTS_FILE=facts_file, SETUP_FILE=setup_file,
                       WIRING_CHECK=os.path.abspath(arguments.wiring_check))
    if arguments.fresh_drc:
        environment["FRESH_DRC_FILE"] = os.path.join(work, "fresh_drc.rpt")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_facts.tcl")
    command = shlex.split(arguments.layout_tool) + [script]
    with open(log_file, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_file) as log:
        log_text = log.read()
    if status != 0:
        raise Failure(f"layout tool ended with {status}, see {log_file}")
    if not os.path.isfile(facts_file):
        raise Failure(f"layout tool wrote no facts, see {log_file}")
    with open(facts_file) as handle:
        facts = handle.read().splitlines()
    if facts[-1:] != ["end"]:
        raise Failure(f"facts of the layout tool end early, see {log_file}")
    if not os.path.isfile(setup_file):
        raise Failure(f"no check_setup report, see {log_file}")
    with open(setup_file) as handle:
        setup_text = handle.read()
    return facts, setup_text, log_text


def between(log_text, label):
    match = re.search(rf"^flow_facts: {label} begin$(.*?)^flow_facts: {label} end$", log_text, re.M | re.S)
    if not match:
        raise Failure(f"no {label} section in the layout log")
    return match.group(1).strip().splitlines()


def parse_facts(lines):
    facts = {"macro": [], "supply_fault": [], "supply_missing": [], "unrouted": []}
    for line in lines[:-1]:
        words = line.split()
        key = words[0] if words else ""
        if key == "macro" and len(words) != 11:
            raise Failure(f"unparsed macro line in the layout facts: {line!r}")
        if key in facts:
            facts[key].append(words[1:])
        elif key == "design" and len(words) == 2:
            facts[key] = words[1]
        elif key in ("clocks", "dbu", "grid", "instances", "supply_pins", "signal_nets", "wiring_faults") \
                and len(words) == 2 and words[1].isdigit():
            facts[key] = int(words[1])
        elif key == "core" and len(words) == 5:
            facts[key] = [int(value) for value in words[1:]]
        else:
            raise Failure(f"unparsed line in the layout facts: {line!r}")
    for key in ("clocks", "dbu", "grid", "core", "instances", "supply_pins", "signal_nets", "wiring_faults"):
        if key not in facts:
            raise Failure(f"layout facts lack {key}")
    return facts


# ----------------------------------------------------------------------------
# Reports of the flow
# ----------------------------------------------------------------------------

def read_slack(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != SLACK_HEADER:
        raise Failure(f"{path}: no slack table at the top")
    slack = {}
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.fullmatch(rf"\s*(\w+)\s+({NUMBER})\s+({NUMBER})\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s*", line)
        if not match:
            raise Failure(f"{path}: unparsed slack row {line!r}")
        corner = match.group(1)
        slack[corner] = {"setup": float(match.group(2)), "hold": float(match.group(5))}
    for corner in ("slow", "fast"):
        if corner not in slack:
            raise Failure(f"{path}: no {corner} corner in the slack table")
    return slack


def read_drc(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    markers = []
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("violation type:"):
                markers.append([text.split(":", 1)[1].strip()])
            elif markers and re.match(r"^\s+(srcs:|bbox = |comment:)", text):
                markers[-1].append(text.strip())
            elif text.strip():
                raise Failure(f"{path}: unparsed line {text!r}")
    return markers


def unconstrained_endpoints(text):
    count = None
    pins = []
    for line in text.splitlines():
        match = re.match(r"^\s*Warning: There (?:is|are) (\d+) unconstrained endpoints?\.?\s*$", line)
        if match:
            count = int(match.group(1))
        elif count is not None and line.startswith("  "):
            pins.append(line.strip())
        elif line.strip():
            raise Failure(f"check_setup: unparsed line {line!r}")
    return count or 0, pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed .odb or .def")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--drc-report", help="in place of 5_route_drc.rpt of the report folder")
    parser.add_argument("--summary", help="in place of summary_final.txt of the report folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--layout-tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--wiring-check", required=True, help="Tcl script of the tool's own open check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fresh-drc", action="store_true", help="also runs the router's DRC check anew")
    arguments = parser.parse_args()

    ledger = Ledger(arguments.pending, prefixes=("flow:",))
    os.makedirs(arguments.work, exist_ok=True)
    try:
        for path in (arguments.layout, arguments.sdc):
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        summary = arguments.summary or os.path.join(arguments.reports, "summary_final.txt")
        drc_report = arguments.drc_report or os.path.join(arguments.reports, "5_route_drc.rpt")
        slack = read_slack(summary)
        markers = read_drc(drc_report)
        lines, setup_text, log_text = run_layout_tool(arguments, arguments.work)
        facts = parse_facts(lines)
        sdc_messages = between(log_text, "read_sdc")
        endpoints, endpoint_pins = unconstrained_endpoints(setup_text)
        fresh = read_drc(os.path.join(arguments.work, "fresh_drc.rpt")) if arguments.fresh_drc else None
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    # Constraints
    ledger.check("flow:constraints:unconstrained", endpoints == 0 and facts["clocks"] == 2,
                 f"{endpoints} unconstrained endpoints in func mode, {facts['clocks']} clocks {endpoint_pins[:3]}")
    unmatched = [line for line in sdc_messages if re.search(r"\b(WARNING|ERROR)\b", line)]
    ledger.check("flow:constraints:unmatched", not unmatched,
                 f"{len(unmatched)} warnings while the constraints were read {unmatched[:2]}")

    # Macros
    core = facts["core"]
    grid = facts["grid"]
    macros = facts["macro"]
    problems = []
    for name, master, status, orient, x, y, *box in macros:
        x, y, box = int(x), int(y), [int(value) for value in box]
        if status not in ("FIRM", "LOCKED", "PLACED"):
            problems.append(f"{name} {status}")
        if x % grid or y % grid or any(value % grid for value in box):
            problems.append(f"{name} off the {grid} dbu grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} outside the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = [int(value) for value in first[6:]]
            b = [int(value) for value in second[6:]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first[0]} overlaps {second[0]}")
    ledger.check("flow:macros", len(macros) == 16 and not problems,
                 f"{len(macros)} macros, {len(problems)} faults {problems[:3]}")

    # Supply
    faults = facts["supply_fault"] + facts["supply_missing"]
    ledger.check("flow:supply", not faults and facts["supply_pins"] >= 2 * facts["instances"],
                 f"{facts['supply_pins']} supply pins of {facts['instances']} instances, "
                 f"{len(faults)} faults {[' '.join(fault) for fault in faults[:3]]}")

    # Wiring
    unrouted = facts["unrouted"]
    ledger.check("flow:routing", not unrouted and facts["wiring_faults"] == 0,
                 f"{facts['signal_nets']} signal nets, {len(unrouted)} without wire, "
                 f"{facts['wiring_faults']} wiring faults {[name for name, *_ in unrouted[:2]]}")

    # Router DRC
    kinds = sorted({marker[0] for marker in markers})
    ledger.check("flow:drc", not markers, f"{len(markers)} markers in {drc_report} {kinds[:3]}")
    if fresh is not None:
        ledger.check("flow:drc", not fresh, f"{len(fresh)} markers in a fresh check")

    # Slack
    for corner in ("slow", "fast"):
        for kind in ("setup", "hold"):
            value = slack[corner][kind]
            ledger.check(f"flow:slack:{kind}_{corner}", value >= 0.0, f"worst {kind} slack {value:.1f} ps at {corner}")

    return ledger.finish()


if __name__ == "__main__":
    sys.exit(main())
