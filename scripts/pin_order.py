#!/usr/bin/env python3
# =============================================================================
# pin_order.py  Pin order of a block from its final DEF
# =============================================================================
"""Usage: pin_order.py FINAL.def ABSTRACT.lef OUT.csv

Writes one row a signal pin: name, direction, edge, place along the edge
(from 1 at the west end of the north and south edges, and at the south end of
the east and west edges), layer, centre and size in um. Power and ground pins
are left out. Every pin must sit on exactly one edge and match the abstract's
pin in direction, layer and shape.

Exit 0 when the file is written, 1 when a pin fails a check, 2 when an input
can't be read.
"""

import csv
import gzip
import re
import sys

EDGES = ("north", "east", "south", "west")
POWER_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')

# Keywords of a DEF pin that carry no geometry, with their value count
DEF_PIN_FIELDS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1,
                  "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1}

# DEF orientation as a map of a shape's offset from the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    design, units, die, declared, section = None, None, None, None, None
    with open_text(path) as stream:
        try:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is not None:
                    if words[:2] == ["END", "PINS"]:
                        break
                    section.append(line)
                elif words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = die_box(path, line)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    section = []
            else:
                raise Unreadable(f"{path}: no complete PINS section")
        except (UnicodeDecodeError, EOFError, OSError, ValueError, IndexError) as error:
            raise Unreadable(f"{path}: {error}")
    for name, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", die)):
        if value is None:
            raise Unreadable(f"{path}: no {name} ahead of the pins")

    statements = [text.split() for text in "".join(section).split(";")]
    pins = [parse_def_pin(path, TOKEN.findall(" ".join(words))) for words in statements if words]
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, the section holds {len(pins)}")
    return design, units, die, pins


def die_box(path, line):
    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
    if len(numbers) != 4:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def point(tokens, index, path, name):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise Unreadable(f"{path}: pin {name}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_def_pin(path, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: pin statement does not start with '- NAME': {' '.join(tokens[:6])}")
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": [], "other": []}
    port = None
    index = 2
    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"{path}: pin {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("PORT", "LAYER") and (keyword == "PORT" or port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            if keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x0, y0, index = point(tokens, index, path, name)
                x1, y1, index = point(tokens, index, path, name)
                port["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                x, y, index = point(tokens, index, path, name)
                orient = tokens[index]
                if orient not in ORIENT:
                    raise Unreadable(f"{path}: pin {name}: unknown orientation {orient}")
                port["place"] = (x, y, orient)
                index += 1
            elif keyword in ("POLYGON", "VIA"):
                pin["other"].append(keyword)
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            elif keyword.startswith("ANTENNA"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            elif keyword in DEF_PIN_FIELDS:
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = tokens[index]
                index += DEF_PIN_FIELDS[keyword]
            else:
                raise Unreadable(f"{path}: pin {name}: unknown keyword {keyword}")
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: pin {name}: statement ends early or holds a bad number")
    return pin


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_lef(path, design):
    macro, size, pins, pin, layer = False, None, {}, None, None
    with open_text(path) as stream:
        try:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0] == "#":
                    continue
                if not macro:
                    macro = words[:2] == ["MACRO", design]
                    continue
                if words[:2] == ["END", design] and pin is None:
                    break
                if pin is None:
                    if words[0] == "SIZE":
                        size = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "other": []}
                        layer = None
                    continue
                if words[:2] == ["END", pin["name"]]:
                    pins[pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(value) for value in words[1:] if value not in (";", "MASK")]
                    pin["shapes"].append((layer, *values[-4:]))
                elif words[0] in ("POLYGON", "VIA"):
                    pin["other"].append(words[0])
            else:
                raise Unreadable(f"{path}: no complete MACRO {design}")
        except (UnicodeDecodeError, EOFError, OSError, ValueError, IndexError) as error:
            raise Unreadable(f"{path}: {error}")
    if size is None:
        raise Unreadable(f"{path}: MACRO {design} has no SIZE")
    return size, pins


