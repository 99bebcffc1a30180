.. ============================================================================
.. top_cts.rst
.. Clock tree of the top level
.. ============================================================================

=====================================
Run Record: Top-Level Clock Tree
=====================================

1 Runs
======

The top's tree was built three times on the placement of ``top_place_5``
(RTL of commit c4a276d). The latencies are at SS with estimated wires, from
``6_cts_latency.txt`` and the stage log.

============ ============================================= ================ ================ ================
Run          Tree                                          Top flops (ps)   Partition pins   Target (ps)
============ ============================================= ================ ================ ================
top_cts_1    stock tree, gates as built                    816 to 1044      not recorded     not recorded
top_cts_2    gates split to 32 sinks, placed partition     570 to 748       689 to 705       361
             views
top_cts_3    as 2, routed partition views                  570 to 717       413 to 429       417
============ ============================================= ================ ================ ================

2 Diagnosis
===========

The tree builder delays the whole register tree to match its deepest gated
branch. Three gates of the write bus clock 521 flops each, and in
``top_cts_1`` the top's flops came at 816 to 1044 ps. Splitting every gate
to groups of at most 32 flops cut that to 570 to 748 ps.

In ``top_cts_2`` the partitions' clock pins came 330 ps late, because the
placed partition's view carries the capacitance of its whole unbuffered
clock net on its clock pin. With the routed views the pins came within
16 ps of each other and within 13 ps of their target, which is the top's
mean flop latency (659 ps) less the partition's (241.8 ps).

After the tree the worst setup slack was -861.8 ps, on the enables of the
gate copies, which share one unbuffered net. The repair after the tree now
buffers them first, which gave -156.9 ps (TNS -61.0 ns) with the worst
path from ``mcN_rwd_ready`` as after placement.

3 Open
======

The top's insertion delay (up to 717 ps) is above the 600 ps limit, and its
flops spread over 147 ps against the 100 ps skew limit. The next tree needs
fewer levels over the 239 x 361 um die (larger clusters, a placed trunk
toward the four partition pins and the west column), before routing.
Global routing of the repaired tree was started (pin access took 11.5
minutes on eight threads) and stopped after about 25 minutes without a
result, to leave the machine to CI, so the top has no congestion figures
yet.

4 Runs on the Placement of top_place_5, Second Round
====================================================

The path to the latest flop of ``top_cts_3`` showed where the time went.
The builder treats the 581 clock gates as macros and balances the register
tree against their branches, so ten BUFx24 delay buffers (270 ps) stood in
front of the register tree, and the gates' own tree had two levels more
than its spread needed. The clock port alone took 85 ps, since its wire to
the root buffer carries 26 fF.

.. code-block:: text

   2   26.1  209.6   84.6   84.6 ^ clk (in)
   1    4.2   22.4   56.9  141.5 ^ delaybuf_98_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   1    2.3   11.2   26.2  416.1 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)

Each change in the following table was tried on the placement of
``top_place_5``, with the latencies at SS from ``6_cts_latency.txt``.

============ =============================================== ================= =================
Run          Change                                          Top flops (ps)    Partition pins
============ =============================================== ================= =================
top_cts_3    as before                                       566 to 716        412 to 427
top_cts_4    LVT ICGx4 gates, M5 clock wires during the tree 556 to 692        392 to 536
top_cts_5    as 4, gates clustered by 20 as macros           459 to 611        270 to 473
top_cts_6    as 5, partition pins fed over a second buffer   463 to 613        298 to 306
============ =============================================== ================= =================

Clusters of 30 registers in place of 20, and ``-balance_levels``, changed
no figure. A BUFx24 at the clock pin ahead of the tree stopped the stage
with EST-0104 (inconsistent parasitics) and was dropped. In ``top_cts_5``
the partitions' pins came up to 173 ps late, because only late leaves of
the tree pass the east edge of the column, where the pins stand. Each
partition pin is now fed from an early net over a second buffer placed at
that net's driver, which drives the long wire itself.

A balance of the gates after the tree moves every gate whose registers are
more than 25 ps from the mean to another net of the ungated tree. Run on
the tree of ``top_cts_6`` it moved 107, 53 and 36 gates in three rounds
and raised the earliest flop from 463 to 485 ps. The latest stayed at
611 ps, since no earlier net passes near those gates. It is part of the
flow, and the spread of 126 ps is still above the 100 ps limit.

