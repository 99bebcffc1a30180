# ==============================================================================
# Makefile
# Build, model and check targets of Boxfish-DMX
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 6

.DEFAULT_GOAL := help

include flow/flow.mk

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
# Pictures for the documents, made from the placed pictures of each level
# ------------------------------------------------------------------------------
.PHONY: images
images: doc/images/dmx_slice_place.png doc/images/dmx_top_place.png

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
	@echo "make images     document pictures from the placed levels"
	@echo "make ci         the checks run on every landing"
