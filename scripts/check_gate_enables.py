#!/usr/bin/env python3
# =============================================================================
# check_gate_enables.py  Clock gates' test enables against scan_en
# =============================================================================
"""Usage: check_gate_enables.py NETLIST.v [PORT] [--expect COUNT]

Every clock gate's test enable must be driven from the scan enable port
(default scan_en), directly or through buffers and an even number of
inverters, so that every register gets its clock in scan shift. With
--expect, the netlist must hold exactly that many gates, so that a gate
lost in synthesis fails too. Exit 0 when every gate passes, 1 on a failed
gate or count, 2 when the netlist can't be read.
"""

import re
import sys

GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Unreadable(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise Unreadable(f"{len(modules)} modules in {path}, expected one flat module")
    _, body = modules[0]

    inputs = set()
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\b(.*)$", statement, re.S)
        if declared:
            if declared.group(1) == "input":
                names = re.sub(r"\[[^]]*\]", "", declared.group(2))
                inputs.update(name.strip() for name in names.split(",") if name.strip())
            continue
        if statement.startswith("assign"):
            instances.append(("assign", statement, {}))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body_text = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(body_text)}
        instances.append((cell, name, pins))
    return inputs, instances


def check(path, port, expect):
    inputs, instances = read_netlist(path)
    if port not in inputs:
        raise Unreadable(f"no input port {port} in {path}")

    drivers = {}
    for cell, name, pins in instances:
        if cell == "assign":
            target = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", name)
            if target:
                drivers[target.group(1)] = ("assign", target.group(2))
            continue
        if BUFFER_CELL.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", pins["A"])
        elif INVERTER_CELL.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("inverter", pins["A"])
        else:
            for pin, net in pins.items():
                if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN"):
                    drivers[net] = (cell, None)

    gates = [(name, pins) for cell, name, pins in instances if cell != "assign" and GATE_CELL.match(cell)]
    if not gates:
        raise Unreadable(f"no clock gate in {path}")

    faults = []
    for name, pins in gates:
        net = pins.get("SE")
        if net is None:
            faults.append(f"{name}: SE unconnected")
            continue
        seen = set()
        inverted = False
        while net != port and net in drivers and net not in seen:
            seen.add(net)
            kind, source = drivers[net]
            if source is None:
                break
            inverted ^= kind == "inverter"
            net = source
        if net != port:
            faults.append(f"{name}: SE on {pins['SE']}, not driven from {port}")
        elif inverted:
            faults.append(f"{name}: SE on {pins['SE']}, the complement of {port}")
    if expect is not None and len(gates) != expect:
        faults.append(f"{len(gates)} gates, expected {expect}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  gate test enables: {len(faults)} faults in {len(gates)} gates")
        return 1
    print(f"PASS  gate test enables: {len(gates)} of {len(gates)} gates on {port}")
    return 0


def main():
    arguments = sys.argv[1:]
    expect = None
    if "--expect" in arguments:
        at = arguments.index("--expect")
        try:
            expect = int(arguments[at + 1])
        except (IndexError, ValueError):
            print(__doc__.strip())
            return 2
        del arguments[at:at + 2]
    if len(arguments) not in (1, 2):
        print(__doc__.strip())
        return 2
    port = arguments[1] if len(arguments) == 2 else "scan_en"
    try:
        return check(arguments[0], port, expect)
    except Unreadable as error:
        print(f"FAIL  gate test enables: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
