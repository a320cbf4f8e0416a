#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design held to the floorplan and scan rules
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

MACRO = "fakeregfile_64x64"

# Port groups: patterns, die edge, pin layers and, for the north edge, the
# order of the groups from west to east.
PORT_GROUPS = [
    ("load0/fwd0", ["load0_*", "fwd0_*"], "north", {"M5", "M7"}),
    ("commit", ["commit*"], "north", {"M5", "M7"}),
    ("load1/fwd1", ["load1_*", "fwd1_*"], "north", {"M5", "M7"}),
    ("core clock and reset", ["clk_core", "rst_core_n"], "north", {"M5", "M7"}),
    ("L1 write", ["l1_*"], "west", {"M4", "M6"}),
    ("L2 link", ["l2_*"], "south", {"M5", "M7"}),
    ("L2 clock and reset", ["clk_l2", "rst_l2_n"], "south", {"M5", "M7"}),
    ("scan", ["scan_*"], "east", None),
]
NORTH_ORDER = ["load0/fwd0", "commit", "load1/fwd1"]

# Macro pairs of each row, west to east, by the path of their wrapper
ROWS = {
    "north": ["u_forward0.u_ram_thread0_*", "u_forward0.u_ram_thread1_*",
              "u_forward1.u_ram_thread0_*", "u_forward1.u_ram_thread1_*"],
    "south": ["u_queue0.u_drain_ram_*", "u_queue1.u_drain_ram_*",
              "u_combine.u_ram_*", "u_fifo.u_ram_*"],
}

LEAST_CHANNEL_UM = 14.0

# Fill and decap cells count neither as placed cells nor in utilization
FILL_CELLS = ("FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, passed, label, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {label:<34} {detail}")
        if not passed:
            self.failures.append(label)


def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": {}, "routed_layers": set(), "nets": {}}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\b", stripped):
                section = stripped.split()[0]
                entry = ""
            elif stripped.startswith("END "):
                section = None
            elif section:
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        words = entry.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][name] = {
            "master": master,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            design["blockages"].append({
                "placement": "PLACEMENT" in entry,
                "soft": "SOFT" in entry,
                "rect": tuple(int(value) for value in rect.groups()),
            })
    elif section == "SPECIALNETS":
        name = entry.split()[1]
        design["special"][name] = set(re.findall(r"(?:\+ ROUTED|NEW) (M\d+)", entry))
    elif section == "NETS":
        design["routed_layers"].update(re.findall(r"(?:\+ ROUTED|NEW) (M\d+)", entry))
        head = entry.split(" + ")[0]
        name = head.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)


def layer_number(name):
    return int(name[1:])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]

# Cells that pass a scan bit on, and the clock cells traced back from a flop
# to its clock port, with their input pins. Timing repair may put inverter
# pairs on a shift path, so inverters count towards the chain's polarity.
PASS_CELLS = ("BUF", "HB", "INV", "CKINVDC")
CLOCK_CELLS = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A"}


def scan_chains(design, core_chains):
    chains = [(f"scan_core_in[{index}]", f"scan_core_out[{index}]", "clk_core") for index in range(core_chains)]
    chains.append(("scan_l2_in", "scan_l2_out", "clk_l2"))
    return chains


