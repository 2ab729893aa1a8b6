#!/usr/bin/env python3
# =============================================================================
# path_digest.py  Short digests of timing paths from OpenSTA reports
# =============================================================================
"""Digest timing paths of OpenSTA reports written with full_clock_expanded.

    path_digest.py worst REPORT [--count N] [--unit ns|ps] [--group G]
        the N worst paths of a report, by slack, one block each
    path_digest.py holds FF_MIN SS_MIN SS_MAX --level LEVEL [--tsv FILE]
        hold buffers grouped by the path that they repair, from the reports
        of scripts/hold_buffers.tcl: the worst hold path through each buffer
        at FF and at SS (the smaller slack binds and names the group) and the
        worst setup path through it at SS

Every path must parse: a path block without a slack, a data arrival or a
clock at its endpoint, and a line that fits no column, stop the script with
exit status 1, as does a report with no path.
"""

import argparse
import collections
import re
import sys

PIN_LINE = re.compile(r"^(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)$")
CLOCK_PINS = {"CLK", "clk", "CK", "GCLK"}


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Report reading
# -----------------------------------------------------------------------------
def header_columns(line):
    """End positions of the numeric columns of a report header."""
    columns = []
    for match in re.finditer(r"\S+", line):
        name = match.group(0)
        if name == "Description":
            break
        columns.append((name, match.end()))
    return columns


def split_line(line, columns, number):
    """Numbers of a report line by column, and its description."""
    values = {}
    rest = line
    position = 0
    for match in re.finditer(r"\S+", line):
        token = match.group(0)
        try:
            value = float(token)
        except ValueError:
            rest = line[match.start():].strip()
            position = None
            break
        nearest = min(columns, key=lambda column: abs(column[1] - match.end()))
        if abs(nearest[1] - match.end()) > 2:
            raise ParseError(f"line {number}: a number outside the columns: {line.rstrip()}")
        values[nearest[0]] = value
    if position is not None:
        rest = ""
    return values, rest


def read_paths(path, scale):
    """Path blocks of a report as dictionaries; times in ps."""
    with open(path) as source:
        lines = source.read().split("\n")
    paths = []
    marker = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("HOLD_BUFFER "):
            marker = line.split()[1:]
            index += 1
            continue
        if not line.startswith("Startpoint:"):
            index += 1
            continue
        block = {"marker": marker, "line": index + 1}
        marker = None
        block["start"] = line.split()[1]
        start_text = line
        index += 1
        while not lines[index].startswith("Endpoint:"):
            start_text += " " + lines[index].strip()
            index += 1
        block["start_kind"] = re.search(r"\((.*)\)", start_text).group(1) if "(" in start_text else ""
        block["end"] = lines[index].split()[1]
        end_text = lines[index]
        index += 1
        while not lines[index].startswith("Path Group:"):
            end_text += " " + lines[index].strip()
            index += 1
        block["end_kind"] = re.search(r"\((.*)\)", end_text).group(1) if "(" in end_text else ""
        block["group"] = lines[index].split(":", 1)[1].strip()
        index += 1
        block["type"] = lines[index].split(":", 1)[1].strip()
        index += 1
        while index < len(lines) and not re.match(r"^\s*(Fanout|Cap)\s", lines[index]):
            index += 1
        if index >= len(lines):
            raise ParseError(f"{path}:{block['line']}: no column header")
        columns = header_columns(lines[index])
        index += 2
        rows = []
        while index < len(lines) and "slack" not in lines[index]:
            text = lines[index]
            if text.strip() and not set(text.strip()) <= {"-"}:
                values, description = split_line(text, columns, index + 1)
                rows.append((values, description))
            index += 1
        if index >= len(lines):
            raise ParseError(f"{path}:{block['line']}: no slack line")
        values, description = split_line(lines[index], columns, index + 1)
        if "Time" not in values:
            raise ParseError(f"{path}:{index + 1}: slack without a value")
        block["slack"] = values["Time"] * scale
        block["rows"] = [({k: v * scale if k in ("Delay", "Time") else v for k, v in values.items()}, text)
                         for values, text in rows]
        digest_rows(block, path)
        paths.append(block)
        index += 1
    if not paths:
        raise ParseError(f"{path}: no path")
    return paths


