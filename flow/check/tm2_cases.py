#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_cases.py
# Small TopMetal2 layouts on either side of TM2.bR
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="TopMetal2 test layouts for tm2_spacing.py")
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)


# Pairs of vertical lines: (width of the first, width of the second, gap,
# run), in um, side by side from the origin of each case
def write(name, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layer = layout.layer(134, 0)
    x = 0.0
    for first, second, gap, run in cases:
        top.shapes(layer).insert(db.DBox(x, 0.0, x + first, 100.0))
        shift = 100.0 - run
        top.shapes(layer).insert(db.DBox(x + first + gap, shift, x + first + gap + second, shift + 100.0))
        x += first + gap + second + 50.0
    layout.write(os.path.join(args.folder, f"{name}.gds"))


# Two 10 um lines 4 um apart over 100 um, and a 10 um line beside a 2 um
# line, also 4 um apart over 100 um
write("tm2_close", [(10.0, 10.0, 4.0, 100.0), (10.0, 2.0, 4.0, 100.0)])

# Near misses: exactly 5 um apart, a run of 40 um, and two lines exactly
# 5 um wide
write("tm2_clear", [(10.0, 10.0, 5.0, 100.0), (10.0, 10.0, 4.0, 40.0), (5.0, 5.0, 4.0, 100.0)])
