#!/usr/bin/env python3
# =============================================================================
# layout_picture.py  PNG of a final layout, cells coloured by kind
# =============================================================================
import argparse
import glob
import os
import re
import struct
import sys
import zlib

# BLAS starts a thread per core when numpy loads, and no step here uses it
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import klayout.db as db
import klayout.lay as lay

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = {"top": "korat_ptw", "slice": "ptw_slice"}
PLATFORM = "asap7"

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
KINDS = ["fill", "logic", "flop", "clock", "spare"]
COLOURS = {
    "paper":  (255, 255, 255),
    "core":   (238, 238, 238),
    "fill":   (214, 214, 214),
    "logic":  (66, 110, 200),
    "flop":   (240, 140, 30),
    "clock":  (20, 170, 60),
    "spare":  (215, 30, 160),
    "macro":  (228, 208, 150),
    "regfile": (170, 215, 200),
    "plate":  (255, 255, 255),
}
OUTLINES = {
    "die":       0x707070,
    "partition": 0x000000,
    "macro":     0x6a4a10,
}
LEGEND = [
    ("logic", "logic"),
    ("flop", "flops"),
    ("clock", "clock buffers, gates"),
    ("spare", "spares"),
    ("fill", "fill, decap, taps"),
]

# Macro legend entries, each shown only where the level holds that kind
MACRO_LEGEND = [
    ("macro", "SRAM"),
    ("regfile", "register-file macros"),
]
REGFILE_MASTER = re.compile(r"regfile")

# Rare kinds are drawn on every pixel they reach, and clock buffers are
# widened to two pixels, so that single buffers stay visible at README size.
RARE_KINDS = ["clock", "spare"]
WIDENED_KINDS = ["clock"]
RARE_THRESHOLD = 0.08

FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
FILL_MASTER = re.compile(r"^(FILL|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"^clk(buf|inv|load)")


# =============================================================================
# Reading
# =============================================================================
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s.*?)?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
    re.S)


def read_def(path):
    units = None
    die = None
    components = []
    statement = []
    section = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                match = COMPONENT.search(" ".join(statement))
                statement = []
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not section:
        sys.exit(f"layout_picture: no UNITS, DIEAREA or COMPONENTS in {path}")
    die = tuple(value / units for value in die)
    components = [(name, master, x / units, y / units, orient)
                  for name, master, x, y, orient in components]
    return die, components


def find_def(flow, design):
    candidates = [
        os.path.join(flow, design, "final", design + ".def"),
        os.path.join(flow, design, "orfs", "results", PLATFORM, design, "base", "6_final.def"),
    ]
    for path in candidates:
        if os.path.isfile(path):
            return path
    return None


def find_lefs(flow, extra):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", PLATFORM, "lef", "*.lef")))
    paths += sorted(glob.glob(os.path.join(flow, "*", "final", "*.lef")))
    paths += sorted(glob.glob(os.path.join(flow, "*", "views", "*.lef")))
    paths += extra
    if not paths:
        sys.exit(f"layout_picture: no LEF found under {flow_home} or {flow}")
    return paths


# =============================================================================
# Geometry
# =============================================================================
def place(boxes, width, height, x, y, orient):
    """Boxes in a master's frame (0..width, 0..height) to the parent frame."""
    u0, v0, u1, v1 = boxes.T
    if orient == "N":
        corners = (u0, v0, u1, v1)
    elif orient == "S":
        corners = (width - u0, height - v0, width - u1, height - v1)
    elif orient == "FN":
        corners = (width - u0, v0, width - u1, v1)
    elif orient == "FS":
        corners = (u0, height - v0, u1, height - v1)
    elif orient == "W":
        corners = (height - v0, u0, height - v1, u1)
    elif orient == "E":
        corners = (v0, width - u0, v1, width - u1)
    elif orient == "FW":
        corners = (v0, u0, v1, u1)
    elif orient == "FE":
        corners = (height - v0, width - u0, height - v1, width - u1)
    else:
        sys.exit(f"layout_picture: unknown orientation {orient}")
    a0, b0, a1, b1 = corners
    return np.stack([np.minimum(a0, a1) + x, np.minimum(b0, b1) + y,
                     np.maximum(a0, a1) + x, np.maximum(b0, b1) + y], axis=1)


