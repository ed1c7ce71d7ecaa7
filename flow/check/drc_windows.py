# ----------------------------------------------------------------------------
# drc_windows.py
# The kit's deck on windows of a GDS around markers of another DRC run
# ----------------------------------------------------------------------------
#
# Each marker of the given report is judged again on the given GDS: a window
# of the layout around it (the marker enlarged by --margin), flattened and
# clipped, goes through the same deck, and a marker of the same rule inside
# the window fails. The cut makes new edges, and the shapes that it cuts can
# break width, area and fill rules there, so a marker that comes within
# --border of the window's edge is not judged.

import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Run a DRC deck on windows of a GDS around earlier markers.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--markers", required=True, help="report (.lyrdb) whose markers are judged again")
parser.add_argument("--deck", required=True, help="KLayout deck that wrote the report")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--margin", type=float, default=10.0, help="um around each marker")
parser.add_argument("--border", type=float, default=0.1, help="um from the window's edge within which a marker is not judged")
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in [*out.glob("window_*")]:
    old.unlink()

for path in (Path(args.gds), Path(args.markers), Path(args.deck)):
    if not path.is_file():
        print(f"FAIL  drc windows: no verdict, {path} missing")
        sys.exit(1)


def read_markers(path):
    """(rule, DBox) of every item of a report"""
    markers = []
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, shape = text.partition(":")
            shape = shape.strip()
            if kind == "polygon":
                box = db.DPolygon.from_s(shape).bbox()
            elif kind == "box":
                box = db.DBox.from_s(shape)
            elif kind == "edge-pair":
                box = db.DEdgePair.from_s(shape).bbox()
            elif kind == "edge":
                box = db.DEdge.from_s(shape).bbox()
            else:
                print(f"FAIL  drc windows: unread marker value '{text[:80]}' in {path}")
                sys.exit(1)
            markers.append((rule, box))
    return markers


markers = read_markers(args.markers)
if not markers:
    print(f"FAIL  drc windows: no marker in {args.markers} to judge")
    sys.exit(1)

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL  drc windows: no cell {args.top} in {args.gds}")
    sys.exit(1)

failed = 0
for number, (rule, box) in enumerate(markers, start=1):
    window = box.enlarged(args.margin, args.margin)
    # The window's shapes, flat and clipped, into a layout of their own
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(f"window_{number}")
    clip_box = window.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(clip_box)
        if region.is_empty():
            continue
        target = clip.layer(layout.get_info(index))
        cell.shapes(target).insert(region)
    gds = out / f"window_{number}.gds"
    clip.write(str(gds))
    # The deck, as the report's run called it
    report = out / f"window_{number}.lyrdb"
    log = out / f"window_{number}.log"
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={cell.name}", "-rd", f"topcell={cell.name}", "-rd", "thr=1",
               "-rd", "threads=1", "-rd", "run_mode=flat", "-rd", "log=/dev/null", "-rd", "no_recommended=false"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        print(f"FAIL  window {number} ({rule} at {box}): the deck stopped (status {status}, {log})")
        failed += 1
        continue
    inner = window.enlarged(-args.border, -args.border)
    judged = [(r, b) for r, b in read_markers(report) if inner.contains(b.p1) and inner.contains(b.p2)]
    found = [(r, b) for r, b in judged if r == rule]
    others = sorted({r for r, b in judged if r != rule})
    if found:
        failed += 1
        print(f"FAIL  window {number}: {rule} at {box}: {len(found)} markers of {rule} in the window")
    else:
        print(f"PASS  window {number}: {rule} at {box}: no marker of {rule} in the window")
    if others:
        failed += 1
        print(f"FAIL  window {number}: other rules broken in the window: {', '.join(others)}")

rules = sorted({rule for rule, _ in markers})
if failed:
    print(f"FAIL  drc windows: {failed} of {len(markers)} windows fail ({', '.join(rules)})")
    sys.exit(1)
print(f"PASS  drc windows: {len(markers)} markers ({', '.join(rules)}), each window clean on {args.gds}")
