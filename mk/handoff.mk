# Hand-off views of both levels for the cluster integrator

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Ports whose Liberty arcs are compared with the routed timing, two or three an
# interface, as PORT or PORT:CLOCK
HANDOFF_SLICE_INPUTS := req_valid req_data[107] res_grant l2_req_grant l2_fill_valid \
	l2_fill_data[255] cfg_valid cfg_data[31] rst_n
HANDOFF_SLICE_OUTPUTS := req_credit res_avail res_data[63] l2_req_pending l2_req_addr[35] \
	l2_req_slot[4]
HANDOFF_TOP_INPUTS := req_valid req_data[95] res_ready l2_req_ready l2_fill_valid \
	l2_fill_data[255] ring_in_valid:ring_clk ring_out_ready:ring_clk
HANDOFF_TOP_OUTPUTS := req_ready res_valid res_data[63] l2_req_valid l2_req_addr[35] \
	l2_fill_ready ring_in_ready:ring_clk ring_out_data[55]:ring_clk

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# One level's views
#   $(1) level, $(2) its build folder, $(3) its flow environment, $(4) the views of
#   blocks inside it (%c for the corner), $(5) compared inputs, $(6) compared outputs,
#   $(7) clock ports
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/handoff/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/handoff/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit's extraction rules hold one process corner, so every corner gets the same
# parasitics under its own name.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of each mode, written from the routed database once its parasitics are
# loaded, so that the port budgets count from the register that sign-off picks
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(2)/6_final.spef constraints/$(1).sdc
	@mkdir -p $$(@D)/logs
	printf '%s\n' 'set ::clock_tree_built 1' 'source flow/common.tcl' \
		'read_spef $$$$::env(FLOW_SPEF)' 'read_sdc $$$$::env(FLOW_SDC)' \
		'set_propagated_clock [all_clocks]' 'write_sdc -no_timestamp $$$$::env(HANDOFF_SDC)' \
		| env $(3) SIGNOFF_MODE=$$* FLOW_CORNER=SS \
		FLOW_THREADS=$(HANDOFF_THREADS) FLOW_IN=$(2)/6_final.odb FLOW_SPEF=$(2)/6_final.spef \
		HANDOFF_SDC=$$@ openroad -no_splash -exit > $$(@D)/logs/$$(@F).log 2>&1 \
		|| { tail -20 $$(@D)/logs/$$(@F).log; exit 1; }
	grep -q '^create_clock' $$@

# Liberty views against the routed netlist and SPEF, one corner a session on each side
$(HANDOFF_DIR)/$(1)/compare/$(1)_%.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_%.spef \
		$(HANDOFF_DIR)/$(1)/$(1)_%.lib scripts/compare_views.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	for side in layout view; do \
		env COMPARE_SIDE=$$$$side COMPARE_DESIGN=$(1) COMPARE_CORNER=$$$$(echo $$* | tr a-z A-Z) \
			COMPARE_VIEW_DIR=$(HANDOFF_DIR)/$(1) COMPARE_REPORT_DIR=$$(@D) \
			COMPARE_BLOCK_LIBS="$(4)" COMPARE_INPUTS="$(5)" COMPARE_OUTPUTS="$(6)" \
			COMPARE_CLOCKS="$(7)" COMPARE_THREADS=$(HANDOFF_THREADS) MACRO_LIB_DIR=$(MACRO_LIB_DIR) \
			sta -no_splash -exit scripts/compare_views.tcl > $$(@D)/$(1)_$$*_$$$$side.log 2>&1 \
			|| { grep 'compare_views:' $$(@D)/$(1)_$$*_$$$$side.log; exit 1; }; \
	done
	grep -v '^Warning' $$(@D)/$(1)_$$*_view.log | grep -A40 '^figure'

HANDOFF_FILES_$(1) := $(1).gds $(1).v $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) \
	$(HANDOFF_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1)_%.sdc)

# File list with checksums and the checkout the views were copied in
$(HANDOFF_DIR)/$(1)/MANIFEST: $$(HANDOFF_FILES_$(1):%=$(HANDOFF_DIR)/$(1)/%) \
		$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/compare/$(1)_%.txt)
	{ echo "$(1) views copied from $(2) with checkout $$$$(git rev-parse --short HEAD)"; \
		cd $(HANDOFF_DIR)/$(1) && sha256sum $$(HANDOFF_FILES_$(1)); } > $$@
