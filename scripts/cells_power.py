#!/usr/bin/env python3
# =============================================================================
# cells_power.py  Power of the standard cells of one level
# =============================================================================

import argparse
import collections
import csv
import json
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

# Macros that each level must show, and that are left out of the cells
LEVEL_MACROS = {
    "slice": {"fakeram7_128x64": 6},
    "top": {"ptw_slice": 4, "fakeram7_64x256": 2, "fakeram7_128x64": 1},
}

# C0's register files stand where the 128x64 SRAMs stood, and count as them
ARRAY_ALIASES = {"fakeregfile_128x64": "fakeram7_128x64"}

KINDS = ["flops", "clock gates", "clock tree", "hold buffers", "other buffers", "combinational",
         "spare cells", "fillers"]

FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Flow naming: hold repair names its buffers hold<N> (as scripts/hold_buffers.tcl
# finds them), the clock tree builder clkbuf_* and clkload*, the ECO spares spare_<N>_*
HOLD_NAME = re.compile(r"^hold[0-9]+$")
TREE_NAME = re.compile(r"^(clkbuf|clkload)")
SPARE_NAME = re.compile(r"^spare_[0-9]+_")

# Synthesis names a flop after its register and the kind of flop it mapped,
# and the kind holds an E where the register has an enable ($_SDFFE_PP0P_).
ENABLE_NAME = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_[A-Z0-9]*_$")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# The timer adds an instance's parts in single precision, so its total can
# differ from their sum by about 1e-7 of itself.
ABS_TOLERANCE = 1e-15
REL_TOLERANCE = 1e-6


class InputError(Exception):
    pass


# =============================================================================
# Per-instance report
# =============================================================================
def figure(text, path, line, column):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: {column} '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: {column} '{text}' is not a finite number")
    if value < 0:
        raise InputError(f"{path}:{line}: {column} {text} is negative")
    return value


def read_instances(path):
    try:
        with open(path, newline="") as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path}: empty file, no header")
    header = lines[0].split("\t")
    if header != HEADER:
        raise InputError(f"{path}:1: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")

    rows = {}
    for number, text in enumerate(lines[1:], 2):
        if not text.strip():
            raise InputError(f"{path}:{number}: blank line")
        fields = text.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise InputError(f"{path}:{number}: empty instance or cell name")
        if name in rows:
            raise InputError(f"{path}:{number}: instance {name} appears twice")
        values = [figure(fields[column], path, number, HEADER[column]) for column in range(2, 6)]
        internal, switching, leakage, total = values
        parts = internal + switching + leakage
        if abs(total - parts) > ABS_TOLERANCE + REL_TOLERANCE * max(total, parts):
            raise InputError(f"{path}:{number}: total {total:.6g} W is not internal + switching + leakage ({parts:.6g} W)")
        rows[name] = (cell, values)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def check_macros(rows, level, path):
    cells = (ARRAY_ALIASES.get(cell, cell) for cell, _ in rows.values())
    found = collections.Counter(cell for cell in cells if cell in LEVEL_MACROS["top"])
    expected = LEVEL_MACROS[level]
    if found != collections.Counter(expected):
        seen = ", ".join(f"{count} {cell}" for cell, count in sorted(found.items())) or "none"
        wanted = ", ".join(f"{count} {cell}" for cell, count in sorted(expected.items()))
        raise InputError(f"{path}: macros of the {level} are {seen}, expected {wanted}")


def is_macro(cell):
    return cell.startswith(("fakeram7_", "fakeregfile_")) or cell == "ptw_slice"


# =============================================================================
# Netlist
# =============================================================================
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise InputError(f"{path}: no endmodule, the netlist ends early")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, expected one flat module")

    ports = set()
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(plain(word) for word in words[1:] if not word.startswith("["))
            continue
        if words[0] in ("module", "wire", "assign", "endmodule", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path}: no instance found")
    return ports, instances


def split_pins(pins):
    inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    outputs = {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS}
    return inputs, outputs


