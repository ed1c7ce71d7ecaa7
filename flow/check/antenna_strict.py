#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py
# Reads the report of the kit's antenna deck run in its strict form (a
# protection diode counts only where the metal up to the layer in question
# joins it) and fails on any marker.
#
# Usage: antenna_strict.py REPORT.lyrdb LIMIT
# Each marked gate is printed once with its cell, its place in that cell
# and its largest cumulative metal-to-gate ratio. A missing or unreadable
# report fails, as does a report with no category at all.
# ----------------------------------------------------------------------------
import os
import sys

import klayout.rdb as rdb


def main():
    if len(sys.argv) != 3:
        print("usage: antenna_strict.py REPORT.lyrdb LIMIT")
        return 2
    path, limit = sys.argv[1], float(sys.argv[2])
    if not os.path.isfile(path):
        print(f"FAIL  strict antenna: no report {path}")
        return 2
    report = rdb.ReportDatabase("")
    report.load(path)
    categories = [c for c in report.each_category()]
    if not categories:
        print(f"FAIL  strict antenna: {path} holds no rule category")
        return 2
    gates = {}
    markers = 0
    for item in report.each_item():
        markers += 1
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        values = [v for v in item.each_value()]
        shape = values[0].to_s() if values else ""
        ratios = []
        for value in values[1:]:
            text = value.to_s()
            if not text.startswith("float: "):
                print(f"FAIL  strict antenna: unparsed value '{text}' in {rule}")
                return 2
            ratios.append(float(text.split(": ", 1)[1]))
        key = (cell, shape)
        entry = gates.setdefault(key, {"rules": set(), "ratio": 0.0})
        entry["rules"].add(rule)
        entry["ratio"] = max(entry["ratio"], max(ratios, default=0.0))
    for (cell, shape), entry in sorted(gates.items(), key=lambda g: -g[1]["ratio"]):
        rules = ", ".join(sorted(entry["rules"]))
        print(f"  {cell} {shape} ratio {entry['ratio']:.1f} ({rules})")
    over = sum(1 for e in gates.values() if e["ratio"] > limit)
    if markers:
        print(f"FAIL  strict antenna: {markers} markers on {len(gates)} gate shapes, "
              f"{over} over {limit:g}, in {len(categories)} rule categories")
        return 1
    print(f"PASS  strict antenna: no marker in {len(categories)} rule categories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
