#!/usr/bin/env python3
"""Merge the line coverage of the bench runs and hold the RTL to its coverage bar."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
POINT = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# A run passes as in make sim, on its last line other than Verilator's report and figures.
def verdict(log):
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
        return None
    return lines[-1] if lines else "no output"


def read_points(path):
    text = path.read_text(errors="replace").splitlines()
    if not text or not text[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a Verilator coverage file")
    points = []
    for number, line in enumerate(text[1:], 2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unreadable coverage point")
        fields = {}
        for part in match.group(1).split("\x01")[1:]:
            key, _, value = part.partition("\x02")
            fields[key] = value
        for key in ("f", "l", "n", "t", "o"):
            if key not in fields:
                raise CoverageError(f"{path}:{number}: coverage point without '{key}'")
        points.append((fields, int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


# Verilator notes the size and times of every file that it read next to the build.
def built_sources(bench):
    found = list(bench.parent.glob("*__verFiles.dat"))
    if not found:
        raise CoverageError(f"no list of the files that {bench} was built from")
    files = {}
    for line in found[0].read_text().splitlines():
        match = re.match(r'S\s+(\d+)\s+\d+\s+(\d+)\s+\d+\s+(\d+)\s+\d+\s+"[^"]*"\s+"([^"]+)"', line)
        if match:
            files[match.group(4)] = (int(match.group(1)), (int(match.group(2)), int(match.group(3))))
    return files


def line_numbers(spec):
    numbers = set()
    for part in filter(None, spec.split(",")):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


def normalized(text):
    return " ".join(text.split())


def read_misses(path):
    entries = []
    if not path.exists():
        return entries
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        parts = raw.split(" | ", 2)
        if len(parts) < 3 or " | " not in parts[2]:
            raise CoverageError(f"{path}:{number}: expected 'file | kind | source line | reason'")
        text, reason = parts[2].rsplit(" | ", 1)
        kind = parts[1].strip()
        if kind != "line" and kind not in ARMS:
            raise CoverageError(f"{path}:{number}: unknown kind '{kind}'")
        if not reason.strip():
            raise CoverageError(f"{path}:{number}: no reason given")
        entries.append({"file": parts[0].strip(), "kind": kind, "text": normalized(text),
                        "reason": reason.strip(), "where": f"{path.name}:{number}", "used": 0})
    return entries


# A function called only in parameter declarations runs at elaboration and never in
# simulation, so its points are left out as the sign-off coverage check does.
def constant_functions(file, lines):
    bodies = []
    start = None
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*function\b.*?(\w+)\s*;", line)
        if match:
            start, name = number, match.group(1)
        elif start and re.match(r"\s*endfunction\b", line):
            bodies.append((name, start, number))
            start = None
    excluded = set()
    for name, first, last in bodies:
        calls = [number for number, line in enumerate(lines, 1)
                 if re.search(rf"\b{name}\s*\(", line) and not first <= number <= last]
        if calls and all(re.search(r"\b(localparam|parameter)\b", lines[number - 1]) for number in calls):
            excluded.update(range(first, last + 1))
    return excluded


def percent(covered, total):
    return 100.0 * covered / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/falconet_tex.json")
    parser.add_argument("--bench", required=True, help="the coverage build that made the data")
    parser.add_argument("--runs", required=True, help="folder with NAME.log and NAME.dat of each run")
    parser.add_argument("--misses", default="tb/coverage_misses.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl/")
    parser.add_argument("--bar", type=float, default=90.0)
    arguments = parser.parse_args()

    runs = Path(arguments.runs)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Every run of the design passed and left its data
    plusargs = json.loads(Path(arguments.design).read_text())["bench"]["plusargs"]
    data = []
    for entry in plusargs:
        name = run_name(entry)
        log = runs / f"{name}.log"
        dat = runs / f"{name}.dat"
        if not log.exists():
            problems.append(f"run {name}: no log")
        elif verdict(log):
            problems.append(f"run {name}: ended with '{verdict(log)}'")
        if not dat.exists():
            problems.append(f"run {name}: no coverage data {dat}")
            continue
        try:
            rtl_points = [point for point in read_points(dat) if point[0]["f"].startswith(arguments.rtl)]
        except CoverageError as error:
            problems.append(str(error))
            continue
        if not rtl_points:
            problems.append(f"run {name}: {dat} holds no point in {arguments.rtl}")
        data.append(str(dat))
    if problems:
        for problem in problems:
            print(f"COVERAGE ERROR {problem}")
        print("COVERAGE FAIL")
        return 1

    # Merge
    merged = out / "merged.dat"
    merged.unlink(missing_ok=True)
    subprocess.run(["verilator_coverage", "--write", str(merged), *data], check=True)

    # Sources as the bench saw them
    points = [point for point in read_points(merged) if point[0]["f"].startswith(arguments.rtl)]
    read_at_build = built_sources(Path(arguments.bench))
    sources = {}
    skipped = {}
    for fields, _ in points:
        file = fields["f"]
        if file not in sources:
            status = Path(file).stat()
            size, seconds = read_at_build.get(file, (None, ()))
            if status.st_size != size or int(status.st_mtime) not in seconds:
                raise CoverageError(f"{file} changed after {arguments.bench} was built, run the coverage again")
            sources[file] = Path(file).read_text(errors="replace").splitlines()
            skipped[file] = constant_functions(file, sources[file])

    # A module's instances count as one, so points are keyed by place and kind.
    counts = defaultdict(int)
    spans = {}
    for fields, count in points:
        key = (fields["f"], int(fields["l"]), int(fields["n"]), fields["t"], fields["o"])
        if key[1] in skipped[key[0]]:
            continue
        counts[key] += count
        spans[key] = line_numbers(fields.get("S", ""))

    def source(file, number):
        lines = sources[file]
        return lines[number - 1] if 0 < number <= len(lines) else ""

    # Lines and arms
    line_hit = defaultdict(bool)
    arms = []
    for key, count in counts.items():
        for number in spans[key]:
            line_hit[(key[0], number)] |= count > 0
        if key[4] in ARMS:
            arms.append((key, count))

    # Accepted misses
    entries = read_misses(Path(arguments.misses))

    def accepted(file, kind, text):
        for entry in entries:
            if entry["file"] == file and entry["kind"] == kind and entry["text"] == normalized(text):
                entry["used"] += 1
                return entry
        return None

    missed_arms = sorted(key for key, count in arms if count == 0)
    accepted_lines = set()
    uncovered = []
    for key in missed_arms:
        entry = accepted(key[0], key[4], source(key[0], key[1]))
        if entry:
            accepted_lines.update((key[0], number) for number in spans[key])
        uncovered.append((key[0], key[1], key[4], source(key[0], key[1]), entry))
    for file, number in sorted(place for place, hit in line_hit.items() if not hit):
        entry = accepted(file, "line", source(file, number))
        if not entry and (file, number) in accepted_lines:
            entry = {"reason": "inside an accepted arm", "where": ""}
        uncovered.append((file, number, "line", source(file, number), entry))
    uncovered.sort(key=lambda item: (item[0], item[1], item[2] != "line", item[2]))

    # Figures by file, by level and in total
    table = defaultdict(lambda: [0, 0, 0, 0])
    for (file, number), hit in line_hit.items():
        table[file][0] += 1
        table[file][1] += hit
    for key, count in arms:
        table[key[0]][2] += 1
        table[key[0]][3] += count > 0

    def level(file):
        return file[len(arguments.rtl):].split("/")[0] if "/" in file[len(arguments.rtl):] else "."

    levels = defaultdict(lambda: [0, 0, 0, 0])
    total = [0, 0, 0, 0]
    for file, figures in table.items():
        for index in range(4):
            levels[level(file)][index] += figures[index]
            total[index] += figures[index]

    def row(name, figures):
        return (f"{name:36s} {figures[1]:5d} / {figures[0]:5d} {percent(figures[1], figures[0]):6.1f}%"
                f"   {figures[3]:5d} / {figures[2]:5d} {percent(figures[3], figures[2]):6.1f}%")

    def heading(name):
        return f"{name:36s} {'lines':>22s}   {'branches':>22s}"

    summary = [heading("level")] + [row(name, levels[name]) for name in sorted(levels)] + [row("total", total)]
    report = [f"Line coverage of {arguments.rtl} over {len(data)} runs, each module once. A line counts as covered",
              "when a reached point spans it, and a branch is one arm of an if, else if, case item or ?:.",
              "", heading("file")]
    report += [row(file, table[file]) for file in sorted(table)]
    wiring = sorted(str(path) for path in Path(arguments.rtl).rglob("*.v") if str(path) not in table)
    if wiring:
        report += ["", "Without a point (instances and continuous assignments only): " + ", ".join(wiring)]
    report += [""] + summary + [""]

    unlisted = [item for item in uncovered if not item[4]]
    stale = [entry for entry in entries if entry["used"] == 0]
    listing = [f"{file}:{number}: {kind:9s} {text.strip()}" + (f"    [accepted: {entry['reason']}]" if entry else "")
               for file, number, kind, text, entry in uncovered]
    (out / "uncovered.txt").write_text("\n".join(listing) + ("\n" if listing else ""))
    report += [f"Uncovered: {sum(1 for item in uncovered if item[2] == 'line')} lines and "
               f"{sum(1 for item in uncovered if item[2] != 'line')} branch arms, {len(unlisted)} not accepted", ""]
    report += listing

    line_percent = percent(total[1], total[0])
    branch_percent = percent(total[3], total[2])
    (out / "summary.json").write_text(json.dumps({
        "runs": len(data), "lines": total[0], "lines_covered": total[1], "line_percent": round(line_percent, 2),
        "branches": total[2], "branches_covered": total[3], "branch_percent": round(branch_percent, 2),
        "uncovered": len(uncovered), "not_accepted": len(unlisted)}, indent=1) + "\n")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(summary))

    # Verdict
    failed = False
    for entry in stale:
        print(f"COVERAGE ERROR {entry['where']}: accepted miss '{entry['text']}' in {entry['file']} is covered or gone")
        failed = True
    below = line_percent < arguments.bar or branch_percent < arguments.bar
    for file, number, kind, text, entry in unlisted:
        print(f"COVERAGE {'ERROR' if below else 'NOTE'} {file}:{number}: {kind} not covered and not accepted: {text.strip()}")
    if below and unlisted:
        print(f"COVERAGE ERROR lines {line_percent:.1f}% and branches {branch_percent:.1f}%, bar {arguments.bar:.0f}%")
        failed = True
    print(f"lines {line_percent:.1f}%, branches {branch_percent:.1f}%, {len(uncovered)} uncovered, {len(unlisted)} not accepted")
    print("COVERAGE FAIL" if failed else "COVERAGE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CoverageError, subprocess.CalledProcessError, OSError, ValueError) as error:
        print(f"COVERAGE ERROR {error}")
        print("COVERAGE FAIL")
        sys.exit(1)
