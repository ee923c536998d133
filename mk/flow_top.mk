# falconet_tex: synthesis, floorplan, power grid and placement
#
# Stages rerun on a change in the content of their inputs, through the STAGE.hash
# files that stage_hash (mk/flow_slice.mk) rewrites only when the hash changes.
# The slice enters as the abstract and Liberty views of its routed layout.

TOP_DIR := build/falconet_tex
TOP_RTL = $(sort $(wildcard rtl/top/*.v rtl/common/*.v rtl/slice/*.v))
TOP_SDC := constraints/falconet_tex.sdc
TOP_SLICE_LEF ?= $(SLICE_HANDOFF_DIR)/falconet_slice.lef
TOP_SLICE_LIB ?= $(SLICE_HANDOFF_DIR)/falconet_slice_ss.lib
TOP_SLICE_LIB_FF ?= $(SLICE_HANDOFF_DIR)/falconet_slice_ff.lib
TOP_SLICE_LIB_TT ?= $(SLICE_HANDOFF_DIR)/falconet_slice_tt.lib
TOP_GEOMETRY := flow/top/geometry.tcl

TOP_FLOW_ENV = FLOW_DESIGN=falconet_tex FLOW_SDC=$(TOP_SDC) FLOW_TOP_LAYER=M7 \
	MACRO_LIB_DIR=$(MACRO_LIB_DIR) FLOW_REPORTS=$(TOP_DIR)/reports \
	EXTRA_LEFS=$(TOP_SLICE_LEF) EXTRA_LIBS=$(TOP_SLICE_LIB)

# Run a tool with its log under logs/, keeping its exit status and the time it took.
define top_run
	@mkdir -p $(TOP_DIR)/logs
	set -o pipefail; start=$$(date +%s); \
	$(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP_DIR)/logs/times.txt; \
	exit $$status
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-check-floorplan top-power-sources \
	top-early

# Synthesis
# The slices are black boxes here. The spine stages stay units of their own, so their
# registers keep the names of the spine and stage.
TOP_SYNTH_ENV = DESIGN_NAME=falconet_tex SYNTH_BLACKBOXES=falconet_slice SYNTH_FLATTEN=clock_gate \
	CLOCK_PERIOD_PS=943 SYNTH_REPORT_DIR=$(TOP_DIR)/reports RTL_FILES="$(TOP_RTL)" \
	MACRO_LIBS="$(MACRO_LIBS)"

top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/synth.hash: $(TOP_RTL) flow/synth.tcl $(MACRO_LIBS) FORCE
	$(call stage_hash,$(TOP_SYNTH_ENV))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	$(call top_run,1_synth,$(TOP_SYNTH_ENV) SYNTH_NETLIST=$@ yosys -q -c flow/synth.tcl)

# Floorplan
top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl $(TOP_GEOMETRY) \
		$(FLOW_COMMON) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(MACRO_LIBS) FORCE
	$(call stage_hash,$(TOP_FLOW_ENV))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call top_run,2_floorplan,$(TOP_FLOW_ENV) FLOW_IN=$(TOP_DIR)/1_synth.v FLOW_OUT=$@ \
		openroad -no_splash -exit flow/top/floorplan.tcl)

# Power grid
# The bump feed points in the sign-off configuration must match the grid.
top-pdn: $(TOP_DIR)/2_pdn.odb

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl $(TOP_GEOMETRY) \
		$(FLOW_COMMON) $(TOP_SDC) FORCE
	$(call stage_hash,$(TOP_FLOW_ENV))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.hash
	tclsh scripts/top_power_sources.tcl $(TOP_SLICE_LEF) check
	$(call top_run,2_pdn,$(TOP_FLOW_ENV) FLOW_IN=$(TOP_DIR)/2_floorplan.odb FLOW_OUT=$@ \
		openroad -no_splash -exit flow/top/pdn.tcl)

top-power-sources:
	tclsh scripts/top_power_sources.tcl $(TOP_SLICE_LEF) write

# Placement
top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/place.hash: $(TOP_DIR)/2_pdn.odb flow/top/place.tcl flow/top/legalize.tcl $(TOP_GEOMETRY) \
		flow/scan.tcl flow/scan_reorder.tcl \
		flow/top/timing_fast.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB_FF) FORCE
	$(call stage_hash,$(TOP_FLOW_ENV))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.hash
	$(call top_run,3_place,$(TOP_FLOW_ENV) FLOW_IN=$(TOP_DIR)/2_pdn.odb FLOW_OUT=$@ \
		openroad -no_splash -exit flow/top/place.tcl)
	$(call top_run,3_place_ff,$(TOP_FLOW_ENV) EXTRA_LIBS=$(TOP_SLICE_LIB_FF) FLOW_CORNER=FF FLOW_IN=$@ \
		openroad -no_splash -exit flow/top/timing_fast.tcl)
	$(call top_run,3_place_image,QT_QPA_PLATFORM=offscreen CHECK_DB=$@ IMAGE=$(TOP_DIR)/reports/place.png \
		openroad -no_splash -exit flow/top/image.tcl)

# Floorplan targets of the placed top
top-check-floorplan: $(TOP_DIR)/3_place.odb
	CHECK_DB=$< openroad -no_splash -exit scripts/check_top_floorplan.tcl

# Constraints and taps before routing
top-early: $(TOP_DIR)/3_place.odb
	signoff run signoff/falconet_tex.toml --early $(TOP_DIR)/3_place.def \
		--out $(TOP_DIR)/signoff_early

# Back end: clock tree, route, ECO, fill, GDS and final reports, with the slice's
# views of each corner
# The top builds its own clock tree (flow/top/clock_tree.tcl), and its legalizer may
# move a repair buffer 150 um, off a slice to the nearest row.
TOP_THREADS := 8
TOP_CORNER_LIBS = EXTRA_LIBS_SS=$(TOP_SLICE_LIB) EXTRA_LIBS_TT=$(TOP_SLICE_LIB_TT) \
	EXTRA_LIBS_FF=$(TOP_SLICE_LIB_FF)
TOP_BACKEND_ENV = $(TOP_FLOW_ENV) CTS_TREE_SCRIPT=flow/top/clock_tree.tcl FLOW_DPL_DISPLACEMENT=150
# The top's global route allows congestion (reason in the script), so that the stages
# after it run and measure the route.
top_GLOBAL_ROUTE_SCRIPT := flow/top/global_route.tcl
# The top's detailed route writes its database with up to 5,000 violations left, so
# that the stages after it and sign-off can measure the layout; sign-off's DRC check
# judges the route, and the count stands in the pending list while it is not zero.
top_ROUTE_ENV := ROUTE_ALLOWED_VIOLATIONS=5000
# The detailed route is the top's longest stage by far and runs alone, so it takes 11
# threads. Its first iteration took 19 minutes at 11 threads against 31 at 8, on global
# routes of the same placement.
top_ROUTE_THREADS := 11
# The top's detailed route stops after the router's iteration 12 (reason in the script).
top_ROUTE_SCRIPT := flow/top/detail_route.tcl
# The top's routed nets that share a buffer's name are renamed before the patch and
# the ECO (flow/top/net_names.tcl gives the reason).
top_PATCH := 1
top_PATCH_INPUT := $(TOP_DIR)/5_route_named.odb
# The top's patch meets its clock groups on the routed parasitics (flow/top/patch.tcl).
# Its repairs stay off until the patch's routing rounds converge: on the slice the
# rounds still left violations against held wires (record "Routed patch stage, clock
# groups on the routed parasitics, ring node trial").
# It first takes out the power via stacks that the router's supply violations at the
# ports name (flow/top/pin_vias.tcl), so it reads the router's report, and then adds
# the rail feeds and joins that the router's checker passes (flow/top/rail_feeds.tcl).
top_PATCH_SCRIPT := flow/top/patch.tcl
top_PATCH_DEPS := flow/top/patch_clock.tcl flow/top/pin_vias.tcl flow/top/rail_feeds.tcl \
	$(TOP_DIR)/reports/route_drc.rpt
top_PATCH_ENV := PATCH_REPAIRS=0 PATCH_ROUTE_REPORT=$(TOP_DIR)/reports/route_drc.rpt
# The top's routed picture is drawn at 0.125 um a pixel (the drawing caps it at
# 7,200 pixels) and scaled to 1,600.
top_IMAGE_ENV := IMAGE_RESOLUTION=0.125 IMAGE_WIDTH=1600
# The top's ECO and final report read the constraints again once the SPEF is loaded
# (flow/top/sdc_reread.tcl gives the reason); its tree and global route do so after
# each parasitics estimate.
top_ECO_SCRIPT := flow/top/eco.tcl
top_FINAL_REPORT_SCRIPT := flow/top/final_report.tcl
$(eval $(call backend_stages,top,$(TOP_DIR),$(TOP_BACKEND_ENV),$(TOP_SDC) $(MACRO_LIBS) $(SLICE_HANDOFF) flow/top/clock_tree.tcl flow/top/clock_trunk.tcl flow/top/scan_hops.tcl flow/top/legalize.tcl flow/top/sdc_reread.tcl,$(TOP_SLICE_LEF),$(SLICE_DIR)/6_final.gds,$(TOP_CORNER_LIBS),$(TOP_THREADS)))

# Picture of the top's clock tree, from its clock-tree database
.PHONY: top-clock-image
top-clock-image: $(TOP_DIR)/4_cts.odb
	CHECK_DB=$< IMAGE=$(TOP_DIR)/reports/clock_tree.png openroad -no_splash -exit flow/top/clock_image.tcl

# The router's violation report comes with the routed database.
$(TOP_DIR)/reports/route_drc.rpt: $(TOP_DIR)/5_route.odb
	test -f $@

# Routed nets renamed where they share an instance's name, for the ECO and the stages
# after it
$(TOP_DIR)/route_named.hash: $(TOP_DIR)/5_route.odb flow/top/net_names.tcl FORCE
	$(call stage_hash,)

$(TOP_DIR)/5_route_named.odb: $(TOP_DIR)/route_named.hash
	$(call top_run,5_route_named,FLOW_IN=$(TOP_DIR)/5_route.odb FLOW_OUT=$@ \
		openroad -no_splash -exit flow/top/net_names.tcl)
