.. ============================================================================
.. slice_route.rst
.. Clock tree and routing of the partition
.. ============================================================================

=====================================
Run Record: Partition Clock Tree
=====================================

1 Runs
======

The partition's clock tree was built six times on the placed partition
before the routed run. The first five used the RTL of commit 4136796 on the
placement of ``slice_place_2``; ``slice_cts_6`` and ``slice_route_1`` used
the RTL of commit c4a276d. Latencies are at SS with estimated wires, from
``6_cts_latency.txt``.

================ ============================================ ================ ================ ================ ==========
Run              Tree                                         Flops (ps)       Register files   Clock gates      WNS (ps)
================ ============================================ ================ ================ ================ ==========
slice_cts_1      stock tree, register files on the leaves     308 to 370       375 to 397       194 to 237       -190.3
slice_cts_2      gates split to 16 sinks, own drivers for     306 to 352       397 to 418       205 to 239       -209.0
                 the register files from a delay estimate
slice_cts_3      split gates without a tree below them,       227 to 298       241 to 283       182 to 232       -160.3
                 drivers chosen again from measured arrival
slice_cts_4      as 3, each gate moved one level up           186 to 354       269 to 378       142 to 295       not timed
slice_cts_5      stock tree, measured drivers                 308 to 377       331 to 378       195 to 237       -157.1
slice_cts_6      as 5, data enables on late banks, placement  292 to 331       285 to 296       169 to 216       -39.7
                 with 40 ps margin
================ ============================================ ================ ================ ================ ==========

2 Diagnosis
===========

The tree builder puts the register files' clock pins on a macro tree of
their own. In ``slice_cts_1`` they were moved onto the nearest leaf nets
instead, where their 25 fF clock pins came 40 to 60 ps after the flops.
Each register file now gets a clock buffer beside its pins, fed from the
tree net whose arrival brings the pins to the mean flop latency, and the
source is chosen again from the measured arrival until the pins are within
8 ps of it. A first guess from a delay estimate missed by up to 100 ps
(``slice_cts_2``); the measured choice settled in three rounds.

The clock gates are sinks of the tree, and the builder clocks each gate
early by the delay of the gate and of the tree below it, about 110 ps.
Every failing endpoint of ``slice_cts_1`` and ``slice_cts_5`` was a gate
enable whose load decision comes late in the cycle:

.. code-block:: text

   -157.1  u_table/g_entry[N].valid_q  -> u_birsp_queue/u_head_gate
   -155.5  rwd_header[N]               -> u_rwd_queue/u_spare_gate
   -126.3  snoop_line[N]               -> u_table/g_entry[*].u_entry_gate
    -69.1  wbus_taken                  -> u_rwd_out/u_second_gate
    -46.9  (worst flop-to-flop path)

Splitting the gates so that each drives at most 16 flops with no tree below
(``slice_cts_3``) brought the gates within 40 ps of the flops, but then the
gated flops came one gate delay (about 60 ps) after the others, and every
path from the gated input registers lost it. Moving each gate one level up
(``slice_cts_4``) spread the flops over 170 ps and was dropped.

3 Fix
=====

The stock tree stays, with the measured register-file drivers. The banks
whose load is decided late (queue head and spare registers, output stages
and conflict-table entries) use data enables instead of clock gates (commit
c4a276d), and placement repairs setup with a 40 ps margin for the tree.
After the tree the worst slack went from -157.1 ps to -39.7 ps, and the
total from -26.6 ns to -6.4 ns.

Setup repair after the tree took two to three seconds a pass, against a
fraction of a second before it, and made no visible progress in ten
minutes with FF loaded as well. It now runs with SS alone, in a session of
its own, on the worst path and for at most 300 iterations.

4 Routed Run
============

Run ``slice_route_1`` took the tree of ``slice_cts_6`` through setup repair
after the tree, global routing with setup repair, hold repair at SS and FF
together, detailed routing, fill and extraction, with the flow of commit
895ff0b and the routing fixes of b43ac5c (the first detailed routing ran
to its end and was lost when filler placement stopped on RVT rows, DPL-0050,
so the routed database is now saved before fill). Its request-queue SRAMs
were both in R0. The stage figures at SS are given in the following table.

=============== ========== ============ ============ ============ ===========
Stage           WNS (ps)   TNS (ps)     Hold (ps)    Cells        Utilization
=============== ========== ============ ============ ============ ===========
placement       +22.3      0            not timed    30,456       51.0%
clock tree      -39.8      -68.2        not timed
global route    -22.0      -311.9       not timed                 51.8%
hold repair     -22.0      -1,527.2     +9.6 (FF)    32,139       52.7%
routed          +73.8      0                         32,139       52.7%
=============== ========== ============ ============ ============ ===========

Hold repair added 345 buffers. Detailed routing ended with no violation
after its last iteration (2,792 s on ten threads), and antenna checking
found no violation. The latency from the clock pin, one corner a session
with the extracted parasitics, is 219.6 to 254.3 ps at the flops and 228.8
to 236.9 ps at the SRAM clock pins at SS. The routed partition is shown in
``doc/images/dmx_slice_route.png``.

5 Sign-off
==========

The first whole ``signoff run signoff/dmx_slice.toml --record`` read the
database as the flow then wrote it, after ``extract_parasitics``, which had
dropped the router's patch shapes:

.. code-block:: text

   fail rules/Min_Area/M2: 7454 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 2560 in .../routing/violations.txt
   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The final database, DEF and netlist are now written before extraction
