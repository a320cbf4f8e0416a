#!/usr/bin/env python3
# ============================================================================
# spoil_spares.py    Bad spare-cell cases of the 2.1 base
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
TERM = re.compile(r"\( (\S+) (\S+) \)")
ROW_HEIGHT = 270


class Layout:
    def __init__(self, path):
        self.head = []
        self.middle = []
        self.tail = []
        self.components = {}
        self.nets = {}
        section = None
        part = self.head
        entry = ""
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None and re.match(r"^(COMPONENTS|NETS)\b", stripped):
                    section = stripped.split()[0]
                    part.append(line)
                elif section and stripped.startswith("END "):
                    section = None
                    part = self.middle if stripped == "END COMPONENTS" else self.tail
                    part.append(line)
                elif section:
                    entry += line
                    if stripped.endswith(";"):
                        name = entry.split()[1]
                        if section == "COMPONENTS":
                            self.components[name] = entry
                        else:
                            self.nets[name] = [entry, None]
                        entry = ""
                else:
                    part.append(line)
        self.pin_net = {}
        for name in self.nets:
            for term in self.terms(name):
                self.pin_net[term] = name

    # Terms of a net, parsed from its text until the net is edited
    def terms(self, net):
        entry, terms = self.nets[net]
        if terms is None:
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            terms = [tuple(found) for found in TERM.findall(head)]
        return terms

    def set_terms(self, net, terms):
        entry = self.nets[net][0]
        rest = re.split(r"\s(?=\+\s)", entry, maxsplit=1)
        tail = rest[1] if len(rest) > 1 else ";\n"
        text = f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " " + tail
        self.nets[net] = [text, list(terms)]
        for term in terms:
            self.pin_net[term] = net

    def add_net(self, net, terms):
        self.nets[net] = [f"    - {net} ;\n", []]
        self.set_terms(net, terms)

    def remove_net(self, net):
        for term in self.terms(net):
            if self.pin_net.get(term) == net:
                del self.pin_net[term]
        del self.nets[net]

    def disconnect(self, term):
        net = self.pin_net.pop(term, None)
        if net is not None:
            self.set_terms(net, [other for other in self.terms(net) if other != term])
        return net

    def connect(self, term, net):
        self.disconnect(term)
        self.set_terms(net, self.terms(net) + [term])

    def master(self, inst):
        return self.components[inst].split()[2]

    def location(self, inst):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", self.components[inst])
        return (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None

    def add_component(self, inst, master, x, y, orient="N"):
        self.components[inst] = f"    - {inst} {master} + PLACED ( {x} {y} ) {orient} ;\n"

    def remove_component(self, inst):
        for term in [term for term in self.pin_net if term[0] == inst]:
            self.disconnect(term)
        del self.components[inst]

    # Scan path around a flop: the net into its SI takes the loads of its QN
    def bypass(self, flop):
        into = self.pin_net[(flop, "SI")]
        out = self.pin_net[(flop, "QN")]
        loads = [term for term in self.terms(out) if term != (flop, "QN")]
        self.remove_net(out)
        self.set_terms(into, [term for term in self.terms(into) if term != (flop, "SI")] + loads)
        del self.pin_net[(flop, "SI")]

    # Scan path through a new flop placed after an existing one
    def splice(self, after, flop, net):
        out = self.pin_net[(after, "QN")]
        self.set_terms(out, [(flop, "QN") if term == (after, "QN") else term for term in self.terms(out)])
        self.add_net(net, [(after, "QN"), (flop, "SI")])

    def groups(self):
        found = {}
        for inst in self.components:
            match = SPARE_NAME.match(inst)
            if match:
                found.setdefault(match.group(1), {})[match.group(2)] = inst
        return found

    def centre(self, members):
        points = [self.location(inst) for inst in members.values() if self.location(inst)]
        return (sum(x for x, _, _ in points) / len(points), sum(y for _, y, _ in points) / len(points))

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.head[:-1])
            handle.write(f"COMPONENTS {len(self.components)} ;\n")
            handle.writelines(self.components.values())
            handle.writelines(self.middle[:-1])
            handle.write(f"NETS {len(self.nets)} ;\n")
            handle.writelines(entry for entry, _ in self.nets.values())
            handle.writelines(self.tail)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def drop(layout, groups, number, radius):
    centre_x, centre_y = layout.centre(groups[number])
    dropped = []
    for other, members in sorted(groups.items()):
        x, y = layout.centre(members)
        if abs(x - centre_x) + abs(y - centre_y) <= radius * 1000:
            if "flop" in members and (members["flop"], "SI") in layout.pin_net:
                layout.bypass(members["flop"])
            for inst in members.values():
                layout.remove_component(inst)
            if f"spare_g{other}_low" in layout.nets:
                layout.remove_net(f"spare_g{other}_low")
            dropped.append(other)
    return f"groups {' '.join(dropped)} within {radius:g} um of group {number} taken out"


def incomplete(layout, groups, number):
    layout.remove_component(groups[number]["nor1"])
    return f"{groups[number]['nor1']} taken out"


def tie(layout, groups, number):
    numbers = sorted(groups)
    other = numbers[(numbers.index(number) + 1) % len(numbers)]
    term = (groups[number]["nand0"], "B")
    layout.connect(term, f"spare_g{other}_low")
    return f"{' '.join(term)} moved onto spare_g{other}_low"


