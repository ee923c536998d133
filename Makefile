# falconet-tex build: RTL checks, protocol models, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := all

include mk/model.mk
include mk/sim.mk
include mk/flow_slice.mk
include mk/flow_top.mk
include mk/ci.mk

.PHONY: all
all: slice-place top-place
