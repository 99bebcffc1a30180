.. ============================================================================
.. slice_sizing.rst
.. Conflict-table size from the first partition synthesis
.. ============================================================================

=====================================
Run Record: Conflict-Table Sizing
=====================================

1 Runs
======

The partition was synthesized through ORFS with the conflict table at 32
entries (run ``slice_synth_ct32``) and again at 24 entries, then placed
(run ``slice_place_ct24``). The table is the only block whose size follows
``CT_ENTRIES``.

2 Result
========

The hierarchy report of ``slice_synth_ct32`` gives the table as most of the
partition:

.. code-block:: text

       27994 4.82E+03 dmx_slice
       18803 2.58E+03 dmx_conflict_table$dmx_slice.u_table

About 590 cells follow each entry, so 24 entries give about 23,300 cells and
every larger accepted size moves further from the 22,000 cells that the
requirements estimate. ``CT_ENTRIES`` is therefore 24, the smallest
accepted size. The measured cell counts of both sizes are given in the
following table.

============== =========== ============ ============ ===========
CT_ENTRIES     Synthesis   Placed cells Utilization  WNS at SS
============== =========== ============ ============ ===========
32             27,994      29,742       50.7%        +0.7 ps
24             23,562      24,453       50.2%        +5.5 ps
============== =========== ============ ============ ===========

The partition is still 7% over the estimate at 24 entries. Nothing was cut
or added to move it. The placed figures use ideal clocks, estimated wires
and the typical-only SRAM views, so they are estimates, and the 32-entry
placement ran on an earlier version of the flow scripts.

3 Not Checked
=============

Routing, clock tree and sign-off were not run on either size.
