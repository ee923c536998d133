#!/usr/bin/env python3
"""Static IR drop map of one level, as a PNG."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LIMIT_BYTES = 300_000

# Colour ramp from no drop to the level's limit (viridis stops), and past the limit
RAMP = ["#440154", "#3b528b", "#21918c", "#5ec962", "#fde725"]
OVER_LIMIT = "#e8000b"
LEVELS = 16


def fail(message):
    sys.exit(f"ir_map: FAIL {message}")


def read_config(path):
    """The level's configuration with its included limits file folded in."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    if "include" in config:
        with open(config["include"], "rb") as stream:
            limits = tomllib.load(stream)
        config.setdefault("limits", {}).update(limits.get("limits", {}))
    return config


def supply_volts():
    """The typical corner's supply, where sign-off takes its power and IR drop."""
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", library.read_text())
    if not match:
        fail(f"no nom_voltage in {library}")
    return float(match[1])


def block_watts(power_report):
    """Total power of a level's own run, macros included."""
    match = re.search(r"^total_watts (\S+)", Path(power_report).read_text(), re.M)
    if not match:
        fail(f"no total power in {power_report}")
    return float(match[1])


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def run_openroad(arguments, config, work, with_solver):
    """Outline, and with the solver the voltages, from OpenROAD on the level's database."""
    environment = dict(os.environ, IR_OUT=str(work))
    if with_solver:
        power = config.get("power", {})
        watts = {name: milliwatts / 1000 for name, milliwatts in power.get("macro_mw", {}).items()}
        for entry in arguments.block_power:
            name, report = entry.split("=", 1)
            watts[name] = block_watts(report)
        points = {net: [tcl_list(point) for point in sites] for net, sites in power.get("sources", {}).items()}
        settings = work / "settings.tcl"
        settings.write_text(
            f"set supply_volts {supply_volts()}\n"
            f"set instance_watts {tcl_list(f'{name} {value:.6g}' for name, value in watts.items())}\n"
            f"set feed_points {tcl_list(f'{net} {tcl_list(sites)}' for net, sites in points.items())}\n")
        environment["IR_SETTINGS"] = str(settings)
    script = Path(__file__).with_name("ir_map.tcl")
    log = work / ("openroad.log" if with_solver else "outline.log")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"OpenROAD stopped with status {status}; see {log}")


def read_outline(path):
    die, blocks = None, []
    with open(path) as stream:
        for kind, name, *box in csv.reader(stream, delimiter="\t"):
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            else:
                blocks.append((name, box))
    return die, blocks


