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
