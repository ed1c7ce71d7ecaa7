#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xor_base.py
# Base-layer XOR of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR of every layer but metal and via between two GDS files")
parser.add_argument("before", help="GDS before the change")
parser.add_argument("after", help="GDS after the change")
parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech"),
                    help="the kit's KLayout folder, with sg13g2.lyp and sg13g2.map")
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  base layers: {message}")
    sys.exit(1)


# ============================================================================
# Layers
# ============================================================================

# Every layer and purpose of the kit's layer properties is compared, but
# those of the layers that the stream map gives to metal and via, which a
# metal-only change may redraw
properties = os.path.join(args.tech, "sg13g2.lyp")
stream_map = os.path.join(args.tech, "sg13g2.map")
for path in (properties, stream_map):
    if not os.path.isfile(path):
        fail(f"no layer map {path}")

back_end = set()
for line in open(stream_map):
    fields = line.split()
    if len(fields) == 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]) and fields[2].isdigit():
        back_end.add(int(fields[2]))
if len(back_end) != 13:
    fail(f"the stream map gives {len(back_end)} metal and via layers, where the kit has 13")

names = {}
for block in re.findall(r"<properties>(.*?)</properties>", open(properties).read(), re.S):
    source = re.search(r"<source>\s*(\d+)/(\d+)", block)
    name = re.search(r"<name>([^<]*)</name>", block)
    if source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1) if name else ""
if not names:
    fail(f"no layers read from {properties}")
front_end = {key for key in names if key[0] not in back_end}

# ============================================================================
# Layouts
# ============================================================================

start = time.time()
layouts = []
for path in (args.before, args.after):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    fail("the two files have different database units")

# Layers that either file holds outside the layer map are compared too
held = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        held.add((info.layer, info.datatype))
unmapped = sorted(key for key in held if key not in names and key[0] not in back_end)
compared = sorted(front_end | set(unmapped))
print(f"base layers: {len(front_end)} of {len(names)} mapped layers and {len(unmapped)} unmapped ones compared, "
      f"{len(held)} held in the files")

# ============================================================================
# XOR
# ============================================================================

# Deep mode keeps the hierarchy, so the partitions, macros and cells that
# both files share are compared once
store = db.DeepShapeStore()
store.threads = args.threads
differences = 0
for layer, datatype in compared:
    regions = []
    counts = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            counts.append(0)
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
        counts.append(region.count())
    if counts == [0, 0]:
        continue
    difference = regions[0] ^ regions[1]
    label = f"{layer}/{datatype} {names.get((layer, datatype), 'unmapped')}"
    if difference.is_empty():
        print(f"PASS  {label:32s} {counts[0]:>10d} {counts[1]:>10d} polygons, no difference")
    else:
        box = difference.bbox()
        area = difference.area() * layouts[0].dbu ** 2
        print(f"FAIL  {label:32s} {difference.count()} difference polygons, {area:.3f} um2, "
              f"within ({box.left * layouts[0].dbu:.2f}, {box.bottom * layouts[0].dbu:.2f}) "
              f"to ({box.right * layouts[0].dbu:.2f}, {box.top * layouts[0].dbu:.2f}) um")
        differences += 1

print(f"base layers: {len(compared)} layers compared in {time.time() - start:.0f} s")
if differences:
    fail(f"{differences} layers differ between {args.before} and {args.after}")
print("PASS  base layers: no difference")