def read_voltages(path):
    """(instance, x, y, volts) of every instance pin in an analyze_power_grid voltage file."""
    if not path.exists():
        fail(f"no voltage file {path}")
    with open(path) as stream:
        return [(row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                for row in csv.DictReader(stream)]


def colour(fraction):
    if fraction > 1:
        return OVER_LIMIT
    level = min(LEVELS - 1, int(fraction * LEVELS))
    position = level / (LEVELS - 1) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    mix = position - low
    start, end = (tuple(int(stop[i:i + 2], 16) for i in (1, 3, 5)) for stop in RAMP[low:low + 2])
    return "#" + "".join(f"{round(a + (b - a) * mix):02x}" for a, b in zip(start, end))


def frame(svg, x, y, width, height, fill):
    """A box outline as four thin filled bars. ImageMagick's SVG reader drops strokes."""
    for box in ((x, y, width, 1), (x, y + height - 1, width, 1), (x, y, 1, height), (x + width - 1, y, 1, height)):
        svg.append('<rect x="{:.1f}" y="{:.1f}" width="{:.1f}" height="{:.1f}" fill="{}"/>'.format(*box, fill))


def panel(svg, rail, drops, die, blocks, origin, scale, limit_mv):
    """One rail's tiles, worst drop per tile, with the die and block outlines on top."""
    left, bottom, right, top = die
    tile = max(right - left, top - bottom) / 200
    columns, rows = math.ceil((right - left) / tile), math.ceil((top - bottom) / tile)
    worst, at_block = {}, {}
    for name, x, y, drop in drops:
        key = (min(columns - 1, int((x - left) / tile)), min(rows - 1, int((y - bottom) / tile)))
        worst[key] = max(worst.get(key, 0.0), drop)
        at_block[name] = max(at_block.get(name, 0.0), drop)
    x0, y0 = origin
    svg.append(f'<rect x="{x0}" y="{y0}" width="{(right - left) * scale:.1f}" height="{(top - bottom) * scale:.1f}" fill="#f2f2f2"/>')
    # Runs of equal colour along a row go into one rectangle.
    for row in range(rows):
        run_start, run_colour = None, None
        for column in range(columns + 1):
            value = worst.get((column, row))
            fill = colour(value * 1e3 / limit_mv) if value is not None and column < columns else None
            if fill != run_colour:
                if run_colour:
                    svg.append(f'<rect x="{x0 + run_start * tile * scale:.1f}" y="{y0 + (top - bottom - (row + 1) * tile) * scale:.1f}" '
                               f'width="{(column - run_start) * tile * scale + 0.3:.1f}" height="{tile * scale + 0.3:.1f}" fill="{run_colour}"/>')
                run_start, run_colour = column, fill
    # A macro or hardened block is drawn whole in the colour of its own supply pins.
    for name, (bx0, by0, bx1, by1) in blocks:
        if name in at_block:
            svg.append(f'<rect x="{x0 + (bx0 - left) * scale:.1f}" y="{y0 + (top - by1) * scale:.1f}" width="{(bx1 - bx0) * scale:.1f}" '
                       f'height="{(by1 - by0) * scale:.1f}" fill="{colour(at_block[name] * 1e3 / limit_mv)}" fill-opacity="0.6"/>')
        frame(svg, x0 + (bx0 - left) * scale, y0 + (top - by1) * scale, (bx1 - bx0) * scale, (by1 - by0) * scale, "#303030")
        if (bx1 - bx0) * scale > 60:
            svg.append(f'<text x="{x0 + (bx0 - left) * scale + 4:.1f}" y="{y0 + (top - by1) * scale + 14:.1f}" font-size="11" '
                       f'fill="#303030">{name}</text>')
    frame(svg, x0, y0, (right - left) * scale, (top - bottom) * scale, "black")
    svg.append(f'<text x="{x0}" y="{y0 - 8}" font-size="15">{rail}</text>')


def draw(arguments, config, work):
    die, blocks = read_outline(work / "outline.tsv")
    volts = supply_volts()
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"{arguments.config} gives no ir_drop_pct")
    limit_mv = volts * 1e3 * limit_pct / 100
    rails = []
    for rail in arguments.nets:
        points = read_voltages(Path(arguments.voltages) / f"{rail}.voltage.csv")
        ground = max(v for *_, v in points) < volts / 2
        drops = [(name, x, y, v if ground else volts - v) for name, x, y, v in points]
        rails.append((rail, drops, max(d for *_, d in drops)))

    # Panels side by side for a tall level, one above the other for a wide one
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
           f'<text x="{margin}" y="28" font-size="18">{arguments.design}: static IR drop, {arguments.label}</text>']
    summary = ", ".join(f"{rail} {worst * 1e3:.2f} mV ({100 * worst / volts:.2f}%)" for rail, _, worst in rails)
    svg.append(f'<text x="{margin}" y="50" font-size="14">worst {summary}, limit {limit_mv:.2f} mV ({limit_pct}% of {volts} V)</text>')
    for index, (rail, drops, _) in enumerate(rails):
        if side_by_side:
            origin = (margin + index * (panel_w + margin), header + margin)
        else:
            origin = (margin, header + margin + index * (panel_h + margin))
        panel(svg, "VSS rise" if rail == "VSS" else f"{rail} drop", drops, die, blocks, origin, scale, limit_mv)

    # Legend
    bar_y = canvas_h - legend + 10
    bar_w = min(canvas_w - 2 * margin - 120, 480)
    for step in range(LEVELS):
        svg.append(f'<rect x="{margin + step * bar_w / LEVELS:.1f}" y="{bar_y}" width="{bar_w / LEVELS + 0.5:.1f}" height="14" '
                   f'fill="{colour((step + 0.5) / LEVELS)}"/>')
    svg.append(f'<rect x="{margin + bar_w + 10:.1f}" y="{bar_y}" width="30" height="14" fill="{OVER_LIMIT}"/>')
    for fraction, anchor in ((0, "start"), (0.5, "middle"), (1, "end")):
        svg.append(f'<text x="{margin + fraction * bar_w:.1f}" y="{bar_y + 32}" font-size="12" text-anchor="{anchor}">'
                   f'{fraction * limit_mv:.2f} mV</text>')
    svg.append(f'<text x="{margin + bar_w + 10:.1f}" y="{bar_y + 32}" font-size="12">over the limit</text>')
    svg.append("</svg>")

    image = work / "ir_map.svg"
    image.write_text("\n".join(svg) + "\n")
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    subprocess.run(["convert", "-font", "DejaVu-Sans", str(image), "-strip", "+dither", "-colors", "128", f"png8:{output}"], check=True)
    size = output.stat().st_size
    print(f"ir_map: {arguments.design} worst {summary}; limit {limit_mv:.2f} mV; {output} {size} bytes")
    if size > LIMIT_BYTES:
        fail(f"{output} is {size} bytes, over {LIMIT_BYTES}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--source", choices=["signoff", "openroad"], default="signoff",
                        help="voltages of the sign-off run, or of our own run on the database in FLOW_IN")
    parser.add_argument("--signoff-dir", help="the level's sign-off output folder")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--block-power", action="append", default=[],
                        help="MASTER=power report of a hardened block's own run (openroad source)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.source == "signoff":
        # Sign-off runs analyze_power_grid itself and keeps its voltage file per rail.
        if not arguments.signoff_dir:
            fail("--signoff-dir is needed with the signoff source")
        arguments.voltages = Path(arguments.signoff_dir) / "ir"
        arguments.label = "sign-off run, workload power"
        run_openroad(arguments, config, work, with_solver=False)
    else:
        arguments.voltages = work
        arguments.label = "OpenROAD, default activity (estimate)"
        run_openroad(arguments, config, work, with_solver=True)
    draw(arguments, config, work)


if __name__ == "__main__":
    main()
