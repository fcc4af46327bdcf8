#!/usr/bin/env python3
"""Writes a copy of a GDS with one more box in its top cell, as a bad input for gds_records.py."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 100, 100))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
