#!/usr/bin/env python3
"""Copy of a GDS whose top cell is renamed."""

import sys

import klayout.db as db

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
layout.top_cells()[0].name = name
layout.write(target)
