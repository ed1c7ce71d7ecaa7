#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py
# TopMetal2 spacing of wide lines on a long parallel run
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing is GDS layer 134, datatype 0, in the IHP SG13G2 layer
# map. Pins (134/2) lie on drawn metal, and fill (134/22) has rules of its own.
TOPMETAL2 = db.LayerInfo(134, 0)

# The kit's rule TM2.bR: where a line is wider than 5 um and runs beside
# another for more than 50 um, the two are at least 5 um apart
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the only top cell")
parser.add_argument("--empty", action="store_true", help="the level may hold no TopMetal2 at all")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  TopMetal2 spacing: {message}")
    sys.exit(1)


# ============================================================================
# Layer
# ============================================================================

options = db.LoadLayoutOptions()
options.layer_map.map(TOPMETAL2, 0)
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read ({error})")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]

layer = layout.find_layer(TOPMETAL2)
metal = db.Region()
if layer is not None:
    metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()

# ============================================================================
# Check
# ============================================================================

# Wide parts survive an opening by half the width limit. Each is checked
# against all of TopMetal2, on facing edges that overlap by more than the
# run length. Shielding stays off, since every wide edge lies on a metal
# edge and would otherwise hide the wide line beside it.
dbu = layout.dbu
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                               round(RUN_UM / dbu) + 1, None, False)

# Two wide lines give the same gap once from each side
places = {}
for pair in pairs.each():
    box = pair.bbox()
    places[(box.left, box.bottom, box.right, box.top)] = pair.distance()

print()
print(f"TopMetal2 of {top.name} ({args.gds})")
print(f"  {'polygons':<34} {metal.count():>12}")
print(f"  {'area (um2)':<34} {metal.area() * dbu * dbu:>12.0f}")
print(f"  {'wider than 5 um (polygons)':<34} {wide.count():>12}")
print(f"  {'under 5 um apart over 50 um':<34} {len(places):>12}")
for (left, bottom, right, top_edge), distance in sorted(places.items())[:10]:
    print(f"    ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top_edge * dbu:.2f}),"
          f" {distance * dbu:.2f} um apart")
print()

if args.empty and not metal.is_empty():
    fail(f"{metal.count()} TopMetal2 polygons in a level that may hold none")
if places:
    fail(f"{len(places)} places where a line wider than 5 um runs beside another under 5 um apart")
print(f"PASS  TopMetal2 spacing: no wide line closer than 5 um over a run of 50 um ({metal.count()} polygons)")
