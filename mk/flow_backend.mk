# Back end of a placed level: clock tree, route, fill, GDS, final reports and views
#
# The stages hash their inputs like the front end (stage_hash in mk/flow_slice.mk).
# One template serves both levels:
#   $(1) target prefix, $(2) build folder, $(3) flow environment,
#   $(4) extra inputs that every stage reads, $(5) extra LEFs, $(6) extra GDS files,
#   $(7) multi-corner Liberty settings, $(8) thread count

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(MACRO_NAMES:%=$(KIT_DIR)/lef/%.lef)
KIT_GDS = $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Run a tool in a level's folder, with its log and the time it took.
define flow_run
	@mkdir -p $(1)/logs
	set -o pipefail; start=$$(date +%s); \
	$(3) 2>&1 | tee $(1)/logs/$(2).log; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(1)/logs/times.txt; \
	exit $$status
endef

define backend_stages
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-patch $(1)-eco $(1)-finish $(1)-gds $(1)-final-report $(1)-final

# Clock tree and repair, SS and FF together
$(1)-cts: $(2)/4_cts.odb

$(2)/cts.hash: $(2)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_reorder.tcl $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(7) $(8))

$(2)/4_cts.odb: $(2)/cts.hash
	$$(call flow_run,$(2),4_cts,$(3) $(7) FLOW_CORNERS="SS FF" FLOW_THREADS=$(8) \
		FLOW_IN=$(2)/3_place.odb FLOW_OUT=$$@ openroad -no_splash -exit flow/cts.tcl)

# Global route with repair on its parasitics
# A level may name a script of its own in LEVEL_GLOBAL_ROUTE_SCRIPT that wraps the
# flow's stage (flow/top/global_route.tcl).
$(1)-global-route: $(2)/5_global.odb

$(2)/global.hash: $(2)/4_cts.odb flow/global_route.tcl $$($(1)_GLOBAL_ROUTE_SCRIPT) $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(7) $(8))

$(2)/5_global.odb: $(2)/global.hash
	$$(call flow_run,$(2),5_global,$(3) $(7) FLOW_CORNERS="SS FF" FLOW_THREADS=$(8) \
		FLOW_IN=$(2)/4_cts.odb FLOW_OUT=$$@ openroad -no_splash -exit $$(or $$($(1)_GLOBAL_ROUTE_SCRIPT),flow/global_route.tcl))

# Detailed route
# A level may add settings of its own in LEVEL_ROUTE_ENV, a thread count of its own in
# LEVEL_ROUTE_THREADS, and a script of its own that wraps the flow's stage in
# LEVEL_ROUTE_SCRIPT (mk/flow_top.mk).
$(1)-route: $(2)/5_route.odb

$(2)/route.hash: $(2)/5_global.odb flow/detail_route.tcl $$($(1)_ROUTE_SCRIPT) $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $$(or $$($(1)_ROUTE_THREADS),$(8))$$(if $$($(1)_ROUTE_ENV), $$($(1)_ROUTE_ENV)))

$(2)/5_route.odb: $(2)/route.hash
	$$(call flow_run,$(2),5_route,$(3) $$($(1)_ROUTE_ENV) FLOW_THREADS=$$(or $$($(1)_ROUTE_THREADS),$(8)) \
		FLOW_IN=$(2)/5_global.odb FLOW_OUT=$$@ openroad -no_splash -exit $$(or $$($(1)_ROUTE_SCRIPT),flow/detail_route.tcl))

# Patch: hold buffers and setup resizing on the routed database. Only the nets whose
# pins changed are routed again, while every other wire is held (flow/patch_route.tcl).
# A level takes the stage by setting LEVEL_PATCH, and may name in LEVEL_PATCH_INPUT a
# database of its own made from 5_route.odb,
# in LEVEL_PATCH_SCRIPT a script that the edit session sources before its repairs, with
# the files that script reads in LEVEL_PATCH_DEPS, and
# in LEVEL_PATCH_ENV settings such as PATCH_HOLD_MARGIN (ps, 10 by default).
$(1)-patch: $(2)/5_patch.odb

