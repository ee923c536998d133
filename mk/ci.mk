# Landing checks

CI_DIR := build/ci
CI_JOBS := 8
CI_RTL_CHECKS := lock,design,bench,mutants

.PHONY: ci ci-rtl ci-early

ci: ci-rtl ci-slice-place ci-early

# Bench and mutants on the RTL, once for each level's configuration
ci-rtl:
	signoff run signoff/falconet_slice.toml --only $(CI_RTL_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/slice_rtl
	signoff run signoff/falconet_tex.toml --only $(CI_RTL_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/tex_rtl

# Constraints and taps: the slice on its globally placed database, the top on its netlist
ci-early: ci-slice-place top-synth
	signoff run signoff/falconet_slice.toml --early $(SLICE_DIR)/3_place_global.odb --out $(CI_DIR)/slice_early
	signoff run signoff/falconet_tex.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/tex_early