(``finish.tcl``), and the same routed wiring, saved before fill, was
finished again. The second whole run gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.025151 ns, rwd_header[28]$_DFF_P_/QN to
         u_rwd_queue/head_data[69]$_DFFE_PP_/D; 364 of 8136 endpoints miss,
         by 2.481 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.2394 % (at most 1), 15.7 mV at u_birsp_queue/...
         fail drop/VSS: 2.003 % (at most 1), 14 mV at u_birsp_queue/...
   FAIL  gatesim      0 of 16 items passed
         ... dmx_rwd_ingress.sv:238: Assertion failed ... RwD ingress head
         is not a valid entry
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL dmx_slice (not signed off): 23 passed; failed: mutants,
         gatesim, ir, slack

Hold was met at every corner (+3.2 ps), and structure, equivalence,
crossings, electrical, bench and coverage passed. The setup miss is the
conflict lookup into the RwD queue head, which the flow's own extraction
read at +73.8 ps, so the two extractions differ by about 100 ps on this
path and the flow's figure is not trusted until that is understood. The IR
drop peaks at the BIRsp queue SRAM, whose supply reaches it only through
M5 and M6 straps. The gate-level runs stop on an assertion of the top's RTL
that fires from random initial values before the reset has reached the
unit, so the netlists were not shown wrong. The partition's own mutant draw
needs better tests. All four stand in ``signoff/pending``.

6 Not Checked
=============

The own checks that need both routed levels (flat timing, clock targets,
IR sum, scan shift and reset simulations of the routed netlists) were not
run, because the top was not routed in this session.

7 Run slice_route_2
===================

The partition was placed and routed again from the netlist of commit
c4a276d with the committed floorplan (request-queue bank mirrored, gates
split to 32) and a new grid. The sign-off run of ``slice_route_1`` had put
the IR drop at the BIRsp queue SRAM, whose M4 supply rails met the core M5
straps only where those crossed the macro, on a 5.4 um pitch. The grid now
has a second M5 set half a pitch over the core, and a macro grid with its
own M5 straps every 2.16 um over each register file, joined to the M4
rails below and the M6 straps above, with no halo. The partition's LEF
pins and M6 supply pins are unchanged, so the top's grid still lands on
them. The clock tree of this run used the tree script of commit d536dff
(RVT gates, stock clustering of gates), not the one committed since.

Detailed routing took 2.5 hours on four threads and ended with no
violation. The figures of the flow and of the whole sign-off run are given
in the following table.

=========================== ================== ==================
Figure                      slice_route_1      slice_route_2
=========================== ================== ==================
Cells                       32,139             32,370
Utilization                 52.7%              52.9%
SLVT share                  5.8%               5.3%
Flow's WNS at SS            +73.8 ps           +59.8 ps
Sign-off setup at SS        -25.2 ps           -55.2 ps
Sign-off TNS at SS          -2.48 ns           -15.27 ns
Sign-off hold, worst        +3.2 ps            -4.8 ps (SS, one input)
IR drop, VDD / VSS          2.24% / 2.00%      0.51% / 0.60%
Gate-level runs             0 of 16            16 of 16
Partition mutants           24 of 30           29 of 30
Flops from the clock pin    219.6 to 254.3 ps  230.2 to 265.1 ps
=========================== ================== ==================

The IR drop is now within the partition's 1% share. Setup at sign-off is
worse, and its worst path moved to the snoop line into the table entries'
line registers. The flow's final report read 100 to 115 ps more slack than
sign-off on both runs because ``finish.tcl`` extracted and wrote the SPEF
but never read it back, so the report had no wire load. With the SPEF read
on the database of ``slice_route_1`` the flow gave -25.2 ps, as sign-off
did, and ``finish.tcl`` now reads it. The repair itself works on global
routes, whose estimate was 1.5 ps from the routed figure in
``slice_route_1`` but 15 to 18 ps optimistic in ``slice_route_2`` on long
conflict-table nets. The second core M5 set costs about 10 ps: routed
without it, setup was -45.2 ps but IR drop 1.01% and 1.04%. The one hold
miss is an input port into its register at SS, clocked 42 ps after the
mean through a split gate of the input stage.

8 Run slice_eco_1
=================

Run ``slice_eco_1`` repaired the routed partition of ``slice_route_2`` in
place, with the first form of ``eco.tcl``. The script reads the
routed database and the flow's own SPEF with SS and FF loaded, removes the
fill, repairs setup with a 20 ps margin and hold with a 10 ps margin on
incremental global routes, legalizes with every unchanged cell locked,
removes the wires of the touched nets and routes them in detail again. The
repair stopped with RSZ-0074 on the routed database, so nets that it
changes are estimated from placement during the repair while the rest keep
the extracted figures. The run took 75 minutes on four threads (13.4 GB),
53 of them in detailed routing.

The following table gives the figures before and after, each from a
session of one corner and mode reading the SDC as sign-off does. On the
database of ``slice_route_2`` that session gave exactly sign-off's
figures.

=============================== ======================== ========================
Figure                          slice_route_2            slice_eco_1
=============================== ======================== ========================
Setup, SS func, WNS             -55.2 ps                 -29.6 ps
Setup, SS func, TNS             -15,274.5 ps             -1,021.2 ps
Failing endpoints, SS func      1,015                    65
Hold, SS and FF func            -4.8 ps, +1.6 ps         +16.2 ps, +2.4 ps
Hold, SS and FF shift           -4.8 ps, +1.6 ps         +30.2 ps, +10.0 ps
Router violations               0                        0
SLVT share                      5.3%                     6.9%
=============================== ======================== ========================

The ECO added 165 cells (139 of them hold buffers), resized 60 and changed
the threshold of 548. It is not used further, for two reasons. The last
threshold pass also swapped four buffers of the partition's clock tree to
SLVT, which moved the earliest flop from 230.2 to 213.9 ps and so changes
the latency that the top allows for. Every net of a cell whose threshold
changed was also routed again, which made the detailed routing nearly a
whole new one. The script as committed holds the tree's cells, keeps the
wires of cells that only changed threshold and splits long nets for their
far loads; that form has not been run.

