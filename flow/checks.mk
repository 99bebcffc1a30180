# ==============================================================================
# checks.mk
# Project checks beside the sign-off command
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= python3

SLICE_OUT     ?= build/dmx_slice
TOP_OUT       ?= build/dmx_top
SIGNOFF_OUT   ?= build/signoff
CHECKS_OUT    ?= build/checks
SDC_dmx_top   ?= constraints/dmx_top.sdc

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Final views of both levels. The sign-off runs' own extraction can stand in
# for the flow's (OUT/layout/final.v and OUT/parasitics/CORNER.spef).
FINAL_STAGE    ?= 8_route
TOP_NETLIST    ?= $(TOP_OUT)/$(FINAL_STAGE).v
SLICE_NETLIST  ?= $(SLICE_OUT)/$(FINAL_STAGE).v
TOP_SPEF_SS    ?= $(TOP_OUT)/$(FINAL_STAGE).spef
TOP_SPEF_FF    ?= $(TOP_OUT)/$(FINAL_STAGE).spef
SLICE_SPEF_SS  ?= $(SLICE_OUT)/$(FINAL_STAGE).spef
SLICE_SPEF_FF  ?= $(SLICE_OUT)/$(FINAL_STAGE).spef
TOP_DB         ?= $(TOP_OUT)/$(FINAL_STAGE).odb
SLICE_DB       ?= $(SLICE_OUT)/$(FINAL_STAGE).odb
TOP_REPORT     ?= $(SIGNOFF_OUT)/dmx_top/report.json
SLICE_REPORT   ?= $(SIGNOFF_OUT)/dmx_slice/report.json

# FLAT_PARASITICS=estimate times placed netlists with estimated or no SPEF
# (none) and ideal clocks, and marks every figure as an estimate. Sign-off
# takes the default.
FLAT_PARASITICS ?= extracted

FLAT_INPUTS := $(TOP_NETLIST) $(SLICE_NETLIST) $(SDC_dmx_top) \
               $(filter-out none,$(TOP_SPEF_SS) $(TOP_SPEF_FF) $(SLICE_SPEF_SS) $(SLICE_SPEF_FF))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# $(1) script, $(2) mode, $(3) corner, $(4) output name, $(5) limit settings
define flat_session
env PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_MODE=$(2) \
  FLAT_CORNER=$(3) \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) \
  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SPEF_$(3)) \
  FLAT_SLICE_SPEF=$(SLICE_SPEF_$(3)) \
  FLAT_SDC=$(SDC_dmx_top) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_REPORT=$(CHECKS_OUT)/$(4).rpt \
  CHECK_SETTINGS=$(5) \
  $(STA) -no_init -no_splash -exit $(1) > $(CHECKS_OUT)/$(4).log 2>&1
endef

define floorplan_session
env TARGETS_SLICE_DB=$(SLICE_DB) \
  TARGETS_TOP_DB=$(TOP_DB) \
  CHECK_SETTINGS=$(2) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/floorplan_targets.tcl \
  > $(CHECKS_OUT)/$(1).log 2>&1
endef

# A bad input must fail its check, on the figure that it was written for.
# $(1) output name, $(2) pattern of the FAIL line
define expect_failure
status=$$?; \
cat $(CHECKS_OUT)/$(1).log; \
if [ $$status -ne 0 ] && tail -n 1 $(CHECKS_OUT)/$(1).log | grep -q "^FAIL .*$(2)"; then \
  echo "$(1): failed as it must"; \
else \
  echo "$(1): the bad input was not caught"; exit 1; \
fi
endef

# ------------------------------------------------------------------------------
# Flat timing, both modes at SS and FF, four sessions at a time
# ------------------------------------------------------------------------------
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: check-flat
check-flat: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_OUT)
	@pids=""; \
	$(foreach run,$(FLAT_RUNS),$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),flat_$(run)) & pids="$$pids $$!"; ) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat_$(run).log); \
	exit $$status

# ------------------------------------------------------------------------------
# Clock insertion, skew and partition latency at SS and FF
# ------------------------------------------------------------------------------
CLOCK_RUNS := SS FF

.PHONY: check-clocks
check-clocks: $(FLAT_INPUTS) scripts/clock_targets.tcl scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_OUT)
	@pids=""; \
	$(foreach corner,$(CLOCK_RUNS),$(call flat_session,scripts/clock_targets.tcl,func,$(corner),clocks_$(corner)) & pids="$$pids $$!"; ) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(CLOCK_RUNS),$(CHECKS_OUT)/clocks_$(corner).log); \
	exit $$status

# ------------------------------------------------------------------------------
# Utilization, channels, hold buffers and SLVT
# ------------------------------------------------------------------------------
.PHONY: check-floorplan-targets
check-floorplan-targets: $(SLICE_DB) $(TOP_DB) scripts/floorplan_targets.tcl
	@mkdir -p $(CHECKS_OUT)
	@$(call floorplan_session,floorplan_targets); \
	status=$$?; \
	cat $(CHECKS_OUT)/floorplan_targets.log; \
	exit $$status

