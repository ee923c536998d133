# falconet_slice: synthesis, floorplan, power grid and placement
#
# Each stage keeps a hash of its inputs (files and settings) in STAGE.hash, and the
# hash file is rewritten only when its content changes. A stage therefore reruns when
# what it reads changes, not when a file is merely touched or checked out again.

SLICE_DIR := build/falconet_slice
MACRO_LIB_DIR := build/macros
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

SLICE_RTL = $(sort $(wildcard rtl/slice/*.v rtl/common/*.v))
SLICE_SDC := constraints/falconet_slice.sdc
MACRO_NAMES := fakeram_256x64 fakeregfile_64x64
MACRO_SLOW_LIBS := $(MACRO_NAMES:%=$(MACRO_LIB_DIR)/%_ss.lib)
MACRO_LIBS := $(MACRO_NAMES:%=$(MACRO_LIB_DIR)/%.lib) $(MACRO_SLOW_LIBS) $(MACRO_NAMES:%=$(MACRO_LIB_DIR)/%_ff.lib)
FLOW_COMMON := flow/common.tcl

SLICE_FLOW_ENV = FLOW_DESIGN=falconet_slice FLOW_SDC=$(SLICE_SDC) \
	MACRO_LIB_DIR=$(MACRO_LIB_DIR) FLOW_REPORTS=$(SLICE_DIR)/reports

# Run a tool with its log under logs/, keeping its exit status and the time it took.
define run_logged
	@mkdir -p $(SLICE_DIR)/logs
	set -o pipefail; start=$$(date +%s); \
	$(2) 2>&1 | tee $(SLICE_DIR)/logs/$(1).log; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(SLICE_DIR)/logs/times.txt; \
	exit $$status
endef

# Write the hash of the prerequisites and of $(1), keeping the old file if it is equal.
define stage_hash
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE macro-libs slice-synth slice-floorplan slice-pdn slice-place ci-slice-place slice-views
FORCE:

# Macro Liberty without internal power, typical and scaled to SS and FF
macro-libs: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/macro_libs.hash: flow/macro_libs.tcl scripts/macro_corner_ratios.tcl FORCE
	$(call stage_hash,)

$(MACRO_LIBS) &: $(MACRO_LIB_DIR)/macro_libs.hash
	set -o pipefail; tclsh scripts/macro_corner_ratios.tcl $(MACRO_LIB_DIR)/corner_factors.txt \
		| tee $(MACRO_LIB_DIR)/corner_ratios.txt
	tclsh flow/macro_libs.tcl $(MACRO_LIB_DIR) $(MACRO_LIB_DIR)/corner_factors.txt \
		$(MACRO_NAMES:%=$(KIT_LIB_DIR)/%.lib)

# Synthesis
SLICE_SYNTH_ENV = DESIGN_NAME=falconet_slice SYNTH_FLATTEN=clock_gate \
	SYNTH_REPORT_DIR=$(SLICE_DIR)/reports RTL_FILES="$(SLICE_RTL)" MACRO_LIBS="$(MACRO_SLOW_LIBS)"

slice-synth: $(SLICE_DIR)/1_synth.v

$(SLICE_DIR)/synth.hash: $(SLICE_RTL) flow/synth.tcl $(MACRO_SLOW_LIBS) FORCE
	$(call stage_hash,$(SLICE_SYNTH_ENV))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.hash
	$(call run_logged,1_synth,$(SLICE_SYNTH_ENV) SYNTH_NETLIST=$@ yosys -q -c flow/synth.tcl)

# Floorplan
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb

$(SLICE_DIR)/floorplan.hash: $(SLICE_DIR)/1_synth.v flow/slice/floorplan.tcl $(FLOW_COMMON) $(SLICE_SDC) FORCE
	$(call stage_hash,)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.hash
	$(call run_logged,2_floorplan,$(SLICE_FLOW_ENV) FLOW_IN=$(SLICE_DIR)/1_synth.v FLOW_OUT=$@ \
		openroad -no_splash -exit flow/slice/floorplan.tcl)

# Power grid
slice-pdn: $(SLICE_DIR)/2_pdn.odb

$(SLICE_DIR)/pdn.hash: $(SLICE_DIR)/2_floorplan.odb flow/slice/pdn.tcl $(FLOW_COMMON) $(SLICE_SDC) FORCE
	$(call stage_hash,)

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/pdn.hash
	$(call run_logged,2_pdn,$(SLICE_FLOW_ENV) FLOW_IN=$(SLICE_DIR)/2_floorplan.odb FLOW_OUT=$@ \
		openroad -no_splash -exit flow/slice/pdn.tcl)

# Placement
SLICE_PLACE_INPUTS = $(SLICE_DIR)/2_pdn.odb flow/slice/place.tcl flow/scan.tcl flow/layout_image.tcl \
	flow/timing_report.tcl $(FLOW_COMMON) $(SLICE_SDC) $(MACRO_LIBS)

slice-place: $(SLICE_DIR)/3_place.odb

$(SLICE_DIR)/place.hash: $(SLICE_PLACE_INPUTS) FORCE
	$(call stage_hash,)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.hash
	$(call run_logged,3_place,$(SLICE_FLOW_ENV) FLOW_IN=$(SLICE_DIR)/2_pdn.odb FLOW_OUT=$@ \
		openroad -no_splash -exit flow/slice/place.tcl)
	$(call run_logged,3_place_ff,$(SLICE_FLOW_ENV) FLOW_CORNER=FF FLOW_IN=$@ \
		openroad -no_splash -exit flow/timing_report.tcl)

# CI: the flow through placement, which stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or a break in the grid, then the floorplan and
# scan targets on the placed slice
ci-slice-place: $(SLICE_DIR)/3_place.odb
	CHECK_DB=$(SLICE_DIR)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl

# Views for the top: LEF abstract and Liberty at the slow, typical and fast corners
SLICE_VIEWS := $(SLICE_DIR)/views/falconet_slice.lef $(SLICE_DIR)/views/falconet_slice_ss.lib \
	$(SLICE_DIR)/views/falconet_slice_tt.lib $(SLICE_DIR)/views/falconet_slice_ff.lib

slice-views: $(SLICE_VIEWS)

$(SLICE_DIR)/views.hash: $(SLICE_DIR)/3_place.odb flow/views.tcl $(FLOW_COMMON) $(SLICE_SDC) $(MACRO_LIBS) FORCE
	$(call stage_hash,)

$(SLICE_VIEWS) &: $(SLICE_DIR)/views.hash
	$(call run_logged,4_views_ss,$(SLICE_FLOW_ENV) FLOW_CORNER=SS VIEW_DIR=$(SLICE_DIR)/views \
		FLOW_IN=$(SLICE_DIR)/3_place.odb openroad -no_splash -exit flow/views.tcl)
	$(call run_logged,4_views_tt,$(SLICE_FLOW_ENV) FLOW_CORNER=TT VIEW_DIR=$(SLICE_DIR)/views \
		FLOW_IN=$(SLICE_DIR)/3_place.odb openroad -no_splash -exit flow/views.tcl)
	$(call run_logged,4_views_ff,$(SLICE_FLOW_ENV) FLOW_CORNER=FF VIEW_DIR=$(SLICE_DIR)/views \
		FLOW_IN=$(SLICE_DIR)/3_place.odb openroad -no_splash -exit flow/views.tcl)

# Back end: clock tree, route, fill, GDS and final reports
# The slice builds its own clock tree (flow/slice/clock_tree.tcl), which the tree
# stage counts among its inputs.
SLICE_THREADS := 8
SLICE_BACKEND_ENV = $(SLICE_FLOW_ENV) CTS_TREE_SCRIPT=flow/slice/clock_tree.tcl
$(eval $(call backend_stages,slice,$(SLICE_DIR),$(SLICE_BACKEND_ENV),$(SLICE_SDC) $(MACRO_LIBS),,,,$(SLICE_THREADS)))
$(SLICE_DIR)/cts.hash: flow/slice/clock_tree.tcl

# Hand-off views of the routed slice, built by the back-end template
SLICE_HANDOFF_DIR := $(SLICE_DIR)/handoff
SLICE_HANDOFF := $(SLICE_HANDOFF_DIR)/falconet_slice.lef $(SLICE_HANDOFF_DIR)/falconet_slice_ss.lib \
	$(SLICE_HANDOFF_DIR)/falconet_slice_tt.lib $(SLICE_HANDOFF_DIR)/falconet_slice_ff.lib \
	$(SLICE_HANDOFF_DIR)/falconet_slice_ss_clock.txt $(SLICE_HANDOFF_DIR)/falconet_slice_tt_clock.txt \
	$(SLICE_HANDOFF_DIR)/falconet_slice_ff_clock.txt
