#!/usr/bin/env python3
# =============================================================================
# check_spares.py  Spare cells on a level's final layout
# =============================================================================
# Reads a level's final DEF and netlist and gives, as the specification
# defines them (Korat-PTW implementation plan, section 12):
#   - the spare share: the groups' logic cells and flop, without their tie
#     cells, over the cell area, which is every standard cell of the level
#     except physical-only cells (fillers, decaps, taps) and never a block or
#     an SRAM;
#   - the worst distance from a standard cell to its nearest spare group,
#     where the distance to a group is the Manhattan distance between cell
#     centres to the group's farthest cell;
#   - the groups with no other cell of the level within that distance;
#   - the spare flops whose clock pin is not on a leaf of the ungated clk
#     tree (a clock gate, pclk or any other cell on the path);
#   - the spare flops that are on no scan chain, or on a chain that holds a
#     flop of another clock.
# A judged level passes at a share of 3.0% or more with every cell within
# 25 um of a group and every spare flop on a clk leaf and in a clk chain.
# A level listed in the misses file prints MISS with its figure instead,
# and fails if the measured figure is not the listed one. With --report the
# figures of a level after its metal-only changes are printed, the spares
# that the changes took are counted, and nothing is judged.
# The last line starts with PASS, MISS or FAIL; a level that can't be read
# is a FAIL.

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (KIT_FILES, KIT_MODELS, OWN_MODELS, ROOT, CheckError, Design,  # noqa: E402
                        bits_of, is_scan_flop, model_outputs, plain_cell, read_netlist)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]
SHARE_LIMIT = 3.0
DISTANCE_LIMIT = 25.0
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


