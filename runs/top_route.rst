.. ============================================================================
.. top_route.rst
.. Routing of the top level
.. ============================================================================

=================================
Run Record: Top-Level Routing
=================================

1 Runs
======

The top's placement of ``top_place_6`` and its tree ``top_cts_7`` (RTL of
commit c4a276d, routed partition views of ``slice_route_1``) were repaired
after the tree and routed globally. The repair after the tree left
-139.5 ps at SS (TNS -81.2 ns).

2 Global Routing
================

The first global routing (``top_grt_3``) used the layer reserves of the
partition (M2 0.45, M3 0.30, M4 to M7 0.15) with 100 overflow passes, and
was stopped after 20 minutes in favour of lighter reserves (M2 0.35, M3
0.25, M4 to M7 0.10) and 30 passes (``top_grt_4``). That run spent an
hour on its 30 passes, then took double spacing off one clock net
(``clknet_0_clk_regs``) and began its passes again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

The tree builder had given double spacing to the root net of each of the
580 gated branches as well as to the register tree's upper nets. The
earlier probes (``top_grt_2``) had shown the same loop, one net each round.
Global routing now takes the rule off every clock net before it starts and
runs at most 10 overflow passes, leaving what overflow remains to the
detailed router.

The global routing of ``top_grt_5``, with every clock net on the default
rule and 10 passes, ended in 16 minutes with overflow left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1059290        395818           37.37%             6 /  0 / 3410
   M3             1686497        816751           48.43%             1 /  6 / 18724
   M4             1448713        500469           34.55%             5 /  0 / 1290
   M5             1428276        551564           38.62%             1 /  4 / 1303
   Total          7766738       2691506           34.65%            16 / 14 / 25280

The markers, counted by 20 x 30 um window, lie at the column's east edge
beside slices 1 and 2 and in the three channels, now mostly as vertical
overflow on M3 among the repeaters that the repair placed there. Moving
the write data to the corridors did not empty the channels.

.. code-block:: text

   y\x     80   100   120   140   160   180   200   220   240
   210     22    49    93     0   105   636   314   263    15
   180   1316  1463    78    27   107   356   227  1228   478
   150    299   498   118   293   488   249   876  1203   542
   120      0     0    98   319   484   252   890   244     3

Setup at SS on the global routes, before repair, was -601.9 ps (TNS
-271.6 ns), against -139.5 ps on placement estimates. The worst path shows
the cause: a clock net detoured around the crowded channel, with 861.7 ps
of slew at a leaf buffer's input, and data nets of 240 to 280 ps slew.

.. code-block:: text

     5   66.4   18.2   24.1  530.8 ^ max_length29959/Y (BUFx16f_ASAP7_75t_SL)
               861.7  286.4  817.2 ^ clkbuf_leaf_54_clk_regs/A (BUFx8_ASAP7_75t_L)

The top is not routable at this size in this floorplan without detours
that cost several hundred picoseconds. Its logic is about 1.5 times the
48,000 cells that the specification allows, and the channels between the
partitions are at their 12 um limit. The repair, hold repair and detailed
routing were left running on this database so that the next runs start
from a routed top; their figures are not part of this record.

3 Cause of the Overflow
=======================

A count of the markers in the congestion report of ``top_grt_5`` by
region showed that 13,542 of its 15,679 overflow units stood over slices 1
and 2, where the top routes only on M7, and 1,453 in the channel between
them. Most of those
nets were write data. The floorplan script had placed the pins of
``mc_wdata[511:257]`` in the north corridor and ``mc_wdata[256:0]`` in the
south one, while banks 0 to 3 of the pool, which hold bits 0 to 255, stand
in the north. Every write-data bit therefore crossed the whole stack of
partitions. Each corridor now carries the bits of the pool stack on its
own side (commit ab5bf37).

4 Run top_route_1
=================

Run ``top_route_1`` covers the placement ``top_place_7`` (netlist of
commit c4a276d, floorplan of commit ab5bf37, partition views of
``slice_route_2``), its tree ``top_cts_8`` and its routing. The placement
took 49 minutes on ten threads and reached -114.2 ps at SS (TNS
-5.18 ns, against -23.75 ns in ``top_place_6``). Global routing then
ended in 4 minutes with 129 overflow units, all on M3, against 25,280:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1059465        419215           39.57%             0 /  0 /  0
   M3             1686497        714025           42.34%             0 /  1 / 129
   M4             1448713        494666           34.15%             0 /  0 /  0
   M5             1428276        438890           30.73%             0 /  0 /  0
   M6             1066614         89648            8.40%             0 /  0 /  0
   M7             1077348        202075           18.76%             0 /  0 /  0

The slack at SS on the global routes was -285.4 ps (TNS -86.1 ns) against
-601.9 ps in ``top_grt_5``. The worst paths all start at
``mc0_rwd_ready`` on the east edge and end at the write-bus stage's lane
selects and valid registers, which the placer put in the west column
beside the pool. That ready must reach the lanes of both corridors in the
cycle, so the control of the write-bus stage belongs at the east edge.

The tree reached the top's flops at 480.5 to 653.1 ps (mean 581.8 ps), the
register files at 538.8 to 621.0 ps and the partition pins at 329.3 to
342.1 ps after the repair that follows it. The register files that only
late leaves pass near are now fed over a second buffer; on the placement
of ``top_place_6`` that took pool bank 4 from 644.7 to 575.1 ps. The clock
input itself reads 115 ps at SS, since the root buffer stands away from
the ``clk`` pin, and the tree is 53 ps later than the 600 ps limit.