def last_driver(rows):
    """Instance of the last cell output among report rows: a clock leaf."""
    driver = None
    for values, text in rows:
        match = PIN_LINE.match(text)
        if match and "Cap" in values and "/" in match.group("pin"):
            driver = match.group("pin").rsplit("/", 1)[0]
    return driver


def digest_rows(block, path):
    """Launch and capture clock arrivals and the data steps of one path."""
    rows = block["rows"]
    arrival = next((i for i, (v, t) in enumerate(rows) if t == "data arrival time"), None)
    if arrival is None:
        raise ParseError(f"{path}:{block['line']}: no data arrival time")
    launch, capture = rows[:arrival], rows[arrival + 1:]

    # Launch: the startpoint's clock pin, or the reference of an input delay
    edge = next((v.get("Time", 0.0) for v, t in launch if t.startswith("clock ") and "edge" in t), 0.0)
    data_from = None
    block["launch"] = None
    block["external"] = 0.0
    for i, (values, text) in enumerate(launch):
        match = PIN_LINE.match(text)
        if re.sub(r"^[\^v] ", "", text) == "input external delay":
            previous = launch[i - 1][0].get("Time", edge) if i > 0 else edge
            block["launch"] = previous - edge
            block["external"] = values.get("Delay", 0.0)
            data_from = i + 1
            break
        if match and match.group("pin") == f"{block['start']}/{match.group('pin').split('/')[-1]}" \
                and match.group("pin").split("/")[-1] in CLOCK_PINS:
            block["launch"] = values["Time"] - edge
            block["launch_leaf"] = last_driver(launch[:i])
            data_from = i + 1
            break
    if data_from is None:
        raise ParseError(f"{path}:{block['line']}: no launch point for {block['start']}")
    block["arrival"] = rows[arrival][0].get("Time")
    steps = []
    for values, text in launch[data_from:]:
        match = PIN_LINE.match(text)
        if not match:
            continue
        pin = match.group("pin")
        # A cell's output row carries its load; an input pin's row, which is
        # a wire's delay, has none
        steps.append({"pin": pin, "cell": match.group("cell"), "delay": values.get("Delay", 0.0),
                      "output": "Cap" in values})
    block["steps"] = steps

    # Capture: the last pin before the check, which is the endpoint's clock
    # pin or the reference of an output delay
    capture_edge = next((v.get("Time", 0.0) for v, t in capture if t.startswith("clock ") and "edge" in t), None)
    block["capture"] = None
    last_pin_time = None
    block["capture_leaf"] = last_driver(capture)
    for values, text in capture:
        if PIN_LINE.match(text):
            last_pin_time = values.get("Time")
        if re.sub(r"^[\^v] ", "", text) == "output external delay" and last_pin_time is not None:
            break
    if capture_edge is not None and last_pin_time is not None:
        block["capture"] = last_pin_time - capture_edge
    elif block["group"] == "path delay" or any(t in ("max_delay", "min_delay") for v, t in capture):
        block["capture"] = None
    else:
        raise ParseError(f"{path}:{block['line']}: no capture clock for {block['end']}")
    block["required_note"] = next((t for v, t in capture if t.startswith("library")), "")


# -----------------------------------------------------------------------------
# Step kinds
# -----------------------------------------------------------------------------
def step_kind(step):
    name = step["pin"].split("/")[0]
    cell = step["cell"]
    if not step["output"]:
        return "wire"
    if cell == "out":
        return "port"
    if cell.startswith(("fakeram7", "fakeregfile")):
        return "SRAM"
    if cell == "ptw_slice":
        return "slice"
    if cell in ("in", "out"):
        return "port"
    if re.match(r"hold\d+$", name):
        return "hold buffer"
    if cell.startswith("BUF") or cell.startswith("HB"):
        return "buffer"
    return "logic"


def summary(block):
    """Delay of the data path by kind, from the output pins' steps."""
    totals = collections.OrderedDict()
    counts = collections.Counter()
    for step in block["steps"]:
        kind = step_kind(step)
        totals[kind] = totals.get(kind, 0.0) + step["delay"]
        if step["output"] and kind != "port":
            counts[kind] += 1
    return totals, counts


