# Scan shift simulation on the gate netlists and a four-state reset run on the RTL

DFT_DIR := build/dft
DFT_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_CELLS := $(DFT_DIR)/models/asap7_cells.v
DFT_FAKERAM := $(DFT_DIR)/models/fakeram_256x64.v
DFT_MACROS := $(DFT_FAKERAM) tb/models/fakeregfile_64x64.v

.PHONY: dft-force scan-sim scan-sim-slice scan-sim-top scan-sim-bad xprop xprop-bad xprop-bad-scan
dft-force:

# Simulation models
$(DFT_CELLS): scripts/scan_shift/cell_models.tcl
	mkdir -p $(@D)
	tclsh $< $@ $(addprefix $(DFT_KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The kit's fakeram ORs each write into the old word, and Icarus rejects its specify
# block, so both runs read a copy with a plain write and no specify block.
$(DFT_FAKERAM): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q '<= wd_in;' $@
	! grep -q specify $@

#--------------------------------------------------------------------
# Scan shift
#--------------------------------------------------------------------

SCAN_SLICE_DB ?= build/falconet_slice/6_final.odb
SCAN_TOP_DB ?= build/falconet_tex/6_final.odb
SCAN_SLICE_CHAINS ?= build/falconet_slice/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= build/falconet_tex/reports/scan_chains_clk.txt build/falconet_tex/reports/scan_chains_ring_clk.txt
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 600

SCAN_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --threads 1
SCAN_CXX_FLAGS = OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0

# Write the netlist of database $(1) with script $(2) to the target. The kit ships
# models of its R cells only, and the L and SL cells have the same function, so
# every cell is renamed to its R twin. The file is replaced only when it changes,
# so an unchanged database does not rebuild the model.
define scan_netlist
	@test -f $(1) || { echo "scan: no database $(1)"; exit 1; }
	@mkdir -p $(@D)
	SCAN_DB=$(1) SCAN_NETLIST=$@.raw \
		openroad -no_splash -exit $(2) > $(@D)/netlist.log 2>&1 || { tail -n 5 $(@D)/netlist.log; exit 1; }
	sed -E 's/_ASAP7_75t_S?L([^A-Za-z0-9_])/_ASAP7_75t_R\1/g' $@.raw > $@.new
	rm -f $@.raw
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Build the Verilator model of testbench $(1) from the files $(2)
define scan_model
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SCAN_VERILATOR) --binary -j 2 -MAKEFLAGS "$(SCAN_CXX_FLAGS)" --Mdir $(@D) --top-module $(1) -o $(@F) $(2) \
		> $(@D)/build.log 2>&1 || { grep -m 5 %Error $(@D)/build.log; exit 1; }
	grep '^- Verilator: Walltime' $(@D)/build.log
endef

# Run the model against chain list $(1), logging to $(2)
define scan_run
	timeout $(SCAN_TIMEOUT) $< +seed=$(SCAN_SEED) +chains=$(1) > $(2) 2>&1 \
		|| { cat $(2); echo "scan: run failed or took over $(SCAN_TIMEOUT) s"; exit 1; }
	cat $(2)
	grep -q '^SCAN SHIFT PASS' $(2)
endef

scan-sim: scan-sim-slice scan-sim-top

# Slice
$(DFT_DIR)/slice/netlist.v: dft-force
	$(call scan_netlist,$(SCAN_SLICE_DB),scripts/scan_shift/write_netlist.tcl)

$(DFT_DIR)/slice/chains.txt: $(SCAN_SLICE_CHAINS) scripts/scan_shift/expected_chains.tcl
	tclsh scripts/scan_shift/expected_chains.tcl $@ 1 $(SCAN_SLICE_CHAINS)

$(DFT_DIR)/slice/obj/scan: tb/scan/slice_scan_tb.v tb/scan/scan_shift_check.v $(DFT_DIR)/slice/netlist.v \
		$(DFT_CELLS) $(DFT_MACROS)
	$(call scan_model,slice_scan_tb,$^)

scan-sim-slice: $(DFT_DIR)/slice/obj/scan $(DFT_DIR)/slice/chains.txt
	$(call scan_run,$(DFT_DIR)/slice/chains.txt,$(DFT_DIR)/slice/run.log)

# Top, with the slice netlist in each of the eight slices
$(DFT_DIR)/tex/netlist.v: dft-force
	$(call scan_netlist,$(SCAN_TOP_DB),scripts/scan_shift/write_netlist.tcl)

$(DFT_DIR)/tex/chains.txt: $(SCAN_SLICE_CHAINS) $(SCAN_TOP_CHAINS) scripts/scan_shift/expected_chains.tcl
	tclsh scripts/scan_shift/expected_chains.tcl $@ 8 $(SCAN_SLICE_CHAINS) $(SCAN_TOP_CHAINS)

# The slice is verilated once, as a hierarchical block, and the C++ is compiled
# apart. With --build, Verilator's own makefile runs the slice's verilation twice at
# once under -j 2 and compiles the slice twice.
$(DFT_DIR)/tex/obj/scan: tb/scan/tex_scan.vlt tb/scan/tex_scan_tb.v tb/scan/scan_shift_check.v \
		$(DFT_DIR)/tex/netlist.v $(DFT_DIR)/slice/netlist.v $(DFT_CELLS) $(DFT_MACROS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SCAN_VERILATOR) --cc --exe --main --hierarchical --Mdir $(@D) --top-module tex_scan_tb -o $(@F) $^ \
		> $(@D)/build.log 2>&1 || { grep -m 5 %Error $(@D)/build.log; exit 1; }
	$(MAKE) -C $(@D) -f Vtex_scan_tb_hier.mk -j 2 hier_build $(SCAN_CXX_FLAGS) >> $(@D)/build.log 2>&1 \
		|| { grep -m 5 -i error $(@D)/build.log; exit 1; }
	grep '^- Verilator: Walltime' $(@D)/build.log

scan-sim-top: $(DFT_DIR)/tex/obj/scan $(DFT_DIR)/tex/chains.txt
	$(call scan_run,$(DFT_DIR)/tex/chains.txt,$(DFT_DIR)/tex/run.log)

# A slice netlist with the scan inputs of two flops on chains 0 and 1 swapped. The
# run must fail on both chains.
$(DFT_DIR)/bad/netlist.v: dft-force
	$(call scan_netlist,$(SCAN_SLICE_DB),scripts/scan_shift/break_chain.tcl)
	grep '^scan:' $(@D)/netlist.log

$(DFT_DIR)/bad/obj/scan: tb/scan/slice_scan_tb.v tb/scan/scan_shift_check.v $(DFT_DIR)/bad/netlist.v \
		$(DFT_CELLS) $(DFT_MACROS)
	$(call scan_model,slice_scan_tb,$^)

scan-sim-bad: $(DFT_DIR)/bad/obj/scan $(DFT_DIR)/slice/chains.txt
	! timeout $(SCAN_TIMEOUT) $< +seed=$(SCAN_SEED) +chains=$(DFT_DIR)/slice/chains.txt > $(DFT_DIR)/bad/run.log 2>&1
	cat $(DFT_DIR)/bad/run.log
	grep -q '^SCAN SHIFT FAIL' $(DFT_DIR)/bad/run.log
	grep -q '^chain 0 .*FAIL' $(DFT_DIR)/bad/run.log
	grep -q '^chain 1 .*FAIL' $(DFT_DIR)/bad/run.log
	@echo "scan-sim-bad: the broken netlist was rejected"

#--------------------------------------------------------------------
# Four-state reset run
#--------------------------------------------------------------------

XPROP_DIR := $(DFT_DIR)/xprop
XPROP_RTL = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v))
XPROP_TIMEOUT ?= 600

