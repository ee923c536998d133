# IR drop through the hierarchy at 1.25 times the power-virus power

IR_HIER_DIR ?= build/ir_hierarchy
IR_SIGNOFF := build/signoff
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: ir-hierarchy ir-hierarchy-bad

# Hierarchy check, with the maps and the tile table for the integrator
IR_LAYOUT_ARGS = --top-def $(IR_SIGNOFF)/falconet_tex/layout/final.def \
	--slice-def $(IR_SIGNOFF)/falconet_slice/layout/final.def \
	--top-config signoff/falconet_tex.toml --flow-home $(FLOW_HOME)

ir-hierarchy:
	$(PYTHON) scripts/ir_hierarchy.py --top $(IR_SIGNOFF)/falconet_tex --slice $(IR_SIGNOFF)/falconet_slice \
		$(IR_LAYOUT_ARGS) --database falconet_tex=$(TOP_DIR)/6_final.odb \
		--database falconet_slice=$(SLICE_DIR)/6_final.odb --maps --output $(IR_HIER_DIR)

# Bad inputs
# Every case copies both levels' reports, links their IR files and breaks one thing.
# The copies are marked as test inputs and get the bench's workload window written
# into their power figures, so that each case fails for its own fault even while the
# levels' sign-off runs still lack the window.
IR_BAD_DIR := $(IR_HIER_DIR)/bad

define ir_bad_input_py
import csv
import json
import re
import sys
from pathlib import Path

signoff, target, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
counted = re.compile(r"activity is counted from \S+ to \S+ ns of the run's (\S+)")


def set_window(report, start, end):
    figures = report["figures"]
    power = report["checks"]["power"]
    notes = power.setdefault("notes", [])
    found = [match for note in notes if (match := counted.search(note))]
    run = float(found[0][1]) if found else figures["workload_ns"]
    notes[:] = [note for note in notes if not counted.search(note)]
    if start is None:
        length = run
    else:
        notes.append(f"activity is counted from {start:g} to {end:g} ns of the run's {run:g}")
        length = end - start
    figures["workload_ns"] = length
    power["figures"]["workload_ns"]["value"] = length


def voltages(level, rail):
    with open(signoff / level / "ir" / f"{rail}.voltage.csv", newline="") as stream:
        return list(csv.reader(stream))


def replace(level, rail, rows):
    path = target / level / "ir" / f"{rail}.voltage.csv"
    path.unlink()
    with open(path, "w", newline="") as stream:
        csv.writer(stream).writerows(rows)


# Copies with the bench's window
reports = {}
for level in ("falconet_tex", "falconet_slice"):
    (target / level / "ir").mkdir(parents=True)
    for file in (signoff / level / "ir").iterdir():
        (target / level / "ir" / file.name).symlink_to(file.resolve())
    report = json.loads((signoff / level / "report.json").read_text())
    report["test_input"] = f"copy of {signoff / level}/report.json with the bench's workload window set, case {case}"
    set_window(report, report["figures"]["bench_workload_start_ns"], report["figures"]["bench_workload_end_ns"])
    reports[level] = report
top, part = reports["falconet_tex"], reports["falconet_slice"]

# The fault
if case == "window_missing":
    set_window(part, None, None)
elif case == "window_shifted":
    set_window(top, top["figures"]["bench_workload_start_ns"] + 1000, top["figures"]["bench_workload_end_ns"] + 1000)
elif case == "stale_slice":
    part["figures"]["power_mw"] *= 1.1
elif case == "old_database":
    part["inputs"]["build/falconet_slice/6_final.odb"] = "0" * 64
elif case == "low_pin":
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", (signoff / "falconet_slice/ir/VDD.log").read_text())[1])
    rows = voltages("falconet_slice", "VDD")
    rows[1000][5] = f"{float(rows[1000][5]) - 0.025:.6f}"
    replace("falconet_slice", "VDD", rows)
    drop = max(supply - float(row[5]) for row in rows[1:])
    for item in part["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = f"{100 * drop / supply:.5f} % (at most 0.6), {drop * 1e3:.2f} mV at {rows[1000][0]}"
elif case == "blank_pin":
    rows = voltages("falconet_slice", "VDD")
    rows[1000][5] = ""
    replace("falconet_slice", "VDD", rows)
elif case == "no_vss":
    (target / "falconet_slice/ir/VSS.voltage.csv").unlink()

for level, report in reports.items():
    (target / level / "report.json").write_text(json.dumps(report))
endef
export ir_bad_input_py

# $(1) case, $(2) text that its failure must give, $(3) more arguments.
# The check must fail, and for the case's own fault.
define ir_bad_case
	rm -rf $(IR_BAD_DIR)/$(1)
	$(PYTHON) $(IR_BAD_DIR)/bad_input.py $(IR_SIGNOFF) $(IR_BAD_DIR)/$(1) $(1)
	@echo "== $(1)"
	@if $(PYTHON) scripts/ir_hierarchy.py --top $(IR_BAD_DIR)/$(1)/falconet_tex --slice $(IR_BAD_DIR)/$(1)/falconet_slice \
		$(IR_LAYOUT_ARGS) $(3) --output $(IR_BAD_DIR)/$(1)/out > $(IR_BAD_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed, but it must fail"; exit 1; \
	elif ! grep -qF "$(2)" $(IR_BAD_DIR)/$(1).log; then \
		cat $(IR_BAD_DIR)/$(1).log; echo "$(1): the check failed, but without \"$(2)\""; exit 1; \
	fi
	@grep -A 3 FAIL $(IR_BAD_DIR)/$(1).log
endef

ir-hierarchy-bad:
	mkdir -p $(IR_BAD_DIR)
	printf "%s\n" "$$ir_bad_input_py" > $(IR_BAD_DIR)/bad_input.py
	$(call ir_bad_case,window_missing,falconet_slice averaged its power over)
	$(call ir_bad_case,window_shifted,falconet_tex counted its power from)
	$(call ir_bad_case,stale_slice,falconet_tex counts each falconet_slice at)
	$(call ir_bad_case,old_database,has changed since the sign-off run,--database falconet_slice=$(SLICE_DIR)/6_final.odb)
	$(call ir_bad_case,low_pin,over 3.0%)
	$(call ir_bad_case,blank_pin,falconet_slice/ir/VDD.voltage.csv: could not convert)
	$(call ir_bad_case,no_vss,falconet_slice/ir/VSS.voltage.csv: [Errno 2])
	@echo "ir-hierarchy-bad: every bad input failed for its own fault"
