#!/usr/bin/env python3
# ============================================================================
# reset_changes.py    Registers whose reset value the patch changes
# ============================================================================

import argparse
import glob
import gzip
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
X = "x"


# Output functions of every cell, in Python's bitwise operators, whose
# precedence (~, &, ^, |) is Liberty's (!, *, ^, +)
def read_libraries(lib_dir):
    functions = {}
    outputs = {}
    for path in sorted(glob.glob(f"{lib_dir}/*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            pins = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
            for (pin_start, pin), (pin_end, _) in zip(pins, pins[1:] + [(len(body), None)]):
                pin_body = body[pin_start:pin_end]
                direction = DIRECTION.search(pin_body)
                if direction and direction.group(1) == "output":
                    outputs.setdefault(cell, set()).add(pin)
                    function = FUNCTION.search(pin_body)
                    if function:
                        expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions[(cell, pin)] = expression
    if not functions:
        sys.exit(f"reset_changes: FAIL no cell functions in {lib_dir}")
    return functions, outputs


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}
        self.drivers = {}
        self.registers = {}
        text = open(path).read()
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = dict(CONNECTION.findall(body))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or master.startswith("fake"):
                    if pin in outputs.get(master, ()) or pin.startswith("rd_out"):
                        self.drivers[net] = (name, pin)
            if REGISTER.match(master) and "D" in pins:
                self.registers[name] = pins["D"]
        if not self.registers:
            sys.exit(f"reset_changes: FAIL no registers in {path}")


# Three-valued value of a net with the core-domain reset asserted: the reset
# register holds 1 and every other register, macro and port is unknown
class ResetValues:
    def __init__(self, netlist, functions, reset_register):
        self.netlist = netlist
        self.functions = functions
        self.reset_register = reset_register
        self.memo = {}
        if reset_register not in netlist.cells:
            sys.exit(f"reset_changes: FAIL no register {reset_register} in {netlist.path}")

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = X
        result = X
        if net in self.netlist.drivers:
            name, pin = self.netlist.drivers[net]
            master, pins = self.netlist.cells[name]
            if name == self.reset_register:
                result = 0 if pin == "QN" else 1
            elif REGISTER.match(master) or master.startswith(("fake", "ICG", "DHL", "DLL")):
                result = X
            else:
                expression = self.functions.get((master, pin))
                if expression is None:
                    sys.exit(f"reset_changes: FAIL no function for {master}/{pin}")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
                values = {other: self.value(pins.get(other, "1'b0")) for other in names}
                result = evaluate(expression, values)
        self.memo[net] = result
        return result


def evaluate(expression, values):
    unknown = [name for name, value in values.items() if value == X]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        assignment = dict(values)
        assignment.update(zip(unknown, choice))
        results.add(eval(expression, {}, assignment) & 1)
        if len(results) > 1:
            return X
    return results.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--reset-register", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="routed netlist of the base")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions, outputs = read_libraries(args.lib_dir)
    base = Netlist(args.base, outputs)
    patched = Netlist(args.patched, outputs)
    layout = Netlist(args.layout, outputs)
    if set(base.registers) != set(patched.registers):
        sys.exit("reset_changes: FAIL the patched netlist has other registers than the base")

    base_values = ResetValues(base, functions, args.reset_register)
    patched_values = ResetValues(patched, functions, args.reset_register)
    changed = []
    for name in sorted(base.registers):
        old = base_values.value(base.registers[name])
        new = patched_values.value(patched.registers[name])
        if old != new:
            if X in (old, new):
                sys.exit(f"reset_changes: FAIL {name} is reset in one netlist only ({old} against {new})")
            changed.append((name, old, new))
    if not changed:
        sys.exit("reset_changes: FAIL no register's reset value differs")

    # In the routed netlist, the gate in front of each changed register's D
    # and its input that holds the output at the reset value
    layout_values = ResetValues(layout, functions, args.reset_register)
    lines = []
    for name, old, new in changed:
        if name not in layout.registers:
            sys.exit(f"reset_changes: FAIL {name} is not in the routed netlist")
        data_net = layout.registers[name]
        if layout_values.value(data_net) != old:
            sys.exit(f"reset_changes: FAIL {name} reads {layout_values.value(data_net)} under reset in the routed netlist")
        driver, driver_pin = layout.drivers.get(data_net, (None, None))
        if driver is None:
            sys.exit(f"reset_changes: FAIL no driver of {data_net}")
        master, pins = layout.cells[driver]
        taps = [(pin, net, layout_values.value(net)) for pin, net in sorted(pins.items())
                if pin not in outputs.get(master, ()) and layout_values.value(net) != X]
        if len(taps) != 1 or len(pins) != 3:
            sys.exit(f"reset_changes: FAIL {driver} ({master}) in front of {name} is no two-input gate "
                     f"with one reset input")
        tap_pin, tap_net, tap_value = taps[0]
        lines.append(f"{name} {data_net} {driver} {tap_pin} {tap_net} {tap_value} {old} {new}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"reset_changes: {line}")
    print(f"reset_changes: {len(changed)} of {len(base.registers)} registers change their reset value")


if __name__ == "__main__":
    main()
