#!/usr/bin/env python3
# =============================================================================
# move_cell.py  Copy of a GDS with one cell moved
# =============================================================================
"""Usage: move_cell.py IN.gds OUT.gds [--cell MASTER] [--index N] [--dx UM]

Moves one standard-cell instance of the top cell by DX (one placement site by
default). Without --cell the first logic cell found is moved.
"""

import argparse
import re
import sys

import klayout.db as db

SITE = 0.054
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one standard-cell instance moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", help="master of the instance to move")
    parser.add_argument("--index", type=int, default=0, help="which instance of that master, in file order")
    parser.add_argument("--dx", type=float, default=SITE, help="shift in um")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
    if top is None:
        print(f"{options.source} has no single top cell")
        return 2

    def wanted(instance):
        name = instance.cell.name
        if options.cell:
            return name == options.cell
        return STANDARD_CELL.search(name) and not PHYSICAL.match(name)

    found = [instance for instance in top.each_inst() if not instance.is_regular_array() and wanted(instance)]
    if len(found) <= options.index:
        print(f"no instance {options.index} of {options.cell or 'a logic cell'} in {top.name}")
        return 2

    instance = found[options.index]
    before = instance.dcplx_trans
    instance.dcplx_trans = db.DCplxTrans(options.dx, 0.0) * before
    layout.write(options.target)
    print(f"moved {instance.cell.name} from {before} to {instance.dcplx_trans} in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
