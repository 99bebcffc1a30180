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

OWN_CHECKS := check-flat check-clocks check-floorplan-targets check-ir check-rtl-proof sim-scan sim-reset-x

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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# views-only builds the views from the databases that the variables name,
# without remaking them. The netlists, SPEF and databases default to the
# flow's (flow/checks.mk) and may name a sign-off run's instead. VIEWS_RUN
# names the runs in the headers of the generated tables.
HANDOFF        ?= build/handoff
VIEWS_WORK     ?= $(dir $(HANDOFF))views
VIEWS_RUN      ?= not named
TOP_GDS        ?= $(TOP_OUT)/8_route.gds
SLICE_GDS      ?= $(SLICE_OUT)/8_route.gds
TOP_SPEF_TT    ?= $(TOP_OUT)/$(FINAL_STAGE).spef
SLICE_SPEF_TT  ?= $(SLICE_OUT)/$(FINAL_STAGE).spef
GDS_PYTHON     ?= $(or $(PYTHON_EXE),python3)
VIEWS_CORNERS  := SS TT FF

VIEWS_INPUTS := $(TOP_GDS) $(SLICE_GDS) $(TOP_DB) $(SLICE_DB) $(TOP_NETLIST) $(SLICE_NETLIST) \
                $(SLICE_OUT)/dmx_slice.lef $(SLICE_OUT)/dmx_slice_SS.lib $(SLICE_OUT)/dmx_slice_FF.lib \
                $(SLICE_OUT)/4_scan_chains.txt $(TOP_CHAINS) \
                $(foreach corner,$(VIEWS_CORNERS),$(TOP_SPEF_$(corner)) $(SLICE_SPEF_$(corner)))

.PHONY: views-only views-copy views-abstract views-sdc views-tables
views: layout
	$(MAKE) --no-print-directory views-only

# One session at a time: a session of the routed top takes several GB.
.NOTPARALLEL: views-only
views-only: views-copy views-tables views-abstract views-sdc
	@ls -l $(HANDOFF)

# Layout, partition views, netlists, parasitics and scan chains
views-copy:
	@for file in $(VIEWS_INPUTS); do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF) $(VIEWS_WORK)
	$(GDS_PYTHON) scripts/views_gds.py $(TOP_GDS) dmx_top dmx_slice > $(VIEWS_WORK)/gds.log 2>&1 || { cat $(VIEWS_WORK)/gds.log; exit 1; }
	cp $(SLICE_GDS) $(HANDOFF)/dmx_slice.gds
	cp $(TOP_GDS) $(HANDOFF)/dmx_top.gds
	cp $(SLICE_OUT)/dmx_slice.lef $(SLICE_OUT)/dmx_slice_SS.lib $(SLICE_OUT)/dmx_slice_FF.lib $(HANDOFF)/
	cp $(SLICE_NETLIST) $(HANDOFF)/dmx_slice.v
	cp $(TOP_NETLIST) $(HANDOFF)/dmx_top.v
	cp $(SLICE_OUT)/4_scan_chains.txt $(HANDOFF)/dmx_slice_scan_chains.txt
	cp $(TOP_CHAINS) $(HANDOFF)/dmx_top_scan_chains.txt
	$(foreach corner,$(VIEWS_CORNERS),cp $(SLICE_SPEF_$(corner)) $(HANDOFF)/dmx_slice_$(corner).spef;)
	$(foreach corner,$(VIEWS_CORNERS),cp $(TOP_SPEF_$(corner)) $(HANDOFF)/dmx_top_$(corner).spef;)

# Each session reads a results folder of links to the routed database and
# the parasitics of its corner, so that nothing is written beside the layout.
# $(1) level, $(2) database, $(3) SPEF variable stem, $(4) corner
define views_results
	@mkdir -p $(VIEWS_WORK)/$(1)_$(4)
	ln -sfn $(abspath $(2)) $(VIEWS_WORK)/$(1)_$(4)/8_route.odb
	ln -sfn $(abspath $($(3)_$(4))) $(VIEWS_WORK)/$(1)_$(4)/8_route.spef
endef

# The top's LEF and its Liberty at SS and FF, one corner a session, from the
# constraints without a driving cell
views-abstract:
	$(call views_results,dmx_top,$(TOP_DB),TOP_SPEF,SS)
	$(call views_results,dmx_top,$(TOP_DB),TOP_SPEF,FF)
	$(call openroad_stage,dmx_top,$(VIEWS_WORK)/dmx_top_SS,$(VIEWS_WORK),abstract_lef.tcl,8_route.odb,top_lef,$(TOP_ENV))
	$(call openroad_stage,dmx_top,$(VIEWS_WORK)/dmx_top_SS,$(VIEWS_WORK),abstract_lib.tcl,8_route.odb,top_lib_SS,$(TOP_ENV) TIMING_CORNER=SS PORT_DRIVER=none)
	$(call openroad_stage,dmx_top,$(VIEWS_WORK)/dmx_top_FF,$(VIEWS_WORK),abstract_lib.tcl,8_route.odb,top_lib_FF,$(TOP_ENV) TIMING_CORNER=FF PORT_DRIVER=none)
	cp $(VIEWS_WORK)/dmx_top_SS/dmx_top.lef $(VIEWS_WORK)/dmx_top_SS/dmx_top_SS.lib $(VIEWS_WORK)/dmx_top_FF/dmx_top_FF.lib $(HANDOFF)/

