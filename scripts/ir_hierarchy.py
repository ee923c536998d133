#!/usr/bin/env python3
"""Static IR drop through the hierarchy at 1.25 times the power-virus power."""

import argparse
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from ir_map import LEVELS, LIMIT_BYTES, OVER_LIMIT, colour, panel  # noqa: E402

RAILS = ("VDD", "VSS")
SLICES = [f"u_slice{index}" for index in range(8)]

# Notes that sign-off's power check writes
WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")
SLICE_POWER_NOTE = re.compile(r"each falconet_slice counts with the (\S+) mW of its own run")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or math.isnan(value):
        fail(f"{path} has no figure {name}")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off results of one level

class Level:
    def __init__(self, name, folder):
        self.name = name
        self.folder = Path(folder)
        self.report_path = self.folder / "report.json"
        self.report = read_json(self.report_path)
        if self.report.get("name") != name:
            fail(f"{self.report_path} is the report of {self.report.get('name')!r}, not {name}")
        checks = self.report.get("checks", {})
        for check in ("power", "ir"):
            if check not in checks:
                fail(f"{self.report_path} holds no {check} check")
        self.power_check = checks["power"]
        self.ir_check = checks["ir"]
        self.power_mw = figure(self.report, "power_mw", self.report_path)
        self.supply = self.read_supply()
        self.points = {rail: self.read_voltages(rail) for rail in RAILS}

    def read_supply(self):
        log = self.folder / "ir" / "VDD.log"
        try:
            text = log.read_text()
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        if not match or "SCRIPT FINISHED" not in text:
            fail(f"{log} gives no supply voltage or did not finish")
        return float(match[1])

    def read_voltages(self, rail):
        """Every instance pin of the rail as (instance, x, y, drop in volts)."""
        path = self.folder / "ir" / f"{rail}.voltage.csv"
        current = self.folder / "ir" / f"{rail}.current.csv"
        if not current.is_file() or current.stat().st_size == 0:
            fail(f"no current file {current}")
        points = []
        try:
            with open(path, newline="") as stream:
                reader = csv.DictReader(stream)
                for row in reader:
                    volts = float(row["Voltage"])
                    drop = self.supply - volts if rail == "VDD" else volts
                    points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                                   float(row["Y location"]), drop))
        except (OSError, KeyError, ValueError, TypeError) as error:
            fail(f"cannot read {path}: {error}")
        if not points:
            fail(f"{path} holds no pin")
        return points

    def signoff_drop_pct(self, rail):
        for item in self.ir_check.get("items", []):
            if item.get("name") == f"drop/{rail}":
                match = re.match(r"([\d.]+) %", item.get("text", ""))
                if match:
                    return float(match[1])
        fail(f"{self.report_path} gives no ir item drop/{rail}")

    def power_notes(self, pattern):
        return [match for note in self.power_check.get("notes", []) if (match := pattern.search(str(note)))]

    def window(self):
        """The bench's workload window (start, end) in ns."""
        return (figure(self.report, "bench_workload_start_ns", self.report_path),
                figure(self.report, "bench_workload_end_ns", self.report_path))

    def database_problems(self, database):
        recorded = self.report.get("inputs", {}).get(database)
        if recorded is None:
            return [f"{self.report_path} names no input {database}"]
        try:
            if sha256(database) != recorded:
                return [f"{database} has changed since the sign-off run in {self.folder}"]
        except OSError as error:
            return [f"cannot read {database}: {error}"]
        return []


# Power-virus window

def window_problems(level, tolerance):
    """Reasons why the level's power was not measured over the bench's workload window."""
    start, end = level.window()
    measured = figure(level.report, "workload_ns", level.report_path)
    wanted = f"the bench's workload window from {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)"
    counted = level.power_notes(WINDOW_NOTE)
    if not counted:
        return [f"{level.name} averaged its power over {measured:.1f} ns of the run with no window, "
                f"instead of {wanted}"]
    try:
        first, last = float(counted[0][1]), float(counted[0][2])
    except ValueError:
        return [f"{level.name}'s power note gives no window in numbers: {counted[0][0]!r}"]
    problems = []
    if abs(first - start) > tolerance or abs(last - end) > tolerance:
        problems.append(f"{level.name} counted its power from {first:g} to {last:g} ns instead of {wanted}")
    if abs(measured - (end - start)) > tolerance:
        problems.append(f"{level.name} gives workload_ns {measured:.1f} ns instead of {wanted}")
    return problems


