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