def placed_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def kind_of(name, master, macro_class):
    base = re.split(r"[./]", name.replace("\\", ""))[-1]
    if FILL_MASTER.match(master) or any(word in macro_class for word in ("SPACER", "WELLTAP", "ENDCAP")):
        return "fill"
    if base.startswith("spare"):
        return "spare"
    if CLOCK_NAME.match(base) or master.startswith("ICG"):
        return "clock"
    if FLOP_MASTER.match(master):
        return "flop"
    return "logic"


def macro_kind(master):
    return "regfile" if REGFILE_MASTER.search(master) else "macro"


class Picture:
    """Cells by kind, macros and partitions of one level, in its die frame."""

    partition_cache = {}

    def __init__(self, flow, design, def_path, macros):
        self.cells = {kind: [] for kind in KINDS}
        self.macros = []
        self.partitions = []
        self.die, components = read_def(def_path)
        self.name = design
        print(f"layout_picture: {design} from {def_path}", file=sys.stderr)

        partition_defs = {}
        for name, master, x, y, orient in components:
            if master not in partition_defs:
                partition_defs[master] = None if master == design else find_def(flow, master)
            partition_def = partition_defs[master]
            if partition_def:
                self.add_partition(flow, name, master, x, y, orient, partition_def, macros)
                continue
            if master not in macros or macros[master]["size"] is None:
                sys.exit(f"layout_picture: no LEF size for {master} ({name})")
            width, height = placed_size(*macros[master]["size"], orient)
            box = (x, y, x + width, y + height)
            macro_class = macros[master]["class"]
            if macro_class.startswith("BLOCK") or macro_class.startswith("RING"):
                self.macros.append((name, box, 0, macro_kind(master)))
            else:
                self.cells[kind_of(name, master, macro_class)].append(box)

        self.cells = {kind: np.array(boxes, dtype=float).reshape(-1, 4)
                      for kind, boxes in self.cells.items()}

    def add_partition(self, flow, name, master, x, y, orient, partition_def, macros):
        if partition_def not in self.partition_cache:
            self.partition_cache[partition_def] = Picture(flow, master, partition_def, macros)
        inner = self.partition_cache[partition_def]
        width = inner.die[2] - inner.die[0]
        height = inner.die[3] - inner.die[1]
        abstract = macros.get(master, {}).get("size")
        if abstract and (abs(abstract[0] - width) > 1e-3 or abs(abstract[1] - height) > 1e-3):
            sys.exit(f"layout_picture: {partition_def} is {width:.3f} x {height:.3f} um, "
                     f"but {master}'s LEF is {abstract[0]:.3f} x {abstract[1]:.3f} um")

        # Partition content to the parent frame
        def moved(boxes):
            local = boxes - np.array([inner.die[0], inner.die[1]] * 2)
            return place(local, width, height, x, y, orient)

        for kind, boxes in inner.cells.items():
            if len(boxes):
                self.cells[kind].extend(moved(boxes).tolist())
        for macro_name, box, _, kind in inner.macros:
            self.macros.append((name + "." + macro_name, tuple(moved(np.array([box]))[0]), 1, kind))
        outline = moved(np.array([[inner.die[0], inner.die[1], inner.die[2], inner.die[3]]]))[0]
        self.partitions.append((name, tuple(outline)))