# -----------------------------------------------------------------------------
# Library and layout
# -----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        name, kind, size = None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, kind, size = words[1], None, None
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if kind is None or size is None:
                        raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
                    masters[name] = (kind, size)
                    name = None
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    components = []
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    units = float(match.group(1))
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    count = int(match.group(1))
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not found:
            raise CheckError(f"{path}: component entry not understood: {entry[:80]}")
        name, master, x, y, orient = found.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if len(components) != count:
        raise CheckError(f"{path}: {len(components)} placed components for the {count} declared")
    return components


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, top, paths):
        modules = {}
        for path in paths:
            modules.update(read_netlist(path))
        if top not in modules:
            raise CheckError(f"module {top} is not in {paths[0]}")
        kit = [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
        own = [os.path.join(ROOT, name) for name in OWN_MODELS]
        self.top = top
        self.module = modules[top]
        self.design = Design(modules, model_outputs(kit + own))
        self.drivers = self.design.driver_map(top)
        self.cells = {name: (cell, pins) for cell, name, pins in self.module.instances}

    def pin_net(self, name, pin):
        cell, pins = self.cells[name]
        nets = pins.get(pin)
        return nets[0] if nets else None

    # The clock path of a flop, from its clock pin back to a port
    def clock_path(self, name, pin="CLK"):
        net = self.pin_net(name, pin)
        path, seen = [], set()
        while net is not None:
            if net in seen:
                return path, "loop", net
            seen.add(net)
            source = self.drivers.get(net)
            if source is None:
                if net.split("[")[0] in self.module.direction:
                    return path, "port", net
                return path, "undriven", net
            kind, origin, pin_bit = source
            if kind == "assign":
                net = origin
                continue
            cell, instance, pins = origin
            base = plain_cell(cell)
            if re.match(r"(BUF|INV)", base):
                path.append((instance, base, net))
                net = pins["A"][0]
            elif base.startswith("ICG"):
                path.append((instance, base, net))
                net = pins["CLK"][0]
            else:
                return path, "cell", f"{instance} ({cell})"
        return path, "unconnected", name

    # Every chain from its scan output back to its scan input, with the
    # level's own flops in order from the scan input, and the flops of a
    # block counted into the positions
    def chains(self):
        found = {}
        for out_bit in bits_of(self.module, "scan_out"):
            order = []
            net, seen = out_bit, set()
            while True:
                if net in seen:
                    raise CheckError(f"chain of {out_bit} loops at {net}")
                seen.add(net)
                source = self.drivers.get(net)
                if source is None:
                    break
                kind, origin, pin_bit = source
                if kind == "assign":
                    net = origin
                    continue
                cell, instance, pins = origin
                base = plain_cell(cell)
                if cell in self.design.modules:
                    length, invert, inner_in = self.design.trace(cell, pin_bit)
                    order.append((None, length))
                    net = self.design.connection(origin, inner_in)
                elif is_scan_flop(base):
                    order.append((instance, 1))
                    net = pins["SI"][0]
                elif re.match(r"(BUF|HB|INV)", base):
                    net = pins["A"][0]
                else:
                    raise CheckError(f"chain of {out_bit} meets {cell} {instance} at {net}")
            if not net.startswith("scan_in"):
                raise CheckError(f"chain of {out_bit} starts at {net}, not a scan input")
            position = 0
            members = {}
            for instance, length in reversed(order):
                position += length
                if instance is not None:
                    members[instance] = position
            found[out_bit] = (members, position)
        return found


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------
def farthest(point, box):
    u, v = point[0] + point[1], point[0] - point[1]
    return max(u - box[0], box[1] - u, v - box[2], box[3] - v)


def measure(options):
    lefs = [os.path.join(FLOW_HOME, "platforms/asap7/lef", name) for name in KIT_LEFS] + options.lef
    masters = read_lefs(lefs)
    components = read_def(options.def_file)
    netlist = Netlist(options.level, [options.netlist] + options.block)

    cells, groups, spares = [], {}, {}
    cell_area = spare_area = tie_area = 0.0
    for name, master, x, y, orient in components:
        if master not in masters:
            raise CheckError(f"no LEF for {master} ({name})")
        kind, (width, height) = masters[master]
        if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES:
            continue
        area = width * height
        cell_area += area
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        center = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match and name not in netlist.cells:
            raise CheckError(f"spare {name} is in the DEF but not in the netlist")
        if match and match.group(2) == "tie":
            tie_area += area
        elif match:
            groups.setdefault(int(match.group(1)), []).append(name)
            spares[name] = (master, center, area, int(match.group(1)))
            spare_area += area
        cells.append((name, center, bool(match)))
    if not groups:
        raise CheckError("the layout has no spare groups")
    if cell_area <= 0:
        raise CheckError("the layout has no standard cells")
    if any(SPARE.match(name) for name in netlist.cells if name not in spares and not name.endswith("_tie")):
        raise CheckError("a spare of the netlist is not in the DEF")

    # Spares that a metal-only change took: a signal on an input other than
    # the tie net, or a gate output that drives a net
    taken = {}
    for name, (master, center, area, group) in spares.items():
        cell, pins = netlist.cells[name]
        for pin, nets in pins.items():
            net = nets[0] if nets else None
            if pin in ("CLK", "SE", "SI") or net is None:
                continue
            if pin in ("Y", "QN"):
                if pin == "Y":
                    taken[name] = f"drives {net}"
            elif net != f"spare_{group}_low":
                taken[name] = f"{pin} from {net}"

    # Distances
    boxes = {}
    for group, names in groups.items():
        points = [spares[name][1] for name in names]
        us = [x + y for x, y in points]
        vs = [x - y for x, y in points]
        boxes[group] = (min(us), max(us), min(vs), max(vs))
    ordered = sorted(boxes.items())
    worst = (0.0, None, None)
    beyond = 0
    nearest_other = {group: None for group in boxes}
    for name, center, is_spare in cells:
        best, best_group = None, None
        for group, box in ordered:
            distance = farthest(center, box)
            if best is None or distance < best:
                best, best_group = distance, group
            if not is_spare and (nearest_other[group] is None or distance < nearest_other[group]):
                nearest_other[group] = distance
        if best > worst[0]:
            worst = (best, name, best_group)
        if best > DISTANCE_LIMIT:
            beyond += 1
    lonely = sorted(group for group, distance in nearest_other.items()
                    if distance is None or distance > DISTANCE_LIMIT)

    # Spare flops: clock path and chain
    chains = netlist.chains()
    chain_of = {}
    for out_bit, (members, length) in chains.items():
        for instance, position in members.items():
            chain_of[instance] = (out_bit, position, length)
    chain_clocks = {}
    for out_bit, (members, length) in chains.items():
        roots = set()
        for instance in members:
            path, end, where = netlist.clock_path(instance)
            roots.add(where if end == "port" else f"{end} {where}")
        chain_clocks[out_bit] = roots
    flops = []
    for name in sorted(spares):
        if not is_scan_flop(plain_cell(spares[name][0])):
            continue
        path, end, where = netlist.clock_path(name)
        gates = [instance for instance, base, net in path if base.startswith("ICG")]
        leaf = netlist.pin_net(name, "CLK")
        off_leaf, off_chain = [], []
        if end != "port" or where != "clk":
            off_leaf.append(f"clock path ends at {end} {where}")
        if gates:
            off_leaf.append(f"behind clock gate {gates[0]}")
        if not path:
            off_leaf.append("clock pin on no tree net")
        chain = chain_of.get(name)
        if chain is None:
            off_chain.append("on no scan chain")
        elif chain_clocks[chain[0]] != {"clk"}:
            off_chain.append(f"on chain {chain[0]} with clocks {', '.join(sorted(chain_clocks[chain[0]]))}")
        problems = (off_leaf, off_chain)
        flops.append((name, leaf, chain, problems))

    return {
        "cell_area": cell_area, "spare_area": spare_area, "tie_area": tie_area,
        "groups": groups, "spares": spares, "taken": taken, "worst": worst, "beyond": beyond,
        "lonely": lonely, "nearest_other": nearest_other, "flops": flops,
        "cells": len(cells),
    }


# -----------------------------------------------------------------------------
# Inventory for the ECO team
# -----------------------------------------------------------------------------
def write_inventory(path, result, eco_cells):
    functions = {}
    for eco in eco_cells:
        if not os.path.isfile(eco):
            raise CheckError(f"change report {eco} is missing")
        for line in open(eco):
            words = line.split(None, 4)
            if len(words) >= 5 and SPARE.match(words[0]):
                functions[words[0]] = words[4].strip()
    flops = {name: (leaf, chain) for name, leaf, chain, problems in result["flops"]}
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "group", "x_um", "y_um", "state", "clock_net", "chain",
                         "chain_position", "chain_length", "change_function"])
        for name in sorted(result["spares"], key=lambda name: (result["spares"][name][3], name)):
            master, (x, y), area, group = result["spares"][name]
            leaf, chain = flops.get(name, ("", None))
            writer.writerow([name, master, group, f"{x:.3f}", f"{y:.3f}",
                             "taken" if name in result["taken"] else "free", leaf,
                             chain[0] if chain else "", chain[1] if chain else "", chain[2] if chain else "",
                             functions.get(name, "")])
    missing = sorted(set(functions) - set(result["taken"]))
    if missing:
        raise CheckError(f"{len(missing)} spares of the change reports are not connected, such as {missing[0]}")


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# A listed miss is a row of the pending list under spares/CONFIG whose
# reason starts with the measured share and names its run.
def listed_miss(path, config):
    if not path:
        return None
    if not os.path.isfile(path):
        raise CheckError(f"pending list {path} is missing")
    rows = []
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith("spares/"):
            continue
        reason = words[1].strip() if len(words) > 1 else ""
        figure = reason.split()[0] if reason else ""
        run = re.search(r"\brun (\w+)", reason)
        if not re.fullmatch(r"\d+\.\d{3}%", figure) or not run:
            raise CheckError(f"{path}: {words[0]} must give the share (such as 2.900%) and its run")
        if words[0] == f"spares/{config}":
            rows.append({"figure": figure, "run": run.group(1), "reason": reason})
    if len(rows) > 1:
        raise CheckError(f"{path}: {len(rows)} rows for spares/{config}")
    return rows[0] if rows else None


