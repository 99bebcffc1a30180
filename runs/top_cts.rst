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
