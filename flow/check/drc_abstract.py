# ----------------------------------------------------------------------------
# drc_abstract.py
# Top GDS with each partition reduced to its boundary
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 datatypes: drawing 0, pin 2. The outline is prBoundary (189),
# and TopMetal1 (126/0) holds the partition's supply straps, which the top's
# TopVia2 lands on.
PIN = 2
OUTLINE = 189
TOPMETAL1 = db.LayerInfo(126, 0)

parser = argparse.ArgumentParser(description="Replace a partition by its outline, pins and TopMetal1 straps.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--block", required=True, help="partition cell")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--out", help="derived GDS to write")
group.add_argument("--check", help="derived GDS to hold against the source")
args = parser.parse_args()

abstract_name = f"{args.block}_abstract"


def fail(message):
    print(f"FAIL  drc abstract: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    if layout.cell(args.top) is None:
        fail(f"no cell {args.top} in {path}")
    return layout


# ============================================================================
# Summary of one layout
# ============================================================================

# Everything the abstract must keep of the partition, and everything of the
# top outside it, counted so that a lost shape shows as a difference
def summary(layout, name):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
    index = cell.cell_index()
    top = layout.cell(args.top)
    facts = {}

    places = []
    for parent in cell.each_parent_cell():
        for instance in layout.cell(parent).each_inst():
            if instance.cell_index == index:
                places.append(f"{layout.cell(parent).name} {instance.dcplx_trans}")
    facts["placements"] = sorted(places)

    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = cell.shapes(layer)
        if info.datatype == PIN:
            facts[f"pins {info}"] = sorted(str(shape.dbbox()) for shape in shapes.each(db.Shapes.SAll & ~db.Shapes.STexts))
        if info.layer == OUTLINE:
            facts[f"outline {info}"] = sorted(str(shape.dpolygon) for shape in shapes.each(db.Shapes.SAll & ~db.Shapes.STexts))
        if info.is_equivalent(TOPMETAL1):
            facts[f"straps {info}"] = sorted(str(shape.dpolygon) for shape in shapes.each(db.Shapes.SAll & ~db.Shapes.STexts))
        labels = sorted(f"{shape.text_string} {shape.text_dpos}" for shape in shapes.each(db.Shapes.STexts))
        if labels:
            facts[f"labels {info}"] = labels

    # Shapes of the top outside the partition, by layer, from the number of
    # times each cell is placed. A recursive shape iterator took minutes here.
    placed = collections.Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if parent == index or not placed[parent]:
            continue
        for instance in layout.cell(parent).each_inst():
            placed[instance.cell_index] += placed[parent] * instance.cell_inst.size()
    del placed[index]
    for layer in layout.layer_indexes():
        count = collections.Counter()
        for child, times in placed.items():
            shapes = layout.cell(child).shapes(layer)
            if times and not shapes.is_empty():
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                count["shapes"] += times * (shapes.size() - texts)
                count["texts"] += times * texts
        if count:
            facts[f"top {layout.get_info(layer)}"] = f"{count['shapes']} shapes, {count['texts']} texts"
    return facts


def compare(source, derived):
    problems = []
    for key in sorted(set(source) | set(derived)):
        before = source.get(key, [])
        after = derived.get(key, [])
        if before == after:
            continue
        if isinstance(before, list):
            problems.append(f"{key}: {len(before)} in the source, {len(after)} in the abstract, {len(set(before) ^ set(after))} differ")
        else:
            problems.append(f"{key}: {before or 'none'} in the source, {after or 'none'} in the abstract")
    return problems


# Pins without drawn metal under them, and anything the abstract should not hold
def abstract_problems(layout):
    cell = layout.cell(abstract_name)
    problems = []
    if cell.child_instances():
        problems.append(f"{abstract_name} holds {cell.child_instances()} instances")
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = db.Region(cell.shapes(layer))
        if shapes.is_empty() or info.layer == OUTLINE or info.is_equivalent(TOPMETAL1):
            continue
        if info.datatype == PIN:
            drawn = layout.find_layer(info.layer, 0)
            metal = db.Region(cell.shapes(drawn)) if drawn is not None else db.Region()
            bare = shapes - metal
            if not bare.is_empty():
                problems.append(f"{bare.count()} pins on {info} without drawn metal")
            continue
        pin = layout.find_layer(info.layer, PIN)
        pins = db.Region(cell.shapes(pin)) if info.datatype == 0 and pin is not None else db.Region()
        stray = shapes.not_interacting(pins)
        if not stray.is_empty():
            problems.append(f"{stray.count()} shapes on {info} away from every pin")
    return problems


def verdict(problems, source, derived):
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        fail(f"{len(problems)} differences")
    pins = sum(len(value) for key, value in source.items() if key.startswith("pins"))
    labels = sum(len(value) for key, value in source.items() if key.startswith("labels"))
    straps = sum(len(value) for key, value in source.items() if key.startswith("straps"))
    print(f"PASS  drc abstract: {len(derived['placements'])} placements, {pins} pins, {labels} labels, "
          f"{straps} TopMetal1 shapes kept, top unchanged on {sum(key.startswith('top') for key in source)} layers")


# How near the partition's own shapes and the top's come to the outline, by
# layer. Extra rules between the two reach across the sum of both figures,
# and the abstract leaves those out.
def outline_gaps(layout, name):
    cell = layout.cell(name)
    top = layout.cell(args.top)
    reach = 10.0
    outlines = db.Region(cell.shapes(layout.find_layer(OUTLINE, 4))) if layout.find_layer(OUTLINE, 4) is not None else db.Region()
    outline = outlines.bbox() if not outlines.is_empty() else cell.bbox()
    places = [outline.transformed(instance.trans) for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    band = int(reach / layout.dbu)
    print(f"{'Layer':<8}{'partition (um)':>16}{'top (um)':>10}{'top over':>10}")
    for layer in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer)
        if info.datatype not in (0, 22) or info.layer == OUTLINE:
            continue
        inside = []
        for strip in (db.Box(outline.left, outline.bottom, outline.right, outline.bottom + band),
                      db.Box(outline.left, outline.top - band, outline.right, outline.top),
                      db.Box(outline.left, outline.bottom, outline.left + band, outline.top),
                      db.Box(outline.right - band, outline.bottom, outline.right, outline.top)):
            shapes = cell.begin_shapes_rec_touching(layer, strip)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                inside.append(min(box.left - outline.left, box.bottom - outline.bottom, outline.right - box.right, outline.top - box.top))
                shapes.next()
        outside = []
        over = 0
        for place in places:
            shapes = top.begin_shapes_rec_touching(layer, place.enlarged(band, band))
            shapes.unselect_cells([cell.cell_index()])
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                across = max(place.left - box.right, box.left - place.right)
                along = max(place.bottom - box.top, box.bottom - place.top)
                if across < 0 and along < 0:
                    over += 1
                else:
                    outside.append(math.hypot(max(across, 0), max(along, 0)))
                shapes.next()
        if inside or outside or over:
            partition = f"{min(inside) * layout.dbu:.3f}" if inside else "-"
            outward = f"{min(outside) * layout.dbu:.3f}" if outside else "-"
            print(f"{str(info):<8}{partition:>16}{outward:>10}{over:>10}")


# ============================================================================
# Check only
# ============================================================================

if args.check:
    source = summary(read(args.gds), args.block)
    derived_layout = read(args.check)
    derived = summary(derived_layout, abstract_name)
    verdict(compare(source, derived) + abstract_problems(derived_layout), source, derived)
    sys.exit(0)

# ============================================================================
# Abstract
# ============================================================================

layout = read(args.gds)
source = summary(layout, args.block)
outline_gaps(layout, args.block)
block = layout.cell(args.block)
abstract = layout.create_cell(abstract_name)

# Outline, pins, labels and straps as they are
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    shapes = block.shapes(layer)
    if info.datatype == PIN or info.layer == OUTLINE or info.is_equivalent(TOPMETAL1):
        abstract.shapes(layer).insert(shapes)
    else:
        for text in shapes.each(db.Shapes.STexts):
            abstract.shapes(layer).insert(text)

# The drawn wire under each pin, whole, so that a pin box cut from its wire
# does not break the area and width rules where the wire itself passes
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != PIN or block.shapes(layer).is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    if layout.get_info(drawn).is_equivalent(TOPMETAL1):
        continue
    wires = db.Region(block.shapes(drawn)).interacting(db.Region(block.shapes(layer)))
    abstract.shapes(drawn).insert(wires)

# Placements onto the abstract, then the partition and whatever only it used
for parent in list(block.each_parent_cell()):
    for instance in list(layout.cell(parent).each_inst()):
        if instance.cell_index == block.cell_index():
            instance.cell_index = abstract.cell_index()
layout.prune_cell(block.cell_index(), -1)

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
layout.write(args.out)

derived_layout = read(args.out)
derived = summary(derived_layout, abstract_name)
verdict(compare(source, derived) + abstract_problems(derived_layout), source, derived)
