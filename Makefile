# ==============================================================================
# Makefile
# Build, model and check targets of Boxfish-DMX
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 6

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/checks.mk
include flow/sim.mk

OWN_CHECKS := check-flat check-clocks check-floorplan-targets check-ir sim-scan sim-reset-x

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------
.PHONY: model
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model THREADS=4

# ------------------------------------------------------------------------------
# Function checks by the sign-off command
# ------------------------------------------------------------------------------
.PHONY: bench mutants early
bench:
	signoff run signoff/dmx_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/dmx_top.toml -j $(THREADS) --only mutants --out build/signoff/mutants_top

early: $(SLICE_OUT)/5_place.odb $(TOP_OUT)/1_synth.v
	signoff run signoff/dmx_slice.toml -j $(THREADS) --early $(SLICE_OUT)/5_place.odb --out build/signoff/early_slice
	signoff run signoff/dmx_top.toml -j $(THREADS) --early $(TOP_OUT)/1_synth.v --out build/signoff/early_top

# ------------------------------------------------------------------------------
# Levels through placement
# ------------------------------------------------------------------------------
.PHONY: place
place: slice-place slice-abstract top-place slice-image top-image

# ------------------------------------------------------------------------------
# Both levels to GDS, hand-off views and sign-off (outside CI)
# ------------------------------------------------------------------------------
.PHONY: layout views signoff
layout: slice-gds slice-abstract top-gds

HANDOFF := build/handoff

views: layout
	@mkdir -p $(HANDOFF)
	cp $(SLICE_OUT)/8_route.gds     $(HANDOFF)/dmx_slice.gds
	cp $(SLICE_OUT)/dmx_slice.lef   $(HANDOFF)/dmx_slice.lef
	cp $(SLICE_OUT)/dmx_slice_SS.lib $(SLICE_OUT)/dmx_slice_TT.lib $(SLICE_OUT)/dmx_slice_FF.lib $(HANDOFF)/
	cp $(SLICE_OUT)/dmx_slice_latency_SS.txt $(SLICE_OUT)/dmx_slice_latency_TT.txt $(SLICE_OUT)/dmx_slice_latency_FF.txt $(HANDOFF)/
	cp $(SLICE_OUT)/8_route.v       $(HANDOFF)/dmx_slice.v
	cp $(SLICE_OUT)/8_route.spef    $(HANDOFF)/dmx_slice.spef
	cp $(TOP_OUT)/8_route.gds       $(HANDOFF)/dmx_top.gds
	cp $(TOP_OUT)/8_route.v         $(HANDOFF)/dmx_top.v
	cp $(TOP_OUT)/8_route.spef      $(HANDOFF)/dmx_top.spef
	cp constraints/dmx_slice.sdc constraints/dmx_top.sdc $(HANDOFF)/

# Each sign-off run and check goes on after a failure, and the target fails
# at the end if any of them failed.
signoff: views
	status=0; \
	signoff run signoff/dmx_slice.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/dmx_top.toml -j $(THREADS) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures for the documents, made from the placed pictures of each level
# ------------------------------------------------------------------------------
.PHONY: images
images: doc/images/dmx_slice_place.png doc/images/dmx_top_place.png doc/images/dmx_slice_route.png doc/images/dmx_top_route.png

doc/images/%_route.png: build/%/8_route.png
	@mkdir -p doc/images
	convert $< -resize 900x900 -colors 64 $@

doc/images/%_place.png: build/%/5_place.png
	@mkdir -p doc/images
	convert $< -resize 900x900 -colors 64 $@

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	bash .ci/run

.PHONY: help
help:
	@echo "make model      protocol models (rumur)"
	@echo "make bench      lock, design and testbench checks of dmx_top"
	@echo "make mutants    mutant check of the testbench"
	@echo "make place      both levels through placement, with pictures"
	@echo "make early      early sign-off of both levels"
	@echo "make images     document pictures from the placed and routed levels"
	@echo "make layout     both levels to GDS"
	@echo "make views      hand-off views in build/handoff"
	@echo "make signoff    both levels to GDS, sign-off runs and own checks"
	@echo "make ci         the checks run on every landing"
