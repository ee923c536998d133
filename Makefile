# falconet-tex build: RTL checks, protocol models, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := all

include mk/model.mk
include mk/sim.mk
include mk/coverage.mk
include mk/dft.mk
include mk/flow_backend.mk
include mk/flow_slice.mk
include mk/flow_top.mk
include mk/handoff.mk
include mk/ci.mk
include mk/layout_checks.mk
include mk/ir.mk
include mk/signoff.mk

.PHONY: all
# Both levels to GDS, with the slice's hand-off views
all: slice-final slice-handoff top-final top-handoff
