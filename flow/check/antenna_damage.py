#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_damage.py
# Fault case of the strict antenna check: a copy of a final GDS without the
# protection diodes beside the SRAM inputs
#
# Usage: antenna_damage.py FINAL.def FINAL.gds TOPCELL DAMAGED.gds
# The diodes are the DEF's components named sram_antenna_*; each is found
# in the GDS as the top cell's sg13g2_antennanp instance whose outline has
# the same lower left corner, and removed. Exits 2 if the DEF names none,
# or if any of them has no instance in the GDS.
# ----------------------------------------------------------------------------
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 5:
        print("usage: antenna_damage.py FINAL.def FINAL.gds TOPCELL DAMAGED.gds")
        return 2
    def_path, gds_path, top_name, out_path = sys.argv[1:]
    units = None
    wanted = set()
    pattern = re.compile(r"^\s*-\s+(sram_antenna_\S+)\s+sg13g2_antennanp\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match:
                wanted.add((int(match.group(2)), int(match.group(3))))
    if units is None or not wanted:
        print(f"FAIL  antenna damage: no units or no sram_antenna_* component in {def_path}")
        return 2
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL  antenna damage: no cell {top_name} in {gds_path}")
        return 2
    scale = layout.dbu * units
    doomed = []
    found = set()
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name != "sg13g2_antennanp":
            continue
        # The cell's outline (1.44 x 3.78 um) placed; its GDS shapes reach
        # beyond it
        outline = db.DBox(0, 0, 1.44, 3.78).to_itype(layout.dbu).transformed(inst.trans)
        corner = (round(outline.left * scale), round(outline.bottom * scale))
        if corner in wanted:
            doomed.append(inst)
            found.add(corner)
    missing = wanted - found
    if missing:
        print(f"FAIL  antenna damage: {len(missing)} of {len(wanted)} diodes not found in {gds_path}")
        return 2
    for inst in doomed:
        inst.delete()
    layout.write(out_path)
    print(f"antenna damage: {len(doomed)} SRAM input diodes removed, written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