The repair after global routing ran for 29 minutes and then stopped with
GRT-0232 in the incremental routing, which did not accept the 129
overflow units that the first routing had left. The incremental routes
now allow them (commit b08612c), and the top skips that repair. The hold
repair that followed found 9,159 endpoints at -249.0 ps and had not
finished its first pass after 25 minutes; it was stopped, and the top was
routed in detail from the global routes without hold repair. The worst
hold path shows the cause, a lane register of the write-bus stage clocked
290 ps after the line register that feeds it, through a clock gate that
the placement's repair had cloned and that stands far from its leaf
buffer:

.. code-block:: text

     8   77.9   25.8   43.6  280.9 ^ clkbuf_leaf_34_clk/Y (BUFx8_ASAP7_75t_L)
     1    2.9   16.9  168.0  448.9 ^ clone_1_u_wbus/g_lane[3].u_first/u_gate/u_icg/GCLK (ICGx4_ASAP7_75t_L)
     1   18.0   21.7  113.9  606.3 ^ max_length25267/Y (BUFx12f_ASAP7_75t_SL)
                50.6   15.5  621.8 ^ u_wbus/g_lane[3].u_first/q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                    -249.0   slack (VIOLATED), FF

The hold misses at FF on the global routes fall in these classes (the
worst 3,000 paths):

======================================================== =========
Class                                                    Paths
======================================================== =========
request ingress entries, scan path between entries       786
``link_slot_data`` into the link register                512
write-bus line registers, scan path                      186
decoder's pool write registers into the pool banks       181
request ingress age rows, scan path                      142
======================================================== =========

The detailed routing started from the global routes on eleven threads. Its
first pass took 41 minutes and left 63,826 violations, most of them M2
end-of-line keep-outs, in 37.5 GB of memory:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   4225      0   1291      0    496      0     85
   Metal Spacing       98   1701      0   3688      0    682      0    107
   Short                0   4613    229   2168     64   1070     61    936
   eolKeepOut           0  24861      0   3932      0   2422      0    522

That routing was stopped with the session at 50% of its third pass; it
was run again as ``top_route_2`` (section 5).

5 Run top_route_2
=================

Run ``top_route_2`` routed the global routes of ``top_route_1`` in detail
again, on eleven threads, with six passes and one round of antenna repair
(flow of commit 4af57e0; ``ROUTE_ITERATIONS=6 ANTENNA_ROUNDS=1``). The
passes were deterministic: the first two again left 63,826 and 20,981
violations. The third left 18,424, and the fourth, whose search window is
wider, fell to 1,214; the last three left 98, 44 and 39:

.. code-block:: text

   pass         1       2       3       4      5      6      7
   violations   63,826  20,981  18,424  1,214  98     44     39
   minutes      41      50      38      21     5      4      3

   Viol/Layer          M2     M3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      2      0      0
   EOL                  2      0      0      0      1      0
   Metal Spacing        0      7      0      0      0      0
   Short                3      5      1      0      0      3
   eolKeepOut           9      3      0      0      3      0

