#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views read together and against sign-off
# ============================================================================

import argparse
import bisect
import gzip
import mmap
import os
import re
import shlex
import subprocess
import sys

DESIGN = "oatmeal_stb"
CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "scan_shift")
GROUPS = (
    ("commit", ("commit",)),
    ("load", ("load",)),
    ("l1", ("l1_",)),
    ("l2", ("l2_",)),
    ("fwd", ("fwd",)),
    ("scan", ("scan_",)),
    ("resets", ("rst_",)),
    ("other", ("",)),
)
CHECKS = ("setup", "hold", "max_out", "min_out")

# A model may ask at most this much less of the top than the block's own
# sign-off timing needs, at any port and corner
OPTIMISM_PS = 5.0

# Pessimism beyond the port register window of the port budgets would take
# a port budget of the specification from the top
PESSIMISM_PS = 45.0

# The constraints derate cells and wires by 5%, the top's port drivers too
CLOCK_DERATE = 0.05
DRIVER = "BUFx2_ASAP7_75t_R"
DRIVER_LIBS = {"SS": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
               "FF": "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"}


class Failure(Exception):
    pass


def group_of(port):
    for name, prefixes in GROUPS:
        if any(port.startswith(prefix) for prefix in prefixes):
            return name
    return "other"


def bus_name(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def read_text(path, label):
    if not os.path.isfile(path):
        raise Failure(f"missing {label} {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path, "abstract")
    match = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no MACRO {DESIGN} section")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: no SIZE in MACRO {DESIGN}")
    pins = {}
    supplies = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        layers = re.findall(r"LAYER (\w+) ;", block)
        if not direction or not layers:
            raise Failure(f"{path}: pin {name} without direction or shape")
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        else:
            pins[name] = direction.group(1).lower()
    if not pins:
        raise Failure(f"{path}: MACRO {DESIGN} has no signal pins")
    return pins, supplies, (float(size.group(1)), float(size.group(2)))


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = read_text(path, "netlist")
    match = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no module {DESIGN}")
    listed = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    widths = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                   match.group(2), re.M):
        direction, high, low, names = declaration.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
                widths[name] = None
            else:
                high, low = int(high), int(low)
                widths[name] = (max(high, low), min(high, low))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
    missing = [name for name in listed if name not in widths]
    if missing:
        raise Failure(f"{path}: ports without a declaration: {missing[:5]}")
    return ports, widths


# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
            return tokens
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)


def parse_liberty(path):
    return parse_text(read_text(path, "Liberty model"), path)


