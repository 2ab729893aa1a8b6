#!/usr/bin/env python3
# =============================================================================
# layout_picture.py  Small PNG of a placed or routed DEF
# =============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_picture.py OUT.png LAYOUT.def LEF...")

out_png, def_file = sys.argv[1], sys.argv[2]

# LEF paths count from the DEF's folder unless they are absolute
lef_files = [os.path.abspath(name) for name in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 900, 700)