def slice_power_problems(top, slice_level):
    """The top must count each slice at the power of the slice's own (windowed) sign-off run."""
    counted = top.power_notes(SLICE_POWER_NOTE)
    if not counted:
        return [f"{top.name}'s power check states no power for falconet_slice"]
    if counted[0][1] != f"{slice_level.power_mw:.4g}":
        return [f"{top.name} counts each falconet_slice at {counted[0][1]} mW, while the slice's own report gives "
                f"{slice_level.power_mw:.4g} mW"]
    return []


# Placement from DEF

def read_def(path):
    """Die, components (name, master, x, y, orientation) and placement blockages, in um."""
    die, components, blockages, units = None, [], [], None
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        values = [float(value) for value in re.findall(r"-?\d+", line)]
                        die = [value / units for value in values[:4]]
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("BLOCKAGES"):
                        section = "blockages"
                    continue
                if line.startswith("END "):
                    section = None
                elif section == "components":
                    match = component.match(line)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
                elif section == "blockages" and "PLACEMENT" in line:
                    values = [int(value) / units for value in re.findall(r"-?\d+", line)]
                    if len(values) == 4:
                        blockages.append(values)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if die is None or units is None:
        fail(f"{path} gives no die area")
    return die, components, blockages


def transform(orientation, origin, size):
    """Slice coordinates to top coordinates for the orientations a slice can take."""
    x0, y0 = origin
    width, height = size
    maps = {
        "N": lambda x, y: (x0 + x, y0 + y),
        "FN": lambda x, y: (x0 + width - x, y0 + y),
        "S": lambda x, y: (x0 + width - x, y0 + height - y),
        "FS": lambda x, y: (x0 + x, y0 + height - y),
    }
    if orientation not in maps:
        fail(f"slice orientation {orientation} is not handled")
    return maps[orientation]


def macro_size(master, lef_folders):
    for folder in lef_folders:
        lef = Path(folder) / f"{master}.lef"
        if lef.is_file():
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
            if match:
                return float(match[1]), float(match[2])
    return None