# Compile the testbench with the RTL files $(1) into the target
define xprop_build
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s xprop_tb tb/xprop/xprop_tb.v $(1) $(DFT_CELLS) $(DFT_MACROS) > $(@D)/build.log 2>&1 \
		|| { grep -m 10 error $(@D)/build.log; exit 1; }
endef

$(XPROP_DIR)/xprop.vvp: tb/xprop/xprop_tb.v $(XPROP_RTL) $(DFT_CELLS) $(DFT_MACROS)
	$(call xprop_build,$(XPROP_RTL))

xprop: $(XPROP_DIR)/xprop.vvp
	timeout $(XPROP_TIMEOUT) vvp -n $< > $(XPROP_DIR)/run.log 2>&1 \
		|| { cat $(XPROP_DIR)/run.log; echo "xprop: run failed or took over $(XPROP_TIMEOUT) s"; exit 1; }
	cat $(XPROP_DIR)/run.log
	grep -q '^XPROP PASS' $(XPROP_DIR)/run.log

# The same run with the reset of the req_ready flop removed from a copy of req_intake
# must report req_ready unknown and fail.
XPROP_BAD_DIR := $(DFT_DIR)/xprop_bad
XPROP_BAD_FILE := $(XPROP_BAD_DIR)/req_intake.v

