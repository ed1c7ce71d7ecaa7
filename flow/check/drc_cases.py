# ----------------------------------------------------------------------------
# drc_cases.py
# Small layouts for the deep DRC check
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)
METAL2 = (10, 0)


def write_case(folder, name, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(folder / f"{name}.gds"))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# Metal1 0.10 um apart (M1.b 0.18) and Metal2 0.10 um wide (M2.a 0.20)
write_case(folder, "drc_fault", [
    (METAL1, (0.0, 0.0, 2.0, 0.5)),
    (METAL1, (0.0, 0.6, 2.0, 1.1)),
    (METAL2, (4.0, 0.0, 4.1, 2.0)),
])

# Same shapes at legal width and spacing
write_case(folder, "drc_clean", [
    (METAL1, (0.0, 0.0, 2.0, 0.5)),
    (METAL1, (0.0, 1.0, 2.0, 1.5)),
    (METAL2, (4.0, 0.0, 4.5, 2.0)),
])
