#!/usr/bin/env python3
"""Picture of a GDS with the kit's default layer colours (run with a Python that has the klayout module)."""

import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png")

view = lay.LayoutView()
view.load_layout(sys.argv[1], 0)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1400, 940)
print(f"gds_picture: wrote {sys.argv[2]}")
