#!/usr/bin/env python3
"""Drawn inputs for check_metal_gaps.py: three M3 gaps at short edges.

usage: metal_gap_cases.py GAP_NM OUT_GDS

The cell falconet_tex holds, on M3 (18 nm wires), a line end facing another wire's
side, two line ends on one track, and two line ends that pass corner to corner,
each GAP_NM apart (the corner pair GAP_NM apart in x and in y), with one plain wire
on M1, M2 and M4. With a gap of 10 nm each is a fault (the corner pair is 14.1 nm
apart, about 14 nm); with 18 nm, M3's least spacing, none is.
"""

import sys

import klayout.db as db


def main(gap_nm, out_gds):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("falconet_tex")
    gap = gap_nm / 1000.0
    width = 0.018

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    for layer in (19, 20, 40):
        box(layer, 0, 3, 4, 3.1)

    # Line end facing the side of a crossing wire
    box(30, 0, 0, width, 0.5)
    box(30, -0.2, 0.5 + gap, 0.2, 0.5 + gap + width)
    # Two line ends on one track
    box(30, 1, 0, 1 + width, 0.5)
    box(30, 1, 0.5 + gap, 1 + width, 1.0)
    # Two line ends on neighbouring tracks, corner to corner
    box(30, 2, 0, 2 + width, 0.5)
    box(30, 2 + width + gap, 0.5 + gap, 2 + 2 * width + gap, 1.0)
    layout.write(out_gds)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    main(float(sys.argv[1]), sys.argv[2])
