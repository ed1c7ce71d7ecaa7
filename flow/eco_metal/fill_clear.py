# ----------------------------------------------------------------------------
# fill_clear.py
# Metal fill taken off the rerouted wires
# ----------------------------------------------------------------------------

# The detailed router does not see density fill, so wires that it lays on
# a filled database can cross fill shapes. Fill within the fill tool's own
# spacing of any signal wire or via is removed, which leaves the fill of
# the frozen layout everywhere else: there every fill already keeps that
# spacing. The rules are the platform's fill configuration.
import collections
import json
import os

import odb
from openroad import Design, Tech

BIN = 20000

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULTS_DIR"], os.environ["ECO_IN"] + ".odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

rules = json.load(open(os.environ["FILL_CONFIG"]))["layers"]
spacing = {name: round(layer["non-opc"]["space_to_non_fill"] * dbu) for name, layer in rules.items()}

# Fill shapes by layer, binned
fills = collections.defaultdict(list)
count = 0
for fill in block.getFills():
    layer = fill.getTechLayer().getName()
    rect = fill.getRect()
    for x in range(rect.xMin() // BIN, rect.xMax() // BIN + 1):
        for y in range(rect.yMin() // BIN, rect.yMax() // BIN + 1):
            fills[(layer, x, y)].append(fill)
    count += 1
if count == 0:
    raise SystemExit("fill_clear.py: the database holds no fill")


def wire_boxes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                via_x, via_y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        yield (box.getTechLayer().getName(), via_x + box.xMin(), via_y + box.yMin(),
                               via_x + box.xMax(), via_y + box.yMax())
            else:
                yield (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# Fill near signal wires
doomed = {}
nets = set()
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET") or net.getWire() is None:
        continue
    for layer, x_low, y_low, x_high, y_high in wire_boxes(net.getWire()):
        if layer not in spacing:
            continue
        space = spacing[layer]
        for x in range((x_low - space) // BIN, (x_high + space) // BIN + 1):
            for y in range((y_low - space) // BIN, (y_high + space) // BIN + 1):
                for fill in fills.get((layer, x, y), ()):
                    rect = fill.getRect()
                    gap = max(rect.xMin() - x_high, x_low - rect.xMax(), rect.yMin() - y_high, y_low - rect.yMax())
                    if gap < space:
                        doomed[fill.getId()] = (fill, layer)
                        nets.add(net.getName())

removed = collections.Counter()
for fill, layer in doomed.values():
    odb.dbFill_destroy(fill)
    removed[layer] += 1
summary = ", ".join(f"{number} on {layer}" for layer, number in sorted(removed.items())) or "none"
print(f"fill_clear.py: {sum(removed.values())} of {count} fill shapes removed ({summary}) beside {len(nets)} nets")
design.writeDb(os.path.join(os.environ["RESULTS_DIR"], os.environ["ECO_OUT"] + ".odb"))