def fmt(value):
    return "-" if value is None else f"{value:+.1f}" if value < 0 else f"{value:.1f}"


def print_block(number, block):
    totals, counts = summary(block)
    start = block["start"] + (" (input)" if "input port" in block["start_kind"] else "")
    end = block["end"] + (" (output)" if "output port" in block["end_kind"] else "")
    if block["steps"] and block["steps"][-1]["pin"].startswith(block["end"] + "/"):
        end = block["steps"][-1]["pin"]
    print(f"{number}. slack {block['slack']:+.1f} ps, {block['type']}, group {block['group']}")
    print(f"   start    {start}")
    print(f"   end      {end}")
    clock = f"launch {fmt(block['launch'])} ps, capture {fmt(block['capture'])} ps"
    if block["external"]:
        clock += f", external delay {block['external']:.1f} ps"
    print(f"   clock    {clock}")
    parts = [f"{kind} {totals[kind]:.1f}" + (f" ({counts[kind]})" if counts[kind] else "")
             for kind in totals]
    data = block["arrival"] - (block["launch"] or 0.0) - block["external"]
    if block["launch"] is None:
        data = block["arrival"] - block["external"]
    print(f"   data     {data:.1f} ps: " + ", ".join(parts))
    largest = sorted(block["steps"], key=lambda step: -step["delay"])[:3]
    print("   largest  " + ", ".join(f"{s['pin']} {s['cell']} {s['delay']:.1f}" for s in largest))


# -----------------------------------------------------------------------------
# Hold buffer groups
# -----------------------------------------------------------------------------
TOP_LINKS = [
    ("core link (core_*)", r"^core_(req|rsp)_"),
    ("L2 link (l2_*)", r"^l2_"),
    ("shootdown link (inv_*)", r"^inv_"),
    ("APB (apb_*)", r"^apb_"),
    ("scan ports", r"^scan_"),
]
SLICE_LINKS = [
    ("walk requests (req_*)", r"^req_"),
    ("PTE link (pte_*)", r"^pte_"),
    ("invalidation commands (inv_*)", r"^inv_"),
    ("scan ports", r"^scan_"),
]


def port_link(name, level):
    base = name.split("[")[0]
    for link, pattern in (TOP_LINKS if level == "korat_ptw" else SLICE_LINKS):
        if re.match(pattern, base):
            return link
    return base


def classify(ff, level):
    """Group of a hold buffer from its worst hold path at FF."""
    start, end = ff["start"], ff["end"]
    last = ff["steps"][-1] if ff["steps"] else {"pin": end, "cell": ""}
    end_pin = last["pin"].rsplit("/", 1)[-1] if "/" in last["pin"] else ""
    end_cell = last["cell"]
    starts_at_port = "input port" in ff["start_kind"]
    if starts_at_port:
        return f"input {port_link(start, level)}"
    if end_cell.startswith(("fakeram7", "fakeregfile")):
        return "into the SRAMs"
    if end_cell == "ptw_slice":
        return "into slice pins"
    if "output port" in ff["end_kind"]:
        return f"output {port_link(end, level)}"
    start_cell = next((s["cell"] for s in ff["steps"]), "")
    if start_cell.startswith(("fakeram7", "fakeregfile")):
        return "from the SRAMs"
    if start_cell == "ptw_slice":
        return "from slice pins"
    if end_pin == "SI":
        return "scan Q to SI"
    if end_pin == "SE":
        return "scan enable"
    if end_pin == "ENA":
        return "register to clock gate"
    return "register to register"


def by_buffer(paths, report):
    table = {}
    for path in paths:
        if not path["marker"]:
            raise ParseError(f"{report}:{path['line']}: a path without its HOLD_BUFFER line")
        table[path["marker"][0]] = path
    return table


