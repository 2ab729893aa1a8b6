#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# =============================================================================
"""Usage: check_floorplan.py LEVEL PLACED.def

Exit 0 when every check passes, 1 on a failed check, 2 when a check can't run.
"""

import glob
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Utilization band at placement. The slice's tree, hold buffers and repair
# add 2.2 to 3.2 points after placement (190 to 290 um2 in its routed
# layouts), and the top's add about 3.3 points (671 um2 in its first routed
# layout, mostly hold buffers), so a placed level inside its band ends near
# 56%.
UTILIZATION = {
    "ptw_slice": (52.3, 53.3),
    "korat_ptw": (52.0, 53.5),
    "ptw_slice_1ghz": (54.7, 55.7),
    "korat_ptw_1ghz": (53.5, 54.5),
    "ptw_slice_b0": (54.7, 55.7),
    "korat_ptw_b0": (53.6, 54.6),
    "ptw_slice_c0": (54.7, 55.7),
    "korat_ptw_c0": (53.6, 54.6),
}

# A speed grade is checked as its level, with its own settings and limits
GRADES = ("_1ghz", "_b0", "_c0")
SPARE_REACH = 25.0
SPARE_SHARE = 3.0

# Outline of the top, width over height, and the widest channel between slices
ASPECT = (1.27, 1.33)
CHANNEL_LIMIT = 10.0

# Slice origins on this grid put every M4 pin on a track and a row boundary
SLICE_GRID = 2.16

# Expected pin edge of each port, by name
PIN_SIDES = {
    "ptw_slice": [(r".*", "west")],
    "korat_ptw": [(r"core_", "north"), (r"l2_", "south"), (r".*", "west")],
}


