# Layout checks of both levels: flat timing, SLVT share, floorplan targets, IR maps, n-well
# taps, metal gaps
#
# These read the final databases and the sign-off outputs, so they run outside CI,
# after both levels have passed through sign-off. layout-checks-bad shows each check
# failing on a bad input made from the placed databases.

LAYOUT_CHECKS_DIR := build/layout_checks
SIGNOFF_OUT := build/signoff
PYTHON ?= $(or $(PYTHON_EXE),python3)

SLICE_FINAL_DB ?= $(SLICE_DIR)/6_final.odb
TOP_FINAL_DB ?= $(TOP_DIR)/6_final.odb
SLICE_PLACED_DB ?= $(SLICE_DIR)/3_place.odb
TOP_PLACED_DB ?= $(TOP_DIR)/3_place.odb

.PHONY: layout-checks flat-timing flat-timing-placed check-slvt check-utilization \
	check-channels ir-maps check-wells layout-checks-bad check-wells-bad \
	check-metal-gaps check-metal-gaps-drawn

layout-checks: flat-timing check-slvt check-utilization check-channels ir-maps check-wells \
	check-metal-gaps

# Flat timing
# Each session loads one mode at one corner, with both levels' netlists and SPEF files
# as sign-off writes them. A session writes a row of the summary table (slack and skew
# in ps) and fails on a missing input, a failed link, more than FLAT_UNANNOTATED_MAX
# drivers without parasitics (counting only drivers whose net reaches a load),
# negative slack, or a clock skew over 100 ps between the top's flops and the slices'
# flops.
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/falconet_tex/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/falconet_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/falconet_tex/parasitics
# The constraints that the top's sign-off wrote for each mode and corner, which name the
# registers its port budgets count from
FLAT_REFERENCE_DIR ?= $(SIGNOFF_OUT)/falconet_tex/timing
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_OUT)/falconet_slice/parasitics
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF TT
FLAT_UNANNOTATED_MAX ?= 10
FLAT_DIR ?= $(LAYOUT_CHECKS_DIR)/flat