class Netlist:
    def __init__(self, path, clocks):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in split_pins(pins)[0].items():
                self.sinks[net].append((name, pin))
        self.clocks = [clock for clock in clocks if clock in self.ports]
        if not self.clocks:
            raise InputError(f"{path}: none of the clock ports {', '.join(clocks)} is a port")
        self.trace()

    # Walks the clock from each port through buffers, inverters and clock
    # gates, and notes for each clock pin reached the gate it sits behind.
    def trace(self):
        self.tree = set()
        self.gate_of = {}
        self.clock_pins = collections.Counter()
        queue = collections.deque((net, None) for net in self.clocks)
        seen = set(self.clocks)
        while queue:
            net, gate = queue.popleft()
            for name, pin in self.sinks.get(net, []):
                cell, pins = self.instances[name]
                follow = None
                if BUFFER.match(cell) and pin == "A":
                    self.tree.add(name)
                    follow = (pins.get("Y"), gate)
                elif GATE.match(cell) and pin == "CLK":
                    follow = (pins.get("GCLK"), name)
                elif pin.upper() in ("CLK", "CK"):
                    self.gate_of[name] = gate
                    self.clock_pins[gate] += 1
                if follow and follow[0] and follow[0] not in seen:
                    seen.add(follow[0])
                    queue.append(follow)
        if not self.tree:
            raise InputError(f"{self.path}: no clock buffer found behind {', '.join(self.clocks)}")

    def output_net(self, name):
        _, pins = self.instances.get(name, (None, {}))
        outputs = split_pins(pins)[1]
        return ",".join(outputs[pin] for pin in sorted(outputs)) or "-"


# =============================================================================
# Breakdown
# =============================================================================
def kind_of(name, cell, netlist):
    if FILLER.match(cell):
        return "fillers"
    if SPARE_NAME.match(name):
        return "spare cells"
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if BUFFER.match(cell):
        if HOLD_NAME.match(name):
            return "hold buffers"
        in_tree = name in netlist.tree if netlist else TREE_NAME.match(name)
        if in_tree:
            return "clock tree"
        return "other buffers"
    return "combinational"


def unit_of(name, depth, wrappers):
    scopes = name.split(".")[:-1]
    if ".".join(scopes) in wrappers:
        scopes = scopes[:-1]
    if not scopes:
        return "(top module)"
    return re.sub(r"\[[0-9]+\]", "[*]", ".".join(scopes[:depth]))


# Scopes that only wrap a clock gate or a macro count with their parent
def wrapper_scopes(rows):
    return {name.rsplit(".", 1)[0] for name, (cell, _) in rows.items()
            if "." in name and (GATE.match(cell) or is_macro(cell))}


def empty():
    return {"count": 0, **{f"{part}_mw": 0.0 for part in PARTS}}


def add(group, values):
    group["count"] += 1
    for part, value in zip(PARTS, values):
        group[f"{part}_mw"] += value * 1e3


def analyse(rows, level, netlist, depth, largest):
    cells = empty()
    macros = collections.defaultdict(empty)
    kinds = {kind: empty() for kind in KINDS}
    vts = collections.defaultdict(empty)
    units = collections.defaultdict(lambda: {"flops": empty(), "other": empty(), "gated_flops": 0,
                                             "ungated_flops": 0, "ungated_enable": 0,
                                             "ungated_enable_mw": 0.0})
    switching = []
    missing = []
    wrappers = wrapper_scopes(rows)
    for name, (cell, values) in rows.items():
        if is_macro(cell):
            add(macros[cell], values)
            continue
        kind = kind_of(name, cell, netlist)
        add(cells, values)
        add(kinds[kind], values)
        if kind == "fillers":
            continue
        if netlist and name not in netlist.instances:
            missing.append(name)
        vt = VT.search(cell)
        add(vts[vt.group(1) if vt else "other"], values)
        unit = units[unit_of(name, depth, wrappers)]
        add(unit["flops" if kind == "flops" else "other"], values)
        if kind == "flops" and netlist:
            if netlist.gate_of.get(name):
                unit["gated_flops"] += 1
            elif name in netlist.gate_of:
                unit["ungated_flops"] += 1
                if ENABLE_NAME.search(name):
                    unit["ungated_enable"] += 1
                    unit["ungated_enable_mw"] += values[3] * 1e3
        switching.append((values[1], name, cell, kind))
    if missing:
        raise InputError(f"{netlist.path}: {len(missing)} instances of the report are not in the netlist, "
                         f"such as {missing[0]}; the netlist is not the one the power was measured on")

    switching.sort(reverse=True)
    data = [entry for entry in switching if entry[3] not in ("clock tree", "clock gates")]

    def listed(entries):
        return [{"instance": name, "cell": cell, "net": netlist.output_net(name) if netlist else "-",
                 "switching_mw": watts * 1e3} for watts, name, cell, _ in entries[:largest]]

    result = {"level": level, "cells": cells, "macros": dict(macros), "kinds": kinds,
              "vt": dict(sorted(vts.items())), "units": dict(sorted(units.items())),
              "switching": listed(switching), "switching_off_tree": listed(data),
              "tree_from": "netlist" if netlist else "names"}
    if netlist:
        result["clock_pins"] = {"ungated": netlist.clock_pins.get(None, 0),
                                "gated": sum(count for gate, count in netlist.clock_pins.items() if gate)}
    return result


