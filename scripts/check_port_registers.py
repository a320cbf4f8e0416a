#!/usr/bin/env python3
# ============================================================================
# check_port_registers.py    Input pins straight into their first flops
# ============================================================================

import argparse
import fnmatch
import re
import sys

# Cells that pass a value on unchanged or inverted
PASSING = ("BUF", "INV", "CKINV", "HB")
FLOPS = ("DFF", "SDF", "ASYNC")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}

PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"check_port_registers: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    ports = []
    loads = {}
    outputs = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "output", "assign", "//")):
            continue
        port = PORT.match(statement + ";")
        if port:
            high, low, name = port.groups()
            if high is None:
                ports.append(name)
            else:
                ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:80]!r}")
        cell, name, body = instance.groups()
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                outputs.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not ports or not cells:
        fail(f"{path} has no input ports or no cells")
    return ports, loads, outputs, cells


def main():
    parser = argparse.ArgumentParser(description="Every listed input pin reaches only flop D pins, "
                                                 "through buffers and inverters at most.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="port name patterns")
    arguments = parser.parse_args()

    ports, loads, outputs, cells = read_netlist(arguments.netlist)
    chosen = [port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ports)]
    if not chosen:
        fail(f"no input port matches {arguments.ports}")

    failures = []
    registers = 0
    for port in chosen:
        pending = [port]
        seen = set()
        reached = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                cell = cells[instance]
                if cell.startswith(FLOPS) and pin == "D":
                    reached += 1
                elif cell.startswith(PASSING):
                    pending.extend(outputs.get(instance, []))
                else:
                    failures.append(f"{port} reaches {cell} {instance} pin {pin}")
        registers += reached
    for failure in failures[:10]:
        print(f"FAIL  {failure}")
    if failures:
        fail(f"{len(failures)} loads of {len(chosen)} input pins are not flop D pins")
    print(f"pass  {len(chosen)} input pins reach {registers} flop D pins through buffers and inverters alone")
    print("check_port_registers: PASS")


if __name__ == "__main__":
    main()