# $(1) report folder, $(2) top netlist, $(3) slice netlist, $(4) top parasitics folder,
# $(5) slice parasitics folder, $(6) further settings
define flat_sessions
	@mkdir -p $(1)
	@rm -f $(1)/*.row
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "flat timing: $$mode at $$corner"; \
			env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(1) \
				FLAT_TOP_NETLIST=$(2) FLAT_SLICE_NETLIST=$(3) \
				FLAT_TOP_PARASITICS=$(4) FLAT_SLICE_PARASITICS=$(5) \
				MACRO_LIB_DIR=$(MACRO_LIB_DIR) $(6) \
				sta -no_splash -exit scripts/flat_timing.tcl > $(1)/$${mode}_$${corner}.log 2>&1 || status=1; \
			grep "^flat_timing: FAIL" $(1)/$${mode}_$${corner}.log; \
		done; \
	done; \
	printf '%-6s %-6s %9s %11s %9s %11s %9s %12s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns skew unannotated status; \
	cat $(1)/*.row; \
	exit $$status
endef

flat-timing:
	$(call flat_sessions,$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_PARASITICS),$(FLAT_SLICE_PARASITICS),FLAT_NO_SPEF=0 FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_REFERENCE_SDC=$(FLAT_REFERENCE_DIR)/$$mode/$$corner/effective.sdc)

# Development run on the placed levels
# Netlists are written from the placed databases, with the placer's parasitic estimate
# as SPEF. The estimate leaves out clock nets and a few tie and bus nets, so the bound
# on unannotated drivers is raised here. FLAT_NO_SPEF=1 leaves the parasitics out.
PLACED_DIR := $(LAYOUT_CHECKS_DIR)/placed
FLAT_PLACED_UNANNOTATED_MAX ?= 2000
FLAT_NO_SPEF ?= 0

# The estimate's SPEF writes '/' as its divider although the flat names hold slashes,
# and leaves some '$' unescaped. Both are mended so that every name is found.
define placed_netlist_tcl
source flow/common.tcl
set_thread_count 2
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$$block getInsts] { $$inst getMaster }]] {
    set signals [lmap term [$$master getMTerms] { expr {[$$term getSigType] ni {POWER GROUND}} }]
    if {[lsearch $$signals 1] < 0} {
        lappend physical [$$master getName]
    }
}
write_verilog -remove_cells $$physical $$::env(PLACED_NETLIST)
estimate_parasitics -placement -spef_file $$::env(PLACED_NETLIST).spef
endef
export placed_netlist_tcl

# $(1) design, $(2) placed database, $(3) flow environment
define placed_netlist
	@mkdir -p $(PLACED_DIR)/$(1)
	echo "$$placed_netlist_tcl" > $(PLACED_DIR)/$(1).tcl
	env $(3) FLOW_IN=$(2) PLACED_NETLIST=$(PLACED_DIR)/$(1).v \
		openroad -no_splash -exit $(PLACED_DIR)/$(1).tcl > $(PLACED_DIR)/$(1).log 2>&1
	sed -i -e '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' -e 's/\([^\\]\)\$$/\1\\$$/g' $(PLACED_DIR)/$(1).v.spef
	for corner in SS TT FF; do ln -sf ../$(1).v.spef $(PLACED_DIR)/$(1)/$$corner.spef; done
endef

$(PLACED_DIR)/falconet_slice.v: $(SLICE_PLACED_DB)
	$(call placed_netlist,falconet_slice,$<,$(SLICE_FLOW_ENV))

$(PLACED_DIR)/falconet_tex.v: $(TOP_PLACED_DB)
	$(call placed_netlist,falconet_tex,$<,$(TOP_FLOW_ENV))

flat-timing-placed: $(PLACED_DIR)/falconet_slice.v $(PLACED_DIR)/falconet_tex.v
	$(call flat_sessions,$(LAYOUT_CHECKS_DIR)/flat_placed,$(PLACED_DIR)/falconet_tex.v,$(PLACED_DIR)/falconet_slice.v,$(PLACED_DIR)/falconet_tex,$(PLACED_DIR)/falconet_slice,FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_UNANNOTATED_MAX=$(FLAT_PLACED_UNANNOTATED_MAX))

# SLVT share, at most 35% of the standard cells with a signal pin at each level
check-slvt:
	@status=0; \
	CHECK_DB=$(SLICE_FINAL_DB) openroad -no_splash -exit scripts/check_slvt.tcl || status=1; \
	CHECK_DB=$(TOP_FINAL_DB) openroad -no_splash -exit scripts/check_slvt.tcl || status=1; \
	exit $$status

# Floorplan targets on the final databases: the slice's utilization of 54% (within a
# point) with its other floorplan and scan targets, and every top channel at most 12 um
check-utilization:
	CHECK_DB=$(SLICE_DIR)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_UTILIZATION=report CHECK_DB=$(SLICE_FINAL_DB) openroad -no_splash -exit scripts/check_floorplan.tcl

check-channels:
	CHECK_DB=$(TOP_FINAL_DB) openroad -no_splash -exit scripts/check_top_floorplan.tcl

# IR maps
# By default the maps are drawn from the voltages that sign-off's own IR run leaves in
# build/signoff/NAME/ir. IR_SOURCE=openroad runs our own analysis on the final database
# instead, at default activity and with the same feed points and macro power.
IR_SOURCE ?= signoff
IR_MAP_DIR ?= runs
IR_WORK := $(LAYOUT_CHECKS_DIR)/ir

ir-maps:
	env $(SLICE_FLOW_ENV) FLOW_CORNER=TT FLOW_IN=$(SLICE_FINAL_DB) \
		$(PYTHON) scripts/ir_map.py --design falconet_slice --config signoff/falconet_slice.toml \
		--source $(IR_SOURCE) --signoff-dir $(SIGNOFF_OUT)/falconet_slice --work $(IR_WORK)/falconet_slice \
		--output $(IR_MAP_DIR)/falconet_slice_ir.png
	env $(TOP_FLOW_ENV) EXTRA_LIBS=$(SLICE_DIR)/views/falconet_slice_tt.lib FLOW_CORNER=TT FLOW_IN=$(TOP_FINAL_DB) \
		$(PYTHON) scripts/ir_map.py --design falconet_tex --config signoff/falconet_tex.toml \
		--source $(IR_SOURCE) --signoff-dir $(SIGNOFF_OUT)/falconet_tex --work $(IR_WORK)/falconet_tex \
		--block-power falconet_slice=$(IR_WORK)/falconet_slice/power.txt \
		--output $(IR_MAP_DIR)/falconet_tex_ir.png

# N-well taps of the top
# Sign-off's lvs item wells reports the n-wells of the mirrored slices as untapped,
# although each holds a tap, so this check stands in for it on the top's GDS.
TOP_GDS ?= $(TOP_DIR)/6_final.gds

check-wells:
	$(PYTHON) scripts/check_wells.py $(TOP_GDS) falconet_tex $(LAYOUT_CHECKS_DIR)/wells.txt

# Metal gaps of both levels, over the whole die
# Sign-off's DRC deck reads M1 to M3 spacing through rules that leave out the gaps at
# short edges (a line end facing another wire, two line ends on a track), and it
# reads a large die on some of its windows only; this check measures every gap on
# M1 to M9 against the layer's least spacing. The top's GDS holds the slices' cells.
SLICE_GDS ?= $(SLICE_DIR)/6_final.gds
METAL_GAP_THREADS ?= 8

check-metal-gaps:
	$(PYTHON) scripts/check_metal_gaps.py $(SLICE_GDS) falconet_slice \
		$(LAYOUT_CHECKS_DIR)/metal_gaps_slice.txt $(METAL_GAP_THREADS)
	$(PYTHON) scripts/check_metal_gaps.py $(TOP_GDS) falconet_tex \
		$(LAYOUT_CHECKS_DIR)/metal_gaps_tex.txt $(METAL_GAP_THREADS)

# The check on drawn inputs (CI): M3 gaps of 10 nm at short edges must fail, the same
# drawing at 18 nm must pass, and a missing GDS must fail.
METAL_GAP_DRAWN_DIR := $(LAYOUT_CHECKS_DIR)/metal_gaps_drawn

check-metal-gaps-drawn:
	@mkdir -p $(METAL_GAP_DRAWN_DIR)
	$(PYTHON) scripts/metal_gap_cases.py 10 $(METAL_GAP_DRAWN_DIR)/gaps_10nm.gds
	$(PYTHON) scripts/metal_gap_cases.py 18 $(METAL_GAP_DRAWN_DIR)/gaps_18nm.gds
	$(PYTHON) scripts/check_metal_gaps.py $(METAL_GAP_DRAWN_DIR)/gaps_18nm.gds falconet_tex \
		$(METAL_GAP_DRAWN_DIR)/gaps_18nm.txt
	! $(PYTHON) scripts/check_metal_gaps.py $(METAL_GAP_DRAWN_DIR)/gaps_10nm.gds falconet_tex \
		$(METAL_GAP_DRAWN_DIR)/gaps_10nm.txt
	grep -q '^M3 .* edge pairs under it 4$$' $(METAL_GAP_DRAWN_DIR)/gaps_10nm.txt
	grep -q '^  M3 gap 10.0 nm at (0.009, 0.505) um$$' $(METAL_GAP_DRAWN_DIR)/gaps_10nm.txt
	grep -q '^  M3 gap 10.0 nm at (1.009, 0.505) um$$' $(METAL_GAP_DRAWN_DIR)/gaps_10nm.txt
	! $(PYTHON) scripts/check_metal_gaps.py $(METAL_GAP_DRAWN_DIR)/missing.gds falconet_tex \
		$(METAL_GAP_DRAWN_DIR)/missing.txt
	grep -q 'FAIL no GDS' $(METAL_GAP_DRAWN_DIR)/missing.txt
	@echo "check-metal-gaps-drawn: the gaps at short edges were found, the legal drawing passed"

# Bad inputs
# Each check runs on an input made wrong on purpose, and on a missing input, and must
# fail on both. The inputs are made from the placed databases and netlists, and for
# the n-well check from the top's GDS.
BAD_DIR := $(LAYOUT_CHECKS_DIR)/bad

# Every flavored cell of the slice swapped to its SLVT twin
define slvt_heavy_tcl
read_db $$::env(BAD_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {_(R|L)$$} [[$$inst getMaster] getName] _SL twin] && [$$db findMaster $$twin] ne "NULL"} {
        $$inst swapMaster [$$db findMaster $$twin]
    }
}
write_db $$::env(BAD_OUT)
endef
export slvt_heavy_tcl

# 3,000 more cells in the slice (612 um2, about two points of utilization)
define extra_cells_tcl
read_db $$::env(BAD_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster NAND4xp75_ASAP7_75t_R]
set core [$$block getCoreArea]
for {set index 0} {$$index < 3000} {incr index} {
    set inst [odb::dbInst_create $$block $$master extra_$$index]
    $$inst setLocation [$$core xMin] [$$core yMin]
    $$inst setPlacementStatus PLACED
}
write_db $$::env(BAD_OUT)
endef
export extra_cells_tcl

# u_slice6 moved 8.1 um north, which opens the middle channel under it to 20 um
define moved_slice_tcl
read_db $$::env(BAD_IN)
set block [ord::get_db_block]
set slice [$$block findInst u_slice6]
lassign [$$slice getLocation] x y
$$slice setPlacementStatus PLACED
$$slice setLocation $$x [expr {$$y + round(8.1 * [$$block getDbUnitsPerMicron])}]
$$slice setPlacementStatus FIRM
write_db $$::env(BAD_OUT)
endef
export moved_slice_tcl

# $(1) Tcl variable, $(2) input database, $(3) output database
define bad_database
	@mkdir -p $(BAD_DIR)
	echo "$$$(1)" > $(3).tcl
	env BAD_IN=$(2) BAD_OUT=$(3) openroad -no_splash -exit $(3).tcl > $(3).log 2>&1
endef

$(BAD_DIR)/slice_slvt.odb: $(SLICE_PLACED_DB)
	$(call bad_database,slvt_heavy_tcl,$<,$@)

$(BAD_DIR)/slice_extra_cells.odb: $(SLICE_PLACED_DB)
	$(call bad_database,extra_cells_tcl,$<,$@)

$(BAD_DIR)/top_moved_slice.odb: $(TOP_PLACED_DB)
	$(call bad_database,moved_slice_tcl,$<,$@)

# A top netlist whose u_slice3 names a module that does not exist
$(BAD_DIR)/tex_broken_link.v: $(PLACED_DIR)/falconet_tex.v
	@mkdir -p $(BAD_DIR)
	sed 's/^ falconet_slice u_slice3 / falconet_slice_unknown u_slice3 /' $< > $@
	grep -q falconet_slice_unknown $@

# A top SPEF that keeps only its first 1,000 nets
$(BAD_DIR)/tex_few_nets/SS.spef: $(PLACED_DIR)/falconet_tex.v
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(PLACED_DIR)/falconet_tex.v.spef > $@

# $(1) name, $(2) command; passes only if the command fails
define expect_failure
	@echo "== $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed, but it must fail"; exit 1; \
	else \
		grep -h -E "FAIL|ERROR|Error" $(BAD_DIR)/$(1).log | head -n 4; \
	fi
endef

# Two tapped wells in a block placed as is and mirrored, and one well of the top
# without a tap
define untapped_well_py
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
nwell = layout.layer(1, 0)
tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
tap.shapes(nwell).insert(db.DBox(0, 0.135, 0.108, 0.27))
block = layout.create_cell("block")
block.shapes(nwell).insert(db.DBox(0, 0.135, 5, 0.405))
block.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(4, 0)))
top = layout.create_cell("falconet_tex")
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M90, 20, 0)))
top.shapes(nwell).insert(db.DBox(0, 1, 5, 1.27))
layout.write(sys.argv[1])
endef
export untapped_well_py

# The slice's taps between y = 100 and 110 um removed, in every copy
define missing_taps_py
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
slice_cell = layout.cell("falconet_slice")
band = db.DBox(-1, 100, 140, 110).to_itype(layout.dbu)
removed = [instance for instance in slice_cell.each_overlapping_inst(band) if instance.cell.name.startswith("TAPCELL_ASAP7_75t_")]
for instance in removed:
    instance.delete()
print(f"{len(removed)} taps removed")
layout.write(sys.argv[2])
endef
export missing_taps_py

$(BAD_DIR)/untapped_well.gds: FORCE
	@mkdir -p $(BAD_DIR)
	echo "$$untapped_well_py" > $(basename $@).py
	$(PYTHON) $(basename $@).py $@

# Made again on every run, and the top's GDS is no prerequisite, so that this case
# never starts the top's flow.
$(BAD_DIR)/top_missing_taps.gds: FORCE
	@mkdir -p $(BAD_DIR)
	echo "$$missing_taps_py" > $(basename $@).py
	$(PYTHON) $(basename $@).py $(TOP_GDS) $@

check-wells-bad: $(BAD_DIR)/untapped_well.gds $(BAD_DIR)/top_missing_taps.gds
	$(call expect_failure,wells_untapped,$(PYTHON) scripts/check_wells.py \
		$(BAD_DIR)/untapped_well.gds falconet_tex $(BAD_DIR)/wells_untapped.txt)
	$(call expect_failure,wells_missing_taps,$(PYTHON) scripts/check_wells.py \
		$(BAD_DIR)/top_missing_taps.gds falconet_tex $(BAD_DIR)/wells_missing_taps.txt)
	$(call expect_failure,wells_missing_gds,$(PYTHON) scripts/check_wells.py \
		$(BAD_DIR)/missing.gds falconet_tex $(BAD_DIR)/wells_missing_gds.txt)

FLAT_BAD_SETTINGS = FLAT_MODE=func FLAT_CORNER=SS MACRO_LIB_DIR=$(MACRO_LIB_DIR) \
	FLAT_TOP_NETLIST=$(PLACED_DIR)/falconet_tex.v FLAT_SLICE_NETLIST=$(PLACED_DIR)/falconet_slice.v \
	FLAT_TOP_PARASITICS=$(PLACED_DIR)/falconet_tex FLAT_SLICE_PARASITICS=$(PLACED_DIR)/falconet_slice

layout-checks-bad: check-wells-bad check-metal-gaps-drawn ir-hierarchy-bad $(PLACED_DIR)/falconet_slice.v $(PLACED_DIR)/falconet_tex.v \
		$(BAD_DIR)/tex_broken_link.v $(BAD_DIR)/tex_few_nets/SS.spef \
		$(BAD_DIR)/slice_slvt.odb $(BAD_DIR)/slice_extra_cells.odb $(BAD_DIR)/top_moved_slice.odb
	$(call expect_failure,flat_missing_netlist,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat \
		FLAT_SLICE_NETLIST=$(BAD_DIR)/missing.v sta -no_splash -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_broken_link,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat \
		FLAT_TOP_NETLIST=$(BAD_DIR)/tex_broken_link.v sta -no_splash -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_unannotated,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat \
		FLAT_UNANNOTATED_MAX=$(FLAT_PLACED_UNANNOTATED_MAX) FLAT_TOP_PARASITICS=$(BAD_DIR)/tex_few_nets \
		sta -no_splash -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_negative_slack,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat \
		FLAT_NO_SPEF=1 sta -no_splash -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_missing_reference,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat \
		FLAT_NO_SPEF=1 FLAT_REFERENCE_SDC=$(BAD_DIR)/missing.sdc sta -no_splash -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_unclocked,env $(FLAT_BAD_SETTINGS) FLAT_REPORT_DIR=$(BAD_DIR)/flat_unclocked \
		FLAT_MODE=shift FLAT_NO_SPEF=1 FLAT_MEND_CLOCK_GATES=0 sta -no_splash -exit scripts/flat_timing.tcl)
	grep -q "flops on clk without a clock arrival" $(BAD_DIR)/flat_unclocked.log
	$(call expect_failure,slvt_share,env CHECK_DB=$(BAD_DIR)/slice_slvt.odb \
		openroad -no_splash -exit scripts/check_slvt.tcl)
	$(call expect_failure,slvt_missing_database,env CHECK_DB=$(BAD_DIR)/missing.odb \
		openroad -no_splash -exit scripts/check_slvt.tcl)
	$(call expect_failure,utilization,env CHECK_DB=$(BAD_DIR)/slice_extra_cells.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl)
	$(call expect_failure,utilization_missing_database,env CHECK_DB=$(BAD_DIR)/missing.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl)
	$(call expect_failure,utilization_mode,env CHECK_UTILIZATION=judged CHECK_DB=$(SLICE_DIR)/3_place.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl)
	$(call expect_failure,channels,env CHECK_DB=$(BAD_DIR)/top_moved_slice.odb \
		openroad -no_splash -exit scripts/check_top_floorplan.tcl)
	$(call expect_failure,channels_missing_database,env CHECK_DB=$(BAD_DIR)/missing.odb \
		openroad -no_splash -exit scripts/check_top_floorplan.tcl)
	$(call expect_failure,ir_map_no_voltages,env $(SLICE_FLOW_ENV) FLOW_IN=$(SLICE_PLACED_DB) \
		$(PYTHON) scripts/ir_map.py --design falconet_slice --config signoff/falconet_slice.toml \
		--source signoff --signoff-dir $(BAD_DIR)/no_signoff --work $(BAD_DIR)/ir \
		--output $(BAD_DIR)/ir/falconet_slice_ir.png)
	@echo "layout-checks-bad: every check failed on its bad input"
