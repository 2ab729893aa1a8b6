#!/usr/bin/env python3
# =============================================================================
# check_vt_share.py  SLVT share of cells at each level
# =============================================================================

import argparse
import collections
import re
import sys

# Korat-PTW specification, Targets
SLVT_LIMIT_PCT = 28.0

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# Masters of every instance, from a DEF's COMPONENTS or a netlist's module
def read_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not re.search(r"^\s*(END DESIGN|endmodule)\b", text, re.M):
        raise CheckError(f"{path}: ends early")
    if path.endswith(".def"):
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not design or not section:
            raise CheckError(f"{path}: no DESIGN or COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            raise CheckError(f"{path}: {len(masters)} components read of {section.group(1)}")
        return design.group(1), masters
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, expected one")
    body = re.sub(r"//[^\n]*", "", text)
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] not in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            masters.append(words[0])
    return modules[0], masters


def count(masters, levels):
    flavors = collections.Counter()
    blocks = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match:
            if not PHYSICAL.match(match.group(1)):
                flavors[match.group(2)] += 1
        elif master in levels:
            blocks[master] += 1
        elif not master.startswith("fake"):
            raise CheckError(f"unknown master {master}")
    return flavors, blocks


def main():
    parser = argparse.ArgumentParser(description="SLVT share of logic cells, per level and for the whole block.")
    parser.add_argument("files", nargs="+", help="final DEF or netlist of each level")
    options = parser.parse_args()

    try:
        levels = dict(read_masters(path) for path in options.files)
        counts = {name: count(masters, levels) for name, masters in levels.items()}
        tops = [name for name in levels if not any(counts[other][1][name] for other in levels)]
        if len(tops) != 1:
            raise CheckError(f"no single top among {', '.join(levels)}")

        # Cells of a level with its blocks, counted once for each instance
        def whole(name):
            total = collections.Counter(counts[name][0])
            for block, copies in counts[name][1].items():
                for flavor, number in whole(block).items():
                    total[flavor] += copies * number
            return total

        rows = [(name, counts[name][0]) for name in levels]
        if counts[tops[0]][1]:
            rows.append((f"{tops[0]} with blocks", whole(tops[0])))
        worst = 0.0
        print(f"{'level':<26}{'cells':>9}{'SLVT':>9}{'LVT':>9}{'RVT':>9}{'SLVT %':>9}")
        for name, flavors in rows:
            cells = sum(flavors.values())
            if cells == 0:
                raise CheckError(f"{name} has no cells")
            share = 100.0 * flavors["SL"] / cells
            worst = max(worst, share)
            print(f"{name:<26}{cells:>9}{flavors['SL']:>9}{flavors['L']:>9}{flavors['R']:>9}{share:>9.1f}")
    except CheckError as error:
        print(f"FAIL  SLVT share: {error}")
        sys.exit(1)

    verdict = "PASS" if worst <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT share: at most {worst:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