The tree of ``top_cts_6`` built only the root net with double spacing in
the next runs. Its global routing without double spacing (probe
``top_grt_2``, 27 minutes) still overflowed by 22,432 tracks. The markers
lie in the three 12 um channels between the partitions, which the write
data and the CE port's wires cross on their way to the east edge, and on
the column's edge beside slices 1 and 2, as the following count of
overflow by 20 x 30 um window shows.

.. code-block:: text

   y\x     80   100   120   140   160   180   200   220
   210      0   319   512  1028    46    70    35    21
   180   1884  1088   401   806    64   302   391   765
   150   2406  1217   320   528   114   540   594  1155
   120     64   303   405   707     0    14    35    21

The next placement (``top_place_6``) moves the write-data pins to the east
ends of the corridors north of slice 0 and south of slice 3, and sizes the
column for 50% at the routed end in place of 60%.

5 Placed Trunk on the Placement of top_place_8
==============================================

The stock tree of ``top_cts_9`` clocked the top's flops at 523.3 to
731.7 ps: its root buffer stood 85 to 115 ps away from ``clk``, and the
registers fixed at the east edge were reached only by late leaves. The
tree stage now places a trunk by script (Specification, clock
distribution): a root buffer beside ``clk``, buffers at the middle of the
top's column and at the middle of each half, one band buffer at the height
of each partition's clock pin, and taps for the channels and corridors
east of the column. The builder makes only the subtrees below the four
column taps (``-clk_nets``) and below each gate. The taps, the ungated
leaves and the gates are then balanced, and the partition pins are fed
from the trunk net of their half. Each run below is the tree stage on the
placement of ``top_place_8``, six threads, about 10 minutes; latencies are
at SS, on estimated wires for the tree stage and on global routes for
``top_grt_6`` and ``top_grt_7``.

============ ==================================================== ================= ================ ==================
Run          Change                                               Top flops (ps)    SRAM pins (ps)   Partition pins (ps)
============ ==================================================== ================= ================ ==================
top_cts_9    stock tree (before)                                  523.3 to 731.7    583.3 to 688.2   340.6 to 356.6
(trial)      trunk, taps equalized, gates balanced by 15 ps       357.9 to 538.5    478.5 to 605.7   238.1 to 252.9
(trial)      ungated leaves delayed, partitions fed from half     403.8 to 507.1    424.3 to 454.0   209.9 to 211.1
             nets
(trial)      early gates delayed; gates split by span as well     403.8 to 524.2    453.9 to 481.1   209.9 to 211.1
             (60 um, 796 copies)
top_cts_10   delay steps counted at 40 ps                         401.2 to 496.5    434.7 to 470.1   209.9 to 210.9
top_cts_11   east taps every 50 um along their gap                399.9 to 507.4    432.7 to 453.3   209.9 to 210.9
top_grt_6    global routes of top_cts_10, clock nets on M2 to M7  435.7 to 585.6    450.1 to 516.1   225.7 to 242.1
top_grt_7    global routes of top_cts_11, clock nets on M4 to M7  381.1 to 501.6    405.7 to 436.4   187.9 to 200.6
============ ==================================================== ================= ================ ==================

The ungated flops (1,509) came 75 ps before the gated ones, since they
miss the gate's delay. The leaf balance puts BUFx4 delay buffers in front
of each early leaf's driver, or on a branch of its own where the leaf also
clocks gates. A write-bus lane's gate whose registers lay partly at the
east strip was cloned by the builder (``clone_1_u_wbus/g_lane[3]``), and
the clone's eight flops came at 524 ps over a long wire. Gates are now
split by span as well, so that each copy stands by its group. A BUFx4 that
drives the next one of a chain adds about 40 ps, not the 28 ps first
assumed, and with the count taken at 28 ps the early gates overshot to
524 ps.

The flat clock check (``make check-clocks`` with the tree stage's netlist
and estimated parasitics, and the partition's sign-off extraction of
``slice_signoff_2``) passes on ``top_cts_10``:

.. code-block:: text

   insertion_max                       495.4 ps   limit 600.0        estimate
   insertion_min                       400.1 ps                      estimate
   skew                                 95.3 ps   limit 100.0        estimate
   latency_mean_top                    440.1 ps   flop 440.1, sram 443.1 estimate
   latency_mean_u_slice0               456.6 ps   flop 456.6, sram 453.7 estimate
   latency_mean_u_slice3               456.8 ps   flop 456.8, sram 453.9 estimate
   partition_spread                      1.1 ps   limit 25.0         estimate
   PASS clock_targets_func_SS (estimate)

