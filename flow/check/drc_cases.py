# ----------------------------------------------------------------------------
# drc_cases.py
# Small layouts for the deep DRC check and the abstract
# ----------------------------------------------------------------------------

import argparse
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)
METAL2 = (10, 0)
METAL4 = (50, 0)
METAL4_PIN = (50, 2)
METAL4_LABEL = (50, 25)
TOPMETAL1 = (126, 0)
TOPMETAL1_PIN = (126, 2)
TOPVIA2 = (133, 0)
TOPMETAL2 = (134, 0)
OUTLINE = (189, 4)

parser = argparse.ArgumentParser(description="Test layouts for drc_deep.py and drc_abstract.py")
parser.add_argument("folder")
parser.add_argument("--damage", action="store_true", help="damage the folder's derived abstract")
args = parser.parse_args()
folder = Path(args.folder)
folder.mkdir(parents=True, exist_ok=True)


def write_case(name, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(folder / f"{name}.gds"))


# ============================================================================
# Damaged abstract
# ============================================================================

# One pin and one top wire dropped, one interior shape added
if args.damage:
    layout = db.Layout()
    layout.read(str(folder / "abstract_derived.gds"))
    abstract = layout.cell("case_block_abstract")
    pins = abstract.shapes(layout.layer(*METAL4_PIN))
    pins.erase(next(iter(pins.each())))
    abstract.shapes(layout.layer(*METAL2)).insert(db.DBox(2.0, 2.0, 4.0, 3.0))
    wires = layout.cell("case_top").shapes(layout.layer(*METAL4))
    wires.erase(next(iter(wires.each())))
    layout.write(str(folder / "abstract_damaged.gds"))
    raise SystemExit(0)

# ============================================================================
# Deck cases
# ============================================================================

# Metal1 0.10 um apart (M1.b 0.18) and Metal2 0.10 um wide (M2.a 0.20)
write_case("drc_fault", [
    (METAL1, (0.0, 0.0, 2.0, 0.5)),
    (METAL1, (0.0, 0.6, 2.0, 1.1)),
    (METAL2, (4.0, 0.0, 4.1, 2.0)),
])

# Same shapes at legal width and spacing
write_case("drc_clean", [
    (METAL1, (0.0, 0.0, 2.0, 0.5)),
    (METAL1, (0.0, 1.0, 2.0, 1.5)),
    (METAL2, (4.0, 0.0, 4.5, 2.0)),
])

# A Metal2 square of 0.09 um2, legal in width, which only the extra deck's
# area rule (M2.d 0.144 um2) catches
write_case("drc_extra", [
    (METAL2, (0.0, 0.0, 0.3, 0.3)),
])

# ============================================================================
# Abstract source
# ============================================================================

# A block with two Metal4 pins, a TopMetal1 strap and some interior, placed
# upright and mirrored as the partitions are
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case_top")
block = layout.create_cell("case_block")
leaf = layout.create_cell("case_leaf")


def draw(cell, layer, box):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))


draw(leaf, METAL1, (0.0, 0.0, 1.0, 0.5))
block.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(1.0, 1.0)))
draw(block, OUTLINE, (0.0, 0.0, 20.0, 10.0))
draw(block, METAL2, (2.0, 2.0, 4.0, 3.0))
for x, name in [(5.0, "data[0]"), (8.0, "data[1]")]:
    draw(block, METAL4, (x, 4.0, x + 0.3, 10.0))
    draw(block, METAL4_PIN, (x, 9.0, x + 0.3, 10.0))
    block.shapes(layout.layer(*METAL4_LABEL)).insert(db.DText(name, db.DTrans(x + 0.15, 9.5)))
draw(block, TOPMETAL1, (12.0, 0.0, 18.0, 10.0))
draw(block, TOPMETAL1_PIN, (12.0, 0.0, 18.0, 10.0))

top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, 0.0, 30.0)))
for y in [10.0, 15.0]:
    draw(top, METAL4, (5.0, y, 5.3, y + 5.0))
draw(top, TOPMETAL2, (12.0, 0.0, 18.0, 30.0))
draw(top, TOPVIA2, (14.0, 4.0, 14.9, 4.9))
layout.write(str(folder / "abstract_source.gds"))