The remaining misses pass through two long nets of the conflict table
(a BUFx10 driving 23 loads up to 65 um away, and a net of 76 loads, each
about 70 ps of wire after extraction), which the repair did not split, and
through ``hdr_rwd_valid`` into the enables of the input stage's split
clock gates (-32.7 ps in the flow's report). That port drives gates 95 to
114 um from the west edge whose setup is 67 ps and whose clock arrives
about 60 ps before the flops'; no sizing or buffering move closed it.

A second round (``slice_eco_2``) with that form was started three times
and did not reach the end of detailed routing. The top's detailed routing
held 41 to 43 GB at the same time, and two starts were stopped to leave it
the memory; the third was stopped to correct the script. Its repair on the first start, with placement
estimates on the changed nets, ended at -11.8 ps (22 endpoints under the
20 ps margin, from 1,709) with hold at +10.0 ps after 60 hold buffers. The
script also keeps a faster gate on a failing enable only while the
partition's latency table stays within 0.5 ps; that closed one of the
three ``hdr_rwd_valid`` enables (-11.1 to +7.9 ps), while the one that
holds the earliest flops stays at -13.7 ps. These are estimates, not
routed figures.

9 Runs slice_place_5 and slice_place_fence
==========================================

The outline goal of the specification is now 10,800 um2 at most, with 54%
utilization within one point. The floorplan keeps the core height of
71.28 um, which the top's floorplan stacks, and derives the width from the
synthesized area grown by 12.4%, the growth measured from the scan netlist
to the routed ``slice_route_2``. The partition is now 146.880 x 73.440 um
(10,786.9 um2), with its pin sides and order unchanged. Run
``slice_place_5`` placed the netlist of ``slice_route_2`` in that outline
with the flow as committed, and was taken through the tree and a global
routing probe.

The sign-off miss of ``slice_route_2`` is one cycle that crosses the table
twice. The snoop line register at the west edge fans out to the compare of
every entry, the hits are reduced to ``snoop_allocate``, and that decision
fans out again to the line and tag registers of every entry. The launch
was also late, since the snoop registers sit behind their input gate on the
gates' own root of the tree, so their clock path shares nothing with the
entries' and carries the full derate:

.. code-block:: text

   0.2449 ^ u_snoop_input_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   0.3089 ^ snoop_line[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.6158 ^ u_table/_18494_/Y (XOR2x2_ASAP7_75t_R)     23 loads, 169 ps
   1.0465 v u_table/_29368_/Y (AND2x4_ASAP7_75t_L)     76 loads, 128 ps
   1.1557 ^ u_table/g_entry[11].line_q[43]$_DFFE_PP_/CLK (capture, 266.7 ps)
  -0.0552   slack (VIOLATED)

The first remedy tried was a fence (``slice_place_fence``): the 56 snoop
line and tag registers in an exclusive region of 6.4 x 6.5 um at the
centre of the entries' line registers, found from the placement of the
scan stage. It made the snoop paths worse at every stage and was dropped.

============================ ================== ==================
Figure at SS (estimated)     slice_place_5      slice_place_fence
============================ ================== ==================
Placement WNS (ideal clock)  +28.3 ps           +17.6 ps
Worst snoop path, placement  +51.6 ps           +28.9 ps
Tree, WNS                    -32.4 ps           -45.4 ps
Tree, worst snoop path       -10.6 ps           -29.4 ps
============================ ================== ==================

With the committed tree the flops of ``slice_place_5`` were within 30.5 ps
(281.8 to 312.3 ps on estimated wires), and the repair after the tree left
-2.5 ps. Global routing then read -57.4 ps before its repair, and each of
the 20 worst endpoints was a snoop line into an entry's line register.

10 Snoop Clock Lead
===================

The snoop registers load only from the snoop port, whose 311 ps budget has
room, so they may be clocked early. A new stage (``slice_snoop_clock.tcl``,
between the tree and its repair) moves each copy of the snoop input gate to
the net of the ungated tree that clocks its registers 40 ps before the
level's mean. After the tree, the worst snoop path went from -10.6 ps to
+47.5 ps, and only 12 endpoints behind the snoop registers (scan inputs)
came within 10 ps of a hold miss.

The first repair after that stage ended at -27.0 ps, on the enables of the
request and RwD input gates. The repair had swapped three buffers of the
gates' tree (``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``, ``clkbuf_leaf_3_clk``)
to SLVT to launch the snoop registers earlier, which clocked every other
gate early as well. For ``slice_route_3`` the stage held every buffer and
gate of the tree (``dont_touch``), and the repair then ended at -7.3 ps
(TNS -18.7 ps). Held cells are skipped by ``global_connect`` (ODB-0383), and
the 330 tree cells of that run had no supply until a one-off step joined
them on its global-route database. Since commit f66c93d the repair stages
hold the tree's buffers themselves (``hold_clock_cells``), and holding the
gates as well stopped their electrical repair on the scan enable
(RSZ-3006, a gate's SE pin held), so the stage now only joins the tree's
cells to the supplies before those stages hold them. It also ends each gate
on the nearest net it measured, because a 30 ps lead fell between two
nets' arrivals and one gate swapped between them every round.

11 Hold Repair
==============

The hold miss of ``slice_route_2`` (-4.8 ps at SS, ``hdr_req_header[119]``
into ``req_header[119]``) passed the flow's hold repair at +18.5 ps. Every
path from a port was compared on that database between the global-route
estimate of the hold stage and the extracted SPEF, each session reading
the constraints again after its parasitics. Of 2,950 endpoints the SPEF
read 1.8 ps less slack on average, but 74 were more than 8 ps worse, and
almost all of those were input ports into their registers, whose nets run
from the port buffer at the west edge to registers placed up to 115 um
east.

================================= ============= ========== ==========
Endpoint                          Global route  Placement  SPEF
================================= ============= ========== ==========
``req_header[119]`` D             +18.5 ps      +17.7 ps   -4.4 ps
``req_header[111]`` D             +32.1 ps      +36.4 ps   +2.9 ps
``req_header[121]`` D             +50.9 ps      not read   +20.0 ps
``rwd_header[107]`` D             +50.2 ps      not read   +19.4 ps
================================= ============= ========== ==========

A margin of 10 ps covered nothing of a 23 ps error. The partition's SDC now
takes ``PORT_HOLD_MARGIN``, which moves the minimum input delay that much
earlier, and only the slice's hold stage sets it. ``hold.tcl`` reads the
constraints again without it before its reports. With 25 ps the repair put
up to seven buffers on ``birsp_in_data`` inputs and their setup failed by
34.8 ps at the hold stage. With 15 ps it still failed there by 37.9 ps,
because these inputs needed about 60 ps of delay at FF before any margin
(-76.4 ps at the start of the repair with 15 ps, -86.4 ps with 25 ps). The
cause of that need was not found. Routed, the input paths miss setup by
41.7 ps (``birsp_in_data``), 26.3 ps (``hdr_rwd_header``), 3.0 ps
(``hdr_rwd_valid`` into the RwD input gates) and 2.7 ps
(``hdr_req_header``).

12 Run slice_route_3
====================

Run ``slice_route_3`` took the placement and tree of ``slice_place_5``
through the snoop clock stage, the repair after the tree, global routing
with its repair on every failing endpoint and a 20 ps margin
(``GRT_SETUP_MARGIN``, new in ``grt.tcl``; its first form, on the worst
endpoint alone, left -35.4 ps and -955.0 ps of TNS after the incremental
routing), hold repair with the 15 ps input margin, and detailed routing on
six threads. The stage figures at SS are given in the following table.

=============== ========== ============ ========= ======== ===========
Stage           WNS (ps)   TNS (ps)     Hold      Cells    Utilization
=============== ========== ============ ========= ======== ===========
placement       +28.3      0            not timed 30,507   51.9%
tree repair     -7.3       -18.7        not timed 30,863   52.8%
global route    -4.3       -15.4        not timed 30,921   52.9%
hold repair     -37.9      -329.0       +8.4 (FF) 32,823   54.2%
routed          -69.8      -10,196.7    see 13    32,823   54.2%
=============== ========== ============ ========= ======== ===========

Hold repair added 937 buffers (2.5% of the area). Its setup misses are
``birsp_in_data`` into ``birsp_data`` (-37.9 ps), where the repair needed
about 60 ps of delay at FF on ports whose registers the tree clocks 27 ps
before the mean at SS, and the RwD header into the RwD queue head and the
entries (-17.6 ps).

The routed partition misses setup by more than ``slice_route_2``, and again
on the snoop line into the entries. The lead held (the snoop register is
clocked at 264.9 ps and the entry at 275.1 ps, both with the port's driving
cell), but two nets of the table cost far more routed than their estimates.
The buffer that takes the snoop line to nine compares is an SLVT BUFx2 with
a 127 ps slew, and the allocation net is one BUFx24 driving 105 loads
across the table, whose farthest buffer sees a 399 ps slew:

.. code-block:: text

     9   22.8617  0.1271  0.0962  0.4930 ^ u_table/place5680/Y (BUFx2_ASAP7_75t_SL)
     1    0.8262  0.0174  0.0872  0.5802 v u_table/_17196_/Y (XNOR2x2_ASAP7_75t_R)
   105   94.3009  0.0210  0.0358  0.8817 v u_table/place4285/Y (BUFx24_ASAP7_75t_L)
     2    2.2448  0.0300  0.1893  1.0710 v u_table/place4283/Y (BUFx12f_ASAP7_75t_SL)
                                 -0.0698   slack (VIOLATED)

On the global routes after hold repair this path had +4.3 ps, with 83 ps
of wire to the far end of the allocation net and a 249 ps slew there.
Routed, the same net has 130 ps and 391 ps, so the estimate was 74 ps short
on this path and the 20 ps margin did not cover it. The allocation
reaches every entry's line and tag registers (1,344 enables) from one point,
which no placement of the table keeps short. A tree of buffers on that net,
one a group of entries, and the line register copied by entry group
(Architecture Plan, section 5, and the known risk of the one-cycle check)
remain the fixes that act on the cause; neither was run.

Detailed routing ended with no violation in 59.5 minutes on six threads
(5 h 28 min of CPU), against 2 h 24 min on four threads (8 h 36 min of CPU)
for ``slice_route_2`` and 43 minutes on ten (6 h 18 min) for
``slice_route_1``. Pin access took four minutes. The first iteration left
15,923 violations, 8,012 of them on M2 (4,374 end-of-line keep-out, 1,846
to recheck, 1,792 shorts), against 12,611 in ``slice_route_2`` at 52.9%.
The time of ``slice_route_2`` came from its four threads and from its last
twenty markers on M3 and M4, which took 24 minutes (1 h 25 min of CPU); this
run cleared its last eight in six. The last iteration held 19.4 GB, over
the 16 GB that the run was allowed, so the partition should route on five
threads at most.

13 Sign-off of slice_route_3
============================

The whole ``signoff run`` on the layout of ``slice_route_3`` (configuration
outside the repository with its files pointed at the run) is SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 52 pins over; worst u_table/place4283/A 0.3992 ns (at most 0.32)
   FAIL  slack        35 of 38 items passed
         fail setup/func/SS: -0.06984 ns, snoop_line[10]$_DFF_P_/QN to
         u_table/g_entry[8].line_q[29]$_DFFE_PP_/D; 764 of 8145 endpoints miss, by 10.36 ns in all
         fail pending/hold/func/SS: nothing fails under the pending row dmx_slice:slack:hold/func/SS: remove the row
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.044757 ns (at most 0.04445), snoop_bitag[7]$_DFF_P_/CLK at 0.2441, mean 0.2888
   SIGNOFF FAIL dmx_slice (not signed off): 26 passed; failed: slack, clocks, electrical

The figures against ``slice_route_2`` are given in the following table.

=============================== ================== ==================
Figure                          slice_route_2      slice_route_3
=============================== ================== ==================
Die                             149.472 x 73.440   146.880 x 73.440
Die area (goal 10,800 um2)      10,977 um2         10,787 um2
Utilization, routed             52.9%              54.2%
Setup at SS                     -55.2 ps           -69.8 ps
Failing endpoints, TNS          1,015, -15.27 ns   764, -10.36 ns
Hold, worst (SS, TT, FF)        -4.8 ps (SS)       +7.9, +7.1, +2.5 ps
Slew over the limit             none               52 pins (SS)
Port register skew              within 44.45 ps    44.8 ps
Hold buffers                    539 (1.9%)         937 (2.5%)
SLVT share                      5.3%               5.1%
IR drop, worst rail             0.60%              0.60%
Detailed routing                2 h 24 min, 4 thr. 59.5 min, 6 thr.
Flops from the clock pin, SS    230.2 to 265.1 ps  179.6 to 254.0 ps
Flops without the snoop lead    230.2 to 265.1 ps  212.8 to 254.0 ps
=============================== ================== ==================

The hold miss is closed at every corner, partly at the cost of setup on
the inputs (section 11). Bench, gate-level runs, coverage,
mutants (29 of 30), equivalence, RTL comparison, crossings, power, IR,
DRC, LVS and routing pass. The port-register check fails because the 40 ps
lead puts ``snoop_bitag[7]`` 44.8 ps ahead of the mean, against the 5% of
the period that sign-off allows at ports, so the lead can be 35 ps at most.
The flops outside the snoop registers spread over 41.2 ps, more than the
34.9 ps of ``slice_route_2``. The two hold rows in ``signoff/pending`` now
cover nothing and must go.

The partition's views (LEF, and Liberty at SS, TT and FF, each corner in a
session of its own with ``PORT_DRIVER=none``) were written from this
layout after its GDS. ``abstract_lib.tcl`` now stops when a Liberty of
another corner is loaded or when the constraints as read carry a
``set_driving_cell``. Each stop was seen once on a bad input, on the
database of ``slice_route_2``: a session with ``TIMING_CORNERS="FF SS"``
stopped on ``asap7sc7p5t_AO_LVT_SS_nldm_211120 is loaded in the FF
session``, and one without ``PORT_DRIVER=none`` on ``the inputs carry a
driving cell``.

14 Next Steps
=============

The following changes follow from the report above. None was run.

- Put repeaters on the table's long nets before global routing, with a
  fanout bound or a wire limit under 50 um (section 15), so that the
  allocation net is a tree with a buffer for each group of entries.
- Lower the snoop lead to 30 ps, inside the port-register limit, with a
  delay buffer at the gate's clock pin (section 15).
- Find why the gated input registers need about 60 ps of hold delay at FF
  on their ports, and repair hold on the ports with that known, since the
  hold buffers now take the ports' setup budget.
- Route on five threads at most, to stay under 16 GB.
- Copy the snoop line register by entry group in the RTL if the above does
  not close the path, with the bench, equivalence and mutants run again.

The flow of this run used the tree scripts of commit 4c2e649 (copied at the
start), not the clock trunk and balance of commit f66c93d, which also hold
the tree's cells through repair.

15 Probe slice_place_6
======================

Probe ``slice_place_6`` took the first two steps above to global routing
with the flow as it now stands (the shared scripts of commit f66c93d and
this record's slice stages), ``MAX_WIRE_LENGTH=50`` and a 30 ps lead. It
was not routed. The figures on global routes at SS are given in the
following table.

=================================== ================== ==================
Figure                              slice_route_3      slice_place_6
=================================== ================== ==================
Tree repair, WNS and TNS            -7.3, -18.7 ps     -1.8, -14.3 ps
Global routes before repair         -43.0 ps           -61.7 ps
Global routes after repair          -4.3, -15.4 ps     -2.3, -10.5 ps
Snoop registers before the mean     40 ps (asked 40)   42.5 ps (asked 30)
Allocation nets on the worst path   86 and 46 loads    86 and 46 loads
=================================== ================== ==================

A wire limit of 50 um left the allocation nets whole, since no branch of
them reaches 50 um, so it needs a fanout bound or a shorter limit. The
nets of the ungated tree near the snoop gates arrive about 43 ps or about
0 ps before the mean, and no lead between them can be had by moving the
gate alone. A lead within the port-register limit needs a delay buffer at
the gate's clock pin.

16 Release Run of slice_route_3
===============================

``signoff run signoff/dmx_slice.toml --release -j 4`` on the layout of
``slice_route_3`` (run ``slice_release_1``, 27 minutes on four cores) gave
SIGNOFF FAIL, as a release run must while items are open: 26 checks pass,
and slack, clocks and electrical fail on the items of the pending list.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed   slew/func/SS: 52 pins over; worst u_table/place4283/A 0.3992 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed  setup/func/SS: -0.06984 ns; 764 of 8145 endpoints miss, by 10.36 ns in all
   FAIL  clocks       9 of 10 items passed   port_skew/func/SS/clk: 0.044757 ns (at most 0.04445), snoop_bitag[7]
   SIGNOFF FAIL dmx_slice (not signed off): 26 passed; failed: slack, clocks, electrical

Hold is +2.5 ps (``hold_slack_ns`` 0.002465). IR, DRC (36 of 120
windows, the deck's sampled draw), LVS, routing, equivalence, the RTL
comparison, gate-level runs, bench, coverage and mutants pass.

17 Cause of the Input Ports' Hold Need
======================================

A timing session of the routed partition of ``slice_route_3`` (its
extraction, the constraints of the func mode, one corner a session)
traced the worst input path, ``birsp_in_data[8]`` into
``birsp_data[8]``, at SS (setup) and at FF (hold). The register is
clocked behind the input clock gate ``u_birsp_input_gate``, which hangs on
a leaf of the tree that also feeds the register files (``clkbuf_leaf_0_clk``),
not on the register tree (``clk_regs``) whose pins set the mean:

================================ ============ ============
Figure                           SS           FF
================================ ============ ============
Reference pin (mean) clocked at  309.7 ps     153.2 ps
Input register clocked at        282.7 ps     190.9 ps
Register against the mean        -27.0 ps     +37.7 ps
Hold buffers on the path         7 (255 ps)   7 (100 ps)
Setup slack                      -41.7 ps
Hold slack                                    +66.0 ps
================================ ============ ============

The gated branch is made of fewer and lighter stages than the register
tree, and its delay changes much less between the corners (1.48 times
from FF to SS, against 2.02 for the register tree), so its registers move
65 ps against the mean between SS and FF. The hold repair, which ran on
global-route estimates with the inputs 15 ps early and a 10 ps margin,
gave these registers hold for the FF position, and setup pays for it at
SS. The fix at the cause is in the tree: the input gates on the register
tree at the depth of its leaves, so that the gated registers keep their
place against the mean at both corners; it needs the tree stage run
again and was not made here.

18 ECO of slice_route_3 (slice_route_4)
=======================================

``eco.tcl`` ran on the routed partition of ``slice_route_3``
(``8_droute.odb``, with its parasitics extracted in a session of their own
by ``extract.tcl``), at SS and FF, with ``ECO_SPLIT=1 ECO_TRIM_HOLD=1
ECO_HOLD_CHAINS=1 REPAIR_PASSES=60`` (``SLICE_ECO_ENV`` in ``flow.mk``).
Its edits, in order:

* Load splits on failing nets of 20 loads or more over 40 um: six nets,
  among them the table's allocation net ``u_table/net4285`` (105 loads over
  51 um, -69.8 ps, six buffers for its 72 far loads).
* Hold buffers beyond the need swapped to SLVT, nearest the endpoint
  first, while hold stays at 10 ps: 77 buffers on the 577 endpoints that
  failed setup. ``birsp_data[8]`` went from -38.7 to +1.8 ps of setup with
  52.2 ps of hold left.
* Setup repair with a 20 ps margin: 338 cells resized (284 of them to
  another threshold), 16 buffers, 6 gates cloned, 17 pin swaps; WNS -6.0
  ps and TNS -66.3 ps on the changed nets' placement estimates and the
  extraction of the rest (``8_eco_grt.rpt``), against -69.8 ps and
  -10.20 ns before.
* Hold chains: 82 endpoints under 10 ps, 82 buffers; worst hold 10.0 ps.

In all, 124 cells were added, 38 resized and 345 swapped to another
threshold, and 213 nets lost their wires. Three routing attempts followed:

* The first ECO extracted its input in its own session. Extraction drops
  the router's patch shapes, and the router then began with 518,184
  violations; it was stopped, and extraction became a stage of its own.
* With the electrical repair as well (``ECO_DESIGN=1``, which buffered the
  scan enable), and again without it, the router stopped after about ten
  minutes with DRT-1231 on ``u_birsp_queue/g_side.side_memory[9][3]``'s
  scan-enable pin.
* ``eco_route.tcl`` now unroutes every signal net of a cell that touches an
  unrouted net (1,118 unrouted nets on 3,368 cells, 5,629 more nets) and
  routes them on their guides, from ``8_eco_grt.odb``: 14,821 violations
  after the first pass (16.6 minutes on six threads, 13.0 GB at most),
  1,606 after the second (15.7 minutes). The third pass stopped after 1.7
  minutes with DRT-1231 on another scan-enable pin,
  ``u_req_queue/spare_data[35]``, so the unrouting of neighbours does not
  remove the cause.

Both stopped pins are scan-enable pins of registers, whose nets kept
their wires. In ``8_eco_grt.odb`` the first register
(``u_req_queue/spare_data[35]``, x 112.644 um, row at y 45.63 um) stands
between two NAND2x1 cells, one of them on the LVT cell
(``u_req_queue/_3782_``), and the second register
(``u_birsp_queue/g_side.side_memory[9][3]``) at the row's east end beside a
tap cell. Whether a threshold swap beside a register (the repair made 284
of them, and the trim 77) takes away an access point that the router had
used was not checked; the cause was not found. The partition of ``slice_route_4`` is
therefore not routed, and the partition's figures stay those of
``slice_route_3``. Next: find which ECO cell stands beside the two
registers, and keep new cells a site away from scan-enable pins, or run
the pin-access step again for the cells beside new ones.

19 Rebuild and Snoop Lead (slice_route_5)
=========================================

The partition was built again from the committed files on a new machine
(synthesis through detailed routing and the final stage, flow of commit
dea0f3e), with the snoop lead at 30 ps. ``slice_snoop_clock.tcl`` now
chooses the tree net for a lead 15 ps longer than asked and adds a delay
buffer at the gate's clock pin (log ``6_cts_snoop.log``):

.. code-block:: text

   u_snoop_input_gate/u_icg through BUFx2_ASAP7_75t_SL: 0.7 ps from the target
   u_snoop_input_gate/u_icg through BUFx3_ASAP7_75t_SL: -2.4 ps from the target
   u_snoop_input_gate/u_icg through BUFx2_ASAP7_75t_L: 6.3 ps from the target
   u_snoop_input_gate/u_icg: BUFx2_ASAP7_75t_SL at its clock pin, 0.7 ps from the target
   u_snoop_input_gate/u_icg_part1: 42.7 ps from the target

The second copy of the gate, ``u_icg_part1``, found no net earlier than
its own within reach (the nearest ungated leaves arrive at 290 to 296 ps,
the early branch nets at 250 ps stand 27 um and more away) and keeps no
lead; its registers head the worst path of the final stage
(``snoop_line[28]`` into ``u_table/g_entry[18].line_q[26]``). Detailed
routing ended with no violation in 63.5 minutes on six threads (12.3 GB
peak). The final stage reads (``8_route_summary.txt``, the flow's own
extraction at SS):

.. code-block:: text

   die                        147.744 x 73.440 um
   standard cells             33005
   utilization                54.1 %
   SLVT share of cells        6.2 %
   worst setup slack, SS      -36.6 ps
   total negative slack, SS   -6872.6 ps

The die is 147.744 um wide, not the 146.880 um of ``slice_route_3``
(10,850 um2 against the goal of 10,800 um2); the cause was not found in
this run. No sign-off run, ECO, GDS or views were made from this layout.
Next: the ECO with every signal net routed again (``ECO_ROUTE_ALL=1``),
a lead for ``u_icg_part1``, the outline, then ``signoff run``.

The routed layout of ``slice_route_5`` is drawn in
``doc/images/dmx_slice_route_5.png``, made by ``image.tcl`` through
``make build/dmx_slice/8_route.png`` from its final database.

20 Outline Cap, Both Snoop Gates Led (slice_route_6, slice_signoff_4)
=====================================================================

Cause of the wider die in ``slice_route_5``: ``floorplan_slice.tcl``
derives the core width from the synthesized cell area, snapped to
0.432 um, so a slightly larger netlist moved it up two steps (145.584 um
of core, 147.744 um of die, 10,850 um2). The script now caps the width at
the largest that keeps the die within the outline goal of the partition's
limits (10,800 um2). Log ``2_floorplan.log``:

.. code-block:: text

   floorplan: core width 145.584 um capped at 144.720 um by the die-area goal

``slice_snoop_clock.tcl`` can now feed a gate that is late on its net
from an early net within 60 um through the delay buffer (four nearest
sources, beside the gate or halfway, five masters, each measured on the
placement estimate). In this build the net-choice rounds already found a
net for both gate copies, so that branch was not exercised; both copies
took a BUFx3 SLVT from ``clknet_1_0__leaf_clk`` (log ``6_cts_snoop.log``):

.. code-block:: text

   u_snoop_input_gate/u_icg: BUFx3_ASAP7_75t_SL fed from clknet_1_0__leaf_clk, 0.8 ps from the target
   u_snoop_input_gate/u_icg_part1: BUFx3_ASAP7_75t_SL fed from clknet_1_0__leaf_clk, 0.0 ps from the target

Full rebuild from synthesis on six threads (flow of commit 4d2768b):
floorplan 18 s, grid 40 s, scan 46 s, placement 321 s, tree 79 s, snoop
clock 123 s, tree repair 379 s, global route 1,019 s, hold 681 s,
detailed route 4,019 s (0 violations, 12.2 GB peak), final stage 90 s.
The flow's own figures at SS (``*_summary.txt``):

.. code-block:: text

   stage        cells   utilization   WNS       TNS
   6_cts        31416   53.3 %         -1.5 ps     -2.1 ps
   7_grt        31480   53.4 %        -21.8 ps   -583.4 ps
   7_hold       33140   54.6 %        -21.2 ps  -1141.6 ps
   8_route      33140   54.6 %        -32.5 ps  -4341.0 ps

Sign-off of this layout without an ECO (``signoff run
signoff/dmx_slice.toml --record -j 4``, run ``slice_signoff_4``):

.. code-block:: text

   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
   fail setup/func/SS: -0.032515 ns (at least 0), rwd_header[36]$_DFF_P_/QN to u_rwd_queue/spare_data[58]$_DFFE_PP_/D; 400 of 8145 endpoints miss, by 4.112 ns in all
   fail slew/func/SS: 4 pins over; worst u_req_input_gate/u_icg_part3/SE 0.3705 ns (at most 0.32)
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL dmx_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical

Figures of ``report.json``: die 146.880 x 73.440 um (10,786.9 um2, within
the goal), utilization 54.56%, hold +6.7 ps at SS, +6.2 ps at TT, +1.7 ps
at FF, setup +60.1 ps at TT and +91.5 ps at FF, port-register skew
30.2 ps (limit 44.45 ps: the 30 ps lead closed the old miss, and its
pending row is removed), flop skew 51.6 ps, mean latency 289.5 ps at SS,
IR 0.60%, 0 DRC, LVS, routing, equivalence, RTL, gate-level, bench and
mutants pass. The only failure was the stale pending row.

The worst path now launches from the RwD header registers behind the RwD
input gate, clocked at 318.3 ps, into a queue register whose leaf arrives
at 262.1 ps (``8_route.rpt``): 56 ps of skew against the path. The slew
misses are the scan-enable pins of two request gate copies, which the ECO
leaves alone while its electrical repair is off.

21 ECO with Every Net Routed Again and Threshold Swaps (slice_route_7)
======================================================================

The ECO stage (``eco.tcl``) ran on ``8_droute.odb`` of ``slice_route_6``
with its extraction, now with three changes (flow of this record's
commit): the clock leaves of the failing paths swapped by slack
(``ECO_CLOCK_SKEW=1``), the electrical repair with the scan enable freed
(``ECO_DESIGN=1``), and every signal net unrouted and routed again on its
global guides (``ECO_ROUTE_ALL=1``), which the closing guide of the
sign-off command gives for DRT-1231.

The leaf step takes the capture leaves of the 400 worst failing
endpoints one threshold slower and the launch leaves one threshold
faster, each kept only where the total negative slack falls by more than
0.5 ps, the worst slack is no worse and hold stays at -5 ps or better
(log ``8_eco.log``):

.. code-block:: text

   Clock leaves: 81 candidates, setup WNS -32.5 ps, TNS -4341.0 ps, hold WNS 3.5 ps
   leaf swapped: clkbuf_leaf_128_clk_regs  BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R: TNS -4341.0 -> -4282.2 ps, WNS -32.5 -> -31.2 ps, hold 3.5 ps
   ...
   Clock leaves: 80 swapped, setup WNS -23.8 ps, TNS -1413.4 ps, hold WNS 0.1 ps, 208 s

76 BUFx8 leaves and 4 BUFx24 branch buffers went from LVT to RVT; no
launch leaf was kept one threshold faster. The rest of the ECO: two
load splits (3 buffers), 8 hold buffers to SLVT on failing paths, setup
repair (377 cells resized, 342 of them threshold swaps, 16 buffers; +4.8 ps
on the estimate), 119 hold chains of one buffer, 2 slew buffers on the
scan enable. Routing of all 24,484 signal nets took 44.5 minutes on eight
threads (14.4 GB peak) and ended with 0 violations; the stage took 57
minutes. Routed and extracted, the partition read -3.6 ps and TNS
-12.6 ps at SS on the table's line registers (``u_table/g_entry[1]
.line_q[0]`` from ``u_table/birsp_increment_index[0]``).

A last stage (``eco_vt.tcl``, ``8_eco_vt``) repairs setup on the
extracted parasitics by threshold swaps alone and routes the swapped
cells' nets again. Its first version kept the wires, on the belief that the
flavours share their pins; the final database then failed LVS with 29
nets of the 12 swapped cells open (sign-off run stopped, not recorded), so
the nets of the swapped cells and of their neighbours are now unrouted
and routed on their guides (29 + 466 nets, four passes, 0 violations,
16 minutes on eight threads). Log ``8_eco_vt.log``:

.. code-block:: text

   Before: setup WNS -3.6 ps, TNS -12.6 ps, hold WNS 6.1 ps
   After: 12 threshold swaps, setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 6.1 ps

The final stage reads (``8_route_summary.txt``, the flow's own
extraction at SS): 33,280 cells, utilization 54.7%, SLVT 7.1%, WNS
+1.0 ps, TNS 0. The latency table written with the SS view (no driving
cell) gives flops 192.4 to 254.0 ps (mean 230.5 ps, the 30 ps snoop lead
included), register files 210.4 to 237.2 ps and clock gates 114.6 to
160.5 ps; at FF flops 128.1 to 166.3 ps (mean 150.1 ps). The layout is
drawn in ``doc/images/dmx_slice_route_7.png`` (``image.tcl`` through
``make build/dmx_slice/8_route.png``, reduced to 900 pixels).

22 Sign-off of slice_route_7 (slice_signoff_6): SIGNOFF PASS
============================================================

``signoff run signoff/dmx_slice.toml --record -j 4 --out
build/signoff/slice_signoff_6`` on the final database, GDS and synthesis
netlist of ``slice_route_7``, with the partition's pending rows removed
(a first run, stopped after its timing groups, had found setup and slew
met and asked for both rows to go). It took 32 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 583 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  clocks       10 of 10 items passed, 1529 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  gatesim      16 of 16 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  mutants      2 of 2 items passed, 1928 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dmx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of its ``report.json``:

.. code-block:: text

   die                      146.880 x 73.440 um, 10,786.9 um2
   cells, utilization       33,280, 54.68 %
   setup, func              +1.0 ps SS, +86.7 ps TT, +118.0 ps FF
   hold, func and shift     +21.4 ps SS, +16.8 ps TT, +6.1 ps FF
   clock latency (mean)     291.1 ps SS; flop skew 55.3 ps; port-register skew 34.9 ps
   clock slew               33.4 ps
   IR drop                  0.60 %
   power                    48.0 mW
   DRC, router violations   0, 0

The setup margin at SS is 1.0 ps. The partition's flop skew (55.3 ps)
stays above the 25 ps spread that the clock budget of the Specification
gives the partition; the leaf swaps of the ECO delay 80 leaves by one
threshold step. The partition's views were written from this layout
(``make slice-abstract``: LEF, and Liberty at SS, TT and FF, each corner
in a session of its own from the constraints without a driving cell).

23 Release Run of slice_route_7 (slice_release_2): SIGNOFF PASS
================================================================

``signoff run signoff/dmx_slice.toml --release -j 4 --out
build/signoff/slice_release_2`` (without ``--record``, which a release run
refuses) on the same layout, GDS and netlist as ``slice_signoff_6``, with
the configuration and limits of commit 176604c. It took 37 minutes on four
cores, beside the top's placement:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 658 s
   PASS  slack        36 of 36 items passed, 659 s
   PASS  clocks       10 of 10 items passed, 1899 s
   PASS  ir           2 of 2 items passed, 1906 s
   PASS  gatesim      16 of 16 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dmx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars compare the figures with the record (``record``, 16 of 16
items); the figures are those of ``slice_signoff_6`` (setup +1 ps, hold
+6.08 ps, die 10,787 um2, 48.0 mW).
