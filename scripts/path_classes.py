#!/usr/bin/env python3
# ============================================================================
# path_classes.py    Worst paths by class, with their delay and wire
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

PS = 1e12

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

CLASSES = [
    ("crossing", "crossings and synchronizers"),
    ("port", "port paths"),
    ("scan", "scan chain inputs (SI)"),
    ("macro", "macro address, data and enables"),
    ("forward", "forwarding compare and pick"),
    ("grant", "drain grant loop"),
    ("combine", "combining and write-out"),
    ("enqueue", "commit and enqueue"),
    ("l2", "L2 link"),
    ("reset", "reset and clear"),
    ("other", "other"),
]
TITLES = dict(CLASSES)

# The spare groups of the layout are cells of the top, named by group
UNITS = re.compile(r"^u_(core_reset|l2_reset|reset_control|commit\d|queue\d|forward\d|arbiter|drain|combine|"
                   r"write_out|fifo|l2_link)\.|^spare_g\d+_\w+$")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+_sync\.|^u_(core|l2)_reset\.")
MACRO = re.compile(r"\.u_(drain_)?ram_\w+\.")

# Checked in order on the endpoint's instance and then on the startpoint's
ROLES = [
    ("forward", re.compile(r"^u_forward\d\.")),
    ("grant", re.compile(r"^(u_arbiter|u_drain)\.|^u_queue\d\.(head_|next_|after_next_q|grant_q|"
                         r"ungranted_q|release_q|drain_)")),
    ("combine", re.compile(r"^(u_combine|u_write_out)\.|^u_fifo\.(header_|write_pointer_gray_q|g_header)")),
    ("enqueue", re.compile(r"^u_commit\d\.|^u_queue\d\.(g_entry|live_q|tail_q|free_q|last_q|flag_q)")),
    ("l2", re.compile(r"^u_l2_link\.|^u_fifo\.read_pointer_gray_q")),
    ("reset", re.compile(r"^u_reset_control\.")),
]


class ReportError(Exception):
    pass


def role(instance):
    for name, pattern in ROLES:
        if pattern.search(instance):
            return name
    return None


def classify(path):
    start, end = path["start_instance"], path["end_instance"]
    for instance in (start, end):
        if instance and not UNITS.search(instance):
            raise ReportError(f"path {path['startpoint']} -> {path['endpoint']}: {instance} is in no unit "
                              "of the design, so the path has no class")
    if SYNCHRONIZER.search(start) or SYNCHRONIZER.search(end):
        return "crossing"
    clocks = (path["start_clock"], path["end_clock"])
    if None not in clocks and clocks[0] != clocks[1]:
        return "crossing"
    # Every delay bound between registers in the constraints is a crossing
    if path["type"] == "path_delay" and start:
        return "crossing"
    if not start or not end:
        return "port"
    if path["endpoint"].endswith("/SI"):
        return "scan"
    if MACRO.search(start) or MACRO.search(end):
        return "macro"
    for instance in (end, start):
        name = role(instance)
        if name:
            return name
    return "other"


# ----------------------------------------------------------------------------
# Raw tables of the layout tool
# ----------------------------------------------------------------------------

