.. ============================================================================
.. top_place.rst
.. Placement of the top level with the four partitions
.. ============================================================================

=====================================
Run Record: Top-Level Placement
=====================================

1 Runs
======

The top was placed twice on the die of 223.3 x 337.0 um, with the four
partitions stacked along the east side and the top logic in the west column
(``doc/images/dmx_top_place.png``). Run ``top_place_3`` placed the netlist of
commit 6e92215 to the end. Run ``top_place_2`` placed the netlist of commit
2c5c2d3, which met timing unplaced, and was stopped in timing repair.

2 Result
========

The placed top misses the period by about half. The stage summary of
``top_place_3`` reads:

.. code-block:: text

   standard cells             101537
   utilization                75.7 %
   SLVT share of cells        30.7 %
   worst setup slack, SS      -458.7 ps
   total negative slack, SS   -2531585.3 ps

The failing endpoints are spread over the whole top, not gathered on one
path. The worst slack of each group is given in the following table
(``top_place_3``, estimated wires, ideal clocks).

====================================== ========= ==============
Endpoints                              Failing   Worst (ps)
====================================== ========= ==============
``mc_wdata`` ports                     512       -458.7
crossbar request registers             460       -442.7
BIConflict ingress entries             504       -432.8
request ingress entries                3,744     -427.7
request ingress age rows               1,312     -420.3
pool SRAM inputs                       64        -408.5
decoder pool write registers           538       -402.9
====================================== ========= ==============

In ``top_place_2`` the worst path after global placement ran from the
write-bus FIFO's read pointer through 512 four-way AND-OR gates to the
east-edge ``mc_wdata`` pins (-876.7 ps). Repair had reached -585.3 ps
after 1,400 passes, with the crossbar's request registers for slice 3 then
the worst, when the run was stopped.

3 Diagnosis
===========

The top's 80,000 cells fill a column 85 um wide and 335 um tall at 76%, and
every wide structure spans it. The 512 bits of the link register fan out to
32 request entries and the pool's write registers, the 32 request entries
feed four 32-way multiplexers whose outputs travel to each partition's west
edge, and the write-bus FIFO drives pins on the far east edge. Each of these
is one cycle of logic with a wire of 100 to 300 um, which the single stage
of the plan cannot hold at 889 ps. The SLVT share also passes 28%.

4 Fix Taken and Next Steps
==========================

The write-bus FIFO's head is now a register that drives ``mc_wdata`` with no
gate after the flop (commit 373c192). It has passed the bench and CI's
synthesis but has not been placed. The next steps, from these paths, are a
register stage between the link register and the decoder's fan-out, a
register after the request ingress's oldest-entry multiplexer near the
ingress, so that the top-side partition registers only carry the wire, and
regions that keep the ingress entries together. Each adds a cycle to some
paths, within the 12-cycle latency limit (8 now). The top's cell count
(about 70,000 logic cells against 48,000) is a separate open item.

5 Not Checked
=============

Clock trees, routing and hold were not run. All slacks use the typical-only
SRAM views with a 10% derate and the partitions' views from placement, so
they are estimates.

6 Later Run
===========

Run ``top_place_4`` placed the RTL of commit 373c192 with the flow of commit
e138408, in which synthesis maps to LVT and RVT only and setup repair works
on the worst quarter of the failing endpoints. It reached -194.6 ps at SS
(TNS -587 ns) with 2.6% SLVT cells. The worst classes left are the
memory-controller write ready into the write-bus head register and the pool
counts (-195 ps), the request ingress into the crossbar's request registers
(-188 ps), and the enable register's fan-out to about 4,300 endpoints
(-126 ps). The ready inputs enter on the east edge while their logic sits
in the west column, about 150 um away, so these need RTL or floorplan
changes rather than more repair. The partition placed in the same run at
+0.6 ps with 0.5% SLVT.

7 Run top_place_5
=================

Run ``top_place_5`` placed the RTL of commit c4a276d, in which the late
readies reach only a few flops, the pool read address and each slice's
oldest request are registered, and the enable has a copy in each unit. The
partition is the one of ``slice_place_4`` (149.472 x 73.440 um), so the die
grew to 239.328 x 360.720 um. Placement repaired setup with a 40 ps margin
for the clock tree. The stage summary reads:

.. code-block:: text

   standard cells             94079
   utilization                71.0 %
   SLVT share of cells        1.0 %
   worst setup slack, SS      -87.7 ps
   total negative slack, SS   -15102.4 ps

The worst slack of each class is given in the following table (estimated
wires, ideal clocks).