# =============================================================================
# Raster
# =============================================================================
class Canvas:
    """Pixel grid over the die, with a strip below it for the legend."""

    def __init__(self, die, width, margin, legend_height):
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.width = width
        self.die_rows = int(round((die[3] - die[1]) * self.scale))
        self.height = int(margin + self.die_rows + legend_height + margin)
        self.left = die[0] - margin / self.scale
        self.top = die[3] + margin / self.scale

    def to_pixels(self, boxes):
        columns0 = (boxes[:, 0] - self.left) * self.scale
        columns1 = (boxes[:, 2] - self.left) * self.scale
        rows0 = (self.top - boxes[:, 3]) * self.scale
        rows1 = (self.top - boxes[:, 1]) * self.scale
        return columns0, rows0, columns1, rows1

    def to_microns(self, column, row):
        return self.left + column / self.scale, self.top - row / self.scale

    def box_microns(self):
        right, bottom = self.to_microns(self.width, self.height)
        return db.DBox(self.left, bottom, right, self.top)

    def coverage(self, boxes):
        """Exact share of each pixel covered by the boxes."""
        width, height = self.width, self.height
        grid = np.zeros((height + 2) * (width + 2))
        if len(boxes):
            columns0, rows0, columns1, rows1 = [
                np.clip(values, 0, limit)
                for values, limit in zip(self.to_pixels(boxes), (width, height, width, height))]
            for columns, column_sign in ((columns0, 1.0), (columns1, -1.0)):
                for rows, row_sign in ((rows0, 1.0), (rows1, -1.0)):
                    column_index = np.floor(columns).astype(np.int64)
                    row_index = np.floor(rows).astype(np.int64)
                    column_part = columns - column_index
                    row_part = rows - row_index
                    for row_step, row_weight in ((0, 1 - row_part), (1, row_part)):
                        for column_step, column_weight in ((0, 1 - column_part), (1, column_part)):
                            index = (row_index + row_step) * (width + 2) + column_index + column_step
                            grid += np.bincount(index, column_sign * row_sign * row_weight * column_weight,
                                                minlength=grid.size)
        grid = grid.reshape(height + 2, width + 2).cumsum(axis=0).cumsum(axis=1)
        return np.clip(grid[:height, :width], 0.0, 1.0)


def write_png(path, image):
    height, width, _ = image.shape
    packed = (image[:, :, 0].astype(np.uint32) << 16) | (image[:, :, 1].astype(np.uint32) << 8) | image[:, :, 2]
    colours, index = np.unique(packed, return_inverse=True)
    if len(colours) <= 256:
        rows = index.reshape(height, width).astype(np.uint8)
        palette = np.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        extra = [(b"PLTE", palette.astype(np.uint8).tobytes())]
    else:
        rows = image.reshape(height, width * 3)
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        extra = []
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), rows]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        for kind, data in extra:
            out.write(chunk(kind, data))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# =============================================================================
# Overlay of outlines and text
# =============================================================================
# Overlay renders start on this colour, which is then taken as transparent
KEY = 0x010203


def new_view(layout):
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % KEY)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    return view


def add_layer(view, layer, frame, width):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = frame
    properties.dither_pattern = 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def render(view, width, height, box):
    view.max_hier()
    view.zoom_box(box)
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0).to_bytes()
    return np.frombuffer(pixels[8:], dtype=np.uint32).reshape(height, width) & 0xFFFFFF


class Font:
    """Pixel sizes of the view's text font, measured from a probe render."""

    def __init__(self):
        probes = ["0123456789", "Wg_", "Wg_\nWg_"]
        layout = db.Layout()
        cell = layout.create_cell("probe")
        for index, probe in enumerate(probes):
            text = db.DText(probe, db.DTrans(db.DVector(10 + 200 * index, 50)))
            cell.shapes(layout.layer(4, 0)).insert(text)
        view = new_view(layout)
        add_layer(view, 4, 0x000000, 1)
        data = render(view, 600, 100, db.DBox(0, 0, 600, 100))

        extents = []
        for index in range(len(probes)):
            rows, columns = np.nonzero(data[:, 200 * index:200 * (index + 1)] != KEY)
            if not len(rows):
                sys.exit("layout_picture: the text font draws nothing")
            extents.append((columns.max() - columns.min() + 1, rows.max() - rows.min() + 1))
        self.advance = (extents[0][0] + 2) / 10.0
        self.glyph = int(extents[1][1])
        self.pitch = int(extents[2][1] - extents[1][1])

    def size(self, lines):
        width = int(np.ceil(max(len(text) for text in lines) * self.advance))
        return width, (len(lines) - 1) * self.pitch + self.glyph


# =============================================================================
# Drawing
# =============================================================================
PAD = 3


def fit_label(name, width, height, font):
    """Lines of a macro's name for a box of width x height pixels."""
    parts = [part for part in name.replace("\\", "").split(".") if part]
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts = parts[:-1]

    def fits(lines, limit):
        text_width, text_height = font.size(lines)
        return text_width + 2 * PAD <= limit and text_height + 2 * PAD <= height

    for start in range(len(parts)):
        lines = [parts[start]]
        for part in parts[start + 1:]:
            if fits([lines[-1] + "." + part], width):
                lines[-1] += "." + part
            else:
                lines[-1] += "."
                lines.append(part)
        if fits(lines, width):
            return lines

    # A narrow macro gets its name on a plate wider than itself
    for start in range(len(parts)):
        lines = [part + "." for part in parts[start:-1]] + parts[-1:]
        if fits(lines, float("inf")):
            return lines
    return None