def bumps(config_path):
    """Bump centres per rail, each the mean of its cluster of feed points."""
    try:
        with open(config_path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the feed points of {config_path}: {error}")
    centres = {}
    for rail in RAILS:
        clusters = []
        for _, x, y in sources.get(rail, []):
            for cluster in clusters:
                if abs(cluster[0][0] - x) < 20 and abs(cluster[0][1] - y) < 20:
                    cluster.append((x, y))
                    break
            else:
                clusters.append([(x, y)])
        if not clusters:
            fail(f"{config_path} gives no feed point for {rail}")
        centres[rail] = [(sum(x for x, _ in cluster) / len(cluster), sum(y for _, y in cluster) / len(cluster))
                         for cluster in clusters]
    return centres


# Analysis

PHYSICAL = ("FILLER_", "TAP_", "PHY_", "DECAP_")


def worst(points):
    """The pin of largest drop, naming a logic cell rather than a filler where they tie."""
    return max(points, key=lambda point: (round(point[3], 6), not point[0].startswith(PHYSICAL)))


def analyse(arguments, lines):
    levels = {
        "falconet_tex": Level("falconet_tex", arguments.top),
        "falconet_slice": Level("falconet_slice", arguments.slice),
    }
    top, slice_level = levels["falconet_tex"], levels["falconet_slice"]
    for level in levels.values():
        if "test_input" in level.report:
            lines.append(f"TEST INPUT, not a sign-off result: {level.report['test_input']}")

    # Sign-off runs of the present databases, at the power virus
    problems = []
    for entry in arguments.database:
        name, _, database = entry.partition("=")
        if name not in levels:
            fail(f"--database names an unknown level {name}")
        problems += levels[name].database_problems(database)
    windows = [problem for level in levels.values() for problem in window_problems(level, arguments.window_tolerance)]
    problems += windows + slice_power_problems(top, slice_level)
    if windows:
        problems.append("sign off both levels again with power.from_ns and power.to_ns set to the bench's "
                        "workload_start_ns and workload_end_ns, the slice first")
    if problems:
        fail("sign-off's results do not stand for the power virus on the present databases:\n  " + "\n  ".join(problems))

    start, end = top.window()
    lines.append(f"Sign-off measured its power over the bench's workload window, {start:.1f} to {end:.1f} ns: "
                 f"{slice_level.power_mw:.2f} mW a slice and {top.power_mw:.1f} mW for the block, which the top counts "
                 f"with its slices at their own figure.")
    busy = top.report.get("figures", {}).get("bench_lane_occupancy_pct")
    if busy is not None:
        lines.append(f"The bench reports {busy:.2f}% lane occupancy for that workload (bench_lane_occupancy_pct). "
                     f"Nothing is added for the idle lanes.")
    lines.append(f"This is the power-virus power at 1x, so every drop is scaled by {arguments.scale}. Every current "
                 f"includes the SRAMs' stated power (2.5 mW per 256x64, 1.6 mW per 64x64), so every figure below is "
                 f"an estimate. Supply {top.supply:.3f} V (sign-off's IR corner).")

    # Voltage files against their reports
    for level in levels.values():
        for rail in RAILS:
            read = 100 * worst(level.points[rail])[3] / level.supply
            if abs(read - level.signoff_drop_pct(rail)) > 0.01:
                fail(f"{level.folder}/ir/{rail}.voltage.csv gives {read:.3f}%, its report {level.signoff_drop_pct(rail):.3f}%")
    if abs(top.supply - slice_level.supply) > 1e-6:
        fail(f"the levels were analysed at different supplies, {top.supply} and {slice_level.supply} V")
    supply_mv = top.supply * 1e3

    # Placement
    die, components, blockages = read_def(arguments.top_def)
    slice_die, slice_components, _ = read_def(arguments.slice_def)
    slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
    placed = {name: (x, y, orientation) for name, master, x, y, orientation in components if master == "falconet_slice"}
    missing = [name for name in SLICES if name not in placed]
    if missing:
        fail(f"{arguments.top_def} places no {', '.join(missing)}")
    outlines = {name: (x, y, x + slice_size[0], y + slice_size[1]) for name, (x, y, _) in placed.items()}
    notch = [box for box in blockages if abs(box[2] - die[2]) < 1 and abs(box[3] - die[3]) < 1]
    if not notch:
        fail(f"{arguments.top_def} has no placement blockage at the die's north-east corner (the notch)")
    corner = (notch[0][0], notch[0][1])

    scale = arguments.scale
    limit_mv = supply_mv * arguments.limit / 100
    rows, failures = [], []

    # Slice's own worst, top's drop at each slice's terminal and around it
    for rail in RAILS:
        own = worst(slice_level.points[rail])
        terminals = {name: drop for name, _, _, drop in top.points[rail] if name in outlines}
        absent = [name for name in SLICES if name not in terminals]
        if absent:
            fail(f"{top.folder}/ir/{rail}.voltage.csv has no pin of {', '.join(absent)}")
        cells = [point for point in top.points[rail] if point[0] not in outlines]
        for name in SLICES:
            x0, y0, x1, y1 = outlines[name]
            near = [drop for _, x, y, drop in cells if x0 - 5 <= x <= x1 + 5 and y0 - 5 <= y <= y1 + 5]
            total = scale * (terminals[name] + own[3])
            rows.append({
                "rail": rail, "slice": name,
                "top_at_pins_mv": terminals[name] * 1e3, "top_cells_near_mv": max(near, default=0.0) * 1e3,
                "slice_worst_mv": own[3] * 1e3, "total_mv": total * 1e3, "total_pct": 100 * total / top.supply,
            })
            if total * 1e3 > limit_mv:
                failures.append(f"{rail} at {name}: {100 * total / top.supply:.3f}%")
        top_worst = worst(cells)
        total = scale * top_worst[3]
        rows.append({
            "rail": rail, "slice": "top cells",
            "top_at_pins_mv": top_worst[3] * 1e3, "top_cells_near_mv": float("nan"),
            "slice_worst_mv": 0.0, "total_mv": total * 1e3, "total_pct": 100 * total / top.supply,
            "where": f"{top_worst[0]} ({top_worst[1]:.1f}, {top_worst[2]:.1f})",
        })
        if total * 1e3 > limit_mv:
            failures.append(f"{rail} at the top's cells: {100 * total / top.supply:.3f}%")
        lines.append(f"{rail}: sign-off drop {top.signoff_drop_pct(rail):.3f}% top, {slice_level.signoff_drop_pct(rail):.3f}% slice; "
                     f"slice worst at {own[0]} ({own[1]:.1f}, {own[2]:.1f}), top cells worst at {top_worst[0]} "
                     f"({top_worst[1]:.1f}, {top_worst[2]:.1f})")

    # Bumps near each slice, and the slices at the notch's inner corner
    centres = bumps(arguments.top_config)
    reach = arguments.bump_reach
    nearby = {}
    for name in SLICES:
        x0, y0, x1, y1 = outlines[name]
        nearby[name] = sum(1 for rail in RAILS for x, y in centres[rail]
                           if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach)
    at_corner = [name for name in SLICES
                 if math.dist(corner, (min(max(corner[0], outlines[name][0]), outlines[name][2]),
                                       min(max(corner[1], outlines[name][1]), outlines[name][3]))) <= arguments.corner_reach]
    fewest = min(nearby.values())

    # Report
    out = Path(arguments.output)
    out.mkdir(parents=True, exist_ok=True)
    table = ["", f"{'rail':<4} {'slice':<10} {'bumps':>5} {'top at pins':>11} {'top near':>9} {'slice own':>9} "
                 f"{'at 1.25x':>9} {'share':>7}  note",
             f"{'':<4} {'':<10} {'':>5} {'mV, 1x':>11} {'mV, 1x':>9} {'mV, 1x':>9} {'mV':>9} {'%':>7}"]
    with open(out / "ir_hierarchy.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rail", "slice", "bumps_nearby", "top_drop_at_pins_mv", "top_cells_near_mv", "slice_worst_mv",
                         "drop_mv_at_1p25", "drop_pct_at_1p25", "limit_pct", "notch_corner", "estimate"])
        for row in rows:
            name = row["slice"]
            note = []
            if name in at_corner:
                note.append("notch corner")
            if nearby.get(name) == fewest:
                note.append("fewest bumps")
            if row["total_mv"] > limit_mv:
                note.append("OVER")
            near = "" if math.isnan(row["top_cells_near_mv"]) else f"{row['top_cells_near_mv']:.2f}"
            table.append(f"{row['rail']:<4} {name:<10} {nearby.get(name, ''):>5} {row['top_at_pins_mv']:11.2f} "
                         f"{near:>9} {row['slice_worst_mv']:9.2f} {row['total_mv']:9.2f} "
                         f"{row['total_pct']:7.3f}  {', '.join(note) or row.get('where', '')}")
            writer.writerow([row["rail"], name, nearby.get(name, ""), f"{row['top_at_pins_mv']:.3f}", near,
                             f"{row['slice_worst_mv']:.3f}", f"{row['total_mv']:.3f}", f"{row['total_pct']:.4f}",
                             arguments.limit, int(name in at_corner), "yes"])
    lines.extend(table)
    lines.append("")
    lines.append(f"Top at pins is the top solver's voltage at the slice's supply terminal, top near the worst of the "
                 f"top's cells within 5 um of the slice. Bumps counts bump sites of both rails within {reach:g} um of "
                 f"the slice. The notch's inner corner is at ({corner[0]:.1f}, {corner[1]:.1f}) um, and the slices within "
                 f"{arguments.corner_reach:g} um of it are {', '.join(at_corner) or 'none'}.")
    slices = [row for row in rows if not math.isnan(row["top_cells_near_mv"])]
    spread = max(slices, key=lambda row: row["top_cells_near_mv"] + row["slice_worst_mv"])
    spread_pct = 100 * scale * (spread["top_cells_near_mv"] + spread["slice_worst_mv"]) / supply_mv
    lines.append(f"The top's solver gives one voltage per slice and rail, at one terminal node. How the top's drop "
                 f"spreads over the slice's M6 pin shapes is not in sign-off's files and is not checked. If the pins "
                 f"of {spread['slice']} saw its top-near drop, its {spread['rail']} sum would be {spread_pct:.3f}%.")

    tiles(arguments, levels, outlines, placed, slice_size, scale, out)
    if arguments.maps:
        maps(arguments, levels, die, outlines, placed, slice_size, slice_components, scale, limit_mv, out)

    worst_row = max(rows, key=lambda row: row["total_mv"])
    lines.append("")
    if failures:
        lines.append(f"ir_hierarchy: FAIL {len(failures)} over {arguments.limit}%: {'; '.join(failures)}")
    else:
        lines.append(f"ir_hierarchy: PASS worst {worst_row['total_pct']:.3f}% ({worst_row['rail']} at "
                     f"{worst_row['slice']}) against {arguments.limit}% at {arguments.scale} times the power-virus power")
    text = "\n".join(lines) + "\n"
    (out / "ir_hierarchy.txt").write_text(text)
    print(text, end="")
    return not failures


