.. ============================================================================
.. README.rst
.. Layout of the run table and run records
.. ============================================================================

=============================================
Receive Channel Demultiplexer: Run Records
=============================================

1 Run Table
===========

``runs.csv`` holds one row for each implementation run of either level, in
the order of the runs, failed runs included. Its columns are given in the
following table. A figure that the run did not reach is left empty, and a
figure that rests on the typical-only SRAM models is an estimate.

================= ============================================================
Column            Content
================= ============================================================
run               Run name, also the name of its record if it has one
date              Date of the run (YYYY-MM-DD)
commit            Short hash of the commit that was run
level             ``dmx_slice`` or ``dmx_top``
stage reached     Last stage completed (synth, floorplan, place, cts, route,
                  final, signoff)
WNS ps            Worst setup slack at SS, ps
TNS ps            Total negative setup slack at SS, ps
worst hold ps     Worst hold slack at FF, ps
overflow          Global routing overflow, in tracks
DRC count         Violations after detailed routing
cell area um2     Standard-cell area, um2
cells             Standard-cell count
utilization %     Utilization as defined in the Specification, section 10.1
note              One line on what the run showed
================= ============================================================

The first line of ``runs.csv`` holds the column names, exactly as follows.

.. code-block:: text

   run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,utilization %,note

``signoff.csv`` is written by ``signoff run --record`` and holds the figures
that the sign-off check ``record`` compares against. It is not edited by
hand.

2 Run Records
=============

Each run that decided something, a failed one too, has a short record named
after the run (``runs/<run>.rst``). It gives the cause of the result in a
few paragraphs, quoting the tool's own report lines, then the fix that
followed and the tool commands or settings that changed. A table gives the
main figures before and after the fix, and a last paragraph says what failed
or was not checked in that run.