The routing took 2 hours 59 minutes and up to 43.1 GB. The check found no
antenna violation (the kit's LEF has no antenna rules), so the repair
round did not run. The final stage (fill, extraction, SS report with the
SPEF read back) gave:

.. code-block:: text

   standard cells             96905
   utilization                65.9 %
   SLVT share of cells        2.2 %
   worst setup slack, SS      -198.1 ps
   total negative slack, SS   -83381.7 ps

The worst paths there run from the CE port's buffer counts into its
output register pair (``u_ce``). The GDS was streamed from the routed DEF
(261 MB). The first sign-off run stopped in every netlist check: five clock
feed buffers of the tree and their nets shared a name
(``macro_clock_feed_N``), which no Verilog reader accepts. The final stage
now renames such nets, and the tree's script gives them names of their
own (commit 44556fb); the final stage, the GDS and the sign-off run were
then run again on the same routes.

5.1 Sign-off run top_signoff_1
------------------------------

The whole sign-off run of the routed top (``signoff run
signoff/dmx_top.toml -j 14 --record``, configuration of commit 44556fb,
layout of ``top_route_2``, partition views of ``slice_route_2``) is SIGNOFF
FAIL. Its checks read:

.. code-block:: text

   PASS  lock, placement, design, bench, grid, coverage, crossings, equiv,
         mutants, gatesim (18 of 18), parasitics, corners, power,
         exceptions, constrained, sdc
   OPEN  size         79,385 cells against 48,000 (in signoff/pending)
   FAIL  structure    26 unread inputs: ce_cfg_req_addr[1:0],
                      ce_cfg_req_wdata[31:8]
   FAIL  macros       the partition's LEF differs in pins VDD and VSS
   FAIL  electrical   548 pins over the slew limit at SS; worst the scan
                      enable of lane 3's split clock gates, 1.896 ns
   FAIL  slack        setup -198.1 ps SS, -56.0 ps TT, -9.6 ps FF;
                      output setup -137.1 ps SS; hold -137.8 ps SS,
                      -136.4 ps TT, -144.6 ps FF (both modes)
   FAIL  ir           7.84% VDD, 9.85% VSS at the pool banks (limit 2%)
   FAIL  lvs          8 shorts
   FAIL  rtl          4 outputs, 3,725 of 15,045 register next states and
                      4 partition inputs differ from the RTL
   FAIL  clocks       port skew 130.2 ps at SS (limit 44.5 ps), clock
                      slew 257.9 ps at TT (limit 60 ps)
   FAIL  drc          M4.W.3 118, M5.S.2 2, V4.S.1-2-3 1 markers in 198 of
                      988 windows

The misses fall in these classes:

* Setup: the CE port's buffer counts into its output register pair
  (-198.1 ps) and the write-bus lane selects into ``mc_wdata``
  (-137.1 ps); both are placement classes that ``top_place_8`` moves.
* Hold and clock skew: the write-bus lane behind the clock gate that the
  placement's repair cloned, clocked up to 290 ps late, and the scan paths
  around it. No hold repair ran on this layout (``top_route_1``).
* Slew: the split copies of that lane's clock gates take ``scan_en``
  without a buffer of their own.
* IR drop: the pool banks at the west edge corners, 5 um from the edge,
  with the M9 sources 50 um apart starting 9.28 um in.
* Shorts and DRC markers: the router's 39 remaining violations, of which
  12 shorts, and 121 markers near (221, 204.5) um and (72, 209) um.
* RTL against netlist: 88 registers of the RTL and 81 of the netlist found
  no partner (for example ``u_birsp_ingress.held_slot`` against
  ``held_rwd``), and the write bus's valid outputs and the partitions'
  ``wbus_taken`` inputs differ. The check's list of points names three
  register groups as different (``u_registers.event_conflict``,
  ``u_rwd_ingress.head_of[0]``, ``u_wbus.route[0]``), 24 registers as
  undecided, 3,730 points as unmatched and 169 registers as found on one
  side only (for example ``u_birsp_ingress.held_rwd`` in the netlist). The
  netlist is that of commit c4a276d, whose RTL differs from the frozen one
  only in checks that synthesis drops; whether the three differences are
  real, and the rest follow from them and from the unmatched registers,
  has not been read yet.
* Structure: the 26 inputs are ignored by the Interface Specification
  (sections 2 and 6) and are now allowed with that reason (commit
  1a73328). ``signoff run signoff/dmx_top.toml --only structure`` on the
  same layout then passed (7 of 7 items).

5.2 Own checks on the routed levels
-----------------------------------

The project's own checks ran on the layouts of ``slice_route_2`` and
``top_route_2``, the timing checks with the netlists and parasitics of the
two sign-off runs (``make check-flat check-clocks`` with ``TOP_NETLIST``,
``SLICE_NETLIST`` and the ``*_SPEF_*`` settings pointed at
``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``). The
flat timing script first stopped on the tree's dummy loads, whose outputs
have no net; it now counts them as driving nothing (commit 33c8814).

.. code-block:: text

   flat timing      func SS   setup -198.1 ps   hold -137.8 ps
                    func FF   setup   -8.9 ps   hold -144.6 ps
                    shift SS                    hold -137.8 ps
                    shift FF                    hold -144.6 ps
   clock targets    SS  insertion 508.1 to 756.0 ps, skew 247.9 ps,
                        partition means 594.9 to 624.4 ps (29.5 ps apart)
                    FF  insertion 307.4 to 536.0 ps, skew 228.6 ps
   IR sum           VDD 0.51% + 7.84% = 8.35%, VSS 0.60% + 9.85% = 10.45%
   floorplan        partition utilization 52.91%; corridors north 23.16 um
                    and south 22.92 um; channels 12.00 um; no hold buffers
                    in the top; hold area 1.23%, SLVT 3.94% of both levels
   scan shift       PASS: 40 chains, 30,649 flops, longest 946, 994 shifts
   reset, 4-state   PASS: RTL and netlists, three runs each

The flat figures equal the top's own sign-off figures, since the worst
paths lie in the top. The corridors are wider than the 12 um channel
limit because they carry the write data to the east pins; whether the
limit is meant for them is not settled here, and they stand as a miss.

6 Next Steps
============

The following changes follow from the paths and reports above. The first
two were placed in ``top_place_8`` (``runs/top_place.rst``, section 10),
which is not yet routed; the others have not been run.

* The write-bus stage's control is placed where the readies enter, in a
  region of its own. In ``top_cts_8`` its select and valid registers stand
  at about (60, 65) um in the south-west, beside the line registers of
  bits 256 to 511, while ``mc0_rwd_ready`` enters at about (251, 300) um,
  so that path crosses about 420 um of the die. The eight lane selects
  stand at 19 to 360 um in y, with their lanes in the corridors.
* The placement's repair does not clone clock gates, and the tree's
  branches of the write-bus lanes are built after the lanes are placed at
  the corridors, so that the lane registers are not clocked 290 ps after
  the line registers that feed them.
* A root buffer stands at the ``clk`` pin. The tree builder put its root
  buffer at (128.3, 191.4) um, at the mouth of the channel between slices
  1 and 2, so the port's modelled BUFx2 drives 128 um of wire (115 ps at
  SS), which alone puts the tree over its 600 ps limit.
* Hold is repaired after routing, on the extracted parasitics, by the ECO
  stage (``eco.tcl``), as setup is.
* From ``top_signoff_1`` and ``top_cts_9``: the split copies of a clock
  gate take a buffered scan enable; the pool banks at the west corners
  get their own feed (9.85% of drop there); the tree reaches the fixed
  registers at the east edge no later than the rest; the partition's
  LEF is written again from the layout that the top uses; and the
  comparison of the top's netlist with its RTL is read register by
  register before any fix.

7 Ties, Long Nets and Hold on the Global Routes of top_grt_10
=============================================================

The global routes of ``top_grt_10`` (placement ``top_place_10``, the
partition of ``slice_route_3``) read -263.5 ps at SS without repair. The
worst path is a write strobe in the south (``u_wbus/write_left[3]``)
into the enables of the line-data clock gates of ``g_line[2]`` in the
north, whose enable net crosses the die behind repeaters placed on
placement estimates; on the global routes two of its stages read 380.0
and 450.9 ps of slew and 126.3 and 148.5 ps of wire:

.. code-block:: text

   wire25868/Y (BUFx4f_ASAP7_75t_SL)        10   37.3   39.0   26.7   950.5 v
   load_slew25865/A (BUFx4f_ASAP7_75t_SL)        380.0  126.3  1076.8 v
   load_slew25865/Y (BUFx4f_ASAP7_75t_SL)    7   42.0   60.7   74.3  1151.1 v
   wire25862/A (BUFx6f_ASAP7_75t_SL)             450.9  148.5  1299.6 v
   u_wbus/g_line[2].u_data/u_gate/u_icg_part32/ENA                 1376.4 v
   slack (VIOLATED)                                                -263.5

The slew report on the same routes also showed one tie-low cell of the
crossbar (``u_crossbar/_1719_``) driving the data pins of constant
registers of all four slices along the column, 1,288 ps at its far pins.
No stage of the flow splits tie nets.

Probe ``top_grt_11`` ran ``repair_design`` with the wire limit on these
global routes inside an incremental routing: 737 buffers on 697 nets
longer than the limit, eight slew repairs, two minutes, and 1.3 minutes to
route the changed nets. Setup went from -263.5 to -214.5 ps (TNS -92.4 to
-90.1 ns); the worst path is the same, with its slew under 150 ps. The
repair after global routing had stopped in ``top_grt_8`` in its setup
part, not in this electrical part.

Hold on the same routes: ``repair_timing -hold`` at SS and FF (the stage
as it stood) ran for an hour without printing its first line after the
initial one (2,899 endpoints, -114.1 ps) and was stopped. An FF-only report
of the routes (1,530 endpoints) splits the misses into the input-port
registers of the link slots (528 of them), scan inputs of neighbouring
registers on different leaves, and the write pins of the pool banks, which
want about 50 ps at every corner. The partition's repair had placed 937
buffers in ten minutes; the top needs about seven times as many, each
costing a timing update of both corners.

The flow now has two stages between global routing and detailed routing
at the top:

* ``electrical.tcl`` (stage ``7_electrical``): one tie cell near each
  load (313 tie-low and 532 tie-high cells), then ``repair_design`` with
  the wire limit on the global routes, the clock cells held, in an
  incremental routing.
* ``hold.tcl`` with ``HOLD_CHAINS=1``: for each endpoint under the 10 ps
  target at SS or FF, buffers (BUFx2, RVT) are put one at a time before
  its pin, at the pin, until its hold slack meets the target or its setup
  slack falls under 40 ps, at most eight; then antenna repair and the
  reports. ``repair_timing -hold`` is not run at the top.

Run ``top_hold_1`` (global routes of ``top_grt_10``, this flow) gave the
following figures at each stage.

================================ ============= ============= =============
Figure                           7_grt         7_electrical  7_hold
================================ ============= ============= =============
Setup WNS at SS                  -263.5 ps     -217.0 ps     -217.1 ps
Setup TNS at SS                  -92.44 ns     -91.93 ns     -98.81 ns
Worst hold (SS and FF)           -114.1 ps     not reported  -1.9 ps
Standard cells                   100,284       101,842       108,192
Cell area with taps              16,307.9 um2  16,525.9 um2  16,988.8 um2
Utilization                      66.8%         67.1%         67.6%
Stage time                       357 s         324 s         606 s
================================ ============= ============= =============

The chains placed 6,350 buffers before 2,902 endpoints in 400 s: 2,832
met the target, 67 stopped at the setup bound and three at eight buffers
(the scan inputs of ``u_wbus/g_line[2]``, from -114.1 to -6.2 ps). 1,774
endpoints took one buffer. By pin, 1,885 chains stand before scan inputs,
604 before data inputs and 413 before the pool banks' pins. The hold
buffers add 462.9 um2, 2.8% of the cell area. The TNS lost (6.9 ns) is the
port paths of the link slots, whose setup slack fell to 9 to 29 ps.

