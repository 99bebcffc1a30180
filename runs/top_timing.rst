.. ============================================================================
.. top_timing.rst
.. First placement of the top and the paths that stopped it
.. ============================================================================

=====================================
Run Record: Top-Level Timing
=====================================

1 First Placement
=================

The first top placement (run ``top_place_1``) stopped in timing repair at
its first iteration, with 7,437 failing endpoints:

.. code-block:: text

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -550.422 | -176327.8 | ... | 7437 | u_req_ingress/count\[5\]$_SDFF_PN0_/D

The worst path, read on the unplaced netlist at SS, runs from an RwD
ingress valid bit through the choice of the oldest RwD per slice and its
send decision, then into the request ingress, where a request could leave
in the same cycle as an older RwD of its slice, then through the request
send decision into the occupancy count (1,352 ps against 845 ps required).

2 Fixes
=======

Three RTL changes followed, each judged by STA on the unplaced netlist at
SS.

1. A request now waits while any older RwD of its slice is in the RwD
   ingress, even one sent in the same cycle, and the occupancy counts take
   departures a cycle late. The wait then rests on registers alone. A
   request that follows a write to its slice leaves one cycle later, and
   credits still return only after the entry is free.
2. The same-cycle RwD in a request's age row is the RwD ingress's first
   free entry, which is known from registers, under a one-bit test of the
   earlier RwD slots of the same slice.
3. The age rows load in any cycle with a slot on the link, because the
   decoded arrivals reached the rows' clock-gate enables too late.

The worst slack after each step is given in the following table.

============ ========= ============== ============== ======================================
Run          Commit    WNS at SS (ps) TNS (ps)       Worst endpoints
============ ========= ============== ============== ======================================
top_synth_1  9144496   -506           -48,368        request ingress count
top_synth_2  6e92215   -105           -25,680        request and BIRsp ingress age rows
top_synth_3  4f03607   -72            -2,306         age-row clock-gate enables
============ ========= ============== ============== ======================================

The bench passed all nine runs after each change. The idle latency stayed
at 8 cycles.

3 Not Checked
=============

The STA figures above have no wires and ideal clocks. The placed result of
the last change is in the run table.
