#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py
# TopMetal2 spacing of wide lines and of fill
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing is GDS layer 134, datatype 0, and its fill is datatype
# 22 in the IHP SG13G2 layer map. Pins (134/2) lie on drawn metal.
TOPMETAL2 = db.LayerInfo(134, 0)
TOPMETAL2_FILL = db.LayerInfo(134, 22)

# The kit's rule TM2.bR: where a line is wider than 5 um and runs beside
# another for more than 50 um, the two are at least 5 um apart
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# Fill keeps 3 um from other fill (TM2Fil.b) and from any line (TM2Fil.c).
# Loose fill also keeps the TM2.bR spacing from wide lines, and fill that a
# line touches must lie under it whole.
FILL_SPACE_UM = 3.0

parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR) and of fill")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the only top cell")
parser.add_argument("--no-lines", action="store_true", help="the level may hold TopMetal2 fill but no drawn TopMetal2")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  TopMetal2 spacing: {message}")
    sys.exit(1)


# ============================================================================
# Layers
# ============================================================================

options = db.LoadLayoutOptions()
options.layer_map.map(TOPMETAL2, 0)
options.layer_map.map(TOPMETAL2_FILL, 1)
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


def region(info):
    layer = layout.find_layer(info)
    if layer is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer))


lines = region(TOPMETAL2)
lines.merge()
fill = region(TOPMETAL2_FILL)
metal = lines + fill
metal.merge()

# ============================================================================
# Wide lines
# ============================================================================

# Wide parts survive an opening by half the width limit. Each is checked
# against all of TopMetal2, fill merged in as the mask sees it, on facing
# edges that overlap by more than the run length. Shielding stays off,
# since every wide edge lies on a metal edge and would otherwise hide the
# wide line beside it.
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

# ============================================================================
# Fill
# ============================================================================

under = fill.inside(lines)
partly = fill.interacting(lines) - under
loose = fill.not_interacting(lines)
wide_lines = lines.sized(-half).sized(half) & lines
near_wide = loose.interacting(loose.separation_check(wide_lines, round(SPACE_UM / dbu)).first_edges())
near_any = loose.interacting(loose.separation_check(lines, round(FILL_SPACE_UM / dbu)).first_edges())
crowded = fill.interacting(fill.space_check(round(FILL_SPACE_UM / dbu)).edges())

print()
print(f"TopMetal2 of {top.name} ({args.gds})")
print(f"  {'lines (polygons)':<34} {lines.count():>12}")
print(f"  {'line area (um2)':<34} {lines.area() * dbu * dbu:>12.0f}")
print(f"  {'wider than 5 um (polygons)':<34} {wide.count():>12}")
print(f"  {'under 5 um apart over 50 um':<34} {len(places):>12}")
for (left, bottom, right, top_edge), distance in sorted(places.items())[:10]:
    print(f"    ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top_edge * dbu:.2f}),"
          f" {distance * dbu:.2f} um apart")
print(f"  {'fill shapes':<34} {fill.count():>12}")
print(f"  {'fill area (um2)':<34} {fill.area() * dbu * dbu:>12.0f}")
print(f"  {'fill under a line whole':<34} {under.count():>12}")
print(f"  {'fill partly under a line':<34} {partly.count():>12}")
print(f"  {'fill under 5 um from a wide line':<34} {near_wide.count():>12}")
print(f"  {'fill under 3 um from a line':<34} {near_any.count():>12}")
print(f"  {'fill under 3 um from other fill':<34} {crowded.count():>12}")
for index, shape in enumerate((partly + near_wide + near_any + crowded).each()):
    if index == 10:
        break
    box = shape.bbox()
    print(f"    ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
print()

problems = []
if args.no_lines and not lines.is_empty():
    problems.append(f"spacing: {lines.count()} drawn TopMetal2 polygons in a level that may hold fill only")
if places:
    problems.append(f"spacing: {len(places)} places where a line wider than 5 um runs beside another under 5 um apart")
if not partly.is_empty():
    problems.append(f"fill: {partly.count()} shapes partly under a line")
if not near_wide.is_empty():
    problems.append(f"fill: {near_wide.count()} shapes under 5 um from a line wider than 5 um")
if not near_any.is_empty():
    problems.append(f"fill: {near_any.count()} shapes under 3 um from a line (TM2Fil.c)")
if not crowded.is_empty():
    problems.append(f"fill: {crowded.count()} shapes under 3 um from other fill (TM2Fil.b)")
for problem in problems:
    print(f"FAIL  TopMetal2 {problem}")
if problems:
    sys.exit(1)
print(f"PASS  TopMetal2 spacing: no wide line closer than 5 um over a run of 50 um ({lines.count()} polygons),"
      f" {under.count()} of {fill.count()} fill shapes under lines, the rest clear")