# -----------------------------------------------------------------------------
# Checks and order
# -----------------------------------------------------------------------------
def place_pin(pin, die, problems):
    name = pin["name"]
    if pin["other"] or len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        problems.append(f"{name}: needs one port with one rectangle")
        return None
    port = pin["ports"][0]
    if port["place"] is None:
        problems.append(f"{name}: not placed")
        return None
    x, y, orient = port["place"]
    layer, *offsets = port["shapes"][0]
    corners = [ORIENT[orient](offsets[0], offsets[1]), ORIENT[orient](offsets[2], offsets[3])]
    xs = [x + dx for dx, dy in corners]
    ys = [y + dy for dx, dy in corners]
    box = (min(xs), min(ys), max(xs), max(ys))

    hits = (box[3] == die[3], box[2] == die[2], box[1] == die[1], box[0] == die[0])
    touches = [edge for edge, hit in zip(EDGES, hits) if hit]
    if len(touches) != 1:
        problems.append(f"{name}: on {len(touches)} edges of the die, box {box}")
        return None
    return {"name": name, "direction": pin["direction"], "edge": touches[0], "layer": layer, "box": box}


def compare_abstract(placed, abstract, units, die, problems):
    for row in placed:
        pin = abstract.get(row["name"])
        if pin is None:
            problems.append(f"{row['name']}: not in the abstract")
            continue
        if pin["direction"] != row["direction"]:
            problems.append(f"{row['name']}: direction {row['direction']} in the DEF, "
                            f"{pin['direction']} in the abstract")
        shapes = [(layer, *(round(value * units) for value in values)) for layer, *values in pin["shapes"]]
        x0, y0, x1, y1 = row["box"]
        expected = (row["layer"], x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
        if pin["other"] or shapes != [expected]:
            problems.append(f"{row['name']}: shape {expected} in the DEF, {shapes} in the abstract")


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path, lef_path, out_path = argv[1:]
    try:
        design, units, die, pins = read_def(def_path)
        size, abstract = read_lef(lef_path, design)
    except Unreadable as error:
        print(f"FAIL  pin order can't be read: {error}")
        return 2

    problems = []
    width, height = (round(value * units) for value in size)
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"abstract SIZE {size[0]} x {size[1]} um differs from the DEF's die")

    signal = [pin for pin in pins if pin["use"] not in POWER_USES]
    placed = [row for row in (place_pin(pin, die, problems) for pin in signal) if row]
    compare_abstract(placed, abstract, units, die, problems)
    names = {pin["name"] for pin in signal}
    for name in sorted(set(abstract) - names):
        if abstract[name]["use"] not in POWER_USES:
            problems.append(f"{name}: in the abstract, not in the DEF")

    # Overlapping shapes on one layer
    rows = sorted(placed, key=lambda row: (row["layer"], row["box"]))
    for index, first in enumerate(rows):
        a = first["box"]
        for second in rows[index + 1:]:
            b = second["box"]
            if second["layer"] != first["layer"] or b[0] >= a[2]:
                break
            if a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first['name']} and {second['name']}: overlap on {first['layer']}")

    if problems:
        for problem in problems[:20]:
            print(f"FAIL  {design}: {problem}")
        if len(problems) > 20:
            print(f"FAIL  {design}: {len(problems) - 20} more problems")
        return 1

    rows = []
    counts = {}
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1
        ordered = sorted((row for row in placed if row["edge"] == edge),
                         key=lambda row: (row["box"][along] + row["box"][along + 2], row["layer"], row["name"]))
        counts[edge] = len(ordered)
        for number, row in enumerate(ordered, 1):
            x0, y0, x1, y1 = row["box"]
            rows.append([row["name"], row["direction"], edge, number, row["layer"],
                         f"{(x0 + x1) / 2 / units:.4f}", f"{(y0 + y1) / 2 / units:.4f}",
                         f"{(x1 - x0) / units:.4f}", f"{(y1 - y0) / units:.4f}"])

    with open(out_path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
        writer.writerows(rows)
    print(f"PASS  {design}: {len(rows)} signal pins, " +
          ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + ", all as in the abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
