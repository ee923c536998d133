"""Shared input handling of the project's GDS checks (check_wells.py, check_metal_gaps.py)."""

import sys
from pathlib import Path

import klayout.db as db


def fail(check, message, report=None, details=()):
    """Print and write CHECK: FAIL MESSAGE with its detail lines, then exit 1."""
    lines = [f"{check}: FAIL {message}", *details]
    print("\n".join(lines))
    if report:
        report.write_text("\n".join(lines) + "\n")
    sys.exit(1)


def open_top(check, gds, top_name, report):
    """Read GDS and return (layout, top cell); fail on a missing file or cell."""
    if not Path(gds).is_file():
        fail(check, f"no GDS {gds}", report)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(check, f"no cell {top_name} in {gds}", report)
    return layout, top
