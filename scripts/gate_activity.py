#!/usr/bin/env python3
# =============================================================================
# gate_activity.py  Closed share of each clock gate on a run
# =============================================================================

import argparse
import csv
import math
import re
import sys

from cells_power import GATE, InputError, Netlist, check_macros, read_instances

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Density and duty give the open share two ways; beyond this they disagree
AGREEMENT = 0.02


def read_activity(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    pins = {}
    for number, text in enumerate(lines, 1):
        if not text.startswith("set "):
            continue
        match = ACTIVITY.match(text)
        if not match:
            raise InputError(f"{path}:{number}: not a pin activity line")
        values = []
        for field in match.group(2, 3):
            try:
                value = float(field)
            except ValueError:
                raise InputError(f"{path}:{number}: '{field}' is not a number")
            if not math.isfinite(value) or value < 0:
                raise InputError(f"{path}:{number}: {field} is not a density or duty")
            values.append(value)
        if values[1] > 1:
            raise InputError(f"{path}:{number}: duty {values[1]} is above 1")
        pins[match.group(1).replace("\\", "")] = tuple(values)
    if not pins:
        raise InputError(f"{path}: no pin activity")
    return pins


def measure(gates, pins, netlist, path):
    rows = []
    for name in gates:
        try:
            clock, gated, enable = (pins[f"{name}.{pin}"] for pin in ("CLK", "GCLK", "ENA"))
        except KeyError as error:
            raise InputError(f"{path}: no activity for {error.args[0]}")
        if clock[0] <= 0 or clock[1] <= 0:
            raise InputError(f"{path}: the clock of {name} stands still, so no share can be given")
        open_density = gated[0] / clock[0]
        open_duty = gated[1] / clock[1]
        if open_density > 1 + AGREEMENT:
            raise InputError(f"{path}: {name} toggles its GCLK faster than its CLK")
        rows.append({
            "gate": name,
            "closed_pct": 100 * (1 - min(open_density, 1)),
            "closed_duty_pct": 100 * (1 - min(open_duty, 1)),
            "enable_duty": enable[1],
            "flops": netlist.clock_pins.get(name, 0) if netlist else None,
        })
    return rows


def summary(rows, netlist):
    ordered = sorted(rows, key=lambda row: row["closed_pct"])
    mean = sum(row["closed_pct"] for row in rows) / len(rows)
    lines = [f"{len(rows)} clock gates, closed {mean:.1f}% of cycles on average, "
             f"from {ordered[0]['closed_pct']:.1f}% ({ordered[0]['gate']}) "
             f"to {ordered[-1]['closed_pct']:.1f}% ({ordered[-1]['gate']})"]
    if netlist:
        flops = sum(row["flops"] for row in rows)
        if flops:
            weighted = sum(row["closed_pct"] * row["flops"] for row in rows) / flops
            lines.append(f"{flops} clock pins behind the gates, closed {weighted:.1f}% of cycles weighted by pins; "
                         f"{netlist.clock_pins.get(None, 0)} clock pins on the ungated clock")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Share of cycles each clock gate of a level is closed on a run.")
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("instances", help="power/instances.tsv of the same run, which names the gates")
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--netlist", help="final netlist, to count the clock pins behind each gate")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports to trace (default clk,pclk)")
    parser.add_argument("--csv", help="write each gate's figures to this file")
    options = parser.parse_args()

    try:
        rows = read_instances(options.instances)
        check_macros(rows, options.level, options.instances)
        gates = sorted(name for name, (cell, _) in rows.items() if GATE.match(cell))
        if not gates:
            raise InputError(f"{options.instances}: no clock gate")
        pins = read_activity(options.activity)
        netlist = Netlist(options.netlist, options.clocks.split(",")) if options.netlist else None
        measured = measure(gates, pins, netlist, options.activity)
    except InputError as error:
        print(f"FAIL  clock gates: {error}")
        return 1

    print(f"{'closed %':>8} {'by duty':>8} {'enable':>7} {'pins':>5}  gate")
    for row in sorted(measured, key=lambda row: row["closed_pct"]):
        pins = "-" if row["flops"] is None else row["flops"]
        flag = "  (density and duty disagree)" if abs(row["closed_pct"] - row["closed_duty_pct"]) > 100 * AGREEMENT else ""
        print(f"{row['closed_pct']:>8.1f} {row['closed_duty_pct']:>8.1f} {row['enable_duty']:>7.3f} {pins:>5}  {row['gate']}{flag}")
    for text in summary(measured, netlist):
        print(text)
    if options.csv:
        with open(options.csv, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["gate", "closed_pct", "closed_by_duty_pct", "enable_duty", "clock_pins"])
            for row in measured:
                writer.writerow([row["gate"], f"{row['closed_pct']:.2f}", f"{row['closed_duty_pct']:.2f}",
                                 f"{row['enable_duty']:.4f}", "" if row["flops"] is None else row["flops"]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