def draw(picture, out_png, width):
    font = Font()
    margin = 8
    row_height = font.glyph + 10

    # Legend layout
    title = f"{picture.name}  {picture.die[2] - picture.die[0]:.2f} x {picture.die[3] - picture.die[1]:.2f} um"
    macro_kinds = {kind for _, _, _, kind in picture.macros}
    items = [(None, title)] + LEGEND + [item for item in MACRO_LEGEND if item[0] in macro_kinds]
    if picture.partitions:
        items.append(("partition", "slice outline"))
    swatch = 12
    positions = []
    column, row = margin, 0
    for key, text in items:
        item_width = (swatch + 6 if key else 0) + font.size([text])[0] + 18
        if column + item_width > width - margin and column > margin:
            column, row = margin, row + 1
        positions.append((column, row))
        column += item_width
    legend_height = (row + 1) * row_height + 4

    canvas = Canvas(picture.die, width, margin, legend_height)
    print(f"layout_picture: {canvas.width} x {canvas.height} px, {canvas.scale:.2f} px/um", file=sys.stderr)

    # Coverage by kind
    coverage = {kind: canvas.coverage(picture.cells[kind]) for kind in KINDS}
    for macro_kind_name, _ in MACRO_LEGEND:
        macro_boxes = np.array([box for _, box, _, kind in picture.macros if kind == macro_kind_name],
                               dtype=float).reshape(-1, 4)
        coverage[macro_kind_name] = canvas.coverage(macro_boxes)
    die_cover = canvas.coverage(np.array([picture.die]))

    # Each pixel takes the colour of its main kind at one of four densities,
    # which keeps the palette small, so the PNG stays small.
    paper = np.array(COLOURS["paper"], dtype=float)
    core = np.array(COLOURS["core"], dtype=float)
    fill = np.array(COLOURS["fill"], dtype=float)
    fill_level = np.rint(np.minimum(coverage["fill"], 1.0) * 2)[:, :, None] / 2
    image = core * (1 - fill_level) + fill * fill_level
    image = np.where(die_cover[:, :, None] >= 0.5, image, paper)

    placed = sum(coverage[kind] for kind in ("logic", "flop", "clock", "spare"))
    level = np.rint(np.minimum(placed, 1.0) * 3)[:, :, None] / 3
    main_kind = np.where(coverage["flop"] > coverage["logic"], 1, 0)
    kind_colour = np.array([COLOURS["logic"], COLOURS["flop"]], dtype=float)[main_kind]
    image = image * (1 - level) + kind_colour * level

    for macro_kind_name, _ in MACRO_LEGEND:
        image[coverage[macro_kind_name] >= 0.5] = COLOURS[macro_kind_name]
    for kind in RARE_KINDS:
        mask = coverage[kind] > RARE_THRESHOLD
        if kind in WIDENED_KINDS:
            mask[1:, :] |= mask[:-1, :].copy()
            mask[:, 1:] |= mask[:, :-1].copy()
        image[mask] = COLOURS[kind]
    image = np.clip(np.rint(image), 0, 255).astype(np.uint8)

    # Overlay in microns
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    die_layer, partition_layer, macro_layer, text_layer = (layout.layer(number, 0) for number in (1, 2, 3, 4))
    cell.shapes(die_layer).insert(db.DBox(*picture.die))

    plates = []

    def label(lines, column, row):
        """Text centred on a white plate, kept inside the picture and moved
        up or down off the plates before it."""
        text_width, text_height = font.size(lines)
        plate_width, plate_height = text_width + 2 * PAD, text_height + 2 * PAD
        column0 = int(round(min(max(column - plate_width / 2, margin), width - margin - plate_width)))
        for step in (0, 1, -1, 2, -2):
            row0 = int(round(row - plate_height / 2)) + step * (plate_height + 2)
            if not any(rows.start - plate_height - 2 < row0 < rows.stop + 2 and
                       columns.start - plate_width - 2 < column0 < columns.stop + 2
                       for rows, columns in plates):
                break
        plates.append((slice(max(row0, 0), row0 + plate_height), slice(max(column0, 0), column0 + plate_width)))
        text = db.DText("\n".join(lines), db.DTrans(db.DVector(
            *canvas.to_microns(column0 + plate_width / 2, row0 + plate_height / 2))))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(text)

    # Macros, labelled at the picture's own level only
    for name, box, depth, _ in sorted(picture.macros, key=lambda macro: (macro[1][0], -macro[1][3])):
        cell.shapes(macro_layer).insert(db.DBox(*box))
        if depth:
            continue
        columns0, rows0, columns1, rows1 = (value[0] for value in canvas.to_pixels(np.array([box])))
        lines = fit_label(name, columns1 - columns0, rows1 - rows0, font)
        if lines:
            label(lines, (columns0 + columns1) / 2, (rows0 + rows1) / 2)

    # Partitions, labelled in the corner that hides the fewest cells
    hidden = (coverage["macro"] + coverage["regfile"]) * 10 + placed
    for name, box in picture.partitions:
        cell.shapes(partition_layer).insert(db.DBox(*box))
        columns0, rows0, columns1, rows1 = (value[0] for value in canvas.to_pixels(np.array([box])))
        text_width, text_height = font.size([name])
        half_width = text_width / 2 + PAD
        half_height = text_height / 2 + PAD
        inset = 4
        corners = [(columns0 + inset + half_width, rows0 + inset + half_height),
                   (columns1 - inset - half_width, rows0 + inset + half_height),
                   (columns0 + inset + half_width, rows1 - inset - half_height),
                   (columns1 - inset - half_width, rows1 - inset - half_height)]

        def cells_hidden(corner):
            column, row = corner
            return hidden[int(row - half_height):int(row + half_height),
                          int(column - half_width):int(column + half_width)].sum()

        label([name], *min(corners, key=cells_hidden))

    # Legend
    legend_top = canvas.height - margin - legend_height + 4
    for (key, text), (column, row) in zip(items, positions):
        middle = legend_top + row * row_height + row_height // 2
        if key:
            top, bottom = middle - swatch // 2, middle + swatch // 2
            image[top:bottom, column:column + swatch] = COLOURS["core" if key == "partition" else key]
            if key == "partition":
                cell.shapes(partition_layer).insert(db.DBox(
                    *canvas.to_microns(column, bottom), *canvas.to_microns(column + swatch, top)))
            column += swatch + 6
        text = db.DText(text, db.DTrans(db.DVector(*canvas.to_microns(column, middle))))
        text.valign = db.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(text)

    # Outlines, then plates, then texts
    view = new_view(layout)

    def paint(layers):
        view.clear_layers()
        for number, colour, line_width in layers:
            add_layer(view, number, colour, line_width)
        overlay = render(view, canvas.width, canvas.height, canvas.box_microns())
        drawn = overlay != KEY
        for channel, shift in enumerate((16, 8, 0)):
            image[:, :, channel][drawn] = (overlay[drawn] >> shift) & 255

    paint([(1, OUTLINES["die"], 1), (3, OUTLINES["macro"], 1), (2, OUTLINES["partition"], 2)])
    for rows, columns in plates:
        image[rows, columns] = COLOURS["plate"]

    # The white frame hides the origin mark of each text on its plate.
    paint([(4, 0xFFFFFF, 1)])

    write_png(out_png, image)


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="PNG of a final layout, cells coloured by kind")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("out_png")
    parser.add_argument("--flow", default=os.path.join(PROJECT_ROOT, "build", "flow"),
                        help="flow build folder with <design>/final/<design>.def")
    parser.add_argument("--def", dest="def_path", help="layout of the level instead of the flow's")
    parser.add_argument("--lef", action="append", default=[], help="further LEF with macro sizes")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    design = LEVELS[args.level]
    def_path = args.def_path or find_def(args.flow, design)
    if not def_path or not os.path.isfile(def_path):
        sys.exit(f"layout_picture: no final DEF of {design} under {args.flow}")

    macros = read_lef_macros(find_lefs(args.flow, args.lef))
    picture = Picture(args.flow, design, def_path, macros)
    if not sum(len(boxes) for boxes in picture.cells.values()):
        sys.exit(f"layout_picture: no placed cells in {def_path}")
    draw(picture, args.out_png, args.width)
    print(f"layout_picture: wrote {args.out_png}", file=sys.stderr)


if __name__ == "__main__":
    main()
