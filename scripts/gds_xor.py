#!/usr/bin/env python3
# =============================================================================
# gds_xor.py  XOR of two layouts on every layer below M1
# =============================================================================
"""Usage: gds_xor.py A0.gds A1.gds [--top CELL] [--extra GDS ...] [--threads N]

Exit 0 when every layer below M1 is identical, 1 on a difference, 2 when the
comparison can't run.
"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# Layer table of the ASAP7 PDK's technology library (asap7_TechLib)
LAYER_MAP = os.environ.get("ASAP7_LAYERMAP", "/opt/pdk/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap")
METAL = re.compile(r"^(M[1-9]|V[1-9]|TEXT)$")
TEXT_PROPERTY = "text"


class Unchecked(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer map
# -----------------------------------------------------------------------------
def read_layer_map(path):
    """(layer, datatype) -> (names, below M1) from the kit's layer table."""
    if not os.path.isfile(path):
        raise Unchecked(f"no layer map {path}")
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                raise Unchecked(f"{path}:{number}: unparsed line")
            name, purpose, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
            names, below = table.get((layer, datatype), ([], False))
            # A pair listed under a metal name and a base name is compared
            table[(layer, datatype)] = (names + [f"{name} {purpose}"], below or not METAL.match(name))
    if not any(below for _, below in table.values()):
        raise Unchecked(f"{path} lists no layer below M1")
    return table


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_layout(path, top_name, extras):
    if not os.path.isfile(path):
        raise Unchecked(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unchecked(f"unreadable {path} ({error})")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unchecked(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unchecked(f"{len(tops)} top cells in {path}, give --top")
        top = tops[0]

    # Extra files only fill cells that are referenced but not defined. The
    # reader always merges into such ghost cells, and skips every other cell.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for extra in extras:
        if not os.path.isfile(extra):
            raise Unchecked(f"no file {extra}")
        try:
            layout.read(extra, options)
        except RuntimeError as error:
            raise Unchecked(f"unreadable {extra} ({error})")
    return layout, top


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty() or has_texts(top, index):
            layers[(info.layer, info.datatype)] = index
    return layers


def has_texts(top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return not shapes.at_end()


def ghost_placements(layout, top):
    """Flat placements of cells that the layout references but lacks."""
    ghosts = [cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()]
    placements = collections.defaultdict(list)
    if not ghosts:
        return placements
    instances = top.begin_instances_rec()
    instances.targets = ghosts
    while not instances.at_end():
        placement = instances.dtrans() * instances.inst_dtrans()
        placements[instances.inst_cell().name].append(str(placement))
        instances.next()
    return placements


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare_layer(store, sides, pair):
    """Shape and text counts on each side, and the count of differences."""
    regions, texts = [], []
    for layout, top, layers, scale in sides:
        index = layers.get(pair)
        if index is None:
            regions.append(db.Region())
            texts.append(db.Region())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store, scale))
        labels = db.Texts(top.begin_shapes_rec(index), store, scale)
        texts.append(labels.polygons(1, TEXT_PROPERTY))

    shapes = [region.count() for region in regions]
    labels = [region.count() for region in texts]
    differences = (regions[0] ^ regions[1]).count()

    # Labels compare by string and position, as small boxes carrying the string
    if any(labels):
        same = db.Region.SamePropertiesConstraint
        differences += texts[0].not_(texts[1], same).count()
        differences += texts[1].not_(texts[0], same).count()
    return shapes, labels, differences


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer below M1.")
    parser.add_argument("first", help="reference GDS (A0)")
    parser.add_argument("second", help="GDS to compare (A1)")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--extra", nargs="+", default=[], help="GDS files for cells the main files reference but lack")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()

    try:
        layer_map = read_layer_map(LAYER_MAP)
        sides = []
        for path in (options.first, options.second):
            layout, top = read_layout(path, options.top, options.extra)
            sides.append((layout, top, used_layers(layout, top)))
        if sides[0][1].name != sides[1][1].name:
            raise Unchecked(f"top cells differ ({sides[0][1].name}, {sides[1][1].name})")

        # The second file is scaled onto the first one's grid
        dbu = sides[0][0].dbu
        sides = [(layout, top, layers, db.ICplxTrans(layout.dbu / dbu)) for layout, top, layers in sides]

        present = {pair for _, _, layers, _ in sides for pair in layers}
        unlisted = sorted(pair for pair in present if pair not in layer_map)
        below = sorted(pair for pair in present if pair in layer_map and layer_map[pair][1])
        # Layers the map does not list can't be sorted into base and metal.
        # They are compared as well, so any change on one fails the check.
        compared = below + unlisted
        if not below:
            raise Unchecked("no layer below M1 in either file")

        store = db.DeepShapeStore()
        store.threads = options.threads
        failures = []

        # Layers below M1, then layers the map does not list
        for pair in compared:
            (shapes_a, shapes_b), (labels_a, labels_b), differences = compare_layer(store, sides, pair)
            name = ", ".join(layer_map[pair][0]) if pair in layer_map else "not in layer map"
            status = "same" if differences == 0 else "DIFF"
            print(f"{status}  {pair[0]:>3}/{pair[1]:<3}  {name:<28} shapes {shapes_a:>9} {shapes_b:>9}"
                  f"  texts {labels_a:>8} {labels_b:>8}  xor {differences:>7}")
            if differences:
                failures.append(f"{pair[0]}/{pair[1]}")

        # Outline
        boxes = [top.dbbox() for _, top, _, _ in sides]
        print(f"{'same' if boxes[0] == boxes[1] else 'DIFF'}  bbox     {boxes[0]}  {boxes[1]}")
        if boxes[0] != boxes[1]:
            failures.append("bbox")

        # Cells neither file contains are compared by placement only
        ghosts = [ghost_placements(layout, top) for layout, top, _, _ in sides]
        for name in sorted(set(ghosts[0]) | set(ghosts[1])):
            first, second = collections.Counter(ghosts[0].get(name, [])), collections.Counter(ghosts[1].get(name, []))
            unmatched = sum(((first - second) + (second - first)).values())
            print(f"{'same' if unmatched == 0 else 'DIFF'}  cell     {name:<28} not in GDS, placements {first.total():>5} {second.total():>5}"
                  f"  unmatched {unmatched}")
            if unmatched:
                failures.append(name)

    except Unchecked as error:
        print(f"FAIL  gds xor: cannot run, {error}")
        return 2

    # A crash must not read as a difference (exit 1) or a pass
    except Exception as error:
        print(f"FAIL  gds xor: cannot run, {type(error).__name__} {error}")
        return 2

    seconds = time.time() - started
    outside = f"{len(unlisted)} not in layer map" + (f" ({' '.join(f'{a}/{b}' for a, b in unlisted)})" if unlisted else "")
    placed = sum(len(names) for names in ghosts[0].values())
    detail = f"{outside}, {placed} placements of {len(ghosts[0])} cells without GDS, {seconds:.0f} s"
    if failures:
        print(f"FAIL  gds xor: differences on {', '.join(failures)} ({len(below)} layers below M1, {detail})")
        return 1
    print(f"PASS  gds xor: {len(below)} layers below M1 identical ({detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