Two faults were met and are written in the scripts' comments. In the
session of the electrical repair, the chains placed about 30 endpoints a
minute, against 400 a second in a session of their own; the cause was not
found. With the chains first, ``repair_design`` stopped with RSZ-0074 (a
net's global route reached 13 of its 14 pins). So the electrical repair
runs first, in a stage of its own.

Left after ``7_electrical``: 58 pins over the slew limit, 52 of them the
scan-enable pins of the write-bus line gates (650.6 ps). Case analysis
holds ``scan_en`` at 0 in this session, so the repair skips its net; the
tree stage frees it for its repair (``cts_repair.tcl``), and this stage
does not yet.

8 Detailed Routing of top_hold_1, Stopped
=========================================

Detailed routing started from ``top_hold_1`` on ten threads (``route.tcl``,
12 passes at most). Its first pass was stopped 36 minutes in (pin access
took the first 15), past 30% of the die, since the route could not end
inside the working session:

.. code-block:: text

   Completing 20% with 45018 violations.
       elapsed time = 00:14:27, memory = 30069.61 (MB).
   Completing 30% with 45937 violations.
       elapsed time = 00:20:17, memory = 30266.99 (MB).

At the same points ``top_route_2`` had 14,890 violations after 7 minutes
20 seconds and 14,923 after 10 minutes 58 seconds. The hold chains (6,350 cells, most of them before the link
slots' registers and the scan inputs of dense register groups) and the
845 tie cells stand in the same rows as the request ingress, where the
first pass of ``top_route_2`` already left 24,861 M2 end-of-line
keep-outs. The markers of this pass were not written, since the router
writes them only at its end; a first pass alone, with its markers, is the
next step before any change to the placement.

9 Hold Chains on top_grt_12 (top_hold_2)
========================================

The hold stage (``hold.tcl``, chains of ``BUFx2_ASAP7_75t_R`` before each
failing endpoint, both SS and FF loaded) ran on the electrical stage of
the top built with the signed-off partition's views, in 621 s on ten
threads. ``7_hold_chains.txt`` lists 2,868 endpoints and 6,135 buffers
(447.2 um2 at 0.0729 um2 each, 2.6% of the 17,105.3 um2 of cell area),
every endpoint met after its chain; by block:

.. code-block:: text

   buffers  block
      2579  u_link/g_slot[].u_data            link slot registers behind link_slot_data
      1322  u_pool/g_bank[].u_sram            pool bank inputs
       719  u_req_ingress/g_entry[].u_data    request ingress entries
       352  u_wbus/g_line[].u_data            write-bus line data
       181  u_rwd_ingress/g_entry[].u_data
       151  u_req_ingress/g_entry[].u_age
       125  u_registers/u_request

``7_hold_summary.txt``: 109,341 cells, utilization 67.6%, SLVT 2.5%,
setup -203.8 ps at SS (TNS -53.0 ns), and hold +1.5 ps at FF on global
routes. The link slot registers take five or six buffers each (up to
-80.4 ps before the chain), about 500 registers behind input ports whose
minimum delay is 0 from the mean clock arrival.

The cause of the link class was read in probe sessions on
``7_electrical.odb`` with global-route parasitics: the hold path at FF
(``scripts/probe/link_hold.tcl``) and the clock arrival at every flop at
SS and at FF (``scripts/probe/arrivals.tcl``). The input delays count
from the pin that the constraints take as the mean clock arrival, here
``u_req_ingress/behind_rwd[25]``; the link slot registers hang below
their split clock gates (``u_link/g_slot[0].u_data/u_gate/u_icg_part3``)
and two buffer levels:

.. code-block:: text

   pin                                   SS late  SS early  FF late  FF early (ps)
   u_req_ingress/behind_rwd[25]/CLK       410.6    357.3     252.9    221.1
   u_link/g_slot[0].u_data/q[101]/CLK     447.3    379.5     273.9    234.3
   all 15,129 top flops, late, mean       440.4              271.4
   link slot registers (512), late        432.8 to 447.3     263.8 to 274.1

   hold at FF: data at link_slot_data[101] + one input buffer   232.3
               register clock (late) + uncertainty + hold time   286.6
               slack                                             -54.3

The hold check launches the input at the reference pin's early arrival
(221.1 ps at FF) and captures it at the register's late arrival
(273.9 ps), so the timing derates (0.95 early, 1.05 late) open about
32 ps at the reference alone, and the register's own leaf adds the rest;
an input path of 11 ps cannot cover it. The arrivals scale alike at FF
whatever the clock path holds: the FF/SS ratio of the mean is 0.607 to
0.626 for flops behind 0 to 4 delay buffers, with and without a gate, so
the miss is no corner mismatch of the tree. A minimum input delay of 0
from the mean arrival thus asks for about 55 ps of delay on every input
path that runs straight into a register, which the chains give with five
or six ``BUFx2`` each. Not changed this session.

10 Detailed Routing of top_hold_2, Stopped after its First Pass (top_route_5)
=============================================================================

Detailed routing started from ``top_hold_2`` on ten threads (``route.tcl``,
12 passes at most, ``ROUTE_DRC_STEP=1``). Pin access took 8 minutes. The
first pass took 75 minutes and ended with 150,730 violations, in up to
43.6 GB:

.. code-block:: text

   Completing 30% with 39767 violations.     elapsed 00:18:13
   Completing 50% with 70550 violations.     elapsed 00:29:18
   Completing 90% with 111974 violations.    elapsed 01:11:01
   Number of violations = 150730.            elapsed 01:15:17, peak 43644.75 MB

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   4258      0   2129      0
   EOL                  0   7165      0   4938      0   1779      0    443
   Metal Spacing      155   3823      0   9549      0   1285      0    698
   Recheck             18   4539      0   3652      0   1396      0    315
   Short                0  14246   1319  17582    255   3277    156   2630
   eolKeepOut           0  35061      0  15954      0  10261      0   2678

``top_route_2`` left 63,826 after the same pass (41 minutes on eleven
threads), on a placement without hold chains, ties near their loads or
the electrical stage's repeaters (65.9% against 67.6%). The route was
stopped at the start of its second pass, since at that rate it could not
end within the working session. The router wrote no markers: with
``-drc_report_iter_step`` it writes them only after passes whose index is
above zero, that is after the second pass at the earliest, so the
classes were read from the pass's table and the placement's density map.

A probe session on ``7_hold.odb`` (``scripts/probe/density.tcl``) binned
the standard cells into 10 um squares. The request ingress's column
(x = 10 to 90 um) stands at 50 to 80% cell area over its whole height; the
strip along the west edge between the two pool-bank groups (x = 0 to
10 um, y = 130 to 240 um), where the link slot registers stand before
their pins, reads 70 to 83%, with 250 to 323 hold-chain buffers and up to
1,876 signal pins in each 100 um2 square:

.. code-block:: text

   bin (um)     area %   cells   pins   hold buffers
   (0, 160)     82.7     713     1876   278
   (0, 170)     81.7     649     1621   316
   (0, 220)     80.9     660     1600   323
   (70, 190)    81.3     417     1532    25
   (40, 250)    79.9     407     1495    18

11 First Routing Passes of the Stages before Hold (top_route_6, top_route_7)
===========================================================================

To find which stage made the first pass of ``top_route_5`` so much worse
than that of ``top_route_2``, the first pass was run alone
(``ROUTE_ITERATIONS=1``, ten threads, same flow and placement) from the
two stages before the hold chains, each stopped after the 30% point. The
router works through the die in the same order in each run, so the counts
at one point compare the same region.

============ ================================= ================== ==========
Run          Stage routed                      Violations at 30%  Elapsed
============ ================================= ================== ==========
top_route_7  ``7_grt`` (no ties, repeaters)    16,348             15:07
top_route_6  ``7_electrical``                  33,435             19:39
top_route_5  ``7_hold`` (with hold chains)     39,767             18:13
top_route_2  older placement, no such stages   14,923             10:58
============ ================================= ================== ==========

The electrical stage doubles the count with 1,487 cells (845 ties and the
repeaters of long nets, 205 um2, per ``scripts/probe/density.tcl`` on the
two databases), and the hold chains (6,135 cells) add a sixth more. Of the
845 ties, 512 are ``TIEHIx1`` cells, one for each ``wmask_in`` pin of the
eight pool banks, 64 of them against the pin edge of each bank (bins of
10 um beside the banks hold 40 to 63 ties each), where the bank's own pins
need the same tracks; the rest tie constant register inputs (313
``TIELOx1`` and 20 ``TIEHIx1`` cells for standard-cell loads).

12 Ties of the Pool Banks Merged (top_route_8), No Gain
=======================================================

A trial version of the electrical stage merged the ties of each macro's
pins into one tie for every eight pins along the pin edge (64 ``TIEHIx1``
kept, 448 removed; the slew report unchanged, setup -194.7 ps), run on
``7_grt`` of the same placement, and its first routing pass was run as
in section 11:

.. code-block:: text

   Macro ties: 64 kept, 448 merged into them
   Completing 20% with 32624 violations.     elapsed 00:12:01
   Completing 30% with 33484 violations.     elapsed 00:17:19

Against 33,435 at 30% with one tie a pin (``top_route_6``), the merge
changes nothing in this part of the die, so the ties at the banks are not
what the electrical stage adds there, and the trial was not kept in the
flow. The stage's other changes remain to be separated: the repeaters of
long nets, the resizing of ``repair_design``, the detailed placement that
follows, and the incremental global routes that the router then follows.

A second trial separated the stage's parts: the electrical stage without
``repair_design`` (ties, detailed placement and incremental global routes
only; probe copy of ``electrical.tcl``, not kept), on the same
``7_grt`` (``top_route_9``):

.. code-block:: text

   Inserted 313 tie TIELOx1_ASAP7_75t_L instances.
   Inserted 532 tie TIEHIx1_ASAP7_75t_L instances.
   worst setup slack, SS      -221.2 ps     (80 slew violators)
   Completing 30% with 30133 violations.     elapsed 00:18:11

So the ties and what follows their insertion give 13,785 of the 17,087
violations that the stage adds at 30%, and ``repair_design`` the other
3,302. Since the 512 ties at the pool banks' pins are not the cause
(``top_route_8``), the suspects left are the 333 ties of standard-cell
loads, 122 of which stand in one 10 um bin of the channel between slices
1 and 2, and the detailed placement and incremental routes that follow
them; they have not been separated yet.

13 Cause of the Doubled First Pass: Incremental Global Routes
=============================================================

Probe sessions read the databases of the trial stages of section 12
(``scripts/probe/unloaded.tcl``, ``scripts/probe/guides.tcl`` and
``scripts/probe/guide_layers.py``).

Cells that drive nothing. The top's netlist holds 329 combinational cells
whose outputs have no load, from synthesis (212 ``BUFx2`` and 55 ``INVx1``
among them; the count is the same on ``2_floorplan.odb`` and on
``7_grt.odb``). With nothing to pull them the placer left 170 of them at
the middle of the die, in the channel between slices 1 and 2, and tie
insertion gave each of the 190 unloaded buffers with a constant input a
tie of its own beside it (167 buffers and their ties in two 10 um bins
there). The electrical stage now removes such cells first, and those that
then drive nothing (418 cells in all); the tree's 950-odd balancing loads
(``clkload*``, on clock nets) are kept. Ties inserted: 123 ``TIELOx1`` and
532 ``TIEHIx1`` (313 and 532 before).

Guides. The guides of every net were compared between ``7_grt.odb`` and
the ties-only trial of section 12 (``top_route_9``): 36,911 of the 103,405
nets had new guides although none of them had changed its pin count (the
845 tie nets are new), and the rerouted nets had gone down from M4 to M7
to M2 and M3:

.. code-block:: text

   guide length of the nets rerouted incrementally (um)
   layer     7_grt   ties trial
   M2       244475     299892    +23%
   M3       263127     327538    +24%
   M4       146205      98852    -32%
   M5       116748      51064    -56%
   M6        20293       1905
   M7        26444        934

A run of the electrical and hold stages with the global router's layer
reserve and clock layers set again before their incremental routes (as
``grt.tcl`` sets them; ``grt_util.tcl``) and with the unloaded cells
removed read 39,041 violations at 30% of the first pass (``top_route_10``,
stopped 34 minutes in), against 39,767 before: the reserve alone is not
what the incremental routes lose. The flow now routes the final placement
globally once more, with the settings of the first global routes, in a
stage of its own before detailed routing (``guides.tcl``, ``7_guides``;
5 minutes 6 seconds of routing on ten threads): its guides have the layer
shares of the first global routes, and overflow fell from 1,033 edges to
518 (M3 516):

.. code-block:: text

   guide length of all nets (um)
   layer     7_grt    ties trial  7_guides
   M2       557678     614151     571605
   M3       602282     666554     612281
   M4       348990     302515     364449
   M5       288098     222267     293990
   M6        72622      54233      73080
   M7        98368      72857     101557

The route of the new stage (``top_route_11``, ten threads, 12 passes at
most, ``ROUTE_DRC_STEP=1``), with the hold chains in place:

.. code-block:: text

   Completing 20% with 15574 violations.     elapsed 00:09:20
   Completing 30% with 16367 violations.     elapsed 00:13:50, 30.4 GB

against 39,041 at the same point on the incremental routes
(``top_route_10``) and 16,348 on the first global routes without ties,
repeaters or chains (``top_route_7``): the stages between the first global
routes and detailed routing no longer add violations there.

14 Detailed Routing on the Remade Guides (top_route_11)
=======================================================

The route went on from the first pass of section 13 (ten threads, 12
passes at most, ``ROUTE_DRC_STEP=1``; an 8 GB swap file was added to the
machine, outside the project, after the second pass passed 45 GB):

.. code-block:: text

   pass 1   Number of violations = 68400.   elapsed 00:59:15, peak 42.9 GB
   pass 2   Number of violations = 22458.   elapsed 01:14:01, peak 46.3 GB

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   (pass 1)
   CutSpcTbl            0      0      0      0    947      0    990      0
   EOL                  0   4160      0   1352      0    615      0    104
   Metal Spacing      134   1644      0   3998      0    892      0    305
   Recheck             13   4406      0   3498      0   1406      0    395
   Short                0   4892    261   2306     57   1539     94   1307
   eolKeepOut           0  23988      0   4174      0   3089      0    763

The markers after the second pass (``8_route_drc.rpt-1.rpt``, 20,841 of
them) were binned by ``scripts/probe/markers.py`` against the density map
of ``top_hold_2`` (``scripts/probe/density.tcl``; the placement differs
from this one only by the removed and added cells of section 13):

.. code-block:: text

   markers 20841
      6796 Lef58EolKeepOut      M2
      2514 Metal Spacing        M3
      1570 Lef58SpacingEndOfLine M2
      1512 Lef58EolKeepOut      M3
      1353 Lef58EolKeepOut      M4
      1275 Short                M2
   top bins: markers, area %, signal pins, hold buffers, bin (x, y in 10 um)
   (352, 75.8, 1769, 4, (6, 25))
   (330, 69.98, 1724, 2, (3, 25))
   (316, 55.29, 1584, 12, (5, 25))
   (285, 68.79, 1595, 9, (7, 23))
   (282, 76.76, 1730, 20, (6, 20))
   correlation markers~area 0.58, markers~pins 0.64

12,758 of the 20,841 markers (61%) lie in the upper half of the request
ingress's column (x = 20 to 95 um, y = 195 to 340 um), in bins of 1,550 to
1,770 signal pins per 100 um2, where ``top_signoff_1`` also found its
routing markers; the link strip along the west edge, whose hold chains
section 10 suspected, holds few (one bin of 224 at (0, 190) um). The
markers follow the pin count more than the cell area, so the fix is to
spread the request ingress's upper half (padding or a lower target
density for its cells only) rather than more router passes.

The third pass left 19,723 violations after 50 minutes, 12% fewer than the
second; its 19,265 markers (``8_route_drc.rpt-2.rpt``) lie as before, 66%
of them in the same window of the request ingress (worst bin (60, 250) um
with 486 markers, 1,769 signal pins per 100 um2). At that rate the twelve
passes could not end within the working session, so the route was
stopped at the start of its fourth pass, 3 hours 4 minutes after pin
access began, and no routed database was written:

.. code-block:: text

   pass 3   Number of violations = 19723.   elapsed 00:50:28, peak 46.3 GB

The next trial spreads the request ingress by placement: the padding of
``top_place_15`` (``TOP_PLACE_PAD=1``) run again with the signed-off
partition's views and judged on remade guides (section 13), by the first
pass at 40% of the die, which covers the ingress's column.

15 Detailed Routing of the Padded Placement (top_route_12)
==========================================================

The padded placement ``top_place_17`` (one free site beside every movable
cell), taken through the tree, electrical, hold and guides stages of the
flow of f00b38e (section 13 of the top's placement record), was routed on
eleven threads and no antenna rounds, its last pass numbered 3 (the
router counts from 0, so four passes):

.. code-block:: text

   ROUTE_DRC_STEP=1 make build/dmx_top_pad/8_route.gds \
     TOP_OUT=build/dmx_top_pad TOP_WORK=build/top_pad TOP_PLACE_PAD=1 \
     THREADS=11 TOP_ROUTE_ITERATIONS=3 TOP_ANTENNA_ROUNDS=0

The first pass against that of ``top_route_11`` (unpadded, ten threads):

.. code-block:: text

                  top_route_12 (padded)      top_route_11 (unpadded)
   20%            14,961   07:22             15,574   09:20
   30%            15,489   10:41             16,367   13:50
   50%            27,999   18:54             29,834   23:11
   80%            44,106   37:09             46,830   46:26
   end of pass    64,278   49:10             68,400   59:15
   peak memory    43.9 GB                    42.9 GB

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   (pass 1)
   CutSpcTbl            0      0      0      0    804      0    971      0
   EOL                  0   4148      0   1170      0    530      0     73
   Metal Spacing      151   1496      0   3990      0    826      0    316
   Recheck             17   4297      0   3117      0   1183      0    361
   Short                0   4600    209   2053     62   1272     81   1297
   eolKeepOut           0  23823      0   3630      0   2680      0    527

The padding takes 6% off the first pass's violations and, with one thread
more, 17% off its time. The M2 end-of-line keep-outs, the largest class,
are unchanged (23,823 against 23,988), so they do not come from
neighbouring cells' pins standing closer than one site: padding in x is
not their cure. The placement picture (``5_place.png``) shows free area
that the placer leaves at its density target of 0.60: the south-west
corner of the request ingress's column (x = 10 to 50 um, y = 0 to 60 um),
the west half of the north corridor and the channels between the
partitions; a lower target would spread the column into it.

The second pass left 18,424 violations after 66 minutes 53 seconds (22,458
after 74 minutes in ``top_route_11``); memory peaked at 47.0 GB on eleven
threads:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   (pass 2)
   CutSpcTbl            0      0      0      0    407      0    243      0
   EOL                  0   1403      0    477      0    242      0     52
   Metal Spacing       61    364      0   2387      0    273      0     51
   Recheck              2    418      0    285      0     31      0      6
   Short                0    977     33    737      7    370      5     38
   eolKeepOut           0   6570      0   1508      0   1127      0    255

Of its markers (``8_route_drc.rpt-1.rpt``, binned by
``scripts/probe/markers.py`` against the padded density map), 10,873 of
18,424 (59%) lie in the same window of the request ingress as in
``top_route_11`` (x = 20 to 95 um, y = 195 to 340 um; 61% there), the
worst bin holding 271 markers (352 before) at 1,341 signal pins per
100 um2. The lower half of the column has the same pin density (median
1,244 against 1,262 per 100 um2) and far fewer markers, so pin density
alone does not explain the window. Nets passing through the upper half
(to slices 0 and 1, and the write data to the north corridor) may take
the tracks that its pins need; that share was not measured.

The third pass left 15,986 violations after 44 minutes 33 seconds (19,723
after 50 minutes in ``top_route_11``). The fourth pass, numbered 3 by the
router and the last of this run, took them to 807 in 21 minutes 27
seconds: the router's schedule changes its rip-up at that pass, while each pass before
it took 45 to 67 minutes for far less. (``ROUTE_ITERATIONS=12`` of
``top_route_11`` therefore meant thirteen passes, not twelve.)

.. code-block:: text

   pass 3   Number of violations = 15986.   elapsed 00:44:33
   pass 4   Number of violations = 807.     elapsed 00:21:27
   route    elapsed 03:02:09, peak 47.0 GB on eleven threads

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
   (pass 4)
   CutSpcTbl            0      0      0     17      0      4      0      0
   EOL                 57      0     13      0      2      0      0      0
   Metal Spacing       23      0    116      0     14      0      2      0
   Recheck             11      0     11      0      6      0      4      1
   Short               73      3     37      0     16      0      0      6
   eolKeepOut         324      0     37      0     20      0      0      0

``check_antennas`` found no net or pin violation. This is the first top
routed with the signed-off partition, its trunk and its rebuilt grid; its
807 violations (135 shorts) are left as they are, and further passes on
the routed database are the next step; their time was not measured.

16 Sign-off Run top_signoff_2 (layout of top_route_12)
======================================================

``signoff run signoff/dmx_top.toml -j 12 --record --out
build/signoff/top_signoff_2`` on the layout of ``top_route_12`` with the
signed-off partition's views. A first attempt with ``--release --record``
together stopped at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so the release run of
the top has not been made. The checks as the log gave them after 55
minutes; the routing check, on tiles of the die, ended after 82 minutes:

.. code-block:: text

   PASS  lock, size, placement, bench, structure, design, grid, crossings,
         equiv, coverage, gatesim, mutants, parasitics, corners, power,
         exceptions, constrained, sdc
   FAIL  macros, ir   only because their pending rows no longer fail
                      (ir: 1.10% VDD, 1.16% VSS against 2%)
   OPEN  slack        setup -220.6 ps SS, u_wbus/write_left[3] to the ENA
                      of u_wbus/g_lane[2].u_second/u_gate/u_icg, 2,016 of
                      33,292 endpoints; output setup -85.8 ps SS
                      (u_ce/out_select to ce_birsp_data[41]); hold -8.8 ps
                      SS, -16.6 ps TT, -20.0 ps FF on 5, 5 and 13 endpoints
                      (u_wbus line registers' scan inputs)
   OPEN  clocks       port skew 47.5 ps SS (limit 44.45 ps), 19 of 1,952;
                      clock slew 131.9 ps TT on 3 pins (u_ce/out_select)
   OPEN  electrical   74 pins over the slew limit at SS, worst
                      u_req_ingress/_39667_/A2 0.367 ns (0.32 ns)
   OPEN  lvs          85 shorts
   OPEN  rtl          4 outputs, 7,537 of 15,070 next states, 4 partition
                      inputs (the tool: row)
   OPEN  drc          M4.W.3 110 near (167, 94) um, M4.S.1 24, M4.AUX.3 14,
                      M4.S.2 4, V3.S.2 4, V3.S.1 2 near (72, 238 to 275) um,
                      in 190 of 950 windows
   OPEN  routing      778 router markers in 19 rule classes (M2 end-of-line
                      keep-outs 324), mostly in the request ingress
   FAIL  levels       only because its pending row no longer fails
   SIGNOFF FAIL dmx_top (not signed off): 19 passed; failed: macros, ir,
   levels; open: rtl, routing, drc, lvs, slack, clocks, electrical

The rows of ``macros``, ``ir`` and ``levels`` were removed from the
pending list after the run; the run was not repeated with that list.
Against ``top_signoff_1`` (the older partition, no hold repair), hold went
from -137.8 ps at SS and -144.6 ps at FF on thousands of endpoints to
-8.8 and -20.0 ps on 5 and 13, the slew misses from 548 pins to 74, the
port skew from 130.2 to 47.5 ps, the clock slew from 257.9 to 131.9 ps,
and the IR drop from 7.84% and 9.85% to 1.10% and 1.16%; setup went from
-198.1 to -220.6 ps at SS. The DRC markers near x = 72 um lie in the
request ingress, where the router's violations are; those near
(167, 94) um were not read further.