# Hand-off table

def tile_rows(level, rail, points, tile, supply):
    """Worst drop per tile, at sign-off's power and scaled, from (x, y, drop, scaled drop) points."""
    worst_by_tile = {}
    for x, y, drop, scaled in points:
        key = (int(x // tile), int(y // tile))
        count, low, high = worst_by_tile.get(key, (0, 0.0, 0.0))
        worst_by_tile[key] = (count + 1, max(low, drop), max(high, scaled))
    for (column, row), (count, drop, scaled) in sorted(worst_by_tile.items(), key=lambda item: (item[0][1], item[0][0])):
        yield [level, rail, f"{column * tile:.1f}", f"{row * tile:.1f}", f"{(column + 1) * tile:.1f}", f"{(row + 1) * tile:.1f}",
               count, f"{drop * 1e3:.3f}", f"{scaled * 1e3:.3f}", f"{100 * scaled / supply:.4f}", "yes"]


def hierarchy_points(levels, rail, outlines, placed, slice_size, scale):
    """Top cells, and each slice's pins at the top's drop at that slice plus their own, unscaled and scaled."""
    top, slice_level = levels["falconet_tex"], levels["falconet_slice"]
    terminals = {name: drop for name, _, _, drop in top.points[rail] if name in outlines}
    points = [(name, x, y, drop, drop * scale) for name, x, y, drop in top.points[rail] if name not in outlines]
    for name in SLICES:
        x, y, orientation = placed[name]
        move = transform(orientation, (x, y), slice_size)
        base = terminals[name]
        for instance, sx, sy, drop in slice_level.points[rail]:
            tx, ty = move(sx, sy)
            points.append((f"{name}/{instance}", tx, ty, base + drop, (base + drop) * scale))
    return points


def tiles(arguments, levels, outlines, placed, slice_size, scale, out):
    top, slice_level = levels["falconet_tex"], levels["falconet_slice"]
    with open(out / "ir_tiles.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "rail", "x_min_um", "y_min_um", "x_max_um", "y_max_um", "pins",
                         "drop_mv_signoff", "drop_mv_at_1p25", "drop_pct_at_1p25", "estimate"])
        for rail in RAILS:
            cells = [(x, y, drop, drop * scale) for name, x, y, drop in top.points[rail] if name not in outlines]
            writer.writerows(tile_rows("falconet_tex", rail, cells, arguments.tile, top.supply))
            own = [(x, y, drop, drop * scale) for _, x, y, drop in slice_level.points[rail]]
            writer.writerows(tile_rows("falconet_slice", rail, own, arguments.tile, top.supply))
            merged = hierarchy_points(levels, rail, outlines, placed, slice_size, scale)
            writer.writerows(tile_rows("hierarchy", rail, [point[1:] for point in merged], arguments.tile, top.supply))


# Pictures

def picture(title, subtitle, panels, die, blocks, limit_mv, output, work):
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    side_by_side = height_um > width_um
    scale = (520 if side_by_side else 900) / (height_um if side_by_side else width_um)
    panel_w, panel_h = width_um * scale, height_um * scale
    margin, header, legend = 30, 70, 70
    if side_by_side:
        canvas_w, canvas_h = max(2 * panel_w + 3 * margin, 780), panel_h + header + legend + 2 * margin
    else:
        canvas_w, canvas_h = panel_w + 2 * margin, 2 * panel_h + header + legend + 3 * margin
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{canvas_w:.0f}" height="{canvas_h:.0f}" font-family="DejaVu Sans">',
           f'<rect width="{canvas_w:.0f}" height="{canvas_h:.0f}" fill="white"/>',
           f'<text x="{margin}" y="28" font-size="18">{title}</text>',
           f'<text x="{margin}" y="50" font-size="13">{subtitle}</text>']
    for index, (label, drops) in enumerate(panels):
        origin = (margin + index * (panel_w + margin), header + margin) if side_by_side \
            else (margin, header + margin + index * (panel_h + margin))
        panel(svg, label, drops, die, blocks, origin, scale, limit_mv)
    bar_y = canvas_h - legend + 10
    bar_w = min(canvas_w - 2 * margin - 120, 480)
    for step in range(LEVELS):
        svg.append(f'<rect x="{margin + step * bar_w / LEVELS:.1f}" y="{bar_y}" width="{bar_w / LEVELS + 0.5:.1f}" height="14" '
                   f'fill="{colour((step + 0.5) / LEVELS)}"/>')
    svg.append(f'<rect x="{margin + bar_w + 10:.1f}" y="{bar_y}" width="30" height="14" fill="{OVER_LIMIT}"/>')
    for fraction, anchor in ((0, "start"), (0.5, "middle"), (1, "end")):
        svg.append(f'<text x="{margin + fraction * bar_w:.1f}" y="{bar_y + 32}" font-size="12" text-anchor="{anchor}">'
                   f'{fraction * limit_mv:.2f} mV</text>')
    svg.append(f'<text x="{margin + bar_w + 10:.1f}" y="{bar_y + 32}" font-size="12">over</text>')
    svg.append("</svg>")
    image = work / (output.stem + ".svg")
    image.write_text("\n".join(svg) + "\n")
    subprocess.run(["convert", "-font", "DejaVu-Sans", str(image), "-strip", "+dither", "-colors", "128", f"png8:{output}"],
                   check=True)
    if output.stat().st_size > LIMIT_BYTES:
        fail(f"{output} is {output.stat().st_size} bytes, over {LIMIT_BYTES}")


