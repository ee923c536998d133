# Sign-off of both levels from the routed layouts, then the project's own checks
#
# The slice is signed off first, since the top's levels check reads the slice's run
# on the same GDS and RTL. Each run writes its figures to runs/signoff.csv.

SIGNOFF_JOBS := 8

.PHONY: signoff slice-signoff top-signoff

signoff: slice-signoff top-signoff
	$(MAKE) own-checks

slice-signoff: slice-final slice-handoff
	signoff run signoff/falconet_slice.toml -j $(SIGNOFF_JOBS) --record

top-signoff: slice-signoff top-final
	signoff run signoff/falconet_tex.toml -j $(SIGNOFF_JOBS) --record

# The project's own checks, each of which stops make when it fails or can't run.
# The first failure stops the rest, so that no check is reported as passed unseen.
.PHONY: own-checks
own-checks: scan-sim xprop coverage layout-checks ir-hierarchy
