# ==============================================================================
# config.mk
# ORFS synthesis settings for dmx_top
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR   ?= $(PROJECT_DIR)/build/dmx_slice

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM               = asap7
export DESIGN_NAME            = dmx_top
export DESIGN_NICKNAME        = dmx_top

export VERILOG_FILES         ?= $(PROJECT_DIR)/rtl/dmx_pkg.sv \
                                $(PROJECT_DIR)/rtl/dmx_clock_gate.sv \
                                $(PROJECT_DIR)/rtl/dmx_sram_2p.sv \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)) \
                                $(PROJECT_DIR)/rtl/dmx_slice.sv \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                                $(PROJECT_DIR)/rtl/dmx_top.sv
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/dmx_top.sdc

# The partition is hardened on its own and enters as its abstract
export SYNTH_BLACKBOXES       = dmx_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/dmx_top/canonicalize.tcl
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(SLICE_DIR)/dmx_slice.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS         = $(SLICE_DIR)/8_route.gds

# slang elaborates the partition before it drops its body, so the partition's
# register files must be known as black boxes too
export ADDITIONAL_LIBS       += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY        = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# Map at the slow corner. The platform's default corner is the fast one.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# logic at this period.
export ADDER_MAP_FILE        :=
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
