#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_cases.py
# Small TopMetal2 layouts on either side of TM2.bR and TM2Fil.c
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="TopMetal2 test layouts for tm2_spacing.py")
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)


# Pairs of vertical lines: (width of the first, width of the second, gap,
# run), in um, side by side from the origin of each case. Fill cases:
# (width of a line, offset of a 10 um fill square from the line's east
# edge), where a negative offset puts the square over the line. Then two
# loose fill squares the given gap apart.
def write(name, pairs, fills, fill_gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    line_layer = layout.layer(134, 0)
    fill_layer = layout.layer(134, 22)
    x = 0.0
    for first, second, gap, run in pairs:
        top.shapes(line_layer).insert(db.DBox(x, 0.0, x + first, 100.0))
        shift = 100.0 - run
        top.shapes(line_layer).insert(db.DBox(x + first + gap, shift, x + first + gap + second, shift + 100.0))
        x += first + gap + second + 50.0
    for width, offset in fills:
        top.shapes(line_layer).insert(db.DBox(x, 0.0, x + width, 100.0))
        top.shapes(fill_layer).insert(db.DBox(x + width + offset, 40.0, x + width + offset + 10.0, 50.0))
        x += width + max(offset + 10.0, 0.0) + 50.0
    top.shapes(fill_layer).insert(db.DBox(x, 40.0, x + 10.0, 50.0))
    top.shapes(fill_layer).insert(db.DBox(x + 10.0 + fill_gap, 40.0, x + 20.0 + fill_gap, 50.0))
    layout.write(os.path.join(args.folder, f"{name}.gds"))


# Two 10 um lines 4 um apart over 100 um, and a 10 um line beside a 2 um
# line, also 4 um apart over 100 um. Fill 4 um beside a 12 um line, fill
# 2.5 um beside a 2 um line, fill half over a 12 um line, and two fill
# squares 2 um apart.
write("tm2_close", [(10.0, 10.0, 4.0, 100.0), (10.0, 2.0, 4.0, 100.0)],
      [(12.0, 4.0), (2.0, 2.5), (12.0, -5.0)], 2.0)

# Near misses: exactly 5 um apart, a run of 40 um, and two lines exactly
# 5 um wide. Fill exactly 5 um beside a 12 um line, exactly 3 um beside a
# 2 um line, fill under a 12 um line 1 um inside either edge, and two fill
# squares exactly 3 um apart.
write("tm2_clear", [(10.0, 10.0, 5.0, 100.0), (10.0, 10.0, 4.0, 40.0), (5.0, 5.0, 4.0, 100.0)],
      [(12.0, 5.0), (2.0, 3.0), (12.0, -11.0)], 3.0)