# Constraints of both modes, resolved at SS on the routed levels. openroad_stage
# looks for its script under flow/scripts.
VIEWS_SDC_SCRIPT := ../../scripts/views_sdc.tcl
views_sdc_env     = SDC_FILE=/dev/null VIEWS_SDC=$(SDC_$(1)) SIGNOFF_MODE=$(2)

views-sdc:
	$(call views_results,dmx_slice,$(SLICE_DB),SLICE_SPEF,SS)
	$(call views_results,dmx_top,$(TOP_DB),TOP_SPEF,SS)
	$(call openroad_stage,dmx_slice,$(VIEWS_WORK)/dmx_slice_SS,$(VIEWS_WORK),$(VIEWS_SDC_SCRIPT),8_route.odb,slice_sdc_func,$(call views_sdc_env,dmx_slice,func))
	$(call openroad_stage,dmx_slice,$(VIEWS_WORK)/dmx_slice_SS,$(VIEWS_WORK),$(VIEWS_SDC_SCRIPT),8_route.odb,slice_sdc_shift,$(call views_sdc_env,dmx_slice,shift))
	$(call openroad_stage,dmx_top,$(VIEWS_WORK)/dmx_top_SS,$(VIEWS_WORK),$(VIEWS_SDC_SCRIPT),8_route.odb,top_sdc_func,$(TOP_ENV) $(call views_sdc_env,dmx_top,func))
	$(call openroad_stage,dmx_top,$(VIEWS_WORK)/dmx_top_SS,$(VIEWS_WORK),$(VIEWS_SDC_SCRIPT),8_route.odb,top_sdc_shift,$(TOP_ENV) $(call views_sdc_env,dmx_top,shift))
	cp $(foreach level,dmx_slice dmx_top,$(foreach mode,func shift,$(VIEWS_WORK)/$(level)_SS/$(level)_$(mode).sdc)) $(HANDOFF)/

# Budgets, latency table and flat timing of both levels. The clock
# targets may fail, and their figures are tabled all the same; a session
# that stops before its figures writes no report and fails here.
# $(1) corner
define views_flat
	$(call flat_session,scripts/clock_targets.tcl,func,$(1),clocks_$(1)) \
	  || [ -s $(CHECKS_OUT)/clocks_$(1).rpt ] || { cat $(CHECKS_OUT)/clocks_$(1).log; exit 1; }
	$(call flat_session,scripts/handoff_flat.tcl,func,$(1),flat_func_$(1)) \
	  || { cat $(CHECKS_OUT)/flat_func_$(1).log; exit 1; }
	$(call flat_session,scripts/handoff_flat.tcl,shift,$(1),flat_shift_$(1)) \
	  || { cat $(CHECKS_OUT)/flat_shift_$(1).log; exit 1; }
endef

views-tables: CHECKS_OUT = $(VIEWS_WORK)/flat
views-tables:
	@mkdir -p $(CHECKS_OUT) $(HANDOFF)
	@rm -f $(CHECKS_OUT)/clocks_*.rpt $(CHECKS_OUT)/flat_*.rpt
	$(call views_flat,SS)
	$(call views_flat,FF)
	$(PYTHON) scripts/handoff_tables.py --run "$(VIEWS_RUN)" --work $(CHECKS_OUT) \
	  --slice-sdc $(SDC_dmx_slice) \
	  --budgets $(HANDOFF)/dmx_slice_budgets.txt --latency $(HANDOFF)/dmx_clock_latency.txt \
	  --timing $(HANDOFF)/dmx_flat_timing.txt

# Each sign-off run and check goes on after a failure, and the target fails
# at the end if any of them failed. The partition's sign-off run starts as
# soon as its layout and views are built, beside the top's flow (two jobs),
# and the top's synthesis runs beside the partition's flow; the top's run
# follows its views. Each run writes its exit status, which the last step
# reads.
SLICE_SIGNOFF_THREADS ?= 4
TOP_SIGNOFF_THREADS   ?= 12
SIGNOFF_STATUS        := build/signoff/status

.PHONY: signoff-slice signoff-top
signoff-slice: slice-gds slice-abstract
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/dmx_slice.toml -j $(SLICE_SIGNOFF_THREADS) --record; \
	echo $$? > $(SIGNOFF_STATUS)/dmx_slice

signoff-top: views
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/dmx_top.toml -j $(TOP_SIGNOFF_THREADS) --record; \
	echo $$? > $(SIGNOFF_STATUS)/dmx_top

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-slice signoff-top $(TOP_OUT)/1_2_yosys.v || status=1; \
	for level in dmx_slice dmx_top; do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 ] || { echo "signoff: $$level did not pass"; status=1; }; \
	done; \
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
