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

The second pass stood at 30,422 violations at 70% when this record was
committed. The routing, its final stage, the GDS and the whole sign-off run
of the top had not ended, so this record has no routed figures.

5 Next Steps
============

The following changes follow from the paths and reports above. None of
them has been run yet.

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