endef

$(eval $(call handoff_level,falconet_slice,$(SLICE_DIR),$(SLICE_FLOW_ENV),,$(HANDOFF_SLICE_INPUTS),$(HANDOFF_SLICE_OUTPUTS),clk))
$(eval $(call handoff_level,falconet_tex,$(TOP_DIR),$(TOP_FLOW_ENV),$(SLICE_DIR)/handoff/falconet_slice_%c.lib,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_OUTPUTS),clk ring_clk))

handoff-slice: $(HANDOFF_DIR)/falconet_slice/MANIFEST

# The power-virus IR map goes with the top's views.
handoff-top: $(HANDOFF_DIR)/falconet_tex/MANIFEST $(HANDOFF_DIR)/falconet_tex/falconet_tex_ir.png

$(HANDOFF_DIR)/falconet_tex/falconet_tex_ir.png: runs/falconet_tex_ir.png
	@mkdir -p $(@D)
	cp $< $@

# The comparison must fail on an unreadable view, an unknown port and a port without a
# timed path. It runs on the top's views, so handoff-top comes first.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
HANDOFF_BAD_ENV = COMPARE_DESIGN=falconet_tex COMPARE_CORNER=SS COMPARE_REPORT_DIR=$(HANDOFF_BAD_DIR) \
	COMPARE_BLOCK_LIBS=$(SLICE_DIR)/handoff/falconet_slice_%c.lib COMPARE_CLOCKS=clk \
	COMPARE_THREADS=$(HANDOFF_THREADS) MACRO_LIB_DIR=$(MACRO_LIB_DIR)

define handoff_expect_failure
	@echo "== $(1)"
	@if $(2) > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; then \
		echo "$(1): the comparison passed, but it must fail"; exit 1; \
	else \
		grep -h "compare_views: FAIL" $(HANDOFF_BAD_DIR)/$(1).log | head -n 3; \
	fi
endef

.PHONY: handoff-compare-bad
handoff-compare-bad: handoff-top
	rm -rf $(HANDOFF_BAD_DIR) $(HANDOFF_BAD_DIR)_view
	mkdir -p $(HANDOFF_BAD_DIR) $(HANDOFF_BAD_DIR)_view
	ln -s $(abspath $(HANDOFF_DIR))/falconet_tex/falconet_tex.v $(HANDOFF_BAD_DIR)_view/
	ln -s $(abspath $(HANDOFF_DIR))/falconet_tex/falconet_tex_ss.spef $(HANDOFF_BAD_DIR)_view/
	head -c 20000 $(HANDOFF_DIR)/falconet_tex/falconet_tex_ss.lib > $(HANDOFF_BAD_DIR)_view/falconet_tex_ss.lib
	cp $(HANDOFF_DIR)/falconet_tex/compare/falconet_tex_ss_layout.txt $(HANDOFF_BAD_DIR)/
	$(call handoff_expect_failure,truncated_view,env $(HANDOFF_BAD_ENV) COMPARE_SIDE=view \
		COMPARE_VIEW_DIR=$(HANDOFF_BAD_DIR)_view COMPARE_INPUTS=req_valid COMPARE_OUTPUTS=req_ready \
		sta -no_splash -exit scripts/compare_views.tcl)
	$(call handoff_expect_failure,unknown_port,env $(HANDOFF_BAD_ENV) COMPARE_SIDE=view \
		COMPARE_VIEW_DIR=$(HANDOFF_DIR)/falconet_tex COMPARE_INPUTS=req_vaild COMPARE_OUTPUTS=req_ready \
		sta -no_splash -exit scripts/compare_views.tcl)
	$(call handoff_expect_failure,untimed_port,env $(HANDOFF_BAD_ENV) COMPARE_SIDE=layout \
		COMPARE_VIEW_DIR=$(HANDOFF_DIR)/falconet_tex COMPARE_INPUTS=scan_en COMPARE_OUTPUTS=req_ready \
		sta -no_splash -exit scripts/compare_views.tcl)