def read_nets(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    header = lines[0].split("\t")
    if header[0] != "net":
        raise ReportError(f"{path}: no header")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        try:
            nets[fields[0]] = {layer: float(value) for layer, value in zip(header[1:], fields[1:])}
        except ValueError:
            raise ReportError(f"{path}:{number}: length is not a number") from None
    return nets


def read_ends(path):
    ends = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "check":
        raise ReportError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReportError(f"{path}:{number}: {len(fields)} fields, 5 expected")
        check, rank, slack, start, end = fields
        try:
            ends.setdefault(check, []).append((int(rank), float(slack), start, end))
        except ValueError:
            raise ReportError(f"{path}:{number}: rank or slack is not a number") from None
    return ends


def read_checks(path):
    """One JSON report per endpoint, written one after another."""
    text = path.read_text()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return checks
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: {error}") from None
        found = document.get("checks", [])
        if len(found) != 1:
            raise ReportError(f"{path}: a report holds {len(found)} paths, 1 expected")
        checks.extend(found)


# ----------------------------------------------------------------------------
# Delay and wire of one path
# ----------------------------------------------------------------------------

def path_figures(check, nets, lower_layers, upper_layers):
    points = check.get("source_path", [])
    if len(points) < 2:
        raise ReportError(f"path to {check.get('endpoint')}: {len(points)} points")
    first = points[0]
    clock_path = check.get("source_clock_path", [])

    # A register path counts from its clock pin. A port path counts from the
    # port, since its delay is referred to a register clock pin.
    if first["instance"] and clock_path:
        launch = clock_path[-1]["arrival"]
    else:
        launch = first["arrival"]

    # Steps within one instance are cell arcs, output to output ones too
    # (a full adder's CON to SN). Every other step is a net arc from a
    # driver to a load on its net.
    wire = 0.0
    path_nets = []
    for driver, load in zip(points, points[1:]):
        if driver["instance"] and driver["instance"] == load["instance"]:
            continue
        net = driver.get("net") or driver["pin"]
        if "net" in load and load["net"] != net:
            raise ReportError(f"path to {check['endpoint']}: {load['pin']} is on {load['net']}, "
                              f"its driver {driver['pin']} on {net}")
        wire += load["arrival"] - driver["arrival"]
        if net not in path_nets:
            path_nets.append(net)

    lengths = {"M1": 0.0, "lower": 0.0, "upper": 0.0}
    longest = 0.0
    for net in path_nets:
        if net not in nets:
            raise ReportError(f"path to {check['endpoint']}: net {net} has no routed lengths")
        lower = sum(nets[net].get(layer, 0.0) for layer in lower_layers)
        lengths["lower"] += lower
        lengths["upper"] += sum(nets[net].get(layer, 0.0) for layer in upper_layers)
        lengths["M1"] += nets[net].get("M1", 0.0)
        longest = max(longest, lower)

    delay = points[-1]["arrival"] - launch
    return {
        "type": check["type"],
        "group": check["path_group"],
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "start_instance": first["instance"],
        "end_instance": points[-1]["instance"],
        "start_clock": check.get("source_clock"),
        "end_clock": check.get("target_clock"),
        "slack": check["slack"] * PS,
        "delay": delay * PS,
        "wire": wire * PS,
        "cell": (delay - wire) * PS,
        "nets": len(path_nets),
        "m1": lengths["M1"],
        "lower": lengths["lower"],
        "upper": lengths["upper"],
        "longest_lower": longest,
    }


def load_paths(directory, check_name, count, nets, lower_layers, upper_layers, ends):
    listed = ends.get(check_name, [])
    if not listed:
        raise ReportError(f"no {check_name} endpoints in {directory / 'ends.tsv'}")
    checks = read_checks(directory / f"{check_name}_paths.json")
    if len(checks) != len(listed):
        raise ReportError(f"{check_name}: {len(checks)} reports for {len(listed)} endpoints")
    if len(listed) > count:
        raise ReportError(f"{check_name}: {len(listed)} endpoints, at most {count} asked for")

    paths = []
    for check, (rank, slack, _, endpoint) in zip(checks, listed):
        if check["endpoint"] != endpoint:
            raise ReportError(f"{check_name} rank {rank}: report ends at {check['endpoint']}, not {endpoint}")
        path = path_figures(check, nets, lower_layers, upper_layers)
        if abs(path["slack"] - slack) > 0.05:
            raise ReportError(f"{check_name} rank {rank}: report slack {path['slack']:.2f} ps, "
                              f"search slack {slack:.2f} ps")
        path["rank"] = rank
        path["class"] = classify(path)
        if path["class"] not in TITLES:
            raise ReportError(f"{check_name} rank {rank}: class {path['class']} has no row")
        paths.append(path)
    return paths


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

COLUMNS = ["rank", "class", "slack", "delay", "cell", "wire", "m1", "lower", "upper",
           "longest_lower", "nets", "type", "group", "startpoint", "endpoint"]


def write_paths(path, paths):
    with path.open("w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for entry in paths:
            row = []
            for column in COLUMNS:
                value = entry[column]
                row.append(f"{value:.2f}" if isinstance(value, float) else str(value))
            table.write("\t".join(row) + "\n")


def class_table(paths, title, lower_name, upper_name):
    lines = [title, ""]
    header = (f"{'class':<34} {'ends':>4} {'worst':>7} {'cell':>6} {'wire':>6} {'cell':>5} {'wire':>5} "
              f"{lower_name:>7} {upper_name:>7} {lower_name:>6}")
    units = (f"{'':<34} {'':>4} {'ps':>7} {'ps':>6} {'ps':>6} {'%':>5} {'%':>5} "
             f"{'um':>7} {'um':>7} {'%':>6}")
    lines += [header, units, "-" * len(header)]
    total = 0
    for key, name in CLASSES:
        members = [entry for entry in paths if entry["class"] == key]
        if not members:
            lines.append(f"{name:<34} {0:>4}")
            continue
        total += len(members)
        count = len(members)
        cell = sum(entry["cell"] for entry in members)
        wire = sum(entry["wire"] for entry in members)
        lower = sum(entry["lower"] for entry in members)
        upper = sum(entry["upper"] for entry in members)
        delay = cell + wire
        routed = lower + upper
        lines.append(
            f"{name:<34} {count:>4} {min(entry['slack'] for entry in members):>7.1f} "
            f"{cell / count:>6.1f} {wire / count:>6.1f} "
            f"{100 * cell / delay if delay else 0:>5.1f} {100 * wire / delay if delay else 0:>5.1f} "
            f"{lower / count:>7.1f} {upper / count:>7.1f} {100 * lower / routed if routed else 0:>6.1f}")
    if total != len(paths):
        raise ReportError(f"{title}: {total} of {len(paths)} paths in the class rows")
    lines.append("")
    return lines


def long_wire_table(paths, title, threshold, lower_name):
    lines = [title, ""]
    header = f"{'class':<34} {'paths':>5} {'worst':>7} {'longest':>8} {'net':>7}"
    units = f"{'':<34} {'':>5} {'ps':>7} {'um':>8} {'um':>7}"
    lines += [header, units, "-" * len(header)]
    for key, name in CLASSES:
        members = [entry for entry in paths if entry["class"] == key and entry["lower"] > threshold]
        if members:
            lines.append(f"{name:<34} {len(members):>5} {min(entry['slack'] for entry in members):>7.1f} "
                         f"{max(entry['lower'] for entry in members):>8.1f} "
                         f"{max(entry['longest_lower'] for entry in members):>7.1f}")
    if len(lines) == 5:
        lines.append(f"(no path with over {threshold:g} um on {lower_name})")
    lines.append("")
    return lines


def family(point):
    name = re.sub(r"\$_\w+", "", point.split("/")[0])
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^(u_[a-z_]+?)\d\.", r"\1*.", name)


def family_table(paths, title, count):
    pairs = {}
    for entry in paths:
        key = (entry["class"], family(entry["startpoint"]), family(entry["endpoint"]))
        pairs.setdefault(key, []).append(entry["slack"])
    ranked = sorted(pairs.items(), key=lambda item: (-len(item[1]), min(item[1])))
    lines = [title, ""]
    header = f"{'ends':>4} {'worst':>7}  {'class':<28} start -> end"
    lines += [header, f"{'':>4} {'ps':>7}", "-" * 96]
    for (key, start, end), slacks in ranked[:count]:
        lines.append(f"{len(slacks):>4} {min(slacks):>7.1f}  {TITLES[key]:<28} {start} -> {end}")
    if len(ranked) > count:
        rest = sum(len(slacks) for _, slacks in ranked[count:])
        lines.append(f"{rest:>4} {'':>7}  in {len(ranked) - count} other register pairs")
    lines.append("")
    return lines


def worst_list(paths, count):
    lines = [f"The {count} worst setup paths (in full in worst_setup.rpt):", ""]
    for entry in paths[:count]:
        lines.append(f"{entry['slack']:7.1f} ps  {TITLES[entry['class']]:<30}  "
                     f"{entry['startpoint']} -> {entry['endpoint']}")
        lines.append(f"{'':11}delay {entry['delay']:.1f} ps, wire {entry['wire']:.1f} ps, "
                     f"M2-M5 {entry['lower']:.1f} um, M6-M7 {entry['upper']:.1f} um")
    lines.append("")
    return lines


def other_list(paths, check_name):
    lines = []
    for entry in paths:
        if entry["class"] == "other":
            lines.append(f"{check_name} other: {entry['startpoint']} -> {entry['endpoint']}")
    return lines + ([""] if lines else [])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sort the worst paths of the layout tool by class.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the path report")
    parser.add_argument("--setup-count", type=int, default=100)
    parser.add_argument("--hold-count", type=int, default=50)
    parser.add_argument("--full-count", type=int, default=5)
    parser.add_argument("--long-wire", type=float, default=100.0, help="path length on the lower layers, um")
    parser.add_argument("--lower-layers", default="M2,M3,M4,M5")
    parser.add_argument("--upper-layers", default="M6,M7")
    parser.add_argument("--margin", type=float, help="least setup slack in ps of paths with long wires")
    args = parser.parse_args()

    lower_layers = args.lower_layers.split(",")
    upper_layers = args.upper_layers.split(",")
    lower_name = f"{lower_layers[0]}-{lower_layers[-1]}"
    upper_name = f"{upper_layers[0]}-{upper_layers[-1]}"

    try:
        nets = read_nets(args.dir / "nets.tsv")
        ends = read_ends(args.dir / "ends.tsv")
        setup = load_paths(args.dir, "setup", args.setup_count, nets, lower_layers, upper_layers, ends)
        hold = load_paths(args.dir, "hold", args.hold_count, nets, lower_layers, upper_layers, ends)
        sources = (args.dir / "sources.txt").read_text()

        lines = ["Worst paths by class, functional mode",
                 "Written by scripts/path_classes.py from the tables of flow/path_report.tcl", "",
                 sources.rstrip(), ""]
        lines.append("Delay is from the launching clock pin (or input port) to the endpoint. Wire delay sums")
        lines.append("the net arcs, and cell delay is the rest. Delays and lengths are means over each class.")
        lines.append("")
        lines += class_table(setup, f"Setup, SS corner, {len(setup)} worst endpoints", lower_name, upper_name)
        lines += class_table(hold, f"Hold, FF corner, {len(hold)} worst endpoints", lower_name, upper_name)
        lines += long_wire_table(setup, f"Setup paths with over {args.long_wire:g} um on {lower_name}",
                                 args.long_wire, lower_name)
        lines += long_wire_table(hold, f"Hold paths with over {args.long_wire:g} um on {lower_name}",
                                 args.long_wire, lower_name)
        lines += family_table(setup, "Setup endpoints by register pair", 12)
        lines += worst_list(setup, min(args.full_count, len(setup)))
        lines += other_list(setup, "setup") + other_list(hold, "hold")
    except (ReportError, OSError, KeyError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1

    write_paths(args.dir / "paths_setup.tsv", setup)
    write_paths(args.dir / "paths_hold.tsv", hold)
    (args.dir / "summary.txt").write_text("\n".join(lines).rstrip() + "\n")
    if args.margin is None:
        return 0

    # Setup margin on long wires. Ends beyond the report are not seen, so the
    # report's best slack must reach the margin too.
    long_paths = [path for path in setup if path["lower"] > args.long_wire]
    short_of = [path for path in long_paths if path["slack"] < args.margin]
    best = max(path["slack"] for path in setup)
    if short_of:
        worst = min(short_of, key=lambda path: path["slack"])
        print(f"FAIL  setup margin: {len(short_of)} of {len(long_paths)} paths with over {args.long_wire:g} um "
              f"on {lower_name} below {args.margin:g} ps, worst {worst['slack']:.1f} ps to {worst['endpoint']}")
        return 1
    if best < args.margin:
        print(f"FAIL  setup margin: the report ends at {best:.1f} ps, below {args.margin:g} ps, "
              f"so ends beyond it are not judged")
        return 1
    if not long_paths:
        worst = "no such path among them"
    else:
        worst = f"worst {min(path['slack'] for path in long_paths):.1f} ps"
    print(f"pass  setup margin: {len(long_paths)} paths with over {args.long_wire:g} um on {lower_name} "
          f"reach {args.margin:g} ps ({worst}), and the report's {len(setup)} ends reach up to {best:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