$(2)/patch.hash: $$(or $$($(1)_PATCH_INPUT),$(2)/5_route.odb) flow/patch_extract.tcl flow/patch.tcl \
		flow/patch_route.tcl flow/patch_round.tcl scripts/held_shapes.py $$($(1)_PATCH_SCRIPT) $$($(1)_PATCH_DEPS) $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(7) $(8)$$(if $$($(1)_PATCH_ENV), $$($(1)_PATCH_ENV)))

$(2)/5_patch.odb: $(2)/patch.hash
	rm -rf $(2)/patch $$@
	$$(call flow_run,$(2),5_patch_extract,PATCH_DIR=$(2)/patch \
		FLOW_IN=$$(or $$($(1)_PATCH_INPUT),$(2)/5_route.odb) openroad -no_splash -exit flow/patch_extract.tcl)
	$$(call flow_run,$(2),5_patch_edit,$(3) $(7) $$($(1)_PATCH_ENV) FLOW_CORNERS="SS FF" FLOW_THREADS=$(8) \
		PATCH_DIR=$(2)/patch PATCH_SCRIPT=$$($(1)_PATCH_SCRIPT) \
		FLOW_IN=$$(or $$($(1)_PATCH_INPUT),$(2)/5_route.odb) FLOW_OUT=$(2)/patch/edited.odb openroad -no_splash -exit flow/patch.tcl)
	$$(call flow_run,$(2),5_patch_route,$(3) $$($(1)_PATCH_ENV) FLOW_THREADS=$(8) PATCH_DIR=$(2)/patch \
		FLOW_IN=$$(or $$($(1)_PATCH_INPUT),$(2)/5_route.odb) FLOW_OUT=$$@ tclsh flow/patch_route.tcl)

# ECO: threshold swaps on the last setup misses, chosen on extracted parasitics.
# It reads the patch's database where the level takes that stage, else the routed
# one or, from LEVEL_ECO_INPUT, a database of the level's own made from it. A level
# may name in LEVEL_ECO_SCRIPT a script that wraps the flow's stage (mk/flow_top.mk).
# The clock drivers are swapped first at TT, since they move the clock arrivals
# that the setup swaps at SS then see.
$(1)-eco: $(2)/5_eco.odb

$(1)_ECO_FROM = $$(if $$($(1)_PATCH),$(2)/5_patch.odb,$$(or $$($(1)_ECO_INPUT),$(2)/5_route.odb))

$(2)/eco.hash: $$($(1)_ECO_FROM) flow/eco.tcl flow/eco_apply.tcl $$($(1)_ECO_SCRIPT) $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(7) $(8))

$(2)/5_eco.odb: $(2)/eco.hash
	rm -f $(2)/reports/eco_swaps.txt
	$$(call flow_run,$(2),5_eco_tt,$(3) $(7) FLOW_CORNER=TT FLOW_THREADS=$(8) ECO_SWAPS=$(2)/reports/eco_swaps.txt \
		FLOW_IN=$$($(1)_ECO_FROM) FLOW_OUT=$$@ openroad -no_splash -exit $$(or $$($(1)_ECO_SCRIPT),flow/eco.tcl))
	$$(call flow_run,$(2),5_eco_ss,$(3) $(7) FLOW_CORNER=SS FLOW_THREADS=$(8) ECO_SWAPS=$(2)/reports/eco_swaps.txt \
		FLOW_IN=$$($(1)_ECO_FROM) FLOW_OUT=$$@ openroad -no_splash -exit $$(or $$($(1)_ECO_SCRIPT),flow/eco.tcl))
	$$(call flow_run,$(2),5_eco_apply,ECO_SWAPS=$(2)/reports/eco_swaps.txt \
		FLOW_IN=$$($(1)_ECO_FROM) FLOW_OUT=$$@ openroad -no_splash -exit flow/eco_apply.tcl)

# Fill, netlist, DEF and SPEF
$(1)-finish: $(2)/6_final.odb

