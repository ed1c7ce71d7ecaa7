# ----------------------------------------------------------------------------
# activ_fill.py
# Activ fill of the top's margins, in the top cell of its GDS
# ----------------------------------------------------------------------------
#
# The top's Activ comes from its cells and the partitions' alone, and its
# margins outside the placement rows carry none: the command's drc on top
# run 29 read a global Activ density of 34.926% against 35% (AFil.g, short
# by 10,488 um2). Squares of Activ:filler (1/22), 5 um wide at a 6 um pitch
# on a grid from the die's corner, go wherever they keep the kit's filler
# spacings from every cell instance (taken by its outline) and from the
# top cell's own shapes on the layers those spacings name: 0.42 um to
# Activ, 1.1 um to Cont and GatPoly, 1.0 um to NWell, nBuLay and TRANS,
# 1.5 um to PWell:block, all rounded up to 1.5 um, and as far from the die's
# edge, so that the chip's own shapes outside it need no keep-out for the
# fill. The GDS is rewritten in place.
#
# With --copy-from, the filler of another GDS's top cell is copied instead:
# the late change takes the frozen top's fill as it is, since its base
# layers must not change, and new vias of its routes would otherwise keep
# squares out (three squares near the south edge in run 32).

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Add Activ fill to the margins of a top-level GDS.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--size", type=float, default=5.0, help="square size, um")
parser.add_argument("--pitch", type=float, default=6.0, help="grid pitch, um")
parser.add_argument("--keep", type=float, default=1.5, help="distance to cells and front-end shapes, um")
parser.add_argument("--edge", type=float, default=1.5, help="distance to the die's edge, um")
parser.add_argument("--copy-from", help="GDS whose top cell's Activ:filler is copied as it is")
args = parser.parse_args()

FILLER = (1, 22)
# Activ, Activ:nofill, GatPoly, Cont, NWell, nBuLay, TRANS, PWell:block, and the filler
# itself, so that a second run adds nothing
KEEP_LAYERS = [(1, 0), (1, 23), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (46, 21), FILLER]
BOUNDARY = (189, 4)

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL  activ fill: no cell {args.top} in {args.gds}")
    sys.exit(1)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


if args.copy_from:
    source = db.Layout()
    source.read(args.copy_from)
    source_top = source.cell(args.top)
    index = source.find_layer(*FILLER)
    if source_top is None or index is None or source_top.shapes(index).is_empty():
        print(f"FAIL  activ fill: no Activ:filler in {args.top} of {args.copy_from}")
        sys.exit(1)
    if source.dbu != dbu:
        print(f"FAIL  activ fill: {args.copy_from} has a database unit of {source.dbu}, {args.gds} of {dbu}")
        sys.exit(1)
    target = layout.layer(*FILLER)
    if not top.shapes(target).is_empty():
        print(f"FAIL  activ fill: {args.gds} has Activ:filler already")
        sys.exit(1)
    squares = db.Region(source_top.shapes(index))
    top.shapes(target).insert(squares)
    layout.write(args.gds)
    print(f"PASS  activ fill: {squares.count()} squares copied from {args.copy_from} into {args.gds}")
    sys.exit(0)

boundary_layer = layout.find_layer(*BOUNDARY)
if boundary_layer is None or top.shapes(boundary_layer).is_empty():
    print(f"FAIL  activ fill: no die boundary ({BOUNDARY[0]}/{BOUNDARY[1]}) in {args.top}")
    sys.exit(1)
die = db.Region(top.shapes(boundary_layer)).bbox()

# Where fill may go: the die less the keep-out around every instance and
# the top cell's own front-end shapes
keep_out = db.Region()
for instance in top.each_inst():
    keep_out.insert(instance.bbox())
for layer_number, datatype in KEEP_LAYERS:
    index = layout.find_layer(layer_number, datatype)
    if index is not None:
        keep_out.insert(top.shapes(index))
allowed = db.Region(die.enlarged(-um(args.edge), -um(args.edge))) - keep_out.sized(um(args.keep))

# The grid's squares that lie wholly where fill may go
squares = db.Region()
size, pitch = um(args.size), um(args.pitch)
x0, y0 = die.left + um(args.edge), die.bottom + um(args.edge)
for part in allowed.each():
    box = part.bbox()
    first_x = x0 + max(0, (box.left - x0 + pitch - 1) // pitch) * pitch
    first_y = y0 + max(0, (box.bottom - y0 + pitch - 1) // pitch) * pitch
    for x in range(first_x, box.right - size + 1, pitch):
        for y in range(first_y, box.top - size + 1, pitch):
            squares.insert(db.Box(x, y, x + size, y + size))
squares = squares.inside(allowed)
if squares.is_empty():
    print(f"FAIL  activ fill: no room for a square in {args.gds}")
    sys.exit(1)

filler_layer = layout.layer(*FILLER)
top.shapes(filler_layer).insert(squares)
layout.write(args.gds)
area = squares.area() * dbu * dbu
print(f"PASS  activ fill: {squares.count()} squares, {area:.0f} um2 of Activ:filler "
      f"({100.0 * area / (die.area() * dbu * dbu):.3f}% of the die) in {args.gds}")
