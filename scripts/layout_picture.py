#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# =============================================================================
"""Usage: layout_picture.py DEF PNG WIDTH HEIGHT LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
def_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = sys.argv[5:]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

# The power mesh covers everything else at this scale, so it is left out.
lefdef.produce_special_routing = False

# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
