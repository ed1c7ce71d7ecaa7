#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_gds.py
# Hand-off GDS read into KLayout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# The kit's two-port SRAM layouts place these bit-cell frames as cells
# without shapes of their own
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)

# Density fill is drawn on datatype 22 of each layer in the IHP SG13G2 layer map
FILL_DATATYPE = 22

OVERHANG_UM = 1.0

parser = argparse.ArgumentParser(description="Hand-off GDS read into KLayout")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="name of the level, its top cell")
parser.add_argument("--lef", required=True, help="the level's abstract, whose size the layout must have")
parser.add_argument("--child", action="append", default=[], help="a cell that must be placed and hold shapes")
parser.add_argument("--same-as", action="append", default=[], metavar="CELL=GDS",
                    help="a cell whose own shapes and instances must be those of the cell of that name in GDS")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  hand-off {args.top} gds: {message}")
    sys.exit(1)


def own_content(cell):
    """Shapes of the cell itself by layer, and its instance count"""
    shapes = {}
    for index in cell.layout().layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(cell.layout().get_info(index))] = count
    return shapes, cell.child_instances()


# ============================================================================
# Outline of the abstract
# ============================================================================

try:
    with open(args.lef) as stream:
        lef = stream.read()
except OSError as error:
    fail(f"{args.lef} cannot be read ({error})")
macro = re.search(rf"^MACRO {re.escape(args.top)}\s*$(.*?)^END {re.escape(args.top)}\s*$", lef, re.M | re.S)
size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if not size:
    fail(f"{args.lef} gives no size of {args.top}")
width, height = float(size.group(1)), float(size.group(2))

# ============================================================================
# Layout
# ============================================================================

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read ({error})")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops}, expected {args.top} alone")
top = layout.cell(args.top)

# Well and supply shapes of the cells at the rows' ends stick out of the
# outline by a fraction of a micron, so up to 1 um is accepted
box = top.dbbox()
overhang = max(0.0, -box.left, -box.bottom, box.right - width, box.top - height)
if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height or overhang > OVERHANG_UM:
    fail(f"extent {box} does not match the abstract's {width} x {height} um")

empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not EMPTY_ALLOWED.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells without shapes, first {empty[:5]}")

placed = {layout.cell(index).name for index in top.called_cells()}
for child in args.child:
    cell = layout.cell(child)
    if cell is None or child not in placed:
        fail(f"no placed cell {child}")
    if cell.bbox().empty():
        fail(f"cell {child} holds no shapes")

# ============================================================================
# Placed levels
# ============================================================================

# The partition's wiring and fill are its own cell's shapes, so a layout
# of another partition run differs in them
for pair in args.same_as:
    name, path = pair.split("=", 1)
    other = db.Layout()
    try:
        other.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    if layout.cell(name) is None or other.cell(name) is None:
        fail(f"no cell {name} in both {args.gds} and {path}")
    if own_content(layout.cell(name)) != own_content(other.cell(name)):
        fail(f"cell {name} differs from the one in {path}")

# ============================================================================
# Fill
# ============================================================================

fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE]
filled = [layout.get_info(index).layer for index in fill_layers if not top.begin_shapes_rec(index).at_end()]
if not filled:
    fail("no density fill")

print(f"PASS  hand-off {args.top} gds: {layout.cells()} cells, {width} x {height} um as in the abstract, "
      f"overhang {overhang:.2f} um, fill on {len(filled)} layers, {len(placed)} cells placed"
      + "".join(f", {pair.split('=')[0]} as in {pair.split('=', 1)[1]}" for pair in args.same_as))
