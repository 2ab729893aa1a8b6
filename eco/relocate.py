#!/usr/bin/env python3
# =============================================================================
# relocate.py  Point a patched copy's design files at its sources
# =============================================================================
"""Usage: relocate.py COPY_DIR PREFIX

Rewrites every path in COPY_DIR/designs/*.json that names a file of the copy
so that it starts with PREFIX, as the sign-off command reads paths from the
project's root.
"""

import glob
import json
import os
import sys


def relocate(value, copy_dir, prefix):
    if isinstance(value, str):
        if os.path.isfile(os.path.join(copy_dir, value)):
            return f"{prefix}/{value}"
        return value
    if isinstance(value, list):
        return [relocate(item, copy_dir, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, copy_dir, prefix) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    copy_dir, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    paths = glob.glob(os.path.join(copy_dir, "designs", "*.json"))
    if not paths:
        print(f"FAIL  no design file under {copy_dir}/designs")
        return 2
    for path in paths:
        with open(path) as handle:
            design = json.load(handle)
        with open(path, "w") as handle:
            json.dump(relocate(design, copy_dir, prefix), handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
