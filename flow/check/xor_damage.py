#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xor_damage.py
# Copy of a GDS with one cell moved
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one logic cell of the top by a placement site")
parser.add_argument("gds")
parser.add_argument("damaged")
parser.add_argument("--shift", type=float, default=0.48, help="move to the east, um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# The first logic cell of the top by name and place, fillers, decap,
# ties and diodes aside
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_") or any(word in name for word in ("fill", "decap", "tie", "antenna")):
        continue
    key = (name, instance.trans.disp.x, instance.trans.disp.y)
    if chosen is None or key < chosen[0]:
        chosen = (key, instance)
if chosen is None:
    print(f"xor_damage.py: no logic cell in the top cell of {args.gds}", file=sys.stderr)
    sys.exit(1)

instance = chosen[1]
shift = round(args.shift / layout.dbu)
instance.transform(db.Trans(db.Vector(shift, 0)))
layout.write(args.damaged)
print(f"xor_damage.py: {instance.cell.name} at ({chosen[0][1] * layout.dbu:.2f}, {chosen[0][2] * layout.dbu:.2f}) um "
      f"moved {args.shift} um east in {args.damaged}")
