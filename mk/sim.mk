# Testbench on the RTL with Verilator

SIM_DIR := build/tb
SIM_JOBS := 3
SIM_PERIOD := 0.943
SIM_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v))
SIM_BENCH := tb/falconet_model.sv tb/falconet_tb.sv
SIM_CELLS := $(SIM_DIR)/icg.v
SIM_MODELS := $(SIM_DIR)/fakeram_256x64.v tb/models/fakeregfile_64x64.v $(SIM_CELLS)

.PHONY: sim check-model

# The kit's fakeram model ORs each write into the old word, so the bench reads a corrected copy.
$(SIM_DIR)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed -E 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# The kit's ICG model is a UDP with timing checks, with which Verilator runs the bench at
# less than half speed. The bench takes this behavioural model of the same cell instead.
$(SIM_DIR)/icg.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);' \
	  '  output GCLK;' \
	  '  input ENA, SE, CLK;' \
	  '  reg enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(SIM_DIR)/obj/bench: $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(SIM_DIR)/obj --top-module falconet_tb -o bench \
	  $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/build.log 2>&1 || (grep -m 5 %Error $(SIM_DIR)/build.log; exit 1)

# Every run of designs/falconet_tex.json, three at a time, each judged by its last line
sim: $(SIM_DIR)/obj/bench
	python3 -c 'import json; print("\n".join(json.load(open("designs/falconet_tex.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	rm -f $(SIM_DIR)/run.*.log
	xargs -a $(SIM_DIR)/runs.txt -P $(SIM_JOBS) -I{} sh -c \
	  'name=$$(echo "$$1" | tr -d + | tr " " ,); timeout 600 $(SIM_DIR)/obj/bench $$1 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/run.$$name.log 2>&1; true' _ {}
	@failed=0; for log in $(SIM_DIR)/run.*.log; do \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-40s %-12s %6s s\n' $$(basename $$log .log) "$$verdict" "$$cpu"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	awk '/^- Verilator: cpu/ {total += $$4} END {printf "total cpu %.1f s\n", total}' $(SIM_DIR)/run.*.log; \
	exit $$failed

check-model: $(SIM_DIR)/obj/bench
	python3 scripts/check_model.py --bench $(SIM_DIR)/obj/bench --log $(SIM_DIR)/check_model.log
