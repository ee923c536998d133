#!/usr/bin/env python3
"""No two metal edges of a GDS stand closer than their layer's least spacing.

The kit's KLayout deck reads M1 to M3 spacing through rules that each leave out the
gaps that touch an edge of some length class (M3.S.1 those at edges of 36 nm or
less, M3.S.2 those at longer ones, and so on), so a gap between a line end and
another wire's side is read by none of them. This check measures every gap on each
metal layer, at edges of any length and between corners (Euclidean distance),
against the layer's least spacing in the deck (M1.S.1 to M9.S.1), over the whole
die. A gap of at least that figure may still break a rule of longer runs or wider
wires, which is left to the deck.

usage: check_metal_gaps.py GDS TOP_CELL REPORT [THREADS]
"""

import sys
import time
from pathlib import Path

import klayout.db as db

import gds_check

# Layer, GDS layer and datatype, least spacing in nm (the deck's M*.S.1)
LAYERS = [
    ("M1", 19, 0, 18),
    ("M2", 20, 0, 18),
    ("M3", 30, 0, 18),
    ("M4", 40, 0, 24),
    ("M5", 50, 0, 24),
    ("M6", 60, 0, 32),
    ("M7", 70, 0, 32),
    ("M8", 80, 0, 40),
    ("M9", 90, 0, 40),
]
# A routed block has shapes on these at least; missing ones mean a wrong input.
REQUIRED = ("M1", "M2", "M3", "M4")
LISTED = 20


def fail(message, report=None, details=()):
    gds_check.fail("check_metal_gaps", message, report, details)


def main(gds, top_name, report, threads):
    start = time.time()
    report = Path(report)
    report.parent.mkdir(parents=True, exist_ok=True)
    layout, top = gds_check.open_top("check_metal_gaps", gds, top_name, report)
    dbu = layout.dbu

    store = db.DeepShapeStore()
    store.threads = threads
    lines = []
    places = []
    total = 0
    for name, number, datatype, spacing_nm in LAYERS:
        layer = layout.find_layer(number, datatype)
        shapes = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer), store)
        if shapes.is_empty():
            if name in REQUIRED:
                fail(f"no {name} shape ({number}/{datatype}) under {top_name}", report)
            lines.append(f"{name:<3} {number}/{datatype}  least spacing {spacing_nm} nm  no shapes")
            continue
        distance = round(spacing_nm * 1e-3 / dbu)
        if abs(distance * dbu - spacing_nm * 1e-3) > 1e-9:
            fail(f"{name}'s spacing {spacing_nm} nm is not a whole number of database units ({dbu} um)", report)
        pairs = shapes.space_check(distance, False, db.Metrics.Euclidian).flatten()
        count = pairs.count()
        total += count
        lines.append(f"{name:<3} {number}/{datatype}  least spacing {spacing_nm} nm  edge pairs under it {count}")
        for pair in pairs.each():
            box = pair.bbox()
            gap_nm = pair.distance() * dbu * 1e3
            places.append((name, gap_nm, box.center().x * dbu, box.center().y * dbu))

    places.sort(key=lambda place: (place[0], place[2], place[3]))
    listed = [f"  {name} gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um"
              for name, gap, x, y in places[:LISTED]]
    header = [f"check_metal_gaps: {gds}, cell {top_name}, {time.time() - start:.0f} s", *lines]
    if total:
        if len(places) > LISTED:
            listed.append(f"  ... and {len(places) - LISTED} more")
        fail(f"{total} edge pairs under the least spacing", report, header + listed)
    text = header + [f"check_metal_gaps: PASS, no gap under the least spacing on {len(LAYERS)} layers"]
    print("\n".join(text))
    report.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) == 5 else 4)
