# Landing checks
# The RTL checks of both levels, the slice's placement, the four-state run, the metal
# gap check on drawn inputs and, from the RTL freeze on, line and branch coverage
# (mk/coverage.mk) run side by side.

CI_DIR := build/ci
CI_JOBS := 5
CI_RTL_CHECKS := lock,design,bench,mutants

.PHONY: ci ci-rtl-slice ci-rtl-tex ci-flow ci-early ci-xprop

ci:
	$(MAKE) -j 4 ci-rtl-slice ci-rtl-tex ci-flow coverage ci-xprop check-metal-gaps-drawn

# The four-state run, and its two runs on a copy of the RTL made wrong on purpose
ci-xprop:
	$(MAKE) xprop xprop-bad xprop-bad-scan

# Bench and mutants on the RTL, once for each level's configuration
ci-rtl-slice:
	signoff run signoff/falconet_slice.toml --only $(CI_RTL_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/slice_rtl

ci-rtl-tex:
	signoff run signoff/falconet_tex.toml --only $(CI_RTL_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/tex_rtl

# The slice through placement with its floorplan check, then the early checks
ci-flow:
	$(MAKE) ci-slice-place
	$(MAKE) ci-early

# Constraints and taps: the slice on its placed database, the top on its
# netlist with the placed slice's Liberty view
ci-early: slice-views top-synth
	signoff run signoff/falconet_slice.toml --early $(SLICE_DIR)/3_place.odb --out $(CI_DIR)/slice_early
	signoff run signoff/falconet_tex.toml --early $(TOP_DIR)/1_synth.v -D slice_views=$(SLICE_DIR)/views \
		--out $(CI_DIR)/tex_early