def maps(arguments, levels, die, outlines, placed, slice_size, slice_components, scale, limit_mv, out):
    top, slice_level = levels["falconet_tex"], levels["falconet_slice"]
    work = out / "svg"
    work.mkdir(exist_ok=True)
    factor = f"{arguments.scale} x power virus"
    label = {"VDD": "VDD drop", "VSS": "VSS rise"}

    # Top: its own cells, and each slice in the colour of the top's drop at its terminal
    slice_blocks = list(outlines.items())
    share = arguments.top_share * arguments.scale
    top_panels = [(label[rail], [(name, x, y, drop * scale) for name, x, y, drop in top.points[rail]]) for rail in RAILS]
    picture(f"falconet_tex: static IR drop at {factor}", f"top grid only, colour scale to {share:.2f}% of "
            f"{top.supply} V (the top's share at {arguments.scale}x); estimate", top_panels, die, slice_blocks,
            supply_limit(top.supply, share), out / "falconet_tex_ir_1p25.png", work)

    # Slice, with its SRAMs outlined
    lef_folders = [Path(arguments.flow_home) / "platforms/asap7/lef"] if arguments.flow_home else []
    blocks = []
    for name, master, x, y, _ in slice_components:
        size = macro_size(master, lef_folders) if master.startswith("fake") else None
        if size:
            blocks.append((name, (x, y, x + size[0], y + size[1])))
    share = arguments.slice_share * arguments.scale
    slice_panels = [(label[rail], [(name, x, y, drop * scale) for name, x, y, drop in slice_level.points[rail]])
                    for rail in RAILS]
    slice_die = [0.0, 0.0, slice_size[0], slice_size[1]]
    picture(f"falconet_slice: static IR drop at {factor}", f"slice grid from ideal pins, colour scale to {share:.2f}% of "
            f"{top.supply} V (the slice's share at {arguments.scale}x); estimate", slice_panels, slice_die, blocks,
            supply_limit(top.supply, share), out / "falconet_slice_ir_1p25.png", work)

    # Both levels added, against the whole limit
    both = [(label[rail], [(name, x, y, scaled) for name, x, y, _, scaled in
                           hierarchy_points(levels, rail, outlines, placed, slice_size, scale)])
            for rail in RAILS]
    picture(f"falconet_tex with its slices: static IR drop at {factor}", f"top plus slice drop, colour scale to "
            f"{arguments.limit}% of {top.supply} V; estimate", both, die, slice_blocks,
            limit_mv, out / "hierarchy_ir_1p25.png", work)


def supply_limit(supply, percent):
    return supply * 1e3 * percent / 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for the bump feed points")
    parser.add_argument("--database", action="append", default=[],
                        help="LEVEL=PATH of a database that must be the one the level's sign-off run read")
    parser.add_argument("--window-tolerance", type=float, default=2.0,
                        help="ns by which sign-off's power window may differ from the bench's workload window")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--top-share", type=float, default=1.8)
    parser.add_argument("--slice-share", type=float, default=0.6)
    parser.add_argument("--bump-reach", type=float, default=25.0)
    parser.add_argument("--corner-reach", type=float, default=25.0)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--flow-home")
    parser.add_argument("--maps", action="store_true")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lines = []
    try:
        passed = analyse(arguments, lines)
    except Failure as error:
        print("\n".join(lines + [f"ir_hierarchy: FAIL {error}"]))
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
