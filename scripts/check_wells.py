#!/usr/bin/env python3
"""Every n-well of a flattened GDS holds a tap cell."""

import fnmatch
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

import gds_check

NWELL = (1, 0)
TAP_CELLS = "TAPCELL_ASAP7_75t_*"
LISTED = 20


def fail(message, report=None, details=()):
    gds_check.fail("check_wells", message, report, details)


def instance_name(instance):
    """def2stream keeps the DEF instance name in GDS property 1."""
    return str(instance.property(1) or f"{instance.cell.name} {instance.dtrans}")


def main(gds, top_name, report):
    start = time.time()
    report = Path(report)
    report.parent.mkdir(parents=True, exist_ok=True)
    layout, top = gds_check.open_top("check_wells", gds, top_name, report)
    own_rows = f"{top_name} (own rows)"

    # Merged n-wells
    layer = layout.find_layer(*NWELL)
    if layer is None:
        fail(f"no layer {NWELL[0]}/{NWELL[1]} (NWELL) in {gds}", report)
    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()
    if wells.is_empty():
        fail(f"no NWELL shape under {top_name}", report)

    # Top-level instances with a hierarchy below
    blocks = {}
    for child in top.each_child_cell():
        if layout.cell(child).child_cells() == 0:
            continue
        for parent in layout.cell(child).each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                blocks[instance_name(parent.child_inst())] = parent.child_inst()
    block_names = {(instance.cell_index, str(instance.cplx_trans)): name for name, instance in blocks.items()}

    # Tap n-wells with their full transforms
    tap_shapes = {}
    for cell in layout.each_cell():
        if fnmatch.fnmatchcase(cell.name, TAP_CELLS):
            tap_shapes[cell.cell_index()] = list(db.Region(cell.begin_shapes_rec(layer)).each())
    if not tap_shapes:
        fail(f"no {TAP_CELLS} cell in {gds}", report)
    taps = db.Region()
    tap_counts = Counter()
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = list(tap_shapes)
    while not iterator.at_end():
        element = iterator.current_inst_element()
        shapes = tap_shapes[element.inst().cell_index]
        if not shapes:
            fail(f"tap cell {layout.cell(element.inst().cell_index).name} has no NWELL shape", report)
        transform = iterator.trans() * element.specific_cplx_trans()
        for shape in shapes:
            taps.insert(shape.transformed(transform))
        path = iterator.path()
        if path:
            tap_counts[block_names[path[0].inst().cell_index, str(path[0].inst().cplx_trans)]] += 1
        else:
            tap_counts[own_rows] += 1
        iterator.next()
    if not tap_counts:
        fail(f"no tap cell placed under {top_name}", report)

    untapped = wells.not_overlapping(taps)

    # Counts per top-level instance
    def owner(polygon):
        box = polygon.bbox()
        return next((name for name, instance in blocks.items() if box.inside(instance.bbox())), own_rows)

    well_counts = Counter(owner(polygon) for polygon in wells.each())
    untapped_counts = Counter(owner(polygon) for polygon in untapped.each())

    rows = [f"{'instance':<28} {'cell':<20} {'placement':<26} {'n-wells':>8} {'taps':>8} {'untapped':>9}"]
    for name in sorted(set(well_counts) | set(tap_counts)):
        instance = blocks.get(name)
        cell = instance.cell.name if instance else top_name
        placement = str(instance.dtrans) if instance else "-"
        rows.append(f"{name:<28} {cell:<20} {placement:<26} {well_counts[name]:>8} {tap_counts[name]:>8} {untapped_counts[name]:>9}")
    rows.append(f"{'total':<28} {'':<20} {'':<26} {wells.count():>8} {sum(tap_counts.values()):>8} {untapped.count():>9}")

    header = [
        f"GDS {gds}, cell {top_name}",
        f"NWELL {NWELL[0]}/{NWELL[1]} merged over the hierarchy, taps {TAP_CELLS} by their own NWELL shapes",
        "",
        *rows,
        "",
    ]
    seconds = time.time() - start
    if untapped.count():
        places = sorted((owner(polygon), polygon.bbox().bottom, polygon.bbox().left, polygon) for polygon in untapped.each())
        listed = [f"  {name} {polygon.bbox().to_dtype(layout.dbu)} um" for name, _, _, polygon in places[:LISTED]]
        fail(
            f"{untapped.count()} of {wells.count()} n-wells in {top_name} hold no tap ({seconds:.0f} s)",
            report,
            [*header, *listed],
        )
    verdict = f"check_wells: PASS {wells.count()} n-wells in {top_name}, each with a tap, {sum(tap_counts.values())} taps ({seconds:.0f} s)"
    report.write_text("\n".join([*header, verdict]) + "\n")
    print(verdict)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: check_wells.py GDS CELL REPORT")
    try:
        main(*sys.argv[1:])
    except Exception as error:
        fail(f"{type(error).__name__}: {error}", Path(sys.argv[3]))