$(XPROP_BAD_FILE): rtl/top/req_intake.v
	mkdir -p $(@D)
	sed -z -E 's/if \(!rst_port_n\)\n *ready <= 1.b0;\n *else\n *ready/ready/' $< > $@
	! cmp -s $< $@
	diff $< $@ || true

$(XPROP_BAD_DIR)/xprop.vvp: tb/xprop/xprop_tb.v $(XPROP_RTL) $(XPROP_BAD_FILE) $(DFT_CELLS) $(DFT_MACROS)
	$(call xprop_build,$(filter-out rtl/top/req_intake.v,$(XPROP_RTL)) $(XPROP_BAD_FILE))

# The same run with the tie of the slice's chain outputs removed from a copy of the
# slice must report the chain outputs as not 0 and fail.
XPROP_SCAN_DIR := $(DFT_DIR)/xprop_scan
XPROP_SCAN_FILE := $(XPROP_SCAN_DIR)/falconet_slice.v

$(XPROP_SCAN_FILE): rtl/slice/falconet_slice.v
	mkdir -p $(@D)
	sed '/^ *assign scan_out = 4.d0;$$/d' $< > $@
	! cmp -s $< $@
	diff $< $@ || true

$(XPROP_SCAN_DIR)/xprop.vvp: tb/xprop/xprop_tb.v $(XPROP_RTL) $(XPROP_SCAN_FILE) $(DFT_CELLS) $(DFT_MACROS)
	$(call xprop_build,$(filter-out rtl/slice/falconet_slice.v,$(XPROP_RTL)) $(XPROP_SCAN_FILE))

xprop-bad-scan: $(XPROP_SCAN_DIR)/xprop.vvp
	! timeout $(XPROP_TIMEOUT) vvp -n $< > $(XPROP_SCAN_DIR)/run.log 2>&1
	head -n 5 $(XPROP_SCAN_DIR)/run.log
	grep -A 1 '^XPROP FAIL' $(XPROP_SCAN_DIR)/run.log
	grep -q ': scan_out is 0\{4\}z\{32\}, not 0' $(XPROP_SCAN_DIR)/run.log
	grep -q '20-lane slice scan_out is 0\{32\}z\{4\}, not 0' $(XPROP_SCAN_DIR)/run.log
	@echo "xprop-bad-scan: the untied chain outputs were found"

xprop-bad: $(XPROP_BAD_DIR)/xprop.vvp
	! timeout $(XPROP_TIMEOUT) vvp -n $< > $(XPROP_BAD_DIR)/run.log 2>&1
	head -n 5 $(XPROP_BAD_DIR)/run.log
	grep -A 1 '^XPROP FAIL' $(XPROP_BAD_DIR)/run.log
	grep -q 'req_ready is x' $(XPROP_BAD_DIR)/run.log
	@echo "xprop-bad: the missing reset was found"