At FF the same tree gives 253.4 to 306.1 ps at the top's flops and
135.4 to 136.3 ps at the partition pins, so both levels' flops lie within
52.7 ps.

On global routes the spread widened. The global router took the trunk's
nets to M2 and M3 (``clock_trunk_band2_net``: 29 guides on M2, 9 on M3),
whose resistance is far above the M5 that the tree was built for, and the
east branch to the write-bus strobes reached 187 ps of slew. With clock
nets held to M4 to M7 (``CLOCK_LAYERS``) and a buffer every 50 um along
each gap, the top's flops came at 381.1 to 501.6 ps and the partition pins
within 12.7 ps of each other (``top_grt_7``). Setup repair had swapped the
trunk's buffers to SLVT (``clock_trunk_root``, BUFx24_ASAP7_75t_SL), which
moved the balance; the repair stages now hold every buffer on a clock net.

The scan chains were reordered by clock leaf on ``top_cts_10``: each of
the 16 top chains keeps its 945 or 946 flops and visits 146 to 315 clock
leaves, the flops of each leaf in a row. The scan shift simulation of that
netlist (with the partition's routed netlist of ``slice_route_2``) passes:

.. code-block:: text

   SCAN PASS: 40 chains, 30649 flops, longest 946, 994 shifts

A first run of that simulation read the tree stage's netlist while the
stage was still writing it and failed on 52,718 flop states; run again on
the finished netlist it passed.

Setup on global routes fell to -511.4 ps (``top_grt_7``, no repair),
against -106.7 ps after the repair that follows the tree. The worst paths
run from the write-bus slot select (``u_wbus/read_slot[0]``, south
corridor) to the lane registers in the north corridor, over buffers that
placement put on a net which met the slew limit on its estimates and
reached 411 ps of slew on global routes:

.. code-block:: text

    12   43.6  122.0   62.4  638.3 v u_wbus/place16100/Y (BUFx3_ASAP7_75t_L)
               411.7  135.0  773.3 v u_wbus/place16099/A (BUFx6f_ASAP7_75t_L)
                            -511.4   slack (VIOLATED)

The repair on global routes (``top_grt_8``, ``GRT_REPAIR=1``) showed no
iteration of its electrical repair in 30 minutes and was stopped. The
electrical repair at placement and after the tree now puts repeaters on
nets longer than 100 um (``MAX_WIRE_LENGTH``), to be judged on the next
placement. Hold on the global routes of ``top_grt_7`` at FF is -49.3 ps
(TNS -31.9 ns) on 1,456 endpoints, led by input-port registers
(``u_ce/wdone_index``, ``u_registers/u_request``, ``u_link``); the hold
stage repairs them (no hold repair ran here).

6 Placement top_place_9 with the Partition's New Outline
=========================================================

The top was placed again with the partition of ``slice_route_3``
(146.880 x 73.440 um), the rebuilt grid and repeaters on nets longer than
100 um (``top_place_9``: die 249.264 x 375.840 um, 64.8% utilization,
+7.2 ps at SS, 42 minutes on six threads). Its tree and global routes were
built with the flow of commit f66c93d, on six and eight threads.

============ ======================================= ================= ================ ==================
Run          Stage                                   Top flops (ps)    SRAM pins (ps)   Partition pins (ps)
============ ======================================= ================= ================ ==================
top_cts_12   tree, estimated wires, after repair     384.7 to 495.2    421.5 to 552.2   213.5 to 214.1
top_grt_9    global routes, no repair                384.6 to 500.3    423.9 to 461.7   208.4 to 216.4
============ ======================================= ================= ================ ==================

With the partition's new latency at SS (flops 179.6 to 254.0 ps), the
flops of both levels lie within 115.7 ps on global routes, against 100 ps.
Setup after the tree's repair is -67.0 ps (TNS -2.39 ns, against -143.9 ps
and -91.8 ns in ``top_cts_9``), and -394.1 ps on global routes without
repair (TNS -182.9 ns, against -511.4 ps in ``top_grt_7``). The worst class
is still the write-bus slot select in the south corridor into the lane
registers of the north corridor, now behind repeaters whose wires read
300 to 420 ps of slew on global routes; the select registers sit about
350 um from their far loads. Their clock also came late behind three delay
buffers of the leaf balance:

.. code-block:: text

     3    1.9   15.5   37.0  441.8 ^ clock_delay_107294/Y (BUFx4_ASAP7_75t_L)
     3   33.8   27.2   49.9  742.4 v u_wbus/wire24367/Y (BUFx16f_ASAP7_75t_SL)
               300.3   99.8  842.2 v u_wbus/place16388/A (BUFx5_ASAP7_75t_SL)
                            -394.1   slack (VIOLATED)

Global routing left 770 overflowing edges (M3 640, M5 129, M4 1). Hold at
FF on these routes is -63.9 ps on about 1,570 endpoints, led by the
register port's request registers behind input ports; no hold repair ran.
Pool bank 0 came at 552.2 ps on the tree because its driver took the south
band's tap over 300 um of wire; the bank drivers now choose among nets
within 80 um (commit 461c113, not yet run in a tree stage).

Not run on this placement: hold repair, detailed routing, the sign-off
extraction and the flat checks.

The write-bus read slot (``u_wbus/read_slot``, a one-hot pointer that
selects the queued data of all eight lanes) was then fixed on sites in the
east strip beside the write-bus handshake registers, halfway between the
two corridors (``top_place_10``, -11.8 ps placed). Its tree and global
routes, with the bank drivers held to nets within 80 um:

============ ======================================= ================= ================ ==================
Run          Stage                                   Top flops (ps)    SRAM pins (ps)   Partition pins (ps)
============ ======================================= ================= ================ ==================
top_cts_13   tree, estimated wires, after repair     401.7 to 489.0    427.7 to 454.9   213.4 to 214.2
top_grt_10   global routes, no repair                399.2 to 497.3    429.5 to 459.5   208.1 to 216.6
============ ======================================= ================= ================ ==================

On global routes the flops of both levels now lie within 109.6 ps (387.7
to 497.3 ps with the partition's own latency), and setup without repair is
-263.5 ps, TNS -92.4 ns (against -394.1 ps and -182.9 ns in
``top_grt_9``). The worst class is now the write strobes
(``u_wbus/write_left``) into the enables of the write-bus line data's
clock gates, the class that the design review also found (238 gate
enables failing on ``top_grt_7``). Global routing left 774 overflowing
edges. No hold repair or detailed routing ran on this placement.

7 Tree and Global Routes of top_place_16 (top_cts_14, top_grt_12)
==================================================================

The tree of ``top_place_16`` (the placement with the signed-off
partition's views) was built by the committed flow of commit 176604c, on
ten threads: the tree stage took 740 s, its repair 287 s, global routing
579 s and the electrical stage 334 s. The partition latency that the tree
allows for is the mean of the SS view's flop table, 230.5 ps.

============ ======================================= ================= ================ ==================
Run          Stage                                   Top flops (ps)    SRAM pins (ps)   Partition pins (ps)
============ ======================================= ================= ================ ==================
top_cts_14   tree, estimated wires, after repair     390.1 to 513.2    408.1 to 488.5   213.7 to 214.1
top_grt_12   global routes, no repair                388.1 to 517.7    410.4 to 491.7   208.3 to 216.0
============ ======================================= ================= ================ ==================

With the partition's own spread at SS (flops 192.4 to 254.0 ps behind its
pin) the partition flops lie at 400.7 to 470.0 ps on global routes, inside
the top's range, so the window of both levels is that of the top's flops,
129.6 ps on global routes against 100 ps. Its late end is one class: the
40 flops above 480 ps on estimated wires all hang on eight leaf buffers of
gated branches of the write-bus line 2 data (``u_wbus/g_line[2].u_data``,
gate copies 12, 13, 16 and 17, at x = 191 to 211 um, y = 13 to 20 um in
the south corridor), at 511 to 513 ps, found by a probe session on
``6_cts.odb`` (``scripts/probe/late_leaves.tcl``). The gate balance moved
183, 111, 72 and 54 gates in its four rounds and left these branches late;
the tree was not built again this session.

Setup after the tree's repair is -42.5 ps (TNS -4.78 ns; the worst paths
into ``scan_out`` ports). On global routes without repair it is -283.5 ps
(TNS -50.6 ns), and -203.8 ps (TNS -51.5 ns) after the electrical stage.
The worst class is now the coherence engine's buffer counts
(``u_ce/g_buffer[3].count``, in the south band) into its output register
pair (``u_ce/u_first``, ``u_ce/u_second``, clocked from the north band):
about 1,000 ps of data through 13 repeaters of long nets, the same class
that led ``top_route_2``. Global routing left 1,033 overflowing edges (1,030
on M3), most of them single tracks of capacity 0 over the partitions,
where a net meets a partition pin.