# ------------------------------------------------------------------------------
# IR drop of both levels
# ------------------------------------------------------------------------------
.PHONY: check-ir
check-ir: $(SLICE_REPORT) $(TOP_REPORT) scripts/ir_sum.py
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/ir_sum.py $(SLICE_REPORT) $(TOP_REPORT) > $(CHECKS_OUT)/ir_sum.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_OUT)/ir_sum.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Routed top against the frozen RTL
# ------------------------------------------------------------------------------
# The proof pairs registers by name and finds synthesis renames itself.
# Registers that synthesis numbers (copies whose next states read one
# another, so no single one can be matched alone) are listed here as
# NETLIST=RTL pairs. The synthesis of the current RTL makes none (run on the
# top's 6_cts.v: 15,377 pairs, 0 registers in the netlist only), so the list
# is empty; a synthesis that numbers copies makes the proof stop on them
# until they are listed.
RTL_PROOF_NETLIST  ?= $(TOP_NETLIST)
RTL_PROOF_DESIGN   ?= designs/dmx_top.json
RTL_PROOF_SIGNOFF  ?= signoff/dmx_top.toml
RTL_PROOF_TIMEOUT  ?= 3600
RTL_PROOF_COPIES   ?=
RTL_PROOF_EXPECTED ?= scan_out=the top chains drive these bits, which the RTL ties to 0
RTL_PROOF_BAD_FLOP ?= \u_wbus/mc_rwd_valid[0]$$_SDFF_PN0_
RTL_PROOF_INPUTS   := $(RTL_PROOF_DESIGN) $(RTL_PROOF_SIGNOFF) scripts/rtl_proof.py \
                      $(wildcard scripts/rtl_proof/*.tcl scripts/rtl_proof/*.v)

# $(1) netlist, $(2) output name
define rtl_proof_session
timeout $$(( $(RTL_PROOF_TIMEOUT) + 300 )) \
  $(PYTHON) scripts/rtl_proof.py \
  --design $(RTL_PROOF_DESIGN) \
  --signoff $(RTL_PROOF_SIGNOFF) \
  --netlist $(1) \
  --platform $(PLATFORM_DIR) \
  --flow-home $(FLOW_HOME) \
  --work $(CHECKS_OUT)/$(2) \
  --report $(CHECKS_OUT)/$(2).rpt \
  --timeout $(RTL_PROOF_TIMEOUT) \
  $(foreach copy,$(RTL_PROOF_COPIES),--follow '$(copy)') \
  --expect '$(RTL_PROOF_EXPECTED)' \
  > $(CHECKS_OUT)/$(2).log 2>&1
endef

.PHONY: check-rtl-proof
check-rtl-proof: $(RTL_PROOF_NETLIST) $(RTL_PROOF_INPUTS)
	@mkdir -p $(CHECKS_OUT)
	@$(call rtl_proof_session,$(RTL_PROOF_NETLIST),rtl_proof); \
	status=$$?; \
	cat $(CHECKS_OUT)/rtl_proof.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# ------------------------------------------------------------------------------
.PHONY: check-bad-inputs check-bad-flat check-bad-clocks check-bad-floorplan check-bad-ir check-bad-rtl-proof
check-bad-inputs: check-bad-flat check-bad-clocks check-bad-floorplan check-bad-ir check-bad-rtl-proof

check-bad-flat: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/checks_bad_flat.tcl
	@mkdir -p $(CHECKS_OUT)
	@$(call flat_session,scripts/flat_timing.tcl,func,FF,bad_flat,tests/cases/checks_bad_flat.tcl); \
	$(call expect_failure,bad_flat,hold WNS .* against 500)

check-bad-clocks: $(FLAT_INPUTS) scripts/clock_targets.tcl scripts/flat_timing.tcl tests/cases/checks_bad_clocks.tcl
	@mkdir -p $(CHECKS_OUT)
	@$(call flat_session,scripts/clock_targets.tcl,func,SS,bad_clocks,tests/cases/checks_bad_clocks.tcl); \
	$(call expect_failure,bad_clocks,partition latency spread .* against 0.0 ps)

check-bad-floorplan: $(SLICE_DB) $(TOP_DB) scripts/floorplan_targets.tcl tests/cases/checks_bad_floorplan.tcl
	@mkdir -p $(CHECKS_OUT)
	@$(call floorplan_session,bad_floorplan,tests/cases/checks_bad_floorplan.tcl); \
	$(call expect_failure,bad_floorplan,channel .* against 5.0 um)

check-bad-ir: scripts/ir_sum.py tests/cases/checks_bad_ir_slice.txt tests/cases/checks_bad_ir_top.txt
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/ir_sum.py tests/cases/checks_bad_ir_slice.txt tests/cases/checks_bad_ir_top.txt \
	  > $(CHECKS_OUT)/bad_ir.log 2>&1; \
	$(call expect_failure,bad_ir,VDD 3.05% against 3.0%)

# One flop of the routed top with its next state inverted
check-bad-rtl-proof: $(RTL_PROOF_NETLIST) $(RTL_PROOF_INPUTS) tests/cases/checks_bad_rtl_proof.py
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) tests/cases/checks_bad_rtl_proof.py $(RTL_PROOF_NETLIST) $(CHECKS_OUT)/bad_rtl_proof.v \
	  '$(RTL_PROOF_BAD_FLOP)' || exit 1
	@$(call rtl_proof_session,$(CHECKS_OUT)/bad_rtl_proof.v,bad_rtl_proof); \
	$(call expect_failure,bad_rtl_proof,next:u_wbus.mc_rwd_valid\[0\])