class Unchecked(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def base_level(level):
    for grade in GRADES:
        if level.endswith(grade):
            return level[:-len(grade)]
    return level


def read_config(level, path=None):
    path = path or os.path.join(ROOT, "flow", level, "config.mk")
    values = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"include\s+\$\(dir \$\(DESIGN_CONFIG\)\)/(\S+)\s*$", line)
            if included:
                values.update(read_config(level, os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_limits(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        return tomllib.load(handle)


def read_lef_sizes():
    sizes = {}
    views = os.environ.get("SLICE_VIEWS", os.path.join(ROOT, "build", "flow", "ptw_slice", "views"))
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + glob.glob(os.path.join(views, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unchecked(f"no LEF found under {PLATFORM}")
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text)
    design["core"] = [
        min(float(r[0]) for r in rows) / units,
        min(float(r[1]) for r in rows) / units,
        max(float(r[0]) + int(r[2]) * float(r[3]) for r in rows) / units,
        max(float(r[1]) for r in rows) / units + 0.27,
    ]

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        design["components"][name] = (master, float(x) / units, float(y) / units, orient)

    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not placed:
            design["pins"][name] = None
            continue
        design["pins"][name] = (layer.group(1), float(placed.group(1)) / units,
                                float(placed.group(2)) / units)

    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for block in section.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline(level, design, limits, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        raise Unchecked("no die_area_um2 goal in the limits")
    area_max = goals[0]["max"]
    report("die area", area <= area_max, f"{width:.3f} x {height:.3f} um, {area:.0f} um2, goal {area_max}")
    if level == "korat_ptw":
        ratio = width / height
        low, high = ASPECT
        report("aspect ratio", low <= ratio <= high, f"{ratio:.3f}:1, band {low}-{high}")


def check_utilization(level, design, sizes, report):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in design["components"].values():
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        if master == "ptw_slice":
            # A hardened slice is neither this level's cell nor its core
            core_area -= width * height
            continue
        used += width * height
    value = 100.0 * used / core_area
    low, high = UTILIZATION[level]
    report("utilization", low <= value <= high,
           f"{value:.1f}% of {core_area:.0f} um2, band {low}-{high}%")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fake") or master == "ptw_slice":
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_keepouts(design, sizes, boxes, config, report):
    halo_x, halo_y = 0.54, 1.08
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if name in boxes:
            continue
        width, height = sizes[master]
        for _, _, x0, y0, x1, y1 in boxes.values():
            if (x < x1 + halo_x - 1e-3 and x + width > x0 - halo_x + 1e-3
                    and y < y1 + halo_y - 1e-3 and y + height > y0 - halo_y + 1e-3):
                intruders.append(name)
    report("keep-outs", not intruders,
           f"{len(intruders)} cells inside an SRAM halo" + (f", such as {intruders[0]}" if intruders else ""))


def check_macros(level, design, boxes, config, report):
    if not boxes:
        raise Unchecked("no SRAM found in the DEF")
    die = design["die"]
    core = design["core"]
    faults = []
    for name, (master, orient, x0, y0, x1, y1) in sorted(boxes.items()):
        if orient not in ("N", "FN"):
            faults.append(f"{name} is {orient}")
    if level == "ptw_slice":
        # Pin edges face each other in pairs, and the row lies along the north edge
        row = sorted(boxes.items(), key=lambda item: item[1][2])
        for west, east in zip(row[0::2], row[1::2]):
            if west[1][1] != "FN" or east[1][1] != "N":
                faults.append(f"{west[0]} and {east[0]} do not face each other")
            elif east[1][2] - west[1][4] > 10.0:
                faults.append(f"channel between {west[0]} and {east[0]} wider than 10 um")
        for name, (_, _, _, _, _, y1) in boxes.items():
            if core[3] - y1 > 2.2:
                faults.append(f"{name} is not on the north edge")
    else:
        # LLB SRAMs stand against the west edge with their pins facing east,
        # and the slices are stacked east of the column, port edge west
        slices = sorted((box for box in boxes.values() if box[0] == "ptw_slice"), key=lambda box: box[3])
        column_right = core[0] + float(config["TOP_COLUMN_WIDTH"])
        for name, (master, orient, x0, *_rest) in boxes.items():
            if master.startswith("fake") and (orient != "FN" or x0 - core[0] > 0.01):
                faults.append(f"{name} is not against the west edge facing east")
            if master == "ptw_slice" and (orient != "N" or abs(x0 - column_right) > 0.01):
                faults.append(f"{name} does not abut the column with its west edge")
        if len(slices) != 4:
            faults.append(f"{len(slices)} slices, expected 4")
        for lower, upper in zip(slices, slices[1:]):
            if upper[3] - lower[5] > CHANNEL_LIMIT:
                faults.append(f"channel between slices {upper[3] - lower[5]:.2f} um, wider than {CHANNEL_LIMIT} um")
            if upper[3] < lower[5] - 1e-3:
                faults.append("slices overlap")
        if "SLICE_PITCH" in config:
            for master, orient, x0, y0, *_rest in slices:
                steps = (y0 - die[1]) / SLICE_GRID
                if abs(steps - round(steps)) > 1e-3:
                    faults.append(f"slice origin y = {y0:.3f} um is off the {SLICE_GRID} um grid")
    report("macro orientation", not faults, "; ".join(faults) or f"{len(boxes)} SRAMs")


def check_pins(level, design, config, limits, report):
    die = design["die"]
    top_layer = limits["routing"]["top_layer"]
    layer_order = [f"M{i}" for i in range(1, 10)]
    faults = []
    for name, placed in sorted(design["pins"].items()):
        if placed is None:
            faults.append(f"{name} unplaced")
            continue
        layer, x, y = placed
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next(edge for pattern, edge in PIN_SIDES[level] if re.match(pattern, name))
        if side != expected:
            faults.append(f"{name} on the {side} edge, expected {expected}")
        if layer_order.index(layer) > layer_order.index(top_layer):
            faults.append(f"{name} on {layer}, above {top_layer}")
    report("pin sides", not faults,
           (f"{len(faults)} faults, first: {faults[0]}" if faults else f"{len(design['pins'])} pins"))


def check_layers(config, limits, report):
    wanted = limits["routing"]["top_layer"]
    value = config.get("MAX_ROUTING_LAYER")
    report("routing layers", value == wanted, f"MAX_ROUTING_LAYER {value}, limit {wanted}")


def check_chains(design, config, report):
    flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    if not flops:
        raise Unchecked("no scan flops in the DEF")
    masters = {name: entry[0] for name, entry in design["components"].items()}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def next_hops(net):
        # Follow buffers, which the flow may put on scan nets
        hops = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                hops.append(("PIN", pin))
            elif inst in flops and pin == "SI":
                hops.append((inst, "SI"))
            elif masters.get(inst, "").startswith("BUF") and pin == "A":
                hops.extend(next_hops(net_of.get((inst, "Y"), "")))
        return hops

    chains = []
    seen = set()
    for name in sorted(design["pins"]):
        if not name.startswith("scan_in"):
            continue
        length = 0
        hops = next_hops(name) if name in loads else []
        ends = None
        while hops:
            flop = next((inst for inst, pin in hops if pin == "SI"), None)
            if flop is None or flop in seen:
                ends = next((pin for inst, pin in hops if inst == "PIN"), None)
                break
            seen.add(flop)
            length += 1
            hops = next_hops(net_of.get((flop, "QN"), ""))
        chains.append((name, length, ends))

    groups = config.get("SCAN_GROUPS", "").split()
    wanted = sum(int(count) for count in groups[2::3])
    stitched = [chain for chain in chains if chain[1] > 0 and chain[2] and chain[2].startswith("scan_out")]
    missing = len(flops - seen)
    longest = max((chain[1] for chain in chains), default=0)
    report("scan chains", len(stitched) == wanted and missing == 0,
           f"{len(stitched)} of {wanted} chains end on a scan output, longest {longest}, "
           f"{missing} scan flops outside the chains")


def check_scan_outputs(design, report):
    masters = {name: entry[0] for name, entry in design["components"].items()}
    ports = sorted(name for name in design["pins"] if name.startswith("scan_out"))
    if not ports:
        raise Unchecked("no scan output in the DEF")
    faults = []
    for port in ports:
        net = next((pins for pins in design["nets"].values() if ("PIN", port) in pins), None)
        others = [pin for pin in (net or []) if pin != ("PIN", port)]
        driver = others[0] if len(others) == 1 else None
        if driver is None or driver[1] != "Y" or not masters.get(driver[0], "").startswith("BUF"):
            faults.append(port)
    report("scan outputs", not faults,
           (f"{len(faults)} of {len(ports)} not driven by a buffer of their own, first: {faults[0]}"
            if faults else f"{len(ports)} ports, each on its own buffer"))


def check_spares(design, sizes, report):
    groups = {}
    total = 0.0
    spare_area = 0.0
    for name, (master, x, y, _) in design["components"].items():
        width, height = sizes[master]
        if master.startswith(("fake", "ptw_slice", "TAPCELL", "FILLER", "DECAP")):
            continue
        total += width * height
        match = re.match(r"spare_(\d+)_", name)
        if match:
            spare_area += width * height
            groups.setdefault(match.group(1), []).append((x + width / 2, y + height / 2))
    if not groups:
        report("spares", False, "no spare groups")
        return
    centers = [(sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for pts in groups.values()]
    worst = 0.0
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith(("fake", "ptw_slice", "TAPCELL", "FILLER", "DECAP")):
            continue
        reach = min(math.hypot(x - cx, y - cy) for cx, cy in centers)
        worst = max(worst, reach)
    share = 100.0 * spare_area / total
    report("spares", worst <= SPARE_REACH and share >= SPARE_SHARE,
           f"{len(groups)} groups, {share:.2f}% of cell area, farthest cell {worst:.1f} um")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3 or sys.argv[1] not in UTILIZATION:
        print(__doc__.strip())
        return 2
    grade_level, def_path = sys.argv[1], sys.argv[2]
    level = base_level(grade_level)
    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        if not passed:
            failures.append(name)

    try:
        config = read_config(grade_level)
        limits = read_limits(grade_level)
        sizes = read_lef_sizes()
        design = read_def(def_path)
        design["core"] = [float(value) for value in config["CORE_AREA"].split()]
        boxes = macro_boxes(design, sizes)
        check_outline(level, design, limits, report)
        check_utilization(grade_level, design, sizes, report)
        check_keepouts(design, sizes, boxes, config, report)
        check_macros(level, design, boxes, config, report)
        check_pins(level, design, config, limits, report)
        check_layers(config, limits, report)
        check_chains(design, config, report)
        if level == "ptw_slice":
            check_scan_outputs(design, report)
        check_spares(design, sizes, report)
    except (Unchecked, OSError, KeyError, AttributeError, ValueError) as error:
        print(f"UNCHECKED  {type(error).__name__}: {error}")
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
