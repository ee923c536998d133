# Line and branch coverage of the RTL over the bench runs
#
# Verilator's line coverage gives a point for each straight block of procedural
# statements and one for each arm of an if, else if, case item and ?: (an if without
# else still gets its else arm), so a continuous assignment counts only through its
# ?: arms. scripts/coverage_report.py counts a line as covered when a point that
# spans it was reached, and a branch as one arm. Points of all instances of a
# module are added together, so each module counts once, and a function called only
# in parameter declarations is left out. The report fails on a failed run, on missing
# or unreadable data, on RTL changed since the build and on an entry of the misses
# list that matches nothing. Below 90% of lines or branches it also fails on every
# miss that the list does not accept.

COVERAGE_DIR := build/coverage
COVERAGE_RUNS := $(COVERAGE_DIR)/runs
COVERAGE_JOBS := 3
COVERAGE_BENCH := $(COVERAGE_DIR)/obj/bench
COVERAGE_MISSES := tb/coverage_misses.txt
COVERAGE_REPORT = python3 scripts/coverage_report.py --bench $(COVERAGE_BENCH) --misses $(COVERAGE_MISSES)

.PHONY: coverage coverage-runs coverage-bad

$(COVERAGE_BENCH): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS)
	mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --coverage-line -j $(COVERAGE_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(COVERAGE_DIR)/obj --top-module falconet_tb -o bench \
	  $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $(COVERAGE_DIR)/build.log 2>&1 || (grep -m 5 %Error $(COVERAGE_DIR)/build.log; exit 1)

# Every run of designs/falconet_tex.json, each writing its own data file
coverage-runs: $(COVERAGE_BENCH)
	rm -rf $(COVERAGE_RUNS)
	mkdir -p $(COVERAGE_RUNS)
	python3 -c 'import json; print("\n".join(json.load(open("designs/falconet_tex.json"))["bench"]["plusargs"]))' > $(COVERAGE_DIR)/runs.txt
	xargs -a $(COVERAGE_DIR)/runs.txt -P $(COVERAGE_JOBS) -I{} sh -c \
	  'name=$$(echo "$$1" | tr -d + | tr " " ,); timeout 900 $(COVERAGE_BENCH) $$1 +period_ns=$(SIM_PERIOD) \
	  +verilator+coverage+file+$(COVERAGE_RUNS)/$$name.dat > $(COVERAGE_RUNS)/$$name.log 2>&1; true' _ {}
	@awk '/^- Verilator: cpu/ {total += $$4} END {printf "total cpu %.1f s with coverage\n", total}' $(COVERAGE_RUNS)/*.log

coverage: coverage-runs
	$(COVERAGE_REPORT) --runs $(COVERAGE_RUNS) --out $(COVERAGE_DIR)

# The report must fail on a run whose data is missing, on data it can't read, and on
# misses below the bar that the list doesn't accept. Each case works on a copy of the
# real runs and is expected to end in COVERAGE FAIL.
COVERAGE_BAD := $(COVERAGE_DIR)/bad

coverage-bad:
	test -d $(COVERAGE_RUNS) || $(MAKE) coverage-runs
	rm -rf $(COVERAGE_BAD)
	mkdir -p $(COVERAGE_BAD)

# One run's data file left out
	cp -r $(COVERAGE_RUNS) $(COVERAGE_BAD)/missing
	rm $(COVERAGE_BAD)/missing/test=edges,seed=3.dat
	! $(COVERAGE_REPORT) --runs $(COVERAGE_BAD)/missing --out $(COVERAGE_BAD)/missing.out > $(COVERAGE_BAD)/missing.log
	cat $(COVERAGE_BAD)/missing.log
	grep -q 'no coverage data' $(COVERAGE_BAD)/missing.log

# A data file cut short in the middle of a point
	cp -r $(COVERAGE_RUNS) $(COVERAGE_BAD)/cut
	head -c 5000 $(COVERAGE_RUNS)/test=shares,seed=9.dat > $(COVERAGE_BAD)/cut/test=shares,seed=9.dat
	! $(COVERAGE_REPORT) --runs $(COVERAGE_BAD)/cut --out $(COVERAGE_BAD)/cut.out > $(COVERAGE_BAD)/cut.log
	cat $(COVERAGE_BAD)/cut.log
	grep -q 'unreadable coverage point' $(COVERAGE_BAD)/cut.log

# A failed run
	cp -r $(COVERAGE_RUNS) $(COVERAGE_BAD)/failed
	echo 'BENCH FAIL' >> $(COVERAGE_BAD)/failed/test=adaptive,seed=10.log
	! $(COVERAGE_REPORT) --runs $(COVERAGE_BAD)/failed --out $(COVERAGE_BAD)/failed.out > $(COVERAGE_BAD)/failed.log
	cat $(COVERAGE_BAD)/failed.log
	grep -q 'ended with' $(COVERAGE_BAD)/failed.log

# The workload run alone, under the bar with an empty list
	python3 -c 'import json; d = json.load(open("designs/falconet_tex.json")); d["bench"]["plusargs"] = ["+test=workload +seed=1"]; json.dump(d, open("$(COVERAGE_BAD)/one_run.json", "w"))'
	touch $(COVERAGE_BAD)/no_misses.txt
	! $(COVERAGE_REPORT) --design $(COVERAGE_BAD)/one_run.json --misses $(COVERAGE_BAD)/no_misses.txt \
	  --runs $(COVERAGE_RUNS) --out $(COVERAGE_BAD)/one_run.out > $(COVERAGE_BAD)/one_run.log
	grep -v -e '^rtl/' -e '^COVERAGE ERROR rtl/' $(COVERAGE_BAD)/one_run.log
	grep -m 3 'not covered and not accepted' $(COVERAGE_BAD)/one_run.log
	@echo "coverage-bad: all four bad inputs were rejected"