============================================== ========= ==========
Class                                          Endpoints Worst (ps)
============================================== ========= ==========
``mcN_rwd_ready`` to the write-bus valid flops 4         -87.7
``mcN_rwd_ready`` to the lane selects          4         -84.2
lane select to ``mc_wdata``                    243       -79.8
BIConflict output select to ``ce_conflict_*``  62        -66.5
request ingress valid to its head registers    132       -29.9
============================================== ========= ==========

Every class left is a wire between the west column and the east edge. The
ready input crosses about 200 um to the write-bus flops in 230 ps of
buffers (from 532 ps to 764 ps in the worst path), and the ``mc_wdata``
pins stand along the whole east edge, up to 400 um from the output
multiplexers. The RTL cannot shorten these wires. The next placement puts
the decision flops of the write bus and the output register pairs of the
write bus and the CE port in fences in the channels between the
partitions, near the east edge, and gathers the ``mc_wdata`` pins about
the middle of the edge. The registers' inputs then have a whole cycle for
the wire from the west column.

8 Run top_place_6
=================

Run ``top_place_6`` placed the same netlist as ``top_place_5`` on a new
floorplan, made after the global-routing probe ``top_grt_2`` overflowed in
the channels between the partitions (``runs/top_cts.rst``, section 4). The
west column is sized for 50% at the routed end in place of 60%, which made
the die 250.992 x 378.000 um, and the write-data pins moved from the whole
east edge to the east ends of the corridors north of slice 0 and south of
slice 3. The stage took 55 minutes on six threads, most of it in the
timing-driven global placement. The stage summary reads:

.. code-block:: text

   die                        250.992 x 378.000 um
   standard cells             94149
   utilization                64.7 %
   SLVT share of cells        1.8 %
   worst setup slack, SS      -89.8 ps
   total negative slack, SS   -23750.7 ps

Before repair the worst path ran to ``mc_wdata[510]`` at -313.2 ps; the
repair, limited to a quarter of the 2,042 failing endpoints, left -89.8 ps
on the same output. The write data now travel about 250 um east and up to
190 um north or south from the output multiplexers in the column, so the
east-edge class is as long as before. The registers that feed the pins
still stand in the column; the fix remains to place the output register
pairs at the corridors' east ends, and is open.

The tree of this placement (``top_cts_7``) reached the top's flops at 466.8
to 597.9 ps (mean 540.1 ps) and the partition pins at 297.1 to 305.4 ps
against a target of 297.0 ps. One pool bank's clock pins (bank 4) stayed
at 644.7 ps, because its driver found no earlier net within reach.

9 Run top_place_7
=================

Run ``top_place_7`` placed the same netlist with the write-data pins in
the corridor of their own pool stack (``runs/top_route.rst``, section 3).
The stage took 49 minutes on ten threads, and the placer's routing
congestion estimate fell from 1.27 to 1.19. The stage summary reads:

.. code-block:: text

   standard cells             92878
   utilization                64.5 %
   SLVT share of cells        1.2 %
   worst setup slack, SS      -114.2 ps
   total negative slack, SS   -5176.7 ps

The total negative slack is a fifth of that of ``top_place_6``, while the
worst path is now ``mc0_rwd_ready`` into the write-bus stage's lane
selects (-114.2 ps). The ready enters on the east edge in front of
slice 0, and the lanes it controls stand in both corridors and are driven
from logic in the west column, so the path crosses the die twice.

10 Runs top_x1 and top_place_8
==============================

Both runs placed the netlist of ``top_place_7`` (commit c4a276d) with the
flow of commit 4af57e0 (``top_x1`` with regions in place of its fixed
sites), on four threads beside the top's detailed routing. Three changes follow from the paths of ``top_place_7``:

* The registers that a ready must reach in the cycle are placed by the
  floorplan: the write bus's valid registers, release strobes and select
  in the east strip at the middle of the edge, between the four
  controllers' readies, and the select copies of lanes 0 to 3 and 4 to 7
  at the east end of the north and south corridors, where their lanes'
  pins stand. The BIConflict output pair, its select and its valid
  register stand at the east end of the channel between slices 1 and 2,
  in front of the CE pins (up to -67.9 ps in ``top_place_7``).
* The slice code of a line travels in lane 7, so its two pins moved from
  the north corridor to the south one (-59.3 ps in ``top_place_7``).
* The repair no longer clones gates: in ``top_place_7`` it had cloned a
  write-bus lane's clock gate, whose clone the tree then clocked 290 ps
  late (``runs/top_route.rst``, section 4).