def output(layout, groups, number):
    terms = [(groups[number]["inv0"], "Y"), (groups[number]["inv1"], "Y")]
    for term in terms:
        layout.disconnect(term)
    layout.add_net(f"spare_g{number}_joined", terms)
    return f"outputs of inv0 and inv1 of group {number} joined on spare_g{number}_joined"


def clock(layout, groups, number):
    net = layout.pin_net[("PIN", "clk_l2")]
    layout.connect((groups[number]["flop"], "CLK"), net)
    return f"{groups[number]['flop']} CLK moved onto {net} of clk_l2"


def chain(layout, groups, number):
    layout.bypass(groups[number]["flop"])
    return f"{groups[number]['flop']} taken off its scan chain"


def enable(layout, groups, number):
    net = layout.disconnect((groups[number]["flop"], "SE"))
    return f"{groups[number]['flop']} SE taken off {net}"


# Every group copied one row up, each copy with its own tie net and its flop
# next on the scan path after the flop it was copied from
def area(layout, groups, factor):
    next_number = max(int(number) for number in groups) + 1
    copies = 0
    for round_number in range(1, factor):
        for number, members in sorted(groups.items()):
            copy = f"{next_number:02d}"
            next_number += 1
            names = {member: inst.replace(f"spare_g{number}_", f"spare_g{copy}_") for member, inst in members.items()}
            for member, inst in members.items():
                x, y, orient = layout.location(inst)
                layout.add_component(names[member], layout.master(inst), x, y + round_number * ROW_HEIGHT, orient)
            layout.add_net(f"spare_g{copy}_low", [(names[inst.split("_", 2)[2]], pin)
                                                   for inst, pin in layout.terms(f"spare_g{number}_low")])
            if "flop" in members:
                flop = members["flop"]
                for pin in ("CLK", "SE"):
                    layout.connect((names["flop"], pin), layout.pin_net[(flop, pin)])
                layout.splice(flop, names["flop"], f"spare_g{copy}_scan")
            copies += 1
    return f"{copies} copies of the {len(groups)} groups added, spare area times {factor}"


TOUCH = """
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach {name mark} [list $::env(SPARE_GATE) 0 $::env(SPARE_FLOP) 1] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setDoNotTouch $mark
}
write_db $::env(TARGET_DB)
"""


def touch(source, target, number, layout_tool):
    gate = f"spare_g{number}_nand0"
    flop = f"spare_g{number}_flop"
    if os.path.exists(target):
        os.remove(target)
    with tempfile.TemporaryDirectory(prefix="spoil_spares_") as work:
        script = os.path.join(work, "touch.tcl")
        with open(script, "w") as handle:
            handle.write(TOUCH)
        environment = dict(os.environ, SOURCE_DB=os.path.abspath(source), TARGET_DB=os.path.abspath(target),
                           SPARE_GATE=gate, SPARE_FLOP=flop)
        status = subprocess.run(shlex.split(layout_tool) + [script], env=environment).returncode
    if status != 0 or not os.path.isfile(target):
        sys.exit(f"spoil_spares.py: layout tool exit {status}, no {target}")
    return f"dont_touch taken off {gate} and put on {flop}"


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("source", help="DEF with spare groups, or its database for the touch fault")
parser.add_argument("target")
parser.add_argument("--fault", required=True,
                    choices=("drop", "incomplete", "tie", "output", "clock", "chain", "enable", "area", "touch"))
parser.add_argument("--group", help="two-digit group number; drop takes the group nearest the core centre")
parser.add_argument("--radius", type=float, default=40.0, help="Manhattan radius of the dropped groups, in um")
parser.add_argument("--factor", type=int, default=2, help="spare area multiple of the area fault")
parser.add_argument("--layout-tool", help="command that runs a Tcl script in the layout tool, for the touch fault")
arguments = parser.parse_args()

if arguments.fault == "touch":
    if not arguments.layout_tool or not arguments.group:
        sys.exit("spoil_spares.py: the touch fault needs --layout-tool and --group")
    print(f"spoil_spares.py: {touch(arguments.source, arguments.target, arguments.group, arguments.layout_tool)}")
    sys.exit(0)

layout = Layout(arguments.source)
groups = layout.groups()
if not groups:
    sys.exit(f"spoil_spares.py: no spare groups in {arguments.source}")
number = arguments.group
if number is None and arguments.fault == "drop":
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in layout.head if line.startswith("DIEAREA")))]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    number = min(groups, key=lambda other: sum(abs(a - b) for a, b in zip(layout.centre(groups[other]), middle)))
number = number or sorted(groups)[0]
if number not in groups:
    sys.exit(f"spoil_spares.py: no group {number} in {arguments.source}")

if arguments.fault == "drop":
    done = drop(layout, groups, number, arguments.radius)
elif arguments.fault == "area":
    done = area(layout, groups, arguments.factor)
else:
    faults = {"incomplete": incomplete, "tie": tie, "output": output, "clock": clock, "chain": chain, "enable": enable}
    done = faults[arguments.fault](layout, groups, number)
layout.write(arguments.target)
print(f"spoil_spares.py: {done}")
