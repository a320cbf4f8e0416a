#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design held to the floorplan and scan rules
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
import tempfile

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

# Spare-cell groups of the 2.1 base: the masters of each member, by the
# suffix of its name spare_gNN_<member>
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
SPARE_MEMBERS = {
    "inv0": r"INVx2",     "inv1": r"INVx2",
    "buf0": r"BUFx2",     "buf1": r"BUFx2",
    "nand0": r"NAND2x1",  "nand1": r"NAND2x1",
    "nor0": r"NOR2x1",    "nor1": r"NOR2x1",
    "aoi": r"AOI22x1",    "oai": r"OAI22x1",
    "xor": r"XOR2x1|XNOR2x1",
    "flop": r"SDFHx\d",
    "tie": r"TIELOx1",
}

# Cells left out of the distance to the nearest spare group
NOT_LOGIC = (MACRO, "TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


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


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    pins[name] = {}
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                    pins[name][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[:1] == ["DIRECTION"]:
                    pins[name][pin]["direction"] = words[1]
                elif name and pin and words[:1] == ["USE"]:
                    pins[name][pin]["use"] = words[1]
                elif name and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return pins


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


def pin_nets(design):
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    return pin_net


# Clock port reached from a flop's clock pin back through the clock cells
def clock_tracer(design, pin_net):
    components = design["components"]
    nets = design["nets"]
    domains = {}

    def master(inst):
        return components.get(inst, {}).get("master", "")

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

    return domain


def check_chains(design, report, core_chains, excluded, spread=1):
    components = design["components"]
    nets = design["nets"]
    pin_net = pin_nets(design)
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

    domain = clock_tracer(design, pin_net)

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
    return polarity, membership


def write_chain_table(path, polarity):
    with open(path, "w") as handle:
        handle.write(f"{'chain':<6} {'scan in':<18} {'scan out':<18} {'clock':<9} {'flops':>7}  polarity\n")
        for number, (in_port, (out_port, clock, length, inverted)) in enumerate(polarity.items()):
            handle.write(f"{number:<6} {in_port:<18} {out_port:<18} {clock:<9} {length:>7}  "
                         f"{'inverting' if inverted else 'non-inverting'}\n")


# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------

# Instance name, master and dont_touch of every spare cell in the database
SPARE_FACTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_facts.tcl")


def read_spare_facts(layout_tool, database, work, keep):
    if not layout_tool:
        return None, "no layout tool given"
    if not database:
        return None, "no layout database given"
    if not os.path.isfile(database):
        return None, f"no layout database {database}"
    facts_path = os.path.join(work, "spare_facts.txt")
    log_path = os.path.join(work, "spare_facts.log")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    environment = dict(os.environ, LAYOUT_FILE=os.path.abspath(database), FACTS_FILE=facts_path)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(layout_tool) + [SPARE_FACTS], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"layout tool did not run: {error}"
    with open(log_path, errors="replace") as log:
        errors = [line.strip() for line in log if "error" in line.lower()]
    where = f", log {log_path}" if keep else ""
    if status != 0:
        return None, f"layout tool exit {status}{where} {errors[-1:]}"
    if not os.path.isfile(facts_path):
        return None, f"no facts written{where}"
    facts = {}
    ended = False
    with open(facts_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["spare"] and len(words) == 4:
                facts[words[1]] = {"master": words[2], "dont_touch": words[3] == "1"}
            elif words == ["end"]:
                ended = True
    if not ended:
        return None, f"facts cut short{where}"
    return facts, None


def scan_enable_source(design, pin_net, inst):
    components = design["components"]
    net = pin_net.get((inst, "SE"))
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        terms = design["nets"].get(net, [])
        if ("PIN", "scan_en") in terms:
            return inversions % 2 == 0
        drivers = [owner for owner, pin in terms if owner != "PIN" and pin == "Y"]
        if not drivers or not components.get(drivers[0], {}).get("master", "").startswith(PASS_CELLS):
            return None
        inversions += components[drivers[0]]["master"].startswith(("INV", "CKINV"))
        net = pin_net.get((drivers[0], "A"))
    return None


def check_spares(design, report, sizes, pins, core_area, membership, arguments):
    components = design["components"]
    nets = design["nets"]
    dbu = design["dbu"]
    pin_net = pin_nets(design)
    domain = clock_tracer(design, pin_net)

    def pins_of(inst, direction):
        return [pin for pin, facts in pins.get(components[inst]["master"], {}).items()
                if facts["direction"] == direction and facts["use"] not in ("POWER", "GROUND")]

    # Groups by number, and any spare name outside the scheme
    groups = {}
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_MEMBERS and match.group(1) == f"{int(match.group(1)):02d}":
            groups.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            strays.append(name)
    numbers = sorted(int(number) for number in groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    report.check(groups and not gaps and not strays, "spare groups",
                 f"{len(groups)} groups" + (f" numbered {numbers[0]:02d} to {numbers[-1]:02d}" if groups else "") +
                 (f", {len(gaps)} numbers missing {[f'{gap:02d}' for gap in gaps[:3]]}" if gaps else "") +
                 (f", {len(strays)} other spare names {strays[:2]}" if strays else ""))

    incomplete = []
    centres = {}
    for number, members in sorted(groups.items(), key=lambda group: int(group[0])):
        problems = [f"no {member}" for member in SPARE_MEMBERS if member not in members]
        for member, inst in members.items():
            if not re.fullmatch(rf"(?:{SPARE_MEMBERS[member]})_ASAP7_75t_(?:L|R|SL)", components[inst]["master"]):
                problems.append(f"{member} is {components[inst]['master']}")
            if components[inst]["location"] is None:
                problems.append(f"{member} unplaced")
        if problems:
            incomplete.append(f"g{number}: {', '.join(problems[:3])}")
        boxes = []
        for inst in members.values():
            if components[inst]["location"] is not None:
                width, height = sizes.get(components[inst]["master"], (0.0, 0.0))
                x, y = components[inst]["location"]
                boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
        if boxes:
            centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                               (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    report.check(groups and not incomplete, "spare groups complete",
                 f"{len(groups) - len(incomplete)} of {len(groups)} with all {len(SPARE_MEMBERS)} cells, placed "
                 f"{incomplete[:2]}")

    # ------------------------------------------------------------------
    # Reach and area
    # ------------------------------------------------------------------

    # Every placed logic cell counts, clock and port buffers included
    worst = (0.0, None, None)
    counted = 0
    for name, part in components.items():
        if name.startswith("spare_") or part["location"] is None or part["master"].startswith(NOT_LOGIC):
            continue
        width, height = sizes.get(part["master"], (0.0, 0.0))
        x = part["location"][0] / dbu + width / 2
        y = part["location"][1] / dbu + height / 2
        counted += 1
        nearest = min(((abs(x - centre_x) + abs(y - centre_y), number)
                       for number, (centre_x, centre_y) in centres.items()), default=(float("inf"), None))
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance, cell, number = worst
    reach = f"worst {distance:.2f} um from {cell} to group {number}" if centres else "no group placed"
    report.check(centres and distance <= arguments.spare_distance, "spare group distance",
                 f"{reach}, bar {arguments.spare_distance:g} um, {counted} cells (no macros, taps, fill, decaps, ties)")

    spare_area = sum(sizes.get(components[name]["master"], (0.0, 0.0))[0] *
                     sizes.get(components[name]["master"], (0.0, 0.0))[1]
                     for name in components if name.startswith("spare_"))
    share = 100 * spare_area / core_area
    report.check(spare_area > 0 and share <= arguments.spare_area, "spare area",
                 f"{spare_area:.2f} um2, {share:.3f}% of the {core_area:.0f} um2 core, limit {arguments.spare_area:g}%")

    # ------------------------------------------------------------------
    # Tie nets, outputs, clocks and scan
    # ------------------------------------------------------------------

    tie_faults = []
    tie_groups = set()
    output_faults = []
    outputs = 0
    clock_faults = []
    scan_faults = []
    for number, members in sorted(groups.items(), key=lambda group: int(group[0])):
        tie_net = f"spare_g{number}_low"
        expected = set()
        for member, inst in members.items():
            if member == "tie":
                expected.update((inst, pin) for pin in pins_of(inst, "OUTPUT"))
            elif member == "flop":
                expected.add((inst, "D"))
            else:
                expected.update((inst, pin) for pin in pins_of(inst, "INPUT"))
        on_net = set(nets.get(tie_net, []))
        faults_before = len(tie_faults)
        if tie_net not in nets:
            tie_faults.append(f"no net {tie_net}")
        elif "tie" in members and not any(inst == members["tie"] for inst, _ in on_net):
            tie_faults.append(f"{tie_net} not driven by its tie cell")
        off = sorted(expected - on_net)
        other = sorted(on_net - expected)
        if tie_net in nets and off:
            tie_faults.append(f"{' '.join(off[0])} off {tie_net}")
        if other:
            tie_faults.append(f"{' '.join(other[0])} on {tie_net}")
        if len(tie_faults) > faults_before:
            tie_groups.add(number)

        for member, inst in members.items():
            if member in ("flop", "tie"):
                continue
            for pin in pins_of(inst, "OUTPUT"):
                outputs += 1
                net = pin_net.get((inst, pin))
                if net is not None and len(nets[net]) > 1:
                    output_faults.append(f"{inst} {pin} on {net}")

        flop = members.get("flop")
        if flop is None:
            continue
        clock = domain(flop)
        if clock != "clk_core":
            clock_faults.append(f"{flop} CLK on {pin_net.get((flop, 'CLK'))}, clock {clock}")
        chains = membership.get(flop, [])
        if len(chains) != 1:
            scan_faults.append(f"{flop} in {len(chains)} chains")
        elif not scan_enable_source(design, pin_net, flop):
            scan_faults.append(f"{flop} SE not from scan_en")
    flops = sum("flop" in members for members in groups.values())

    report.check(groups and not tie_faults, "spare tie nets",
                 f"{len(groups) - len(tie_groups)} of {len(groups)} groups with "
                 f"every gate input and flop D on their own tie net alone {tie_faults[:2]}")
    report.check(groups and not output_faults, "spare outputs unconnected",
                 f"{outputs - len(output_faults)} of {outputs} gate outputs on no net {output_faults[:2]}")
    report.check(flops and not clock_faults, "spare flop clocks",
                 f"{flops - len(clock_faults)} of {flops} spare flops on the clk_core tree {clock_faults[:2]}")
    report.check(flops and not scan_faults, "spare flops on scan chains",
                 f"{flops - len(scan_faults)} of {flops} in one chain, scan enable from scan_en {scan_faults[:2]}")

    # ------------------------------------------------------------------
    # Dont-touch marks, from the database
    # ------------------------------------------------------------------

    # DEF carries no dont_touch, so the marks are read from the database in
    # the layout tool. A failed read fails the check.
    with tempfile.TemporaryDirectory(prefix="spare_facts_") as scratch:
        work = arguments.spare_work or scratch
        os.makedirs(work, exist_ok=True)
        facts, problem = read_spare_facts(arguments.layout_tool, arguments.layout_db, work, arguments.spare_work)
    if facts is None:
        report.check(False, "spare dont_touch", f"not read: {problem}")
        return
    in_def = {inst for members in groups.values() for inst in members.values()} | set(strays)
    missing = sorted(in_def - set(facts))
    extra = sorted(set(facts) - in_def)
    touched = []
    free = []
    for members in groups.values():
        for member, inst in members.items():
            if inst not in facts:
                continue
            if member == "flop" and facts[inst]["dont_touch"]:
                touched.append(inst)
            elif member != "flop" and not facts[inst]["dont_touch"]:
                free.append(inst)
    kept = sum(len(members) - ("flop" in members) for members in groups.values())
    report.check(facts and not missing and not extra and not touched and not free, "spare dont_touch",
                 f"{kept - len(free)} of {kept} gates and ties marked, {flops - len(touched)} of {flops} flops free, "
                 f"{len(missing)} not in the database, {len(extra)} only there {(free + touched + missing + extra)[:2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chain-table", help="writes each chain's length and shift polarity here")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="allowed spread of the clk_core chain lengths, in flops")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--spares", action="store_true", help="also checks the spare-cell groups")
    parser.add_argument("--spare-distance", type=float, default=25.0,
                        help="farthest Manhattan distance from a cell to a group centre, in um")
    parser.add_argument("--spare-area", type=float, default=0.4, help="most spare-cell area, in %% of the core")
    parser.add_argument("--layout-db", help="database of the same layout, for the dont_touch marks")
    parser.add_argument("--layout-tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--spare-work", help="keeps the layout tool's facts and log here")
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

    polarity, membership = check_chains(design, report, int(settings["SCAN_CORE_CHAINS"]), excluded, arguments.chain_spread)
    if arguments.chain_table:
        write_chain_table(arguments.chain_table, polarity)

    # ------------------------------------------------------------------
    # Spare-cell groups
    # ------------------------------------------------------------------

    if arguments.spares:
        check_spares(design, report, sizes, read_lef_pins(lefs), core_area, membership, arguments)

    print("\n".join(report.lines))
    if report.failures:
        print(f"FAILED {len(report.failures)} of {len(report.lines)} checks")
        return 1
    print(f"PASSED {len(report.lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
