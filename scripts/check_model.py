#!/usr/bin/env python3
"""Compare the testbench's behavioural model with model/falconet_ref.py, pixel by pixel."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import falconet_ref  # noqa: E402

PIXEL = re.compile(r"PIXEL ([0-9a-f]{24}) ([0-9a-f]{128}) ([0-9a-f]{243}) ([0-9a-f]{2}) ([0-9a-f]{16}) ([0-9a-f]{16})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", default="build/tb/obj/bench", help="Verilator build of tb/falconet_tb.sv")
    parser.add_argument("--plusargs", default="+test=random_l2 +seed=2", help="the run that prints the pixels")
    parser.add_argument("--log", help="keep the run's output here")
    arguments = parser.parse_args()

    command = [arguments.bench, *arguments.plusargs.split(), "+trace_pixels", "+period_ns=0.943"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if arguments.log:
        Path(arguments.log).write_text(run.stdout + run.stderr)

    checked, differences, unparsed, design_differences, generations = 0, [], [], 0, set()
    weights_cache = {}
    for line in run.stdout.splitlines():
        if not line.startswith("PIXEL"):
            continue
        match = PIXEL.fullmatch(line.strip())
        if not match:
            unparsed.append(line[:120])
            continue
        request, entries, weights_text, generation, expected, seen = match.groups()
        table = [falconet_ref.Descriptor.from_register(int(entries[8 * index:8 * index + 8], 16)) for index in range(16)]
        if weights_text not in weights_cache:
            weights_cache[weights_text] = falconet_ref.Weights.unpacked(weights_text)
        result = falconet_ref.sample(int(request, 16), table, weights_cache[weights_text], int(generation, 16))
        generations.add(int(generation, 16))
        checked += 1
        if result != int(expected, 16):
            differences.append(f"request {request}: testbench model {expected}, reference {result:016x}")
        if seen != expected:
            design_differences += 1

    verdict = next((line for line in reversed(run.stdout.splitlines()) if line.startswith("BENCH ")), "no verdict")
    print(f"{checked} pixels recomputed from '{' '.join(command)}' ({verdict}, {design_differences} design mismatches, "
          f"texture data generations {sorted(generations)})")
    for text in differences[:10]:
        print(f"DIFFERENCE {text}")
    for text in unparsed[:10]:
        print(f"UNPARSED {text}")
    if checked == 0:
        print("FAIL: the run printed no pixel")
        return 1
    if differences or unparsed:
        print(f"FAIL: {len(differences)} differences, {len(unparsed)} unparsed lines")
        return 1
    print("PASS: the testbench model equals the reference model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