def check_report(result, path):
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
        signoff = {key: float(figures[key]) for key in
                   ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw")}
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})")
    cells = signoff["power_mw"] - signoff["macro_power_mw"] - signoff["pad_power_mw"]
    if abs(cells - result["cells"]["total_mw"]) > 1e-4:
        raise InputError(f"{path}: cells' power {cells:.4f} mW by the run's figures, "
                         f"{result['cells']['total_mw']:.4f} mW in the instances")
    result["signoff"] = signoff


# =============================================================================
# Output
# =============================================================================
def line(label, group, width=24):
    return (f"{label:<{width}} {group['count']:>7}  " +
            "  ".join(f"{group[f'{part}_mw']:>9.4f}" for part in PARTS))


def print_result(result, out=sys.stdout):
    head = f"{'':<24} {'count':>7}  " + "  ".join(f"{part + ' mW':>9}" for part in ("int", "switch", "leak", "total"))
    print(f"Cells' power of the {result['level']} (mW)", file=out)
    print(head, file=out)
    print(line("cells", result["cells"]), file=out)
    for cell, group in sorted(result["macros"].items()):
        print(line(f"excluded {cell}", group), file=out)
    if "signoff" in result:
        signoff = result["signoff"]
        print(f"sign-off figures: power {signoff['power_mw']:.4f}, macros {signoff['macro_power_mw']:.4f}, "
              f"clock {signoff['clock_power_mw']:.4f}, sequential {signoff['sequential_power_mw']:.4f}, "
              f"combinational {signoff['combinational_power_mw']:.4f}", file=out)

    print(f"\nBy kind (clock tree from the {result['tree_from']})", file=out)
    print(head, file=out)
    for kind, group in result["kinds"].items():
        print(line(kind, group), file=out)
    if "clock_pins" in result:
        pins = result["clock_pins"]
        print(f"clock pins: {pins['ungated']} on the ungated clock, {pins['gated']} behind clock gates", file=out)

    print("\nBy Vt flavour", file=out)
    print(head, file=out)
    for vt, group in result["vt"].items():
        print(line(vt, group), file=out)

    print("\nBy unit (flops; ungated flops with an enable; other cells)", file=out)
    print(f"{'':<32} {'flops':>6} {'gated':>6} {'ungated':>7} {'enable':>6} {'flops mW':>9} "
          f"{'enable mW':>9} {'cells':>6} {'other mW':>9}", file=out)
    traced = result["tree_from"] == "netlist"
    for unit, group in result["units"].items():
        gated, ungated, enable = (group[key] if traced else "-" for key in ("gated_flops", "ungated_flops", "ungated_enable"))
        enable_mw = f"{group['ungated_enable_mw']:.4f}" if traced else "-"
        print(f"{unit:<32} {group['flops']['count']:>6} {gated:>6} {ungated:>7} {enable:>6} "
              f"{group['flops']['total_mw']:>9.4f} {enable_mw:>9} "
              f"{group['other']['count']:>6} {group['other']['total_mw']:>9.4f}", file=out)

    for title, key in (("", "switching"), (" off the clock tree", "switching_off_tree")):
        print(f"\nLargest switching power{title} (driver, net)", file=out)
        for entry in result[key]:
            print(f"{entry['switching_mw'] * 1e3:>8.2f} uW  {entry['instance']}  {entry['cell']}  {entry['net']}", file=out)


