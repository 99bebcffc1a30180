# ==============================================================================
# sim.mk
# Scan shift and four-state reset simulations
# ==============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
IVERILOG  ?= iverilog
VVP       ?= vvp
SLICE_OUT ?= build/dmx_slice
TOP_OUT   ?= build/dmx_top
NETLIST ?= 8_route.v
SIM_OUT   ?= build/sim

# A run that hangs fails after this many seconds
SIM_TIMEOUT ?= 900

SIM_NETLISTS := $(SLICE_OUT)/$(NETLIST) $(TOP_OUT)/$(NETLIST)
# The top's chains are reordered by clock leaf after its tree is built
TOP_CHAINS   ?= $(TOP_OUT)/6_scan_chains.txt
SIM_CHAINS   := $(TOP_CHAINS) $(SLICE_OUT)/4_scan_chains.txt
SIM_MACROS   := rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_128x64.v
SIM_SEQ      := tb/scan/asap7_seq_models.v
SIM_CELLS    := $(SIM_OUT)/cells/asap7_cells.v
SIM_RTL      := rtl/dmx_pkg.sv $(filter-out rtl/dmx_pkg.sv,$(wildcard rtl/*.sv)) \
                $(wildcard rtl/slice/*.sv rtl/top/*.sv)

# ------------------------------------------------------------------------------
# Inputs that must exist
# ------------------------------------------------------------------------------
# $(1) check name, $(2) files
define sim_require
	@for file in $(2); do \
	  if [ ! -s $$file ]; then \
	    echo "$(1) FAIL: $$file not found, nothing was simulated"; \
	    exit 1; \
	  fi; \
	done
endef

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit models only RVT. Its combinational and physical-only cells are
# renamed for LVT and SLVT, and its flops and clock gates are replaced by the
# project's own models (the kit's race behind a zero-delay clock tree).
SIM_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(SIM_CELLS):
	$(call sim_require,SIM,$(SIM_KIT_CELLS))
	@mkdir -p $(dir $@)
	@for threshold in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(SIM_KIT_CELLS); \
	done > $@.tmp
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# $(1) run name, $(2) chain list edits or nothing. The chain table is
# written, the whole design compiled with it and every chain shifted.
define sim_scan_run
	@rm -rf $(SIM_OUT)/scan/$(1)
	@mkdir -p $(SIM_OUT)/scan/$(1)
	@tclsh tb/scan/scan_chains.tcl $(SIM_CHAINS) $(SIM_OUT)/scan/$(1)/scan_chains.svh $(2) \
	  > $(SIM_OUT)/scan/$(1)/chains.log 2>&1 \
	  && $(IVERILOG) -g2012 -o $(SIM_OUT)/scan/$(1)/scan.vvp -s dmx_scan_tb \
	       -I $(SIM_OUT)/scan/$(1) rtl/dmx_pkg.sv tb/scan/dmx_scan_tb.sv $(SIM_SEQ) \
	       $(SIM_CELLS) $(SIM_MACROS) $(SIM_NETLISTS) \
	       > $(SIM_OUT)/scan/$(1)/compile.log 2>&1 \
	  && timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_OUT)/scan/$(1)/scan.vvp \
	       > $(SIM_OUT)/scan/$(1)/run.log 2>&1; \
	echo $$? > $(SIM_OUT)/scan/$(1)/status
endef

.PHONY: sim-scan
sim-scan: $(SIM_CELLS)
	$(call sim_require,SIM-SCAN,$(SIM_NETLISTS) $(SIM_CHAINS))
	$(call sim_scan_run,good,)
	@log=$(SIM_OUT)/scan/good/run.log; \
	if [ "$$(cat $(SIM_OUT)/scan/good/status)" = 0 ] && grep -q "^SCAN PASS" $$log \
	   && ! grep -q FAIL $$log; then \
	  echo "SIM-SCAN PASS: $$(grep '^SCAN PASS' $$log | cut -d' ' -f3-)"; \
	else \
	  cat $(SIM_OUT)/scan/good/chains.log; \
	  grep -h "error\|FAIL" $(SIM_OUT)/scan/good/compile.log $$log 2>/dev/null | head -n 40; \
	  echo "SIM-SCAN FAIL: see $(SIM_OUT)/scan/good"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
# The RTL runs first, so that a fault of the testbench shows without the
# netlists. Each build runs with reset low for four cycles, with idle data at
# X instead of 0, and with the shortest reset (one cycle low).

# $(1) build name, $(2) netlist or RTL files
define sim_reset_build
	@rm -rf $(SIM_OUT)/reset_x/$(1)
	@mkdir -p $(SIM_OUT)/reset_x/$(1)
	@$(IVERILOG) -g2012 -o $(SIM_OUT)/reset_x/$(1)/reset_x.vvp -s dmx_reset_x_tb \
	  $(2) tb/reset_x/dmx_reset_x_tb.sv > $(SIM_OUT)/reset_x/$(1)/compile.log 2>&1 \
	  || { tail -n 20 $(SIM_OUT)/reset_x/$(1)/compile.log; \
	       echo "SIM-RESET-X FAIL: $(1) does not compile"; exit 1; }
endef

# $(1) build name, $(2) run name, $(3) plusargs
define sim_reset_run
	@log=$(SIM_OUT)/reset_x/$(1)/$(2).log; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_OUT)/reset_x/$(1)/reset_x.vvp $(3) > $$log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] && grep -q "^RESET-X PASS" $$log && ! grep -q FAIL $$log; then \
	  echo "$(1) $(2): $$(grep '^RESET-X PASS' $$log | cut -d' ' -f3-)"; \
	else \
	  grep -h "FAIL" $$log | head -n 20; \
	  echo "$(1) $(2): failed, see $$log"; \
	  echo fail >> $(SIM_OUT)/reset_x/failures; \
	fi
endef

.PHONY: sim-reset-x
sim-reset-x: $(SIM_CELLS)
	@mkdir -p $(SIM_OUT)/reset_x
	@rm -f $(SIM_OUT)/reset_x/failures
	$(call sim_reset_build,rtl,$(SIM_RTL) $(SIM_MACROS) $(SIM_SEQ))
	$(call sim_reset_run,rtl,default,+reset_cycles=4)
	$(call sim_reset_run,rtl,data_x,+idle_data_x)
	$(call sim_reset_run,rtl,short_reset,+reset_cycles=1)
	$(call sim_require,SIM-RESET-X,$(SIM_NETLISTS))
	$(call sim_reset_build,netlist,rtl/dmx_pkg.sv $(SIM_SEQ) $(SIM_CELLS) $(SIM_MACROS) $(SIM_NETLISTS))
	$(call sim_reset_run,netlist,default,+reset_cycles=4)
	$(call sim_reset_run,netlist,data_x,+idle_data_x)
	$(call sim_reset_run,netlist,short_reset,+reset_cycles=1)
	@if [ -e $(SIM_OUT)/reset_x/failures ]; then \
	  echo "SIM-RESET-X FAIL: $$(wc -l < $(SIM_OUT)/reset_x/failures) runs failed, logs in $(SIM_OUT)/reset_x"; \
	  exit 1; \
	fi
	@echo "SIM-RESET-X PASS: RTL and netlist, three runs each"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each must fail for its own reason. A run that fails for any other reason
# (a missing file, a compile error) fails this target.
SIM_BAD_SCAN := polarity moved short long

SIM_BAD_EXPECT_polarity := flop states differ from the chain list
SIM_BAD_EXPECT_moved    := flop states differ from the chain list
SIM_BAD_EXPECT_short    := ^FAIL: scan_out
SIM_BAD_EXPECT_long     := above the limit of 1000

.PHONY: sim-bad-inputs $(addprefix sim-bad-scan-,$(SIM_BAD_SCAN)) sim-bad-reset-x
sim-bad-inputs: $(addprefix sim-bad-scan-,$(SIM_BAD_SCAN)) sim-bad-reset-x
	@echo "SIM-BAD-INPUTS PASS: $(words $^) bad inputs failed as expected"

$(addprefix sim-bad-scan-,$(SIM_BAD_SCAN)): sim-bad-scan-%: $(SIM_CELLS)
	$(call sim_require,SIM-BAD-INPUTS,$(SIM_NETLISTS) $(SIM_CHAINS) tests/cases/sim_bad_scan_$*.txt)
	$(call sim_scan_run,bad_$*,tests/cases/sim_bad_scan_$*.txt)
	@logs="$(SIM_OUT)/scan/bad_$*/chains.log $(SIM_OUT)/scan/bad_$*/run.log"; \
	if grep -qh "$(SIM_BAD_EXPECT_$*)" $$logs 2>/dev/null; then \
	  echo "sim_bad_scan_$*: failed as expected ($(SIM_BAD_EXPECT_$*))"; \
	else \
	  echo "SIM-BAD-INPUTS FAIL: sim_bad_scan_$* did not fail with '$(SIM_BAD_EXPECT_$*)', see $(SIM_OUT)/scan/bad_$*"; \
	  exit 1; \
	fi

# The partition netlist is copied with one control flop left without reset
SIM_BAD_SLICE := $(SIM_OUT)/reset_x/bad_netlist/dmx_slice.v

sim-bad-reset-x: $(SIM_CELLS)
	$(call sim_require,SIM-BAD-INPUTS,$(SIM_NETLISTS) tests/cases/sim_bad_reset_x.txt)
	@mkdir -p $(dir $(SIM_BAD_SLICE))
	@tclsh tb/reset_x/unreset_flop.tcl tests/cases/sim_bad_reset_x.txt dmx_slice \
	  $(SLICE_OUT)/$(NETLIST) $(SIM_BAD_SLICE) \
	  || { echo "SIM-BAD-INPUTS FAIL: sim_bad_reset_x could not be applied"; exit 1; }
	$(call sim_reset_build,bad,rtl/dmx_pkg.sv $(SIM_SEQ) $(SIM_CELLS) $(SIM_MACROS) $(SIM_BAD_SLICE) $(TOP_OUT)/$(NETLIST))
	@log=$(SIM_OUT)/reset_x/bad/default.log; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_OUT)/reset_x/bad/reset_x.vvp > $$log 2>&1; \
	if grep -q "^RESET-X FAIL" $$log && grep -q " is x$$" $$log; then \
	  echo "sim_bad_reset_x: failed as expected ($$(grep -m1 ' is x$$' $$log | cut -d: -f3- | sed 's/^ //'))"; \
	else \
	  echo "SIM-BAD-INPUTS FAIL: sim_bad_reset_x left no control output unknown, see $$log"; \
	  exit 1; \
	fi