def parse_text(text, path):
    tokens = liberty_tokens(text, path)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = unquote(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.children.append(child)
                else:
                    group.complex[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise Failure(f"{path}: unexpected {tokens[position]!r} after {name!r}")
        position += 1

    try:
        if tokens[0] != "library":
            raise Failure(f"{path}: no library group")
        library = Group("library", [])
        position = 1
        library.arguments = arguments()
        position += 1
        body(library)
    except IndexError:
        raise Failure(f"{path}: Liberty text ends inside a group")
    library.templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    return library


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_value(library, table, points):
    values = numbers(table.complex.get("values", []))
    if table.arguments[0] == "scalar":
        return values[0][0]
    templates = library.templates
    template = templates.get(table.arguments[0])
    if template is None:
        raise Failure(f"unknown table template {table.arguments[0]}")
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        source = table if key in table.complex else template
        axes.append(numbers(source.complex[key])[0] if key in source.complex else None)
    if variables[1] is None:
        return interpolate(axes[0], values[0], points.get(variables[0], 0.0))
    column = [interpolate(axes[1], row, points.get(variables[1], 0.0)) for row in values]
    return interpolate(axes[0], column, points.get(variables[0], 0.0))


def liberty_cell(path, name):
    """One cell of a kit library, read from its own text alone"""
    opener = gzip.open if path.endswith(".gz") else open
    if not os.path.isfile(path):
        raise Failure(f"missing kit library {path}")
    with opener(path, "rt") as handle:
        text = handle.read()
    first = re.search(r'\n\s*cell\s*\(', text)
    match = re.search(rf'\n\s*cell\s*\(\s*"?{name}"?\s*\)\s*\{{', text)
    if not first or not match:
        raise Failure(f"{path}: no cell {name}")
    header = text[:first.start()]
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    library = parse_text(header + text[match.start():position + 1] + "\n}\n", path)
    return library, library.find("cell")[0]


class Driver:
    """Delay and slew of the sign-off run's port driver into a pin load

    Sign-off counts only the part of the driver's delay that its load adds,
    the delay into no load being taken as part of the port's external delay.
    """

    def __init__(self, path):
        self.library, cell = liberty_cell(path, DRIVER)
        output = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"][0]
        self.timing = output.find("timing")[0]

    def tables(self, load):
        points = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        return {child.kind: table_value(self.library, child, points) for child in self.timing.children}

    def figures(self, load, edges=("rise", "fall"), early=False):
        loaded, empty = self.tables(load), self.tables(0.0)
        pick = min if early else max
        delay = pick(loaded[f"cell_{edge}"] - empty[f"cell_{edge}"] for edge in edges)
        slew = pick(loaded[f"{edge}_transition"] for edge in edges)
        return delay, slew


def read_liberty(path):
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if not cells:
        raise Failure(f"{path}: no cell {DESIGN}")
    cell = cells[0]
    widths = {}
    for kind in library.find("type"):
        attributes = kind.attributes
        try:
            widths[kind.arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                         int(attributes["bit_width"]))
        except KeyError:
            raise Failure(f"{path}: bus type {kind.arguments[0]} without its range")
    pins = {}
    arcs = {}
    capacitances = {}
    pin_groups = list(cell.find("pin"))
    bus_widths = {}
    for bus in cell.find("bus"):
        kind = widths.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise Failure(f"{path}: bus {bus.arguments[0]} of unknown type")
        bus_widths[bus.arguments[0]] = kind
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pin_groups.append(pin)
    for pin in pin_groups:
        for name in pin.arguments:
            direction = pin.attributes.get("direction")
            if direction is None:
                raise Failure(f"{path}: pin {name} without direction")
            pins[name] = direction
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin")
                tables = [child for child in timing.children
                          if child.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                if not tables:
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    check = "setup" if kind == "setup_rising" else "hold"
                elif kind == "rising_edge":
                    # Early times stand in the group with an sdf_cond
                    check = "min_out" if "sdf_cond" in timing.attributes else "max_out"
                else:
                    continue
                arcs.setdefault((name, related, check), []).extend(tables)
            # Early analysis loads a pin with the low end of its range
            total = float(pin.attributes.get("capacitance", 0.0))
            ranges = [float(pin.complex[key][index]) for key in ("rise_capacitance_range", "fall_capacitance_range")
                      if key in pin.complex for index in (0, 1)]
            capacitances[name] = (min(ranges), max(ranges)) if ranges else (total, total)
    if not pins:
        raise Failure(f"{path}: cell {DESIGN} has no pins")
    buses = {}
    for name in pins:
        base, index = bus_name(name)
        if index is not None:
            buses.setdefault(base, []).append(index)
    declared = dict(bus_widths)
    for base in buses:
        if base not in declared:
            if base not in widths:
                raise Failure(f"{path}: bus {base} has no type")
            declared[base] = widths[base]
    model = {"library": library, "arcs": arcs, "capacitances": capacitances}
    return pins, declared, model, library.attributes.get("time_unit")


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_sdc(path):
    text = read_text(path, "constraints").replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", text, re.M):
        clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3),
                                  "setup": 0.0, "hold": 0.0}
    if not clocks:
        raise Failure(f"{path}: no create_clock")
    for match in re.finditer(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", text, re.M):
        if match.group(3) in clocks:
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
    delays = {}
    for match in re.finditer(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                             r".*\[get_ports \{(\S+)\}\]$", text, re.M):
        kind, value, clock, bound, port = match.groups()
        delays[(port, bound)] = (clock, float(value))
    loads = {match.group(2): float(match.group(1))
             for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}
    max_delays = {}
    for match in re.finditer(r"^set_max_delay( -ignore_clock_latency)?\s+-from \[list (.*?)\]\s+(\S+)$",
                             text, re.M):
        for port in re.findall(r"\[get_ports \{(\S+)\}\]", match.group(2)):
            max_delays[port] = float(match.group(3))
    for match in re.finditer(r"^set_max_delay( -ignore_clock_latency)?\s+-from \[get_ports \{(\S+)\}\]\s+(\S+)$",
                             text, re.M):
        max_delays[match.group(2)] = float(match.group(3))
    cases = re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M)
    return {"clocks": clocks, "delays": delays, "loads": loads, "max_delays": max_delays, "cases": cases}


# ----------------------------------------------------------------------------
# Parasitics and stream
# ----------------------------------------------------------------------------

def check_spef(path):
    if not os.path.isfile(path):
        raise Failure(f"missing parasitics {path}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        head = data[:4096]
        design = re.search(rb'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not head.startswith(b"*SPEF") or not design or design.group(1).decode() != DESIGN:
            raise Failure(f"{path}: no SPEF header for {DESIGN}")
        nets = 0
        position = data.find(b"\n*D_NET ")
        while position >= 0:
            nets += 1
            position = data.find(b"\n*D_NET ", position + 8)
    if nets == 0:
        raise Failure(f"{path}: no *D_NET section")
    return nets


def check_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"missing stream {path}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        # HEADER record first, then the top structure's name in a STRNAME record
        if data[2:4] != b"\x00\x02":
            raise Failure(f"{path}: no GDS header record")
        name = DESIGN.encode()
        padded = name + (b"\x00" if len(name) % 2 else b"")
        record = (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded
        if data.find(record) < 0:
            raise Failure(f"{path}: no structure {DESIGN}")
        # Streams may be padded with zeros after the ENDLIB record
        if not bytes(data[-4096:]).rstrip(b"\x00").endswith(b"\x00\x04\x04"):
            raise Failure(f"{path}: stream does not end with ENDLIB")
    return os.path.getsize(path)


# ----------------------------------------------------------------------------
# Block timing: sign-off report or own run
# ----------------------------------------------------------------------------

# Clock arrivals of every register, and with PORT_SLACKS set the worst
# path of each port, timed in the layout tool on the given parasitics
BLOCK_TIMING = r"""
set process $::env(PROCESS)
foreach vt {L R SL} {
    foreach family {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                    SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
        read_liberty [file join $::env(LIB_DIR) asap7sc7p5t_[string map [list @ ${vt}VT_$process] $family]]
    }
}
read_liberty [file join $::env(LIB_DIR) fakeregfile_64x64.lib]
read_verilog $::env(NETLIST_FILE)
link_design oatmeal_stb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc ns {value} { format %.6f [expr {$value / 1000.0}] }
set out [open $::env(TIMING_FILE) w]

# Register clock pins, early and late
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        puts $out "arrival\t[get_name $clock]\t[get_full_name $pin]\t[ns [get_property $pin arrival_min_rise]]\t[ns [get_property $pin arrival_max_rise]]"
    }
}

# Worst path of each port and kind, with the port delays counted from the
# clock edge at the clock pin, since the layout tool's own treatment of a
# reference register differs from sign-off's
if {$::env(PORT_SLACKS)} {
    source $::env(PORT_DELAYS)
    foreach clock [all_clocks] {
        puts $out "reference\t[get_name $clock]\t-"
    }
    foreach port [all_inputs] {
        foreach {kind check} {max setup min hold} {
            foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 1] {
                puts $out "slack\t$kind\t$check\t0\t[ns [get_property $path slack]]\t[get_full_name [get_property $path endpoint]]\t[get_full_name $port]"
            }
        }
    }
    foreach port [all_outputs] {
        foreach {kind check} {max {output setup} min {output hold}} {
            foreach path [find_timing_paths -to $port -path_delay $kind -group_path_count 1] {
                puts $out "slack\t$kind\t$check\t1\t[ns [get_property $path slack]]\t[get_full_name $port]\t[get_full_name [get_property $path startpoint]]"
            }
        }
    }
}
puts $out "end"
close $out
"""


def kit_folder(arguments):
    return arguments.kit_lib or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "lib", "NLDM")


def run_block_timing(arguments, process, spef, port_slacks, sdc, netlist_ports):
    if not os.path.isfile(spef):
        raise Failure(f"missing parasitics {spef}")
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(arguments.work, "block_timing.tcl")
    with open(script, "w") as handle:
        handle.write(BLOCK_TIMING)
    stem = "own_timing" if port_slacks else "clock_arrivals"
    timing_file = os.path.join(arguments.work, f"{stem}_{process}.tsv")
    log_file = os.path.join(arguments.work, f"{stem}_{process}.log")
    if os.path.exists(timing_file):
        os.remove(timing_file)
    delays = os.path.join(arguments.work, "port_delays.tcl")
    if port_slacks:
        with open(delays, "w") as handle:
            for (port, bound), (clock, value) in sorted(sdc["delays"].items()):
                command = "set_input_delay" if netlist_ports[port] == "input" else "set_output_delay"
                handle.write(f"{command} {value:g} -clock [get_clocks {{{clock}}}] -{bound} [get_ports {{{port}}}]\n")
    environment = dict(os.environ, PROCESS=process, LIB_DIR=kit_folder(arguments), PORT_DELAYS=os.path.abspath(delays),
                       NETLIST_FILE=os.path.abspath(os.path.join(arguments.views, f"{DESIGN}.v")),
                       SPEF_FILE=os.path.abspath(spef), SDC_FILE=os.path.abspath(arguments.sdc),
                       SIGNOFF_MODE="func", TIMING_FILE=timing_file, PORT_SLACKS=str(int(port_slacks)))
    try:
        with open(log_file, "w") as log:
            status = subprocess.run(shlex.split(arguments.layout_tool) + [script], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"block timing at {process} did not end within 30 minutes, see {log_file}")
    if status != 0 or not os.path.isfile(timing_file):
        raise Failure(f"block timing at {process} ended with {status}, see {log_file}")
    return timing_file


def read_block_timing(path, arrivals_path=None):
    """Port slacks, reference registers and clock arrivals, in ps

    A sign-off run gives the slacks and names the reference registers, and
    the layout tool's run on the sign-off's own extraction gives the clock
    arrivals, which the sign-off run reports only midway.
    """
    if not os.path.isfile(path):
        raise Failure(f"missing block timing {path}")
    slacks = {}
    references = {}
    arrivals = {}
    for source in (path, arrivals_path or path):
        ended = False
        with open(source) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "slack" and source == path:
                    if len(words) != 7:
                        raise Failure(f"{path}: unparsed slack line {line.strip()!r}")
                    kind, check, output, value, endpoint, startpoint = words[1:]
                    port = endpoint if output == "1" else startpoint
                    slack = float(value) * 1000.0
                    key = (port, kind)
                    if key not in slacks or slack < slacks[key][0]:
                        slacks[key] = (slack, check, endpoint)
                elif words[0] == "reference" and source == path:
                    references[words[1]] = words[2]
                elif words[0] == "arrival":
                    arrivals[words[2]] = (words[1], float(words[3]) * 1000.0, float(words[4]) * 1000.0)
                elif words[0] == "end":
                    ended = True
        if not ended:
            raise Failure(f"{source}: block timing ends early")
    if not slacks or not references:
        raise Failure(f"{path}: no port slacks or no reference registers")
    # An own run counts port delays from the clock edge at the clock pin
    arrivals["-"] = (None, 0.0, 0.0)
    missing = sorted(pin for pin in references.values() if pin not in arrivals)
    if missing:
        raise Failure(f"no clock arrival at the reference register {missing[0]}")
    return slacks, references, arrivals


def block_figures(port, direction, sdc, timing):
    """Constraints at a port that the block's own timing implies, in ps

    The port budgets count from the reference register's clock arrival,
    the early one in a hold check and the late one in a setup check, on
    the launch side as on the capture side.
    """
    slacks, references, arrivals = timing
    clocks = sdc["clocks"]
    figures = {}
    if port in sdc["max_delays"] and (port, "max") not in sdc["delays"]:
        # Bounded pins time against a delay of their own, with neither clock
        # latency nor uncertainty, so the capture register's early arrival
        # is taken back in
        found = slacks.get((port, "max"))
        if found:
            slack, check, endpoint = found
            clock_pin = endpoint.rsplit("/", 1)[0] + "/CLK"
            if clock_pin not in arrivals:
                raise Failure(f"no clock arrival at {clock_pin} for {port}")
            clock, early, _ = arrivals[clock_pin]
            figures["setup"] = (clocks[clock]["port"], sdc["max_delays"][port] - slack - early)
        return figures
    for kind in ("max", "min"):
        if (port, kind) not in sdc["delays"] or (port, kind) not in slacks:
            continue
        clock, delay = sdc["delays"][(port, kind)]
        slack = slacks[(port, kind)][0]
        period = clocks[clock]["period"]
        _, early, late = arrivals[references[clock]]
        clock_port = clocks[clock]["port"]
        if direction == "input" and kind == "max":
            figures["setup"] = (clock_port, period - clocks[clock]["setup"] - delay - late - slack)
        elif direction == "input":
            figures["hold"] = (clock_port, early + delay - clocks[clock]["hold"] - slack)
        elif kind == "max":
            figures["max_out"] = (clock_port, period + late - clocks[clock]["setup"] - delay - slack)
        else:
            figures["min_out"] = (clock_port, slack + early + clocks[clock]["hold"] - delay)
    return figures


def model_figure(model, tables, check, port, clock_port, loads, driver):
    """A model arc as the sign-off run would see it, with its port driver

    The model was written without the driver, which at sign-off adds its
    delay and slew on the clock port and on every input, derated as the
    side of the check it stands on. The model's own arcs carry the block's
    derate and are read as they stand, as by a top that exempts the block
    from its cell derate. A top that derates them again reads every
    clock-to-output arc more pessimistic and no constraint less.
    """
    capacitances = model["capacitances"]
    late, early = 1 + CLOCK_DERATE, 1 - CLOCK_DERATE
    clock_early = check in ("setup", "min_out")
    clock_delay, clock_slew = driver.figures(capacitances[clock_port][0 if clock_early else 1], ("rise",),
                                             early=clock_early)
    clock_delay *= early if clock_early else late
    if check in ("setup", "hold"):
        data_early = check == "hold"
        data_delay, data_slew = driver.figures(capacitances[port][0 if data_early else 1], early=data_early)
        data_delay *= early if data_early else late
        value = model_value(model, tables, check, {"related_pin_transition": clock_slew,
                                                   "constrained_pin_transition": data_slew})
        if check == "setup":
            return value + data_delay - clock_delay
        return value + clock_delay - data_delay
    # The load axis starts at the pin's own wire, which the top sees
    # through the pin capacitance, so the port's load adds to it
    load = capacitances[port][0 if clock_early else 1] + loads.get(port, 0.0)
    value = model_value(model, tables, check, {"input_net_transition": clock_slew,
                                               "total_output_net_capacitance": load})
    return value + clock_delay


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def model_value(model, tables, check, points):
    values = [table_value(model["library"], table, points) for table in tables]
    return min(values) if check == "min_out" else max(values)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, message):
        print(f"{'pass' if passed else 'FAIL'}  {name:<26} {message}")
        self.failed += 0 if passed else 1


def compare_pins(report, lef_pins, netlist_ports, netlist_widths, libraries):
    views = [("LEF", lef_pins), ("netlist", netlist_ports)] + \
            [(f"{corner} Liberty", library[0]) for corner, library in libraries.items()]
    reference_name, reference = views[1]
    for name, pins in views:
        if name == reference_name:
            continue
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        report.check(f"pins:names:{name}", not missing and not extra,
                     f"{len(pins)} pins against {len(reference)} netlist ports"
                     + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))
        turned = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
        report.check(f"pins:directions:{name}", not turned,
                     "every direction agrees" if not turned else
                     f"{len(turned)} differ, first {turned[0]} {pins[turned[0]]} against {reference[turned[0]]}")

    # Bus widths and ranges
    buses = {name: width for name, width in netlist_widths.items() if width is not None}
    lef_buses = {}
    for pin in lef_pins:
        base, index = bus_name(pin)
        if index is not None:
            lef_buses.setdefault(base, []).append(index)
    wrong = []
    for base, (high, low) in buses.items():
        indices = sorted(lef_buses.get(base, []))
        if indices != list(range(low, high + 1)):
            wrong.append(f"LEF {base}")
        for corner, library in libraries.items():
            declared = library[1].get(base)
            if declared is None or (max(declared[:2]), min(declared[:2]), declared[2]) != (high, low, high - low + 1):
                wrong.append(f"{corner} {base}")
    for base in set(lef_buses) - set(buses):
        wrong.append(f"LEF {base}")
    report.check("pins:buses", not wrong,
                 f"{len(buses)} buses, widths and ranges agree" if not wrong else f"disagree: {wrong[:6]}")


def compare_timing(arguments, sdc, libraries, netlist_ports):
    rows = []
    details = []
    for corner, process in CORNERS:
        if arguments.signoff:
            path = os.path.join(arguments.signoff, "timing", "func", process, "sta.tsv")
            spef = os.path.join(arguments.signoff, "parasitics", f"{process}.spef")
            timing = read_block_timing(path, run_block_timing(arguments, process, spef, False, sdc, netlist_ports))
        else:
            spef = os.path.join(arguments.views, f"{DESIGN}.spef")
            timing = read_block_timing(run_block_timing(arguments, process, spef, True, sdc, netlist_ports))
        model, unit = libraries[corner][2:]
        if unit != "1ps":
            raise Failure(f"{corner} Liberty: time unit {unit}, not 1ps")
        driver = Driver(os.path.join(kit_folder(arguments), DRIVER_LIBS[process]))
        for group, _ in GROUPS:
            ports = sorted(port for port in netlist_ports if group_of(port) == group)
            for check in CHECKS:
                compared = []
                model_only = []
                unmodelled = []
                for port in ports:
                    direction = netlist_ports[port]
                    if (direction == "input") != (check in ("setup", "hold")):
                        continue
                    figures = block_figures(port, direction, sdc, timing)
                    arcs = {related: tables for (name, related, kind), tables in model["arcs"].items()
                            if name == port and kind == check}
                    if check in figures:
                        clock_port, block = figures[check]
                        if clock_port in arcs:
                            value = model_figure(model, arcs[clock_port], check, port, clock_port,
                                                 sdc["loads"], driver)
                            # Pessimism is where the model asks more of the
                            # top than the block needs
                            pessimism = block - value if check == "min_out" else value - block
                            compared.append((port, value, block, pessimism))
                        else:
                            unmodelled.append(port)
                    elif arcs:
                        model_only.append(port)
                if not compared and not unmodelled and not model_only:
                    continue
                row = {"corner": process, "group": group, "check": check, "ports": len(compared),
                       "model_only": model_only, "unmodelled": unmodelled}
                if compared:
                    row.update(optimistic=min(compared, key=lambda item: item[3]),
                               pessimistic=max(compared, key=lambda item: item[3]),
                               outside=[item for item in compared if not -OPTIMISM_PS <= item[3] <= PESSIMISM_PS])
                rows.append(row)
                details += [(process, group, check, port, value, block) for port, value, block, _ in compared]
    return rows, details


def print_timing(report, rows, source, untimed, held):
    print()
    print(f"Liberty views against {source}, func mode, in ps. Setup and hold")
    print("are the constraints at an input against its clock pin, max and min the clock to")
    print("output delays at the port's load, each with the sign-off port driver added.")
    print("Pessimism is the difference, model against block, in the direction that asks")
    print(f"more of the top. It must lie within -{OPTIMISM_PS:g} and +{PESSIMISM_PS:g} ps at every port.")
    print()
    print(f"{'corner':<6} {'group':<7} {'check':<8} {'ports':>5} {'least':>7}  {'at port':<20} "
          f"{'most':>7}  {'at port':<20} {'model only':>10}")
    for row in rows:
        if row["ports"]:
            least, most = row["optimistic"], row["pessimistic"]
            print(f"{row['corner']:<6} {row['group']:<7} {row['check']:<8} {row['ports']:>5} {least[3]:>+7.1f}  "
                  f"{least[0]:<20} {most[3]:>+7.1f}  {most[0]:<20} {len(row['model_only']):>10}")
        else:
            print(f"{row['corner']:<6} {row['group']:<7} {row['check']:<8} {0:>5} {'':>7}  {'':<20} "
                  f"{'':>7}  {'':<20} {len(row['model_only']):>10}")
    print()
    for row in rows:
        name = f"timing:{row['group']}:{row['check']}:{row['corner']}"
        if row["unmodelled"]:
            report.check(name, False, f"{len(row['unmodelled'])} ports timed by the block have no model arc, "
                                      f"first {row['unmodelled'][0]}")
        elif row["ports"]:
            outside = row["outside"]
            least, most = row["optimistic"], row["pessimistic"]
            message = (f"{row['ports']} ports, pessimism {least[3]:+.1f} ({least[0]}) to {most[3]:+.1f} ps"
                       if not outside else
                       f"{len(outside)} of {row['ports']} ports outside the limits, first {outside[0][0]} "
                       f"at {outside[0][3]:+.1f} ps of pessimism")
            report.check(name, not outside, message)
        else:
            print(f"note  {name:<26} model arcs only, at {', '.join(row['model_only'][:3])}: "
                  "the block's own timing has no path there")
    for group, ports in sorted(untimed.items()):
        print(f"note  timing:{group:<19} no setup, hold or output arcs at {', '.join(ports)}, "
              "which are clock pins and carry only tree and pulse width arcs")
    for row in rows:
        if row["ports"] and row["model_only"]:
            ports = row["model_only"]
            reason = ("which the func constraints hold constant" if set(ports) <= held
                      else "where the block's own timing has no path")
            print(f"note  timing:{row['group']}:{row['check']}:{row['corner']} has model arcs at "
                  f"{', '.join(ports[:3])}, {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of one database")
    parser.add_argument("--signoff", help="output folder of a sign-off slack run of the same layout")
    parser.add_argument("--layout-tool", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--kit-lib", help="library folder of an updated kit, for the own timing run")
    parser.add_argument("--sdc", default="constraints/oatmeal_stb.sdc", help="constraints for the own timing run")
    parser.add_argument("--lef", help="abstract to read in place of the views' own")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="timing model to read in place of the views' own at a corner (slow or fast)")
    parser.add_argument("--work", default="build/check_views")
    arguments = parser.parse_args()

    views = arguments.views
    report = Report()
    try:
        lef_pins, supplies, size = read_lef(arguments.lef or os.path.join(views, f"{DESIGN}.lef"))
        netlist_ports, netlist_widths = read_netlist(os.path.join(views, f"{DESIGN}.v"))
        constraints = {mode: read_sdc(os.path.join(views, f"{DESIGN}_{mode}.sdc")) for mode in MODES}
        models = {corner: os.path.join(views, f"{DESIGN}_{corner}.lib") for corner, _ in CORNERS}
        for item in arguments.liberty:
            corner, _, path = item.partition("=")
            if corner not in models or not path:
                raise Failure(f"--liberty {item}: give slow=FILE or fast=FILE")
            models[corner] = path
        libraries = {corner: read_liberty(path) for corner, path in models.items()}
        nets = check_spef(os.path.join(views, f"{DESIGN}.spef"))
        stream = check_gds(os.path.join(views, f"{DESIGN}.gds"))
        if arguments.signoff and not os.path.isdir(os.path.join(arguments.signoff, "timing", "func")):
            raise Failure(f"{arguments.signoff}: no timing/func folder")

        print(f"views     {views}")
        print(f"abstract  {size[0]:g} x {size[1]:g} um, {len(lef_pins)} signal pins, supplies {sorted(supplies)}")
        print(f"netlist   {len(netlist_ports)} port bits")
        print(f"SPEF      {nets} nets, stream {stream / 1e6:.1f} MB")
        print()

        # Views against each other
        compare_pins(report, lef_pins, netlist_ports, netlist_widths, libraries)
        report.check("supplies", sorted(supplies.items()) == [("VDD", "POWER"), ("VSS", "GROUND")],
                     f"abstract supplies {sorted(supplies.items())}")
        for mode in MODES:
            clocks = constraints[mode]["clocks"]
            unknown = sorted({port for port, _ in constraints[mode]["delays"]} - set(netlist_ports))
            periods = ", ".join(f"{name} {clock['period']:g} ps" for name, clock in clocks.items())
            cases = {port: value for value, port in constraints[mode]["cases"]}
            report.check(f"sdc:{mode}", set(clocks) == {"clk_core", "clk_l2"} and not unknown,
                         f"clocks {periods}, scan_en {cases.get('scan_en', 'free')}"
                         + (f", unknown ports {unknown[:3]}" if unknown else ""))

        # Models against the block's own timing
        source = f"sign-off run {arguments.signoff}" if arguments.signoff else "an own timing run"
        rows, details = compare_timing(arguments, constraints["func"], libraries, netlist_ports)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "port_constraints.tsv"), "w") as handle:
        handle.write("corner\tgroup\tcheck\tport\tmodel_ps\tblock_ps\n")
        for process, group, check, port, model, block in details:
            handle.write(f"{process}\t{group}\t{check}\t{port}\t{model:.2f}\t{block:.2f}\n")
    seen = {row["group"] for row in rows}
    untimed = {}
    for port in netlist_ports:
        if group_of(port) not in seen:
            untimed.setdefault(group_of(port), []).append(port)
    unexpected = sorted(port for ports in untimed.values() for port in ports if port not in ("clk_core", "clk_l2"))
    print_timing(report, rows, source, untimed, {port for _, port in constraints["func"]["cases"]})
    report.check("timing:untimed", not unexpected,
                 "only the clock pins lack port arcs" if not unexpected else f"no arcs at {unexpected[:4]}")
    print()
    print(f"{'PASSED' if not report.failed else 'FAILED'}  {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
