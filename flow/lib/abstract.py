#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract.py
# Routing-independent obstructions for a block's abstract
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Cover the routing layers of an abstract LEF")
parser.add_argument("lef", help="abstract from write_abstract_lef, rewritten in place")
parser.add_argument("--layers", nargs="+", required=True, help="layers to cover, outside the pin windows")
parser.add_argument("--margin", type=float, default=0.5, help="window beside a pin, um")
parser.add_argument("--depth", type=float, default=1.0, help="window inside a pin's inner end, um")
args = parser.parse_args()


def fail(message):
    print(f"abstract.py: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


text = open(args.lef).read()
size = re.search(r"\n\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text)
obs = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
if not size or not obs:
    fail(f"{args.lef}: no SIZE or OBS section")
width, height = float(size.group(1)), float(size.group(2))

# ============================================================================
# Pin windows
# ============================================================================

# Every pin stands on the outline. Its window runs from the outline past
# the pin's inner end and a margin to each side, so that the level above
# reaches it from outside on the pin's own layer.
windows = {layer: {"N": [], "S": [], "E": [], "W": []} for layer in args.layers}
depths = {layer: {"N": 0.0, "S": 0.0, "E": 0.0, "W": 0.0} for layer in args.layers}
pins = re.findall(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\s*\n", text, re.S)
if not pins:
    fail(f"{args.lef}: no pins")
for name, body in pins:
    layer = None
    for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
        if token.group(1):
            layer = token.group(1)
            continue
        if layer not in windows:
            continue
        x_low, y_low, x_high, y_high = (float(token.group(index)) for index in range(2, 6))
        tolerance = 0.005
        if min(x_low, y_low) < -tolerance or x_high > width + tolerance or y_high > height + tolerance:
            fail(f"pin {name} on {layer} at {x_low} {y_low} lies outside the outline")
        if y_high >= height - tolerance:
            edge, low, high, depth = "N", x_low, x_high, height - y_low
        elif y_low <= tolerance:
            edge, low, high, depth = "S", x_low, x_high, y_high
        elif x_low <= tolerance:
            edge, low, high, depth = "W", y_low, y_high, x_high
        elif x_high >= width - tolerance:
            edge, low, high, depth = "E", y_low, y_high, width - x_low
        else:
            fail(f"pin {name} on {layer} at {x_low} {y_low} is not on the outline")
        windows[layer][edge].append((low - args.margin, high + args.margin))
        depths[layer][edge] = max(depths[layer][edge], depth + args.depth)


def gaps(start, end, taken):
    """Parts of [start, end] outside the taken intervals"""
    result = []
    position = start
    for low, high in sorted(taken):
        if low > position:
            result.append((position, min(low, end)))
        position = max(position, high)
        if position >= end:
            break
    if position < end:
        result.append((position, end))
    return [(low, high) for low, high in result if high - low > 0.001]


# ============================================================================
# Obstructions
# ============================================================================

# The covered layers get the outline less the edge bands that hold pin
# windows, and the bands outside the windows. Other layers keep the shapes
# that write_abstract_lef drew.
kept = {}
layer = None
for line in obs.group(2).splitlines():
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if match:
        layer = match.group(1)
        kept.setdefault(layer, [])
    elif line.strip():
        if layer is None:
            fail(f"{args.lef}: obstruction before a layer")
        kept[layer].append(line.strip())

rects = {}
for layer in args.layers:
    north, south = depths[layer]["N"], depths[layer]["S"]
    east, west = depths[layer]["E"], depths[layer]["W"]
    boxes = [(west, south, width - east, height - north)]
    for low, high in gaps(0.0, width, windows[layer]["N"]):
        boxes.append((low, height - north, high, height))
    for low, high in gaps(0.0, width, windows[layer]["S"]):
        boxes.append((low, 0.0, high, south))
    for low, high in gaps(south, height - north, windows[layer]["W"]):
        boxes.append((0.0, low, west, high))
    for low, high in gaps(south, height - north, windows[layer]["E"]):
        boxes.append((width - east, low, width, high))
    rects[layer] = [box for box in boxes if box[2] - box[0] > 0.001 and box[3] - box[1] > 0.001]

indent = obs.group(1)
lines = [f"{indent}OBS"]
for layer in list(args.layers) + [name for name in kept if name not in args.layers]:
    lines.append(f"{indent}  LAYER {layer} ;")
    if layer in rects:
        for box in rects[layer]:
            lines.append(f"{indent}    RECT {' '.join(number(value) for value in box)} ;")
    else:
        lines.extend(f"{indent}    {entry}" for entry in kept[layer])
lines.append(f"{indent}END")
text = text[:obs.start()] + "\n" + "\n".join(lines) + "\n" + text[obs.end():]
open(args.lef, "w").write(text)

count = sum(len(boxes) for boxes in rects.values())
print(f"abstract.py: {count} obstructions on {', '.join(args.layers)}, "
      f"{sum(len(sides[edge]) for sides in windows.values() for edge in sides)} pin windows")
