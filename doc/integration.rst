.. ============================================================================
.. integration.rst
.. Integration notes for the expander chip
.. ============================================================================

==================================================
Receive Channel Demultiplexer: Integration Notes
==================================================

1 Instantiation
===============

``dmx_top`` is placed twice on the expander, once for each x8 port, between
that port's link layer on the west and its four memory controllers and the
coherence engine (CE) on the east. It is delivered as a hard macro with no
parameters. The four ``dmx_slice`` partitions inside it are part of the
macro. Ports, formats, registers and ordering are given in the Interface
Specification, and the design in the Specification.

2 Clock and Reset
=================

``clk`` is one domain at 889 ps in ``func`` and 10 ns in ``shift``. It enters
at the middle of the west edge. The block's insertion delay from its clock
pin is given in its Liberty, and the chip tree must balance against it.

``rst_n`` is synchronous and active low, with no synchronizer inside. It must
be generated in the ``clk`` domain and meet its port budget. The block is in
reset from the second edge after ``rst_n`` is sampled low until the second
edge after it is sampled high, and a low level at a single edge is enough.
Both copies of the block may share one reset or have their own, because they
do not talk to each other.

A reset drops every transfer in flight. Write-entry indices and BITags are
reused after it, so the link layer, the memory controllers and the CE must
drain or discard all work from before the reset before the enable bit is set
(Interface Specification, section 7).

3 Link Layer
============

The link layer delivers four slots a cycle with a valid bit for each, and
cannot be stalled. It starts with no credits, and after the enable write the
block returns each channel's full depth, at most four credits a cycle per
channel. The link layer must be able to use a credit for a slot within two
cycles of the cycle in which ``link_credit_*`` shows it. The ingress depths
are sized for that turnaround, and a slower one lowers the rate below four
slots a cycle. BIConflict has its own credits and must never be sent on
request credits. The four data slots of a write are the next four valid
slots after its header.

4 Coherence Engine
==================

The CE must meet the following obligations:

* Never reuse a BITag while its snoop is outstanding, and send a snoop only
  to the slice that its tag names (tag bits 1:0 equal address bits 1:0).
* Hold ``ce_snoop_valid`` and its data until ``ce_snoop_ready``. The snoop
  port stalls while a snoop to a line with a pending write or snoop is
  held.
* Answer every BIConflict without waiting on this block, because requests
  behind a snoop are held until its BIRsp arrives.
* Take BIRsps, BIConflicts and register responses on their valid/ready
  streams, and send one register request at a time.
* Drain or discard its work from before a reset, and only then set the
  enable bit.

5 Memory Controllers
====================

Each memory controller takes request and RwD headers on its own valid/ready
streams. A write's line is on ``mc_wdata`` in the cycle in which it is taken,
and ``mc_wdata_slice`` names its slice. A controller that holds
``mcN_rwd_ready`` low stalls the write bus for every slice, so ready should
be low only for short periods.

A write-done is reported on ``ce_wdone_*`` with the slice and the
write-entry index from bits 13:8 of the write's header, once the write is in
memory, so that a later read of the line returns its data. The write-dones
of the four controllers reach the block at most one a cycle and cannot be
stalled. A slice holds at most ``CT_ENTRIES`` less 4 writes (28 with the
planned 32 entries) between its input and their write-dones, so a slow
write-done round trip lowers its write rate.

6 Port Budgets
==============

The block's own share of each path is given in the Specification, section
13. The chip's share, counted from the mean clock arrival, is the rest of the
889 ps period and is given in the following table.

================================= ====== ===============
Ports                             Edge   Chip side (ps)
================================= ====== ===============
``link_*``                        west   579
``ce_*``                          east   489
``mcN_*``, ``mc_wdata*``          east   444
``rst_n``, ``scan_*``             west   444
================================= ====== ===============

Note that ``mcN_req_ready`` and ``mcN_rwd_ready`` reach the slice's output
stages through at most one gate, without a register at the block's edge.

7 Floorplan and Abutment
========================

The block is a rectangle about 210 x 315 um, an estimate until the trial
synthesis. Its west edge abuts the link layer, with ``link_*``, ``clk``,
``rst_n`` and the scan ports at the middle of that edge. Its east edge abuts
the memory controllers, with ``mc0_*`` at the north to ``mc3_*`` at the
south, ``mc_wdata`` spread between them and ``ce_*`` at the middle. The
north and south edges have no pins. Signals use M1 to M7 inside the block,
and M8 and M9 carry its power grid.

8 Power
=======

The block's grid uses M8 and M9 and must be fed from the chip grid at M9 on
a 50 um pitch for each rail. The static IR drop limit of 3% per rail is
divided as 2.0% for the top level and 1.0% for each partition, measured
from the block's M9 feed points, so the chip grid's own drop comes on top.
The SRAM power taken for IR is 48 mW for the block (Specification,
section 12).

9 Scan
======

``scan_en`` high shifts every chain at up to 100 MHz. ``scan_in`` and
``scan_out`` are 40 bits wide, one bit per chain, with at most 1,000 flops a
chain. Bits 0 to 15 are the top level's chains and bits 16 + 6k to 21 + 6k
are those of slice k. ``scan_en`` must be held low in functional mode.

10 Hand-Off Views
=================

The views are built from the checkout by the Makefile and the sign-off run,
and none of them is kept in the repository. Their places are given in the
following table.

======== ======================================================== ===========================
View     File                                                     Use
======== ======================================================== ===========================
GDS      ``build/dmx_top/6_final.gds``                            chip assembly
LEF      ``build/dmx_top/dmx_top.lef``                            chip placement and routing
Liberty  ``build/dmx_top/dmx_top_SS.lib``, ``dmx_top_FF.lib``     chip timing, setup and hold
Netlist  ``build/signoff/dmx_top/layout/final.v``                 chip netlist and LVS
SPEF     ``build/signoff/dmx_top/parasitics/<corner>.spef``       chip timing with parasitics
SDC      ``constraints/dmx_top.sdc``                              modes and port budgets
======== ======================================================== ===========================

The Liberty views are written one corner a session from the constraints
without a driving cell, so that the chip's own driver is not counted twice.
The netlist and SPEF are written by the sign-off run, which empties its
folder at the start of every run. The partition's views are written the same
way under ``build/dmx_slice/``.