def check_chains(design, report, core_chains, excluded, spread=1):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for term in terms:
            pin_net[term] = net
    chains = scan_chains(design, core_chains)
    out_ports = {out_port for _, out_port, _ in chains}

    def master(inst):
        return components.get(inst, {}).get("master", "")

    # Scan inputs and scan output ports reached from a net through buffers
    # and inverters, each with the number of inverters passed
    def reached(net):
        found = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin in out_ports:
                    found.append((inst, pin, inversions))
                elif pin == "SI" and master(inst).startswith("SDFH"):
                    found.append((inst, pin, inversions))
                elif pin == "A" and master(inst).startswith(PASS_CELLS) and (inst, "Y") in pin_net:
                    pending.append((pin_net[(inst, "Y")], inversions + master(inst).startswith(("INV", "CKINV"))))
        return found

    domains = {}

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        visited = []
        while net is not None and net not in domains and len(visited) < 64:
            visited.append(net)
            terms = nets.get(net, [])
            ports = [pin for owner, pin in terms if owner == "PIN" and pin in ("clk_core", "clk_l2")]
            if ports:
                domains[net] = ports[0]
                break
            drivers = [(owner, pin) for owner, pin in terms if owner != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                domains[net] = None
                break
            owner = drivers[0][0]
            kind = next((prefix for prefix in CLOCK_CELLS if master(owner).startswith(prefix)), None)
            net = pin_net.get((owner, CLOCK_CELLS[kind])) if kind else None
        found = domains.get(net)
        for net in visited:
            domains[net] = found
        return found

    scan_flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    membership = {}
    broken = []
    mixed = []
    lengths = {}
    first_stage_ends = []
    polarity = {}
    for in_port, out_port, clock in chains:
        net = pin_net.get(("PIN", in_port))
        members = []
        inversions = 0
        problem = None
        while problem is None:
            hits = reached(net) if net else []
            if len(hits) == 1:
                inversions += hits[0][2]
            if len(hits) != 1:
                problem = f"{len(hits)} scan loads after {members[-1] if members else in_port}"
            elif hits[0][0] == "PIN":
                if hits[0][1] != out_port:
                    problem = f"ends on {hits[0][1]}"
                break
            else:
                flop = hits[0][0]
                if flop in members:
                    problem = f"loops at {flop}"
                    break
                members.append(flop)
                net = pin_net.get((flop, "QN"))
        if problem:
            broken.append(f"{in_port}: {problem}")
        for flop in members:
            membership.setdefault(flop, []).append(in_port)
        clocks = {domain(flop) for flop in members}
        if clocks != {clock}:
            mixed.append(f"{in_port}: {sorted(str(found) for found in clocks)}")
        lengths[in_port] = len(members)
        polarity[in_port] = (out_port, clock, len(members), (len(members) + inversions) % 2)
        if members and "stage1_q" in members[-1]:
            first_stage_ends.append(in_port)

    report.check(not broken, "scan chains from in to out port",
                 f"{len(chains) - len(broken)} of {len(chains)} whole {broken[:2]}")
    report.check(not mixed, "scan chain clock domains",
                 f"{len(chains) - len(mixed)} of {len(chains)} on their port's clock alone {mixed[:2]}")
    missing = sorted(scan_flops - set(membership))
    repeated = sorted(flop for flop, owners in membership.items() if len(owners) > 1)
    report.check(not missing and not repeated, "scan flops in one chain",
                 f"{len(scan_flops)} scan flops, {len(missing)} in no chain, {len(repeated)} in several {(missing + repeated)[:2]}")
    core_lengths = [lengths[in_port] for in_port, _, clock in chains if clock == "clk_core"]
    report.check(max(core_lengths) - min(core_lengths) <= spread, "scan chain balance",
                 f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops, clk_l2 chain of {lengths['scan_l2_in']}")
    report.check(not first_stage_ends, "scan chain ends", f"{len(first_stage_ends)} end on a synchronizer first stage")
    return polarity


def write_chain_table(path, polarity):
    with open(path, "w") as handle:
        handle.write(f"{'chain':<6} {'scan in':<18} {'scan out':<18} {'clock':<9} {'flops':>7}  polarity\n")
        for number, (in_port, (out_port, clock, length, inverted)) in enumerate(polarity.items()):
            handle.write(f"{number:<6} {in_port:<18} {out_port:<18} {clock:<9} {length:>7}  "
                         f"{'inverting' if inverted else 'non-inverting'}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chain-table", help="writes each chain's length and shift polarity here")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="allowed spread of the clk_core chain lengths, in flops")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 1

    settings = read_make_settings(arguments.config)
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(arguments.lef_dir, f"{MACRO}.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    report = Report()

    # ------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------

    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = (die_right - die_left) / dbu
    die_height = (die_top - die_bottom) / dbu
    aspect_target = float(settings["FLOORPLAN_ASPECT"])
    aspect = die_width / die_height
    report.check(abs(aspect / aspect_target - 1.0) <= 0.01, "die aspect",
                 f"{die_width:.3f} x {die_height:.3f} um, {aspect:.4f} for {aspect_target}")

    margin = round(float(settings["FLOORPLAN_MARGIN"]) * dbu)
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

    missing = sorted({part["master"] for part in design["components"].values()} - set(sizes))
    report.check(not missing, "masters with a size", f"{len(missing)} unknown {missing[:3]}")
    used_area = 0.0
    unplaced = []
    for name, part in design["components"].items():
        if part["master"].startswith(FILL_CELLS):
            continue
        width, height = sizes.get(part["master"], (0.0, 0.0))
        used_area += width * height
        if part["location"] is None:
            unplaced.append(name)
    utilization = used_area / core_area
    limit = float(settings["FLOORPLAN_UTILIZATION"])
    report.check(utilization <= limit, "utilization",
                 f"{100 * utilization:.2f}% of {core_area:.0f} um2 (cells, taps, macros), limit {100 * limit:.0f}%")
    report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")

    # ------------------------------------------------------------------
    # Macros: rows, pairs, orientation, halos and channels
    # ------------------------------------------------------------------

    macro_width, macro_height = sizes[MACRO]
    macros = {}
    for name, part in design["components"].items():
        if part["master"] == MACRO and part["location"]:
            x, y = part["location"]
            box = (x, y, x + round(macro_width * dbu), y + round(macro_height * dbu))
            macros[name.replace(".u_macro", "")] = dict(part, box=box)
    report.check(len(macros) == 16, "macros placed", f"{len(macros)} of 16")

    row_height = 0.27 * dbu
    halo_least = round(float(settings["MACRO_HALO"]) * dbu)
    for row, patterns in ROWS.items():
        previous_east = None
        for pattern in patterns:
            names = sorted(fnmatch.filter(macros, pattern))
            if len(names) != 2:
                report.check(False, f"{row} pair {pattern}", f"{len(names)} macros")
                continue
            west, east = sorted((macros[name] for name in names), key=lambda part: part["box"][0])
            problems = []
            if row == "north":
                flush = all(core[3] - part["box"][3] < row_height for part in (west, east))
            else:
                flush = all(part["box"][1] - core[1] < row_height for part in (west, east))
            if not flush:
                problems.append(f"not flush with the {row} core edge")
            if (west["orient"], east["orient"]) != ("FN", "N"):
                problems.append(f"orientations {west['orient']} {east['orient']}")
            channel = (east["box"][0] - west["box"][2]) / dbu
            if channel < LEAST_CHANNEL_UM:
                problems.append(f"channel {channel:.2f} um")
            if not (west["box"][0] >= core[0] and east["box"][2] <= core[2] and
                    west["box"][1] >= core[1] and west["box"][3] <= core[3]):
                problems.append("outside the core")
            if previous_east is not None and west["box"][0] <= previous_east:
                problems.append("not east of the pair before it")
            channel_box = (west["box"][2], west["box"][1], east["box"][0], west["box"][3])
            covered = any(blockage["placement"] and blockage["soft"] and
                          blockage["rect"][0] <= channel_box[0] + halo_least and
                          blockage["rect"][2] >= channel_box[2] - halo_least and
                          blockage["rect"][1] <= channel_box[1] + row_height and
                          blockage["rect"][3] >= channel_box[3] - row_height
                          for blockage in design["blockages"])
            if not covered:
                problems.append("no soft blockage over the channel")
            report.check(not problems, f"{row} pair {pattern}",
                         "; ".join(problems) or f"flush, MY west and R0 east, channel {channel:.2f} um, blocked")
            previous_east = east["box"][2]

    halos = [part["halo"] for part in macros.values()]
    report.check(all(halo and min(halo) >= halo_least for halo in halos), "macro halos",
                 f"at least {halo_least / dbu:.1f} um on every side")

    keepouts = [(part["box"][0] - part["halo"][0], part["box"][1] - part["halo"][1],
                 part["box"][2] + part["halo"][2], part["box"][3] + part["halo"][3])
                for part in macros.values() if part["halo"]]
    intruders = []
    for name, part in design["components"].items():
        if part["master"] == MACRO or part["location"] is None:
            continue
        width, height = sizes.get(part["master"], (0.0, 0.0))
        x, y = part["location"]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check(not intruders, "cells outside macro halos", f"{len(intruders)} inside {intruders[:3]}")

    # ------------------------------------------------------------------
    # Pins by port group
    # ------------------------------------------------------------------

    def edge_of(location):
        x, y = location
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    spans = {}
    grouped = set()
    for label, patterns, edge, layers in PORT_GROUPS:
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        names = [name for name in names if name not in grouped]
        grouped.update(names)
        pins = [signal_pins[name] for name in names]
        unplaced_pins = [name for name, pin in zip(names, pins) if pin["location"] is None]
        wrong_edge = [name for name, pin in zip(names, pins) if pin["location"] and edge_of(pin["location"]) != edge]
        astray = len(wrong_edge) + len(unplaced_pins)
        report.check(names and not astray, f"pins {label}",
                     f"{len(names) - astray} of {len(names)} on the {edge} edge {(wrong_edge + unplaced_pins)[:2]}")
        if layers:
            wrong_layer = [name for name, pin in zip(names, pins) if pin["layer"] not in layers]
            report.check(not wrong_layer, f"pins {label}",
                         f"{len(names) - len(wrong_layer)} of {len(names)} on {sorted(layers)} {wrong_layer[:2]}")
        placed = [pin["location"] for pin in pins if pin["location"]]
        if placed:
            spans[label] = (min(x for x, _ in placed), max(x for x, _ in placed),
                            min(y for _, y in placed), max(y for _, y in placed))

    ungrouped = sorted(set(signal_pins) - grouped)
    report.check(not ungrouped, "pins in a port group", f"{len(ungrouped)} left {ungrouped[:3]}")

    if all(label in spans for label in NORTH_ORDER):
        ordered = all(spans[first][1] < spans[second][0] for first, second in zip(NORTH_ORDER, NORTH_ORDER[1:]))
        report.check(ordered, "north pin order", "load0/fwd0 west, commit middle, load1/fwd1 east")
    if "L1 write" in spans:
        report.check(spans["L1 write"][3] <= (die_bottom + die_top) / 2, "L1 pins", "on the lower half of the west edge")
    if "L2 link" in spans:
        report.check(spans["L2 link"][0] >= (die_left + die_right) / 2, "L2 pins", "on the east half of the south edge")

    # ------------------------------------------------------------------
    # Layers: signals up to the flow's top layer, supply on M8 and M9
    # ------------------------------------------------------------------

    top_signal = settings["MAX_ROUTING_LAYER"]
    report.check(top_signal == "M7" and settings["MIN_ROUTING_LAYER"] in ("M1", "M2"), "flow routing layers",
                 f"{settings['MIN_ROUTING_LAYER']} to {top_signal}")
    high_pins = [name for name, pin in signal_pins.items() if pin["layer"] and layer_number(pin["layer"]) > 7]
    high_wires = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > 7)
    report.check(not high_pins and not high_wires, "signals on M1 to M7",
                 f"{len(high_pins)} pins and wires on {high_wires or 'no layer'} above M7")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        report.check({"M8", "M9"} <= layers, f"supply {net} mesh", f"layers {sorted(layers, key=layer_number)}")
    power_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(power_pins and all(pin["layers"] == {"M9"} for pin in power_pins), "block supply pins",
                 f"{len(power_pins)} on {sorted(set().union(*[pin['layers'] for pin in power_pins]))}")

    # ------------------------------------------------------------------
    # Scan flops
    # ------------------------------------------------------------------

    excluded = settings["SCAN_EXCLUDE"].split()
    plain = [name for name, part in design["components"].items()
             if part["master"].startswith("DFFHQNx1_") and not any(pattern in name for pattern in excluded)]
    scan = [name for name, part in design["components"].items() if part["master"].startswith("SDFH")]
    kept = [name for name, part in design["components"].items()
            if part["master"].startswith("DFFHQN") and any(pattern in name for pattern in excluded)]
    report.check(not plain and scan, "scan flops swapped",
                 f"{len(scan)} scan flops, {len(plain)} plain flops left, {len(kept)} synchronizer flops kept")
    wrong_kind = [name for name in scan if any(pattern in name for pattern in excluded)]
    report.check(not wrong_kind, "synchronizers off scan", f"{len(wrong_kind)} synchronizer flops swapped")

    # ------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------

    polarity = check_chains(design, report, int(settings["SCAN_CORE_CHAINS"]), excluded, arguments.chain_spread)
    if arguments.chain_table:
        write_chain_table(arguments.chain_table, polarity)

    print("\n".join(report.lines))
    if report.failures:
        print(f"FAILED {len(report.failures)} of {len(report.lines)} checks")
        return 1
    print(f"PASSED {len(report.lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
