# ==============================================================================
# flow.mk
# Physical flow of dmx_slice and dmx_top through placement
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
THREADS      ?= 6

SLICE_OUT    := build/dmx_slice
SLICE_WORK   := build/slice
TOP_OUT      := build/dmx_top
TOP_WORK     := build/top
FLOW_SCRIPTS := flow/scripts

# The platform sets DONT_USE_CELLS with '=', so the list is given on the
# command line. DFFHQx4 has no scan twin, and leaving it out maps every flop
# to DFFHQN, which the scan stage swaps for SDFH. ABC left free mapped a
# third of the partition and two fifths of the top to SLVT, so synthesis
# maps to LVT and RVT and the setup repair places SLVT where it is needed.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Synthesis through ORFS
# ------------------------------------------------------------------------------
# ORFS does not see the settings in its dependencies, so this file decides
# when to synthesize and calls the steps unconditionally.
define orfs_synth
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(abspath $(3)) \
	  RESULTS_DIR=$(abspath $(2)) \
	  LOG_DIR=$(abspath $(3))/logs \
	  REPORTS_DIR=$(abspath $(3))/reports \
	  OBJECTS_DIR=$(abspath $(3))/objects \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(4)
endef

.PHONY: slice-synth top-synth
slice-synth: $(SLICE_OUT)/1_synth.odb
top-synth: $(TOP_OUT)/1_synth.odb

