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
