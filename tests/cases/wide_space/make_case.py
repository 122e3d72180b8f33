#!/usr/bin/env python3
"""Writes the wide-space case: TopMetal2 lines beside wide lines, two of them too close.

Each group stands apart from the others. Only groups a and f break rule TM2.bR (5.0 um of space
beside a line wider than 5.0 um over a run of more than 50 um), so the check must find two markers,
at (100.00, 6.50) and (1122.45, 30.00).
  a  two 5.5 um lines, 200 um long, 2.0 um apart
  b  two 4.8 um lines, 2.0 um apart
  c  two lines of exactly 5.0 um, 2.0 um apart
  d  two 20 um straps, 5.0 um apart, 300 um long
  e  two 20 um straps, 4.9 um apart, over a run of 40 um
  f  two 20 um straps, 4.9 um apart, over a run of 60 um
  g  a 20 um strap ending 2.0 um short of a 4.8 um line that runs across it
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
tm2 = layout.layer(134, 0)


def box(x1, y1, x2, y2):
    top.shapes(tm2).insert(db.Box(*(int(round(v * 1000)) for v in (x1, y1, x2, y2))))


def line_pair(x, width, gap, length):
    box(x, 0, x + length, width)
    box(x, width + gap, x + length, 2 * width + gap)


line_pair(0, 5.5, 2.0, 200)        # a
line_pair(300, 4.8, 2.0, 200)      # b
line_pair(600, 5.0, 2.0, 200)      # c
box(900, 0, 920, 300)              # d
box(925, 0, 945, 300)
box(1000, 0, 1020, 40)             # e
box(1024.9, 0, 1044.9, 40)
box(1100, 0, 1120, 60)             # f
box(1124.9, 0, 1144.9, 60)
box(1200, 0, 1500, 4.8)            # g
box(1300, 6.8, 1320, 300)
layout.write(sys.argv[1])
