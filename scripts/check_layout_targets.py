#!/usr/bin/env python3
# ============================================================================
# check_layout_targets.py    Threshold mix and port register clocks
# ============================================================================

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

from pending import Ledger

MACRO = "fakeregfile_64x64"

# Fill, decap and tap cells hold no logic and are left out of the threshold
# count, as in the flow's own report. Every other placed standard cell counts.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
CORNERS = ("slow", "typical", "fast")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Threshold mix from the DEF
# ----------------------------------------------------------------------------

def threshold_counts(path):
    if not os.path.isfile(path):
        raise Failure(f"missing layout {path}")
    counts = {"L": 0, "R": 0, "SL": 0}
    in_components = False
    declared = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
                declared = int(line.split()[1])
                continue
            if not in_components:
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("- "):
                continue
            seen += 1
            words = line.split()
            master = words[2]
            if master == MACRO or master.startswith(PHYSICAL_ONLY):
                continue
            match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
            if not match:
                raise Failure(f"{path}: unknown master {master}")
            if not re.search(r"\+ (PLACED|FIXED) ", line):
                raise Failure(f"{path}: {words[1]} is not placed")
            counts[match.group(1)] += 1
    if declared is None or seen != declared:
        raise Failure(f"{path}: {seen} components read of {declared} declared")
    return counts


# ----------------------------------------------------------------------------
# Clock figures from the timer
# ----------------------------------------------------------------------------

def run_timer(arguments, work, corner):
    facts_file = os.path.join(work, f"clock_facts_{corner}.txt")
    log_file = os.path.join(work, f"clock_timer_{corner}.log")
    if os.path.exists(facts_file):
        os.remove(facts_file)
    environment = dict(os.environ, NETLIST_FILE=os.path.abspath(arguments.netlist),
                       SPEF_FILE=os.path.abspath(arguments.spef), SDC_FILE=os.path.abspath(arguments.sdc),
                       FACTS_FILE=facts_file, CORNER=corner)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_facts.tcl")
    with open(log_file, "w") as log:
        status = subprocess.run(shlex.split(arguments.layout_tool) + [script], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        raise Failure(f"timer ended with {status} at {corner}, see {log_file}")
    if not os.path.isfile(facts_file):
        raise Failure(f"timer wrote no clock facts at {corner}, see {log_file}")
    with open(facts_file) as handle:
        lines = handle.read().splitlines()
    if lines[-1:] != ["end"]:
        raise Failure(f"clock facts end early at {corner}, see {log_file}")

    periods = {}
    sinks = []
    for line in lines[:-1]:
        words = line.split()
        if words[:1] == ["port_registers"] and len(words) == 5 and words[1].isdigit():
            continue
        if words[:1] == ["clock"] and len(words) == 3 and re.fullmatch(r"\d+(\.\d+)?", words[2]):
            periods[words[1]] = float(words[2])
        elif words[:1] == ["sink"] and len(words) == 8 and words[2] == corner and words[3] in ("0", "1"):
            try:
                early, late, slew = (float(value) for value in words[5:8])
            except ValueError:
                raise Failure(f"unparsed clock fact {line!r}")
            sinks.append({"clock": words[1], "corner": corner, "port": words[3] == "1", "name": words[4],
                          "arrival": (early + late) / 2, "slew": slew})
        else:
            raise Failure(f"unparsed clock fact {line!r}")
    return periods, sinks


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--layout-tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="share of cells in percent")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="clock pin slew at TT in ps")
    parser.add_argument("--window-share", type=float, default=5.0, help="percent of the period")
    parser.add_argument("--window-ps", type=float, default=45.0, help="window of the port budgets, 5%% of the core period")
    arguments = parser.parse_args()

    ledger = Ledger(arguments.pending, prefixes=("layout:",))
    os.makedirs(arguments.work, exist_ok=True)
    try:
        for path in (arguments.netlist, arguments.spef, arguments.sdc):
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        counts = threshold_counts(arguments.def_path)
        sinks = []
        for corner in CORNERS:
            periods, found = run_timer(arguments, arguments.work, corner)
            sinks += found
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    # Threshold mix
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    ledger.check("layout:slvt_share", cells > 0 and share <= arguments.slvt_limit,
                 f"{counts['SL']} SLVT of {cells} standard cells, {share:.1f}% (limit {arguments.slvt_limit:g}%)")

    # Port register clocks
    if set(periods) != {"clk_core", "clk_l2"}:
        print(f"FAIL  clocks {sorted(periods)} are not clk_core and clk_l2")
        return 1
    print()
    print(f"{'clock':<9} {'corner':<8} {'ports':>6} {'mean (ps)':>10} {'port min':>9} {'port max':>9} "
          f"{'skew':>7} {'offset':>7} {'limit':>6} {'slew max':>9}")
    # Offsets are taken from the mean arrival of all flops of the clock, the
    # reference of the port budgets, with each arrival midway between early
    # and late.
    rows = []
    for clock, period in periods.items():
        window = min(arguments.window_share / 100.0 * period, arguments.window_ps)
        for corner in CORNERS:
            group = [sink for sink in sinks if sink["clock"] == clock and sink["corner"] == corner]
            ports = [sink for sink in group if sink["port"]]
            if not ports:
                print(f"FAIL  no port registers on {clock} at {corner}")
                return 1
            mean = statistics.fmean(sink["arrival"] for sink in group)
            arrivals = [sink["arrival"] for sink in ports]
            worst = max(ports, key=lambda sink: abs(sink["arrival"] - mean))
            offset = abs(worst["arrival"] - mean)
            slew = max(sink["slew"] for sink in ports)
            print(f"{clock:<9} {corner:<8} {len(ports):>6} {mean:>10.1f} {min(arrivals):>9.1f} {max(arrivals):>9.1f} "
                  f"{max(arrivals) - min(arrivals):>7.1f} {offset:>7.1f} {window:>6.1f} {slew:>9.1f}")
            rows.append((clock, corner, offset, window, worst["name"], slew))
    print()
    for clock, corner, offset, window, name, slew in rows:
        ledger.check(f"layout:clock_window:{clock}_{corner}", offset <= window,
                     f"port registers within {offset:.1f} ps of the mean (limit {window:.1f}), worst {name}")
    for clock, corner, offset, window, name, slew in rows:
        if corner == "typical":
            ledger.check(f"layout:clock_slew:{clock}", slew <= arguments.slew_limit,
                         f"port register clock slew up to {slew:.1f} ps at TT (limit {arguments.slew_limit:g})")
    return ledger.finish()


if __name__ == "__main__":
    sys.exit(main())