def csv_rows(result):
    yield ["section", "name", "count", *(f"{part}_mw" for part in PARTS)]
    yield ["cells", "cells", result["cells"]["count"], *(round(result["cells"][f"{part}_mw"], 6) for part in PARTS)]
    for section in ("macros", "kinds", "vt"):
        for name, group in result[section].items():
            yield [section, name, group["count"], *(round(group[f"{part}_mw"], 6) for part in PARTS)]
    for name, group in result["units"].items():
        for part in ("flops", "other"):
            yield [f"unit {part}", name, group[part]["count"],
                   *(round(group[part][f"{column}_mw"], 6) for column in PARTS)]


# =============================================================================
# Comparison
# =============================================================================
def load_result(path, options):
    if path.endswith(".json"):
        try:
            with open(path) as source:
                result = json.load(source)
            result["cells"]["total_mw"], result["kinds"]
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            raise InputError(f"{path}: not a record of this script")
        if result.get("level") != options.level:
            raise InputError(f"{path}: a record of the {result.get('level')}, not of the {options.level}")
        return result
    rows = read_instances(path)
    check_macros(rows, options.level, path)
    netlist = Netlist(options.baseline_netlist, options.clocks) if options.baseline_netlist else None
    return analyse(rows, options.level, netlist, options.depth, options.largest)


def compare(base, candidate, target):
    def change(old, new):
        return f"{new - old:>+9.4f}  " + (f"{100 * (new - old) / old:>+7.1f}%" if old else "      -")

    if base["tree_from"] != candidate["tree_from"]:
        print(f"note: the base's clock tree comes from its {base['tree_from']}, the candidate's from its "
              f"{candidate['tree_from']}, so the kinds may not compare")
    print(f"{'':<24} {'base mW':>9} {'cand mW':>9} {'diff mW':>9}  {'diff':>8}")
    for part in PARTS:
        old, new = base["cells"][f"{part}_mw"], candidate["cells"][f"{part}_mw"]
        print(f"{'cells ' + part:<24} {old:>9.4f} {new:>9.4f} {change(old, new)}")
    for kind in KINDS:
        old = base["kinds"].get(kind, empty())["total_mw"]
        new = candidate["kinds"].get(kind, empty())["total_mw"]
        print(f"{kind:<24} {old:>9.4f} {new:>9.4f} {change(old, new)}")
    old, new = base["cells"]["total_mw"], candidate["cells"]["total_mw"]
    saved = 100 * (old - new) / old
    if target is None:
        return 0
    verdict = "PASS" if saved >= target else "FAIL"
    print(f"{verdict}  cells' power {saved:.1f}% below the base, at least {target:.1f}% wanted")
    return 0 if verdict == "PASS" else 1


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Cells' power of one level from a sign-off power report.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_MACROS))
    parser.add_argument("--netlist", help="final netlist of the run (layout/final.v), to trace the clock tree")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports to trace (default clk,pclk)")
    parser.add_argument("--report", help="report.json of the run, to compare totals with its figures")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a unit (default 2)")
    parser.add_argument("--largest", type=int, default=10, help="instances listed by switching power")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--csv", help="write the figures to this file")
    parser.add_argument("--baseline", help="instances.tsv or --json record to compare with")
    parser.add_argument("--baseline-netlist", help="final netlist of the baseline run")
    parser.add_argument("--target", type=float, help="fail unless the cells' power is this many %% below the baseline")
    options = parser.parse_args()
    options.clocks = [clock for clock in options.clocks.split(",") if clock]

    try:
        rows = read_instances(options.instances)
        check_macros(rows, options.level, options.instances)
        netlist = Netlist(options.netlist, options.clocks) if options.netlist else None
        result = analyse(rows, options.level, netlist, options.depth, options.largest)
        if options.report:
            check_report(result, options.report)
        result["instances"] = options.instances
        print_result(result)
        if options.json:
            with open(options.json, "w") as target:
                json.dump(result, target, indent=1)
        if options.csv:
            with open(options.csv, "w", newline="") as target:
                csv.writer(target).writerows(csv_rows(result))
        status = 0
        if options.baseline:
            print(f"\nAgainst {options.baseline}")
            status = compare(load_result(options.baseline, options), result, options.target)
        elif options.target is not None:
            raise InputError("--target needs --baseline")
    except InputError as error:
        print(f"FAIL  cells' power: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