$(2)/finish.hash: $(2)/5_eco.odb flow/finish.tcl $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(8))

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/finish.hash
	$$(call flow_run,$(2),6_finish,$(3) FLOW_THREADS=$(8) \
		FLOW_IN=$(2)/5_eco.odb FLOW_OUT=$(2)/6_final.odb openroad -no_splash -exit flow/finish.tcl)

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is
# written for that folder. The kit has no layout for its SRAMs and register files.
$(1)-gds: $(2)/6_final.gds

$(2)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(5)
	@mkdir -p $(2)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $(KIT_LEFS) $(5) --reference-dir $(2)

$(2)/6_final.gds: $(2)/6_final.def $(2)/klayout.lyt $(6)
	$$(call flow_run,$(2),6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz \
		-rd design_name=$(notdir $(2)) -rd in_def=$(2)/6_final.def \
		-rd in_files="$(KIT_GDS) $(6)" -rd layer_map= -rd seal_file= \
		-rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt -rm $(FLOW_HOME)/util/def2stream.py)

# Final slack at SS and FF from the extracted parasitics
# A level may name in LEVEL_FINAL_REPORT_SCRIPT a script that wraps the flow's.
$(1)-final-report: $(2)/reports/final_ss.txt $(2)/reports/final_ff.txt

$(2)/reports/final_%.txt: $(2)/6_final.odb $(2)/6_final.spef flow/final_report.tcl $$($(1)_FINAL_REPORT_SCRIPT)
	$$(call flow_run,$(2),6_report_$$*,$(3) $(7) FLOW_CORNER=$$(shell echo $$* | tr a-z A-Z) \
		FLOW_THREADS=$(8) FLOW_IN=$(2)/6_final.odb FLOW_SPEF=$(2)/6_final.spef \
		openroad -no_splash -exit $$(or $$($(1)_FINAL_REPORT_SCRIPT),flow/final_report.tcl))

# Picture of the routed layout
$(2)/reports/route.png: $(2)/6_final.odb flow/route_image.tcl
	$$(call flow_run,$(2),6_image,QT_QPA_PLATFORM=offscreen $$($(1)_IMAGE_ENV) CHECK_DB=$(2)/6_final.odb IMAGE=$$@ \
		openroad -no_splash -exit flow/route_image.tcl)

$(1)-final: $(2)/6_final.gds $(1)-final-report $(2)/reports/route.png

# Hand-off views: GDS, netlist, SPEF, SDC, LEF abstract and Liberty at each corner,
# each corner in a session of its own, so that no view takes another corner's delays
.PHONY: $(1)-handoff
$(1)-handoff: $(2)/handoff/$(notdir $(2))_ff.lib

$(2)/handoff/views.hash: $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.gds flow/views.tcl $(FLOW_COMMON) $(4) FORCE
	$$(call stage_hash,$(3) $(7))

$(2)/handoff/$(notdir $(2)).lef $(2)/handoff/$(notdir $(2))_ss.lib $(2)/handoff/$(notdir $(2))_tt.lib \
		$(2)/handoff/$(notdir $(2))_ff.lib $(2)/handoff/$(notdir $(2))_ss_clock.txt \
		$(2)/handoff/$(notdir $(2))_tt_clock.txt $(2)/handoff/$(notdir $(2))_ff_clock.txt &: $(2)/handoff/views.hash
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/6_final.sdc $(2)/handoff/
	$$(call flow_run,$(2),7_views_ss,$(3) $(7) FLOW_CORNER=SS VIEW_DIR=$(2)/handoff \
		FLOW_SPEF=$(2)/6_final.spef FLOW_IN=$(2)/6_final.odb openroad -no_splash -exit flow/views.tcl)
	$$(call flow_run,$(2),7_views_tt,$(3) $(7) FLOW_CORNER=TT VIEW_DIR=$(2)/handoff \
		FLOW_SPEF=$(2)/6_final.spef FLOW_IN=$(2)/6_final.odb openroad -no_splash -exit flow/views.tcl)
	$$(call flow_run,$(2),7_views_ff,$(3) $(7) FLOW_CORNER=FF VIEW_DIR=$(2)/handoff \
		FLOW_SPEF=$(2)/6_final.spef FLOW_IN=$(2)/6_final.odb openroad -no_splash -exit flow/views.tcl)
endef