Run ``top_x1`` held the registers in four exclusive regions. Global
placement then reached a half-perimeter wire length of 1.59 m against
1.08 m in ``top_place_7`` and a congestion estimate of 3.16 at its start,
and stood at -859.9 ps before repair; it was stopped in the repair. Run
``top_place_8`` fixes the same registers on sites instead (the scan swap
keeps a fixed flop's site), and lets the placer build the logic around
them. The stage took 46 minutes on four threads; the placer's congestion
estimate ended at 1.22. Before repair 1,477 endpoints failed, down to
-344.2 ps; the repair left 115:

.. code-block:: text

   standard cells             92326
   scan flops                 15129
   utilization                64.3 %
   SLVT share of cells        1.2 %
   worst setup slack, SS      -22.5 ps
   total negative slack, SS   -111.7 ps

This meets the placed target of -44 ps (5% of the period). The worst
paths are ``mc3_rwd_ready`` into the write bus's valid registers
(-22.5 ps) and lane 3's select into ``mc_wdata[256]`` to ``[262]``
(-10.1 ps): lane 3 carries bits 198 to 263, so eight of its bits leave by
the south corridor while its select stands in the north one. The picture
``doc/images/dmx_top_place.png`` is this placement. It has no clock tree or
routing yet; the routed top of ``runs/top_route.rst`` is ``top_place_7``.

The tree of this placement (``top_cts_9``, four threads) reached the
top's flops at 523.3 to 731.7 ps (mean 597.6 ps), the register files at
583.3 to 688.2 ps, the clock gates at 433.7 to 540.7 ps and the partition
pins at 340.6 to 356.6 ps, against 480.5 to 653.1 ps for the flops in
``top_cts_8``. After the repair that follows the tree the slack at SS was
-143.9 ps (TNS -91.8 ns). The worst paths run from the release strobes,
now at the east edge and clocked late, into the clock gates of the
write-bus queue in the south-west, whose clock arrives early; the next
worst from lane 4's select into ``mc_wdata``. The tree, whose root stands
at the ``clk`` pin on the west edge, is the open item of this placement:
the fixed registers at the east edge need their clock no later than the
rest.

11 Placement Padding (top_place_11 to top_place_15)
===================================================

The first detailed-routing pass of ``top_route_2`` left 24,861 M2
end-of-line keep-outs in the dense rows of the request ingress, and that
of ``top_hold_1`` 45,018 violations by 20% of the die. One free site east
and west of every cell (``PLACE_PAD=1``, ``open.tcl`` for every
legalization and ``place.tcl`` for global placement) keeps the M1 pins of
neighbouring cells out of the same M2 tracks. The top's core has room for
it: global placement read 92,822 um2 of core, 50,344 um2 of it fixed and
16,040 um2 of movable cells, 9.4 sites wide on average.

All five runs placed the top with the partition views of the placed
partition (``ABSTRACT_SOURCE=5_place``) in a folder of their own.

================ ========================================= ================================
Run              Change                                    check_placement
================ ========================================= ================================
top_place_11     padding 1, density 0.60                   133 padding failures
top_place_12     padding 1, density 0.50                   133 padding failures
top_place_13     fixed cells given no padding (get_cells)  132 padding failures
top_place_14     the same through dpl::set_padding_inst     5 padding failures
top_place_15     taps given no padding as well             passed
================ ========================================= ================================

The failures were the handshake registers that ``floorplan_top.tcl``
fixes on sites spaced for their scan flops (``u_conflict_ingress/u_first``,
``u_wbus/write_left`` and the rest): their neighbours stand closer than
the padding. ``get_cells`` found only 3 of the 146 fixed cells, since
their names carry escaped brackets; ``dpl::set_padding_inst`` takes the
database instance. The five left in ``top_place_14`` were anchors beside a
tap cell, which kept the global padding.

``top_place_15`` (flow of this record's commit, six threads beside the
partition's runs, 2,437 s) reads, at SS with the placed partition's views
(``5_place_summary.txt``):

.. code-block:: text

   die                        249.696 x 375.840 um
   standard cells             97210
   utilization                65.0 %
   SLVT share of cells        1.5 %
   worst setup slack, SS      3.6 ps
   total negative slack, SS   0.0 ps

The tree, its repair, global routing and the electrical stage followed
(755 s, 274 s, 942 s and 292 s on four threads). The hold stage was
stopped: with the placed partition's views (ideal clocks, a mean
partition latency of 32.8 ps where the routed partition gives 230.5 ps)
its chains put 17,666 buffers before 4,321 endpoints, 1,468 of them at the
limit of eight, which says nothing of the routed top. The padding was
judged instead by a first detailed-routing pass alone from the electrical
stage (``top_route_4``, ``route.tcl`` with ``ROUTE_ITERATIONS=1`` on eight
threads), the same stage as ``top_route_2``'s first pass, which had no
hold repair either:

.. code-block:: text

   Completing 20% with 28114 violations.
   Completing 30% with 28782 violations.
   Completing 40% with 28782 violations.
   Completing 50% with 53381 violations.

``top_route_2`` had 14,923 at the same stage of its first pass, on the
older partition and grid, and 63,826 at its end. The pass was stopped
unfinished at the end of the working session, so its markers were not
written and the classes of its violations were not read. One site of
padding has not shown that it makes the request ingress routable, and the
top's default stays at ``TOP_PLACE_PAD=0``. Next: the pass to its end with
markers, and the request ingress's local density and M2 pin access read
from them.

This trial was judged on the electrical stage's incremental global routes,
whose guides put the rerouted nets on M2 and M3 (record
``runs/top_route.rst``, section 13); the first pass on such guides read
twice the violations of one on fresh global routes of the same placement.
The padding has therefore not been judged on guides of its own, and the
trial is to be run again with the guides stage (``7_guides``).

12 Run top_place_16: Placement with the Signed-Off Partition's Views
======================================================================

The top was built again from synthesis with the views of the signed-off
partition (``slice_route_7``: LEF, and Liberty at SS, TT and FF written from
the routed database), with the committed flow of commit 176604c and
``TOP_PLACE_PAD=0`` (``make THREADS=10 build/dmx_top/7_electrical.odb``).
Synthesis, floorplan, grid and scan took 14 minutes; the placement took
56 minutes on ten threads, beside a four-core sign-off run of the
partition. ``5_place_summary.txt``:

.. code-block:: text

   die                        249.696 x 375.840 um
   standard cells             95861
   scan flops                 15129
   clock gates                174
   cell area with taps        14557.0 um2
   utilization                64.8 %
   SLVT share of cells        1.5 %
   worst setup slack, SS      2.9 ps
   total negative slack, SS   0.0 ps

The worst path runs from the write-bus lane-select register of lane 3
through seven repeaters (the repeaters on nets over 100 um) to
``mc_wdata[263]`` at the south-east corner, with ideal clocks. The picture
``doc/images/dmx_top_place.png`` is made from this placement
(``make build/dmx_top/5_place.png``, reduced to 900 pixels).

13 Run top_place_17: Padding Again, with the Signed-Off Partition's Views
=========================================================================

``make build/dmx_top_pad/5_place.odb TOP_OUT=build/dmx_top_pad
TOP_WORK=build/top_pad TOP_PLACE_PAD=1 THREADS=10`` placed the netlist of
``top_place_16`` (synthesis to scan copied from that build) with one free
site beside every movable cell, in 2,263 s:

.. code-block:: text

   standard cells             97078
   utilization                65.0 %
   worst setup slack, SS      -18.3 ps
   total negative slack, SS   -508.3 ps

against +2.9 ps and 64.8% without padding (``top_place_16``).

The density map (``scripts/probe/density.tcl`` on ``5_place.odb`` of both
builds, 10 um bins, request ingress x = 20 to 95 um) reads:

.. code-block:: text

   bins with cells      cell area %        signal pins per 100 um2
                        median   p90       median   p90    max
   upper half  unpadded  51.2    55.7       1428    1569   1745
               padded    45.0    49.3       1262    1340   1536
   lower half  unpadded  50.8    56.8       1438    1674   1765
               padded    44.1    49.2       1244    1391   1489

so the padding takes 12% off the median pin density of the ingress and
15 to 17% off its densest tenth.

The same build was then taken through the tree, the electrical, hold and
guides stages (``make build/dmx_top_pad/7_guides.odb TOP_OUT=build/dmx_top_pad
TOP_WORK=build/top_pad TOP_PLACE_PAD=1 THREADS=14``, flow of f00b38e),
against the unpadded build of ``top_route_11``:

.. code-block:: text

   stage        time    padded: WNS / TNS SS     unpadded: WNS / TNS SS
   6_cts_tree   599 s
   6_cts        380 s   -66.8 ps / -18.4 ns      -42.5 ps / -4.8 ns
   7_grt        336 s  -191.9 ps / -92.0 ns     -283.5 ps / -50.6 ns
   7_electrical 323 s  -253.5 ps / -147.7 ns    -194.5 ps / -48.7 ns
   7_hold       586 s   6,149 chain buffers before 2,851 endpoints
                        (2,842 met, 8 stopped by setup, 1 at 8 buffers;
                        6,132 before 2,864, all met, unpadded)
   7_guides     305 s  -239.0 ps / -126.3 ns    -150.7 ps / -42.2 ns
                        overflow 129 edges (M5) against 518 (M3 516)
                        wire 1,814,572 um against 1,688,202 um

The padded top has less overflow on its guides, 7.5% more wire and about
three times the total negative slack; its worst path runs from the write
bus's ``write_left`` counter into the clock gate of lane 2 through four
wire buffers (``7_guides.rpt``), the class of the write bus's clock-gate
enables that ``top_cts_9`` already showed. Its first routing pass is in
the routing record, run ``top_route_12``.