$(SLICE_OUT)/1_synth.odb: flow/dmx_slice/config.mk rtl/dmx_pkg.sv rtl/dmx_clock_gate.sv rtl/dmx_sram_2p.sv rtl/dmx_slice.sv $(wildcard rtl/slice/*.sv)
	@mkdir -p $(SLICE_OUT) $(SLICE_WORK)
	$(call orfs_synth,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),do-yosys-canonicalize do-yosys do-1_synth)
	cp $(SLICE_OUT)/1_2_yosys.v $(SLICE_OUT)/1_synth.v

# The top's netlist needs only the partition's ports, so it is synthesized
# while the partition is placed. Its database needs the partition's LEF.
$(TOP_OUT)/1_2_yosys.v: flow/dmx_top/config.mk flow/dmx_top/canonicalize.tcl $(wildcard rtl/*.sv rtl/slice/*.sv rtl/top/*.sv)
	@mkdir -p $(TOP_OUT) $(TOP_WORK)
	$(call orfs_synth,dmx_top,$(TOP_OUT),$(TOP_WORK),do-yosys-canonicalize do-yosys)

$(TOP_OUT)/1_synth.odb: $(TOP_OUT)/1_2_yosys.v $(SLICE_OUT)/dmx_slice.lef
	$(call orfs_synth,dmx_top,$(TOP_OUT),$(TOP_WORK),do-1_synth SLICE_DIR=$(abspath $(SLICE_OUT)))
	cp $(TOP_OUT)/1_2_yosys.v $(TOP_OUT)/1_synth.v

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------
# $(1) level, $(2) results, $(3) work folder, $(4) script, $(5) input,
# $(6) log name, $(7) extra environment
define openroad_stage
	@mkdir -p $(3)/logs $(3)/reports
	start=$$(date +%s); \
	env FLOW_SCRIPTS=$(abspath $(FLOW_SCRIPTS)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  DESIGN_NAME=$(1) \
	  RESULTS_DIR=$(abspath $(2)) \
	  REPORTS_DIR=$(abspath $(3))/reports \
	  STAGE_INPUT=$(5) \
	  SDC_FILE=$(abspath $(SDC_$(1))) \
	  MACRO_NAMES="$(MACROS_$(1))" \
	  TIMING_CORNER=SS \
	  THREADS=$(or $(STAGE_THREADS),$(THREADS)) \
	  SIGNOFF_MODE=func \
	  $(7) \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(STAGE_THREADS),$(THREADS)) -exit $(abspath $(FLOW_SCRIPTS))/$(4) \
	  > $(3)/logs/$(6).log 2>&1 || { tail -n 40 $(3)/logs/$(6).log; exit 1; }; \
	echo "$(6) $$(( $$(date +%s) - start )) s" >> $(3)/logs/runtimes.txt
	@grep -h "^\[ERROR\|^Error" $(3)/logs/$(6).log || true
endef

SDC_dmx_slice    ?= constraints/dmx_slice.sdc
SDC_dmx_top      ?= constraints/dmx_top.sdc
MACROS_dmx_slice := fakeregfile_64x64 fakeregfile_32x46
MACROS_dmx_top   := fakeregfile_128x64

.PHONY: slice-floorplan slice-pdn slice-scan slice-place
slice-floorplan: $(SLICE_OUT)/2_floorplan.odb
slice-pdn: $(SLICE_OUT)/3_pdn.odb
slice-scan: $(SLICE_OUT)/4_scan.odb
slice-place: $(SLICE_OUT)/5_place.odb

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_OUT)/1_synth.odb $(FLOW_SCRIPTS)/floorplan_slice.tcl $(FLOW_SCRIPTS)/floorplan_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),floorplan_slice.tcl,1_synth.odb,2_floorplan)

$(SLICE_OUT)/3_pdn.odb: $(SLICE_OUT)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn_slice.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),pdn_slice.tcl,2_floorplan.odb,3_pdn)

$(SLICE_OUT)/4_scan.odb: $(SLICE_OUT)/3_pdn.odb $(FLOW_SCRIPTS)/scan.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),scan.tcl,3_pdn.odb,4_scan)

# The port budgets are 40 ps shorter at placement (PORT_SETUP_MARGIN, see
# the partition's constraints): the built tree clocks the port registers up
# to 50 ps from the mean arrival that the external delays count from.
SLICE_PORT_SETUP_MARGIN ?= 40

# The write stage's logic on wbus_taken is pulled halfway from the port
# toward the head registers that it selects before the repair (three levels
# and the registers they load, place_util.tcl): placed beside the stage's
# control registers 35 um from the port, its select gates missed setup by
# 35 ps at sign-off in slice_route_10.
SLICE_PULL_ENV ?= PULL_PORTS=wbus_taken PULL_DEPTH=3 PULL_SHARE=0.5

$(SLICE_OUT)/5_place.odb: $(SLICE_OUT)/4_scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/place_util.tcl $(FLOW_SCRIPTS)/report_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),place.tcl,4_scan.odb,5_place,PLACE_DENSITY=0.62 REPAIR_TNS=100 SETUP_MARGIN=40 PORT_SETUP_MARGIN=$(SLICE_PORT_SETUP_MARGIN) $(SLICE_PULL_ENV))

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS of the partition
# ------------------------------------------------------------------------------
# Setup repair runs with SS alone and hold repair with SS and FF, each stage
# in a session of its own.
.PHONY: slice-cts slice-grt slice-hold slice-route slice-gds
slice-cts: $(SLICE_OUT)/6_cts.odb
slice-grt: $(SLICE_OUT)/7_grt.odb
slice-hold: $(SLICE_OUT)/7_hold.odb
slice-route: $(SLICE_OUT)/8_route.odb
slice-gds: $(SLICE_OUT)/8_route.gds

# With the tree built, a repair pass costs two to three seconds, so setup is
# repaired with margin at placement, and the repair after the tree and after
# global routing works on the worst path alone for a bounded number of passes.
SLICE_ROUTE_ENV := TOP_LAYER=M6 REPAIR_TNS=0 REPAIR_PASSES=300

# The register tree's root delay buffers are trimmed to a mean flop latency
# of 322 ps at the tree stage (cts.tcl), the 321.6 ps of slice_route_10,
# whose views are within 3 ps of those that the top was balanced for, and
# the clock gates are then balanced to 15 ps of that mean.
SLICE_CTS_ENV ?= CTS_LATENCY_TARGET=322 CTS_GATE_TOLERANCE=15

$(SLICE_OUT)/6_cts_tree.odb: $(SLICE_OUT)/5_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),cts.tcl,5_place.odb,6_cts_tree,$(SLICE_ROUTE_ENV) $(SLICE_CTS_ENV))

# The snoop input registers are clocked ahead of the mean, because the
# snoop line crosses the conflict table twice in its cycle. A lead of 40 ps
# came out at 44.8 ps in sign-off (slice_signoff_3), over the port-register
# limit of 44.45 ps, so the lead is 30 ps, made with a delay cell at the
# gate's clock pin where no net of the tree gives it.
SNOOP_CLOCK_LEAD ?= 30

$(SLICE_OUT)/6_cts_snoop.odb: $(SLICE_OUT)/6_cts_tree.odb $(FLOW_SCRIPTS)/slice_snoop_clock.tcl $(FLOW_SCRIPTS)/clock_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),slice_snoop_clock.tcl,6_cts_tree.odb,6_cts_snoop,$(SLICE_ROUTE_ENV) SNOOP_CLOCK_LEAD=$(SNOOP_CLOCK_LEAD))

$(SLICE_OUT)/6_cts.odb: $(SLICE_OUT)/6_cts_snoop.odb $(FLOW_SCRIPTS)/cts_repair.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),cts_repair.tcl,6_cts_snoop.odb,6_cts,$(SLICE_ROUTE_ENV))

# On global routes, setup is repaired on every failing endpoint and with a
# 20 ps margin for the routed wires of the conflict table.
$(SLICE_OUT)/7_grt.odb: $(SLICE_OUT)/6_cts.odb $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),grt.tcl,6_cts.odb,7_grt,$(SLICE_ROUTE_ENV) REPAIR_TNS=100 GRT_SETUP_MARGIN=20)

# The wire estimates read the partition's input nets up to 31 ps slower than
# extraction (slice_route_2), so hold is repaired with the inputs 15 ps early.
$(SLICE_OUT)/7_hold.odb: $(SLICE_OUT)/7_grt.odb $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/hold_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),hold.tcl,7_grt.odb,7_hold,$(SLICE_ROUTE_ENV) TIMING_CORNERS="SS FF" PORT_HOLD_MARGIN=15)

$(SLICE_OUT)/8_droute.odb: $(SLICE_OUT)/7_hold.odb $(FLOW_SCRIPTS)/route.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),route.tcl,7_hold.odb,8_droute,$(SLICE_ROUTE_ENV))

# The ECO on the routed partition: load splits on failing nets of many loads,
# hold buffers beyond the need swapped to SLVT on paths that fail setup,
# setup repair for 60 passes and hold chains, then detailed routing of the
# changed nets. With the electrical repair as well (ECO_DESIGN=1), which
# buffered the scan enable, the router stopped with DRT-1231 on a register's
# scan-enable pin. The ECO therefore unroutes every signal net and routes
# the partition again on its global guides (ECO_ROUTE_ALL=1, eco_route.tcl),
# as the sign-off command's closing guide advises for DRT-1231.
# With every net routed again, the electrical repair runs too (ECO_DESIGN=1:
# the scan-enable pins of two request gate copies read 370.5 ps of slew in
# slice_signoff_4), and the clock leaves of the failing paths are swapped by
# slack first (ECO_CLOCK_SKEW=1, eco.tcl).
# Hold at the input registers is repaired with the inputs 20 ps early, 30 ps
# with the ECO's margin: its own routing moved one input register's hold
# from the 10 ps margin to -1.4 ps at sign-off (hdr_req_header[107],
# slice_signoff_9), and the partition had 17.9 ps of hold at SS before the
# held-read repair (slice_signoff_8). The hold stage's repair leaves these
# paths alone (-1.3 ps at FF on hdr_req_header[102] after it in
# slice_route_11), so the ECO's hold chains mend them.
SLICE_ECO_ENV := REPAIR_PASSES=60 ECO_SPLIT=1 ECO_TRIM_HOLD=1 ECO_HOLD_CHAINS=1 ECO_DESIGN=1 ECO_ROUTE_ALL=1 ECO_CLOCK_SKEW=1 PORT_HOLD_MARGIN=20

$(SLICE_OUT)/8_droute.spef: $(SLICE_OUT)/8_droute.odb $(FLOW_SCRIPTS)/extract.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),extract.tcl,8_droute.odb,8_droute_spef,$(SLICE_ROUTE_ENV))

$(SLICE_OUT)/8_eco.odb: $(SLICE_OUT)/8_droute.odb $(SLICE_OUT)/8_droute.spef $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/hold_util.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),eco.tcl,8_droute.odb,8_eco,$(SLICE_ROUTE_ENV) $(SLICE_ECO_ENV) TIMING_CORNERS="SS FF")

# The ECO's routed database is extracted again, and a last stage repairs
# setup by threshold swaps alone, which keep every wire (eco_vt.tcl). The
# final database is finished from it; SLICE_FINISH_INPUT=8_eco or 8_droute
# finishes an earlier stage.
$(SLICE_OUT)/8_eco.spef: $(SLICE_OUT)/8_eco.odb $(FLOW_SCRIPTS)/extract.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),extract.tcl,8_eco.odb,8_eco_spef,$(SLICE_ROUTE_ENV))

# Its nets are routed again whole as in the ECO: routing only the swapped
# cells' nets and their neighbours' stopped with DRT-1231 on the SE pin of
# a write-stage register (slice_route_9). In slice_route_10 its repair
# resized a buffer to another footprint (BUFx5 to BUFx12f) and the stage
# stopped; it now skips the repair's last-gasp phase and puts back any
# change that is not a threshold swap (eco_vt.tcl). It first tries the clock
# paths of the flops more than 11 ps after the mean flop latency (14 ps in
# the views, whose clock port has no driving cell) one threshold faster: the
# snoop registers lead the mean by about 30 ps, so the partition's flops
# then spread over about 44 ps, as in slice_route_9.
SLICE_ECO_VT_LATE ?= 11
$(SLICE_OUT)/8_eco_vt.odb: $(SLICE_OUT)/8_eco.odb $(SLICE_OUT)/8_eco.spef $(FLOW_SCRIPTS)/eco_vt.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),eco_vt.tcl,8_eco.odb,8_eco_vt,$(SLICE_ROUTE_ENV) ECO_ROUTE_ALL=1 ECO_VT_LATE=$(SLICE_ECO_VT_LATE) TIMING_CORNERS="SS FF")

.PHONY: slice-eco
slice-eco: $(SLICE_OUT)/8_eco_vt.odb
SLICE_FINISH_INPUT ?= 8_eco_vt

$(SLICE_OUT)/8_route.odb: $(SLICE_OUT)/$(SLICE_FINISH_INPUT).odb $(FLOW_SCRIPTS)/finish.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),finish.tcl,$(SLICE_FINISH_INPUT).odb,8_route,$(SLICE_ROUTE_ENV))

# The platform's stream-out runs on a copy of the routed DEF in a folder of
# its own, since the layer file finds the LEFs relative to the DEF.
define gds_stream
	@mkdir -p $(2)/gds $(3)/logs
	cp $(2)/8_route.def $(2)/gds/6_final.def
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(abspath $(3)) \
	  RESULTS_DIR=$(abspath $(2))/gds \
	  LOG_DIR=$(abspath $(3))/logs \
	  REPORTS_DIR=$(abspath $(3))/reports \
	  OBJECTS_DIR=$(abspath $(3))/objects \
	  $(4) do-gds > $(3)/logs/gds.log 2>&1 || { tail -n 30 $(3)/logs/gds.log; exit 1; }
	cp $(2)/gds/6_final.gds $(2)/8_route.gds
endef

$(SLICE_OUT)/8_route.gds: $(SLICE_OUT)/8_route.odb
	$(call gds_stream,dmx_slice,$(SLICE_OUT),$(SLICE_WORK))

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# Each Liberty view is written in a session of its own corner from the routed
# partition and its extracted parasitics, with its clock tree propagated.
.PHONY: slice-abstract
slice-abstract: $(SLICE_OUT)/dmx_slice.lef $(SLICE_OUT)/dmx_slice_SS.lib $(SLICE_OUT)/dmx_slice_TT.lib $(SLICE_OUT)/dmx_slice_FF.lib

# CI sets ABSTRACT_SOURCE=5_place, which gives views of the placed partition
# with ideal clocks, enough for the top's synthesis and early sign-off.
ABSTRACT_SOURCE ?= 8_route

# Routed views are written after the partition's GDS, so that a new layout
# always brings new views. The top's sign-off of top_route_2 failed on a
# partition LEF older than the GDS beside it.
ABSTRACT_GDS := $(if $(filter 8_route,$(ABSTRACT_SOURCE)),$(SLICE_OUT)/8_route.gds)

$(SLICE_OUT)/dmx_slice.lef: $(SLICE_OUT)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_GDS) $(FLOW_SCRIPTS)/abstract_lef.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),abstract_lef.tcl,$(ABSTRACT_SOURCE).odb,abstract_lef)

# Each corner is written in a session of its own, from the constraints
# without a driving cell, and abstract_lib.tcl stops on either.
$(SLICE_OUT)/dmx_slice_%.lib: $(SLICE_OUT)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_GDS) $(FLOW_SCRIPTS)/abstract_lib.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),abstract_lib.tcl,$(ABSTRACT_SOURCE).odb,abstract_lib_$*,TIMING_CORNER=$* PORT_DRIVER=none)

# ------------------------------------------------------------------------------
# Thread counts of the partition's stages
# ------------------------------------------------------------------------------
# Placement, the tree and the routers give the same result only at the same
# thread count, so each stage runs at the count of the run that the records
# give, whatever THREADS says: six threads from the floorplan to the first
# detailed route (slice_route_6), eight for the two ECO stages
# (slice_route_7). STAGE_THREADS on the command line overrides them all.
# The counts are private to their targets, so a prerequisite that a target
# builds keeps its own.
SLICE_THREADS     ?= 6
SLICE_ECO_THREADS ?= 8
$(foreach stage,2_floorplan 3_pdn 4_scan 5_place 6_cts_tree 6_cts_snoop 6_cts 7_grt 7_hold 8_droute,\
  $(eval $(SLICE_OUT)/$(stage).odb: private STAGE_THREADS = $(SLICE_THREADS)))
$(SLICE_OUT)/8_droute.spef $(SLICE_OUT)/8_eco.spef $(SLICE_OUT)/8_route.odb: private STAGE_THREADS = $(SLICE_THREADS)
$(SLICE_OUT)/8_eco.odb $(SLICE_OUT)/8_eco_vt.odb: private STAGE_THREADS = $(SLICE_ECO_THREADS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# Every cell of the top keeps TOP_PLACE_PAD free sites on each side in every
# legalization (PLACE_PAD, see open.tcl), for pin access in the dense rows
# of the request ingress. One site takes 12% off the ingress's median
# signal pins per area (top_place_17 against top_place_16) and gave a first
# routing pass with 6% fewer violations in 17% less time, on eleven threads
# against ten (top_route_12 against top_route_11), for about three times
# the total negative slack on the global routes.
TOP_PLACE_PAD     ?= 1
TOP_PLACE_DENSITY ?= 0.60
TOP_ENV := BLOCK_LIBS=$(abspath $(SLICE_OUT))/dmx_slice_%CORNER%.lib PLACE_PAD=$(TOP_PLACE_PAD)

.PHONY: top-floorplan top-pdn top-scan top-place
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-scan: $(TOP_OUT)/4_scan.odb
top-place: $(TOP_OUT)/5_place.odb

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.odb $(SLICE_OUT)/dmx_slice_SS.lib $(FLOW_SCRIPTS)/floorplan_top.tcl $(FLOW_SCRIPTS)/floorplan_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),floorplan_top.tcl,1_synth.odb,2_floorplan,$(TOP_ENV))

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn_top.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),pdn_top.tcl,2_floorplan.odb,3_pdn,$(TOP_ENV))

$(TOP_OUT)/4_scan.odb: $(TOP_OUT)/3_pdn.odb $(FLOW_SCRIPTS)/scan.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),scan.tcl,3_pdn.odb,4_scan,$(TOP_ENV))

# Most of the top's 10,000-odd failing endpoints after global placement come
# from its RTL, so setup repair there works on the worst quarter of them to
# bound the run time.
$(TOP_OUT)/5_place.odb: $(TOP_OUT)/4_scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/report_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),place.tcl,4_scan.odb,5_place,$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) REPAIR_TNS=25 SETUP_MARGIN=40 MAX_WIRE_LENGTH=100)

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS of the top
# ------------------------------------------------------------------------------
# The partitions' clock pins are driven early by the latency of the
# partition's own tree to its flops, read from its routed view at SS.
.PHONY: top-cts top-grt top-hold top-route top-gds
top-cts: $(TOP_OUT)/6_cts.odb
top-grt: $(TOP_OUT)/7_grt.odb
top-hold: $(TOP_OUT)/7_hold.odb
top-route: $(TOP_OUT)/8_route.odb
top-gds: $(TOP_OUT)/8_route.gds

SLICE_LATENCY    = $(SLICE_OUT)/dmx_slice_latency_SS.txt
# The repair after global routing is skipped at the top (GRT_REPAIR=0, see
# grt.tcl); ties, long nets and slew are repaired on the global routes by a
# stage of their own (electrical.tcl), and hold by chains before each
# failing endpoint (HOLD_CHAINS=1, see hold.tcl). Detailed routing stops
# after the pass numbered ROUTE_ITERATIONS (the router counts its passes
# from 0), with no antenna rounds: with the
# signed-off partition the first three passes took 3 h 4 min on ten threads
# and left 19,723 violations (top_route_11). On the padded placement the
# four passes took 3 h 2 min on eleven threads, the fourth alone taking
# 15,986 violations to 807 in 21 minutes (top_route_12); the violations
# left stood in the sign-off run's routing, drc and lvs checks
# (top_signoff_2). The router runs seven passes: in top_route_2 passes five
# to seven took 1,214 violations to 98, 44 and 39 in 12 minutes.
TOP_ROUTE_ITERATIONS ?= 6
TOP_ANTENNA_ROUNDS   ?= 0
TOP_ROUTE_ENV    = $(TOP_ENV) TOP_LAYER=M7 REPAIR_TNS=0 REPAIR_PASSES=300 ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
                   ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS) GRT_REPAIR=0 HOLD_CHAINS=1 \
                   CLOCK_TRUNK=1 SCAN_ORDER=1 CLOCK_LAYERS=M4-M7 MAX_WIRE_LENGTH=100

$(SLICE_LATENCY): $(SLICE_OUT)/dmx_slice_SS.lib

# Thread counts of the top's stages, pinned as the partition's are (see
# there): ten threads through placement (top_place_17), fourteen from the
# tree to the guides (top_guides_3), eight for the ECO edits (top_eco_1) and
# eleven for detailed routing (top_route_12), which peaked at 47 GB there.
TOP_PLACE_THREADS ?= 10
TOP_TREE_THREADS  ?= 14
TOP_ECO_THREADS   ?= 8
TOP_ROUTE_THREADS ?= 11
$(foreach stage,2_floorplan 3_pdn 4_scan 5_place,\
  $(eval $(TOP_OUT)/$(stage).odb: private STAGE_THREADS = $(TOP_PLACE_THREADS)))
$(foreach stage,6_cts_tree 6_cts 7_grt 7_electrical 7_hold 7_guides,\
  $(eval $(TOP_OUT)/$(stage).odb: private STAGE_THREADS = $(TOP_TREE_THREADS)))
$(TOP_OUT)/7_eco_grt.odb $(TOP_OUT)/8_eco_grt.odb $(TOP_OUT)/8_droute.spef: private STAGE_THREADS = $(TOP_ECO_THREADS)
$(TOP_OUT)/8_droute.odb $(TOP_OUT)/8_eco.odb $(TOP_OUT)/8_route.odb: private STAGE_THREADS = $(TOP_ROUTE_THREADS)

$(TOP_OUT)/6_cts_tree.odb: $(TOP_OUT)/5_place.odb $(SLICE_LATENCY) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_util.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),cts.tcl,5_place.odb,6_cts_tree,$(TOP_ROUTE_ENV) \
	  PARTITION_LATENCY=$$(awk '/^flop clock pins/ {print $$9}' $(SLICE_LATENCY)))

# The tree stage reorders the scan chains by clock leaf
$(TOP_OUT)/6_cts.odb: $(TOP_OUT)/6_cts_tree.odb $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/scan_order.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),cts_repair.tcl,6_cts_tree.odb,6_cts,$(TOP_ROUTE_ENV))

$(TOP_OUT)/6_scan_chains.txt: $(TOP_OUT)/6_cts.odb

$(TOP_OUT)/7_grt.odb: $(TOP_OUT)/6_cts.odb $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),grt.tcl,6_cts.odb,7_grt,$(TOP_ROUTE_ENV))

$(TOP_OUT)/7_electrical.odb: $(TOP_OUT)/7_grt.odb $(FLOW_SCRIPTS)/electrical.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),electrical.tcl,7_grt.odb,7_electrical,$(TOP_ROUTE_ENV))

$(TOP_OUT)/7_hold.odb: $(TOP_OUT)/7_electrical.odb $(SLICE_OUT)/dmx_slice_FF.lib $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/hold_util.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),hold.tcl,7_electrical.odb,7_hold,$(TOP_ROUTE_ENV) TIMING_CORNERS="SS FF")

# The final placement is routed globally again (guides.tcl), since the
# incremental routes of the two stages before put the rerouted nets on M2
# and M3.
# The ECO of the routed top (below) cost a whole detailed route of about
# three hours, so its edits are made on the global routes before the one
# detailed route (TOP_PRE_ECO=1): eco.tcl runs on 7_hold.odb with the global
# routes' estimate in place of extracted parasitics (ECO_SPEF=none) and
# writes 7_eco_grt.odb, and the guides are made on its placement
# (TOP_PRE_ECO=1). Its first run (top_guides_4) stopped with EST-0104 at the
# first split buffer after a launch register had moved to another clock
# net, again with every net estimated from placement, and again without
# the launch step (a probe with every clock edit off passed its splits).
# Until the stage runs to its end, the guides
# are made from the hold stage as in top_route_12 (TOP_PRE_ECO=0).
TOP_PRE_ECO ?= 0
TOP_GUIDES_INPUT := $(if $(filter 1,$(TOP_PRE_ECO)),7_eco_grt,7_hold)

$(TOP_OUT)/7_eco_grt.odb: $(TOP_OUT)/7_hold.odb $(SLICE_OUT)/dmx_slice_FF.lib $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/hold_util.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),eco.tcl,7_hold.odb,7_eco,$(TOP_ROUTE_ENV) $(TOP_ECO_ENV) \
	  ECO_SPEF=none ECO_NAME=7_eco TIMING_CORNERS="SS FF")

$(TOP_OUT)/7_guides.odb: $(TOP_OUT)/$(TOP_GUIDES_INPUT).odb $(FLOW_SCRIPTS)/guides.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),guides.tcl,$(TOP_GUIDES_INPUT).odb,7_guides,$(TOP_ROUTE_ENV))

$(TOP_OUT)/8_droute.odb: $(TOP_OUT)/7_guides.odb $(FLOW_SCRIPTS)/route.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),route.tcl,7_guides.odb,8_droute,$(TOP_ROUTE_ENV))

# The ECO on the routed top, in two stages. The first (eco.tcl with
# ECO_ROUTE=0) reads the routed database with its own extraction at SS and
# FF, swaps failing clock gates and their roots one threshold, slows the
# leaves of early port registers, moves far clock sinks to a near leaf and
# launch registers ahead of their delay buffers, splits failing nets of
# many loads, trims hold buffers on setup-failing paths, repairs setup, adds
# hold chains, repairs slew with scan enable freed, legalizes with
# unchanged cells locked and gives the changed nets new global routes
# (8_eco_grt.odb). The second (eco_route.tcl) unroutes the changed nets
# and their cells' other nets and routes the top in detail again from its
# remaining wires. The router's first pass then ran over the whole top as on
# a fresh route (20,747 violations at a fifth of it, against 14,961 in
# top_route_12), so the second stage costs a whole detailed route of about
# three hours. It has not been run to its end. The same edits can run on
# the global routes before the one detailed route (7_eco above,
# TOP_PRE_ECO=1), and the top is finished from the routing stage
# (TOP_FINISH_INPUT=8_droute); these two stages remain for what routing
# leaves.
TOP_ECO_ROUTE_ITERATIONS ?= 15
TOP_ECO_ANTENNA_ROUNDS   ?= 1
TOP_ECO_ENV := REPAIR_PASSES=60 ECO_GATE_SWAP=1 ECO_PORT_SKEW=1 ECO_CLOCK_SINKS=1 ECO_EARLY_LAUNCH=1 \
               ECO_SPLIT=1 ECO_TRIM_HOLD=1 ECO_REPAIR_TNS=50 ECO_HOLD_CHAINS=1 ECO_DESIGN=1 ECO_ROUTE=0

$(TOP_OUT)/8_droute.spef: $(TOP_OUT)/8_droute.odb $(FLOW_SCRIPTS)/extract.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),extract.tcl,8_droute.odb,8_droute_spef,$(TOP_ROUTE_ENV))

$(TOP_OUT)/8_eco_grt.odb: $(TOP_OUT)/8_droute.odb $(TOP_OUT)/8_droute.spef $(SLICE_OUT)/dmx_slice_FF.lib $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/hold_util.tcl $(FLOW_SCRIPTS)/grt_util.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),eco.tcl,8_droute.odb,8_eco_grt,$(TOP_ROUTE_ENV) $(TOP_ECO_ENV) TIMING_CORNERS="SS FF")

$(TOP_OUT)/8_eco.odb: $(TOP_OUT)/8_eco_grt.odb $(FLOW_SCRIPTS)/eco_route.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),eco_route.tcl,8_eco_grt.odb,8_eco,$(TOP_ROUTE_ENV) \
	  ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS))

.PHONY: top-eco
top-eco: $(TOP_OUT)/8_eco.odb
TOP_FINISH_INPUT ?= 8_droute

$(TOP_OUT)/8_route.odb: $(TOP_OUT)/$(TOP_FINISH_INPUT).odb $(FLOW_SCRIPTS)/finish.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),finish.tcl,$(TOP_FINISH_INPUT).odb,8_route,$(TOP_ROUTE_ENV))

$(TOP_OUT)/8_route.gds: $(TOP_OUT)/8_route.odb $(SLICE_OUT)/8_route.gds
	$(call gds_stream,dmx_top,$(TOP_OUT),$(TOP_WORK),SLICE_DIR=$(abspath $(SLICE_OUT)))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# save_image draws off screen, so no display is needed.
.PHONY: slice-image top-image
slice-image: $(SLICE_OUT)/5_place.png $(SLICE_OUT)/8_route.png
top-image: $(TOP_OUT)/5_place.png $(TOP_OUT)/8_route.png

$(SLICE_OUT)/%.png: $(SLICE_OUT)/%.odb $(FLOW_SCRIPTS)/image.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),image.tcl,$*.odb,image_$*,QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.1)

$(TOP_OUT)/%.png: $(TOP_OUT)/%.odb $(FLOW_SCRIPTS)/image.tcl
	$(call openroad_stage,dmx_top,$(TOP_OUT),$(TOP_WORK),image.tcl,$*.odb,image_$*,QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.2)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The partition through global placement on four threads, in a folder of its
# own. It fails on a constraint warning, an unconstrained endpoint, a macro
# off its grid or inside another's halo, and a supply pin off the grid.
CI_OUT  := build/ci/dmx_slice
CI_WORK := build/ci/slice

.PHONY: ci-place
ci-place:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  SLICE_OUT=$(CI_OUT) SLICE_WORK=$(CI_WORK) THREADS=4 STAGE_THREADS=4 ci-place-check

.PHONY: ci-place-check
ci-place-check: $(SLICE_OUT)/4_scan.odb $(FLOW_SCRIPTS)/ci_check.tcl
	$(call openroad_stage,dmx_slice,$(SLICE_OUT),$(SLICE_WORK),ci_check.tcl,4_scan.odb,ci_check)