def holds(arguments):
    scale = 1.0 if arguments.unit == "ps" else 1000.0
    ff = by_buffer(read_paths(arguments.ff, scale), arguments.ff)
    ss_hold = by_buffer(read_paths(arguments.ss_hold, scale), arguments.ss_hold)
    ss_setup = by_buffer(read_paths(arguments.ss_setup, scale), arguments.ss_setup)
    if set(ff) != set(ss_hold) or set(ff) != set(ss_setup):
        raise ParseError("the three reports do not name the same hold buffers")
    rows = []
    for buffer, fast in ff.items():
        slow = ss_hold[buffer]
        # The corner whose hold slack is the smaller is the one that binds
        binding, path = ("FF", fast) if fast["slack"] <= slow["slack"] else ("SS", slow)
        group = classify(path, arguments.level)
        if group == "scan Q to SI":
            same = path.get("launch_leaf") and path.get("launch_leaf") == path.get("capture_leaf")
            group += ", one clock leaf" if same else ", two clock leaves"
        on_path = [st for st in path["steps"] if step_kind(st) == "hold buffer" and st["output"]]
        setup = ss_setup[buffer]
        setup_on_path = [st for st in setup["steps"] if step_kind(st) == "hold buffer" and st["output"]]
        rows.append({
            "buffer": buffer, "cell": fast["marker"][1], "group": group, "corner": binding,
            "start": path["start"], "end": path["steps"][-1]["pin"] if path["steps"] else path["end"],
            "hold_slack": path["slack"], "launch": path["launch"], "capture": path["capture"],
            "skew": None if path["capture"] is None or path["launch"] is None else path["capture"] - path["launch"],
            "chain": len(on_path), "chain_ps": sum(st["delay"] for st in on_path),
            "setup_slack": setup["slack"],
            "setup_chain_ps": sum(st["delay"] for st in setup_on_path),
        })
    if arguments.tsv:
        with open(arguments.tsv, "w") as target:
            keys = list(rows[0].keys())
            target.write("\t".join(keys) + "\n")
            for row in rows:
                target.write("\t".join("" if row[k] is None else f"{row[k]:.1f}" if isinstance(row[k], float)
                                       else str(row[k]) for k in keys) + "\n")
    groups = collections.OrderedDict()
    for row in rows:
        groups.setdefault(row["group"], []).append(row)

    def median(values):
        values = sorted(v for v in values if v is not None)
        return values[len(values) // 2] if values else None

    print(f"{len(rows)} hold buffers of {arguments.level}; medians over each group's buffers, in ps")
    print(f"{'group':44s} {'buffers':>7s} {'FF':>5s} {'skew':>6s} {'chain':>6s} {'hold':>5s} "
          f"{'setup':>6s} {'SS chain':>8s}")
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        fast = sum(1 for r in members if r["corner"] == "FF")
        print(f"{group:44s} {len(members):7d} {fast:5d} {fmt(median(r['skew'] for r in members)):>6s} "
              f"{fmt(median(r['chain_ps'] for r in members)):>6s} "
              f"{fmt(median(r['hold_slack'] for r in members)):>5s} "
              f"{fmt(min(r['setup_slack'] for r in members)):>6s} "
              f"{fmt(median(r['setup_chain_ps'] for r in members)):>8s}")


def worst(arguments):
    scale = 1.0 if arguments.unit == "ps" else 1000.0
    paths = read_paths(arguments.report, scale)
    if arguments.group:
        paths = [p for p in paths if p["group"] == arguments.group]
    for number, block in enumerate(sorted(paths, key=lambda p: p["slack"])[:arguments.count], 1):
        print_block(number, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("worst")
    one.add_argument("report")
    one.add_argument("--count", type=int, default=3)
    one.add_argument("--unit", choices=("ns", "ps"), default="ns")
    one.add_argument("--group")
    two = commands.add_parser("holds")
    two.add_argument("ff", help="worst hold path at FF through each hold buffer")
    two.add_argument("ss_hold", help="worst hold path at SS through each hold buffer")
    two.add_argument("ss_setup", help="worst setup path at SS through each hold buffer")
    two.add_argument("--level", choices=("korat_ptw", "ptw_slice"), required=True)
    two.add_argument("--unit", choices=("ns", "ps"), default="ps")
    two.add_argument("--tsv")
    arguments = parser.parse_args()
    try:
        worst(arguments) if arguments.command == "worst" else holds(arguments)
    except (ParseError, OSError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL  path digest: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