def verdict(options, result):
    share = 100.0 * result["spare_area"] / result["cell_area"]
    with_ties = 100.0 * (result["spare_area"] + result["tie_area"]) / result["cell_area"]
    worst, worst_cell, worst_group = result["worst"]
    off_leaf = [(name, problems[0]) for name, leaf, chain, problems in result["flops"] if problems[0]]
    off_chain = [(name, problems[1]) for name, leaf, chain, problems in result["flops"] if problems[1]]
    figures = (f"{share:.3f}% ({result['spare_area']:.1f} of {result['cell_area']:.1f} um2, "
               f"{len(result['groups'])} groups; {with_ties:.3f}% with ties), "
               f"worst distance {worst:.1f} um ({worst_cell} to group {worst_group}), "
               f"{len(result['lonely'])} groups with no cell within {DISTANCE_LIMIT:.0f} um, "
               f"{len(result['flops'])} flops: {len(off_leaf)} off a clk leaf, {len(off_chain)} out of a clk chain")
    for group in result["lonely"]:
        distance = result["nearest_other"][group]
        print(f"group {group}: nearest cell of the level {distance:.1f} um" if distance is not None
              else f"group {group}: no cell of the level")
    for name, problems in off_leaf + off_chain:
        print(f"flop {name}: {'; '.join(problems)}")

    if options.report:
        taken = result["taken"]
        taken_area = sum(result["spares"][name][2] for name in taken)
        left = 100.0 * (result["spare_area"] - taken_area) / result["cell_area"]
        for name in sorted(taken):
            print(f"taken {name}: {taken[name]}")
        return f"PASS  spares left: {len(taken)} taken ({taken_area:.2f} um2), {left:.3f}% left; {figures}"

    problems = []
    if share < SHARE_LIMIT:
        problems.append(f"share {share:.3f}% under {SHARE_LIMIT}%"
                        + (" (passes only with its tie cells)" if with_ties >= SHARE_LIMIT else ""))
    if result["beyond"]:
        problems.append(f"{result['beyond']} cells beyond {DISTANCE_LIMIT:.0f} um of every group")
    if off_leaf:
        problems.append(f"{len(off_leaf)} spare flops off a clk leaf, such as {off_leaf[0][0]}")
    if off_chain:
        problems.append(f"{len(off_chain)} spare flops out of a clk chain, such as {off_chain[0][0]}")
    if result["taken"]:
        problems.append(f"{len(result['taken'])} spares connected before any change, such as {min(result['taken'])}")

    miss = listed_miss(options.misses, options.config)
    if miss:
        measured = f"{share:.3f}%"
        others = [problem for problem in problems if not problem.startswith("share")]
        if measured != miss["figure"] or others or share >= SHARE_LIMIT:
            return (f"FAIL  spares: listed miss of {options.config} at {miss['figure']} (run {miss['run']}) "
                    f"does not hold: {'; '.join(problems) or 'the level passes'}; {figures}")
        return f"MISS  spares: {options.config} listed at {miss['figure']} (run {miss['run']}); {figures}"
    if problems:
        return f"FAIL  spares: {'; '.join(problems)}; {figures}"
    return f"PASS  spares: {figures}"


def main():
    parser = argparse.ArgumentParser(description="Measure the spare cells of a level's final layout.")
    parser.add_argument("level", help="module of the level, such as ptw_slice")
    parser.add_argument("def_file", metavar="def", help="the level's final DEF")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block inside it")
    parser.add_argument("--config", help="configuration name, such as korat_ptw_b0, for the list of misses")
    parser.add_argument("--misses", help="pending list whose spares/CONFIG rows are listed misses")
    parser.add_argument("--report", action="store_true", help="after a change: report, judge nothing")
    parser.add_argument("--inventory", help="CSV of every spare cell for the hand-off")
    parser.add_argument("--eco-cells", action="append", default=[], help="a change's cell report")
    options = parser.parse_args()
    try:
        if options.misses and not options.config:
            raise CheckError("--misses needs --config")
        result = measure(options)
        if options.inventory:
            write_inventory(options.inventory, result, options.eco_cells)
        line = verdict(options, result)
    except CheckError as error:
        line = f"FAIL  spares: {error}"
    except Exception as error:
        line = f"FAIL  spares: {type(error).__name__}: {error}"
    print(line)
    sys.exit(1 if line.startswith("FAIL") else 0)


if __name__ == "__main__":
    main()
