.. ============================================================================
.. integration.rst
.. Integration notes for the expander chip
.. ============================================================================

==================================================
Receive Channel Demultiplexer: Integration Notes
==================================================

1 Block
=======

``dmx_top`` is placed twice on the expander, once for each x8 port, between
that port's link layer on the west and its four memory controllers and the
coherence engine (CE) on the east. It is delivered as a hard macro with no
parameters, in ASAP7, on one clock of 889 ps. The four ``dmx_slice``
partitions are part of the macro and need nothing from the chip. Ports,
formats, registers and ordering are given in the Interface Specification,
and the design and its budgets in the Specification.

The block is not signed off. The partition is (SIGNOFF PASS, run
``slice_signoff_10`` on the layout of ``slice_route_11``); the top is not.
The top has been routed (run ``top_route_13``, built as ``top_guides_5``
on partition views whose LEF the partition's layout keeps line for line)
and taken through a sign-off run with that partition (``top_signoff_5``).
The clock, IR and flat timing figures of sections 3, 7.2 and 10 come from
these layouts and runs, the outline, pin map and supply straps (sections 2
and 7.1) are those of the routed top, and the hand-off views (section 9)
were written from them.
Section 10 lists what fails and what was not checked.

2 Outline and Pins
==================

2.1 Outline
-----------

The block is a rectangle of 250.560 x 375.840 um (94,170.5 um2, against
the goal of 95,000 um2). The figures of this section are read from the
floorplan of the build of the current RTL on the signed-off partition
(``top_guides_5``, database ``3_pdn.odb``), which the routed top keeps.
The four partitions stand in one column along the east edge, each
146.880 x 73.440 um, unrotated, with their origins at x = 96.576 um and
y = 279.36 (slice 0), 193.92, 108.48 and 23.04 um (slice 3). The three
channels between them are 12 um wide, the corridors north of slice 0 and
south of slice 3 are 23.04 um (both), and a strip of 7.104 um lies between
the partitions and the east
edge. Signals use M1 to M7 inside the block (the partitions M1 to M6), and
M8 and M9 carry its grid. The LEF blocks every layer over the whole
outline, so no chip wire may cross the block.

2.2 Pin Map
-----------

Every signal pin stands on the west or east edge. The north and south edges
have none. The pins are given in the following table, with their span
measured from the south edge.

============================== ====== ========== ================== ======
Ports                          Edge   Layer      Span (um)          Pins
============================== ====== ========== ================== ======
``link_slot_valid``,           west   M4 and M6  152.21 to 239.29   516
``link_slot_data``
``clk``                        west   M4         188.08             1
``rst_n``                      west   M6         187.92             1
``link_credit_*``              west   M4 and M6  150.22 to 152.08   12
``scan_en``                    west   M4         150.01             1
``scan_in``                    west   M4 and M6  143.29 to 149.84   40
``scan_out``                   west   M4 and M6  136.57 to 143.12   40
``mc_wdata[255:0]``            east   M4 and M6  353.87 to 374.80   256
``mc0_*``                      east   M4         280.48 to 351.66   260
``mc1_*``                      east   M4         195.04 to 266.22   260
``ce_*``                       east   M6         171.15 to 204.69   263
``mc2_*``                      east   M4         109.60 to 180.78   260
``mc3_*``                      east   M4         24.16 to 95.34     260
``mc_wdata_slice``             east   M4 and M6  21.90 to 22.00     2
``mc_wdata[511:256]``          east   M4 and M6  1.04 to 21.85      256
============================== ====== ========== ================== ======

Where two layers are given, neighbouring pins alternate between them.
``clk`` and ``rst_n`` stand in the middle of the link pins. Each memory
controller's pins stand in front of its own slice, request ports above
write ports, and the CE's pins on M6 at the channel between slices 1 and 2
overlap the ends of the ``mc1_*`` and ``mc2_*`` groups on M4. The exact
places are in ``dmx_top.lef``.

3 Clock
=======

``clk`` is one domain at 889 ps in ``func`` and 10 ns in ``shift``. Its pin
is on M4 at the middle of the west edge, and the root buffer of the top's
trunk stands beside it. The constraints and the sign-off configuration
take every input, ``clk`` included, as driven by a ``BUFx2_ASAP7_75t_R``,
and the block's timing figures hold for a chip driver at least that
strong. The transition at the pin behind that driver is given in the
following table (run ``top_route_13`` with the partition of
``slice_route_11``, extraction of ``top_signoff_4`` and
``slice_signoff_10``, ``dmx_clock_latency.txt``).

====== ================= ================
Corner Transition (ps)   ``clk`` net (fF)
====== ================= ================
SS     25.7              2.1 to 2.7
FF     12.8              2.6 to 3.2
====== ================= ================

The Liberty views carry the block's latency from its pin in their arcs,
and the chip's tree must balance against it. The latency to every flop and
SRAM clock pin of both levels, behind that driver, is given in the
following table (same run and file).

======================================== ============ ============ ===========
Figure                                   SS (ps)      FF (ps)      Limit (ps)
======================================== ============ ============ ===========
Earliest sink                            366.7        232.8
Latest sink                              482.7        316.3        600
Skew over both levels                    116.0        83.5         100
Mean latency of the top's flops          437.5        273.1
Partitions' mean flop latency spread     5.1          2.9          25
Spread of the partition clock pins       4.6          2.5          25
======================================== ============ ============ ===========

The skew at SS misses the limit of the Specification, section 11. The
earliest and the latest sink are both top flops (366.7 and 482.7 ps at
SS); the partitions' flops arrive at 435.5 to 480.6 ps.

4 Reset and Enable
==================

``rst_n`` is synchronous and active low, with no synchronizer inside. It
must be generated in the ``clk`` domain and meet its port budget (section
6). The block is in reset from the second edge after ``rst_n`` is sampled
low until the second edge after it is sampled high, and a low level at one
edge is enough. Both copies of the block may share one reset or have their
own, because they do not talk to each other.

A reset drops every transfer in flight, and write-entry indices and BITags
are reused after it. The link layer, the memory controllers and the CE must
therefore drain or discard all their work from before the reset before the
enable bit is set (Interface Specification, section 7). No port of the block
transfers while it is in reset, and none but the register port before the
enable bit is set.

5 Neighbours
============

5.1 Link Layer
--------------

The link layer delivers four slots a cycle with a valid bit for each, and
cannot be stalled. It starts with no credits, and after the enable write
the block returns each channel's full depth, at most four credits a cycle
per channel. The link layer must be able to use a credit for a slot within
two cycles of the cycle in which ``link_credit_*`` shows it. The ingress
depths are sized for that turnaround, and a slower one lowers the rate
below four slots a cycle. BIConflict has its own credits and must never be
sent on request credits. The four data slots of a write are the next four
valid slots after its header.

5.2 Memory Controllers
----------------------

Each memory controller takes request and RwD headers on its own valid/ready
streams. A write's line is on ``mc_wdata`` in the cycle in which it is
taken, and ``mc_wdata_slice`` names its slice. A controller that holds
``mcN_rwd_ready`` low stalls the write bus for every slice, so ready should
be low only for short periods. ``mcN_req_ready`` and ``mcN_rwd_ready``
reach the slice's output stages through at most one gate, without a
register at the block's edge.

A write-done is reported on ``ce_wdone_*`` with the slice and the
write-entry index from bits 13:8 of the write's header, once the write is in
memory, so that a later read of the line returns its data. The write-dones
of the four controllers reach the block at most one a cycle and cannot be
stalled. A slice holds at most ``CT_ENTRIES`` less 4 writes (20 with its
24 entries) between its input and their write-dones, so a slow write-done
round trip lowers its write rate.

5.3 Coherence Engine
--------------------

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

6 Port Budgets
==============

The block's share of each path is derived in the Specification, section
13. The chip's share is the rest of the period, counted from the mean clock
arrival at the block's registers, and is given in the following table with
the driver and load that the constraints assume. Shift mode keeps the same
shares of its 10 ns period.

================================= ====== ============== ================== =========
Ports                             Edge   Chip (ps)      Driver             Load (fF)
================================= ====== ============== ================== =========
``link_*``                        west   579            BUFx2_ASAP7_75t_R  5
``ce_*``                          east   489            BUFx2_ASAP7_75t_R  10
``mcN_*``, ``mc_wdata*``          east   444            BUFx2_ASAP7_75t_R  10
``rst_n``, ``scan_*``             west   444            BUFx2_ASAP7_75t_R  10
================================= ====== ============== ================== =========

The constraints set a minimum external delay of 0 ps at every port, counted
from the same mean clock arrival. The block's hold figures therefore hold
only if the chip clocks its registers on these paths together with that
arrival (section 3). The partitions' own budgets are internal to the
block, and their measured figures are in ``dmx_slice_budgets.txt``.

7 Power
=======

7.1 Landing of the Chip Grid
----------------------------

The chip grid feeds each rail at M9 through pads that land on the block's
M9 straps. The pad lattice is fixed to the block's lower left corner, so
the chip floorplan must place the block on it. The requirements are
derived in the Specification, section 12.1, and given in the following
table.

=============================== ==============================================
Requirement                     Value
=============================== ==============================================
Pad size                        16 x 16 um at least
VDD pad centres                 x = 9 + 50i um, y = 14 + 50j um
VSS pad centres                 x = 9 + 50i um, y = 39 + 50j um
Pads on the block               40 VDD, 35 VSS
Contact                         every M9 strap of the pad's rail under it
=============================== ==============================================

These requirements belong to the top's new grid (Specification, section
12.3). In the build of the current RTL on the signed-off partition
(``top_guides_5``, database ``3_pdn.odb``) the grid ends in vertical M9 straps 1.5 um wide
running from y = 1.07 to 374.77 um: 49 ``VDD`` straps centred at
x = 5.25 + 5k um (k = 0 to 48) and 50 ``VSS`` straps at x = 2.75 + 5k um
(k = 0 to 49). The routed top of ``top_route_13`` has this grid, and its
sign-off run read the drop given below. ``dmx_top.lef`` of the hand-off
views gives the straps of the routed database.

7.2 IR Drop
-----------

The static IR drop limit of the Specification is 3% per rail, shared
between the levels because their drops add: 2.0% for the top, from the pads
to the partitions' M6 pins, and 1.0% for each partition from those pins.
The whole 3% is spent inside the block and counted from ideal sources at
the pads, so the chip may take none of it, and the chip grid's drop to the
pads must come from the chip's own budget. The SRAM power taken for IR is
48 mW for the block (Specification, section 12). The drops are given in
the following table.

============================== ======= ================ ===================================
Level                          Share   VDD, VSS         Run
============================== ======= ================ ===================================
Chip grid to the pads          none    not measured
``dmx_top``, routed             2.0%    1.13%, 1.18%     ``top_signoff_5``
``dmx_slice``                  1.0%    0.51%, 0.60%     ``slice_signoff_10``
Both levels                    3.0%    1.64%, 1.78%     ``make check-ir`` on both runs
============================== ======= ================ ===================================

8 Scan
======

``scan_en`` high shifts every chain at up to 100 MHz, and it must be held
low in functional mode. ``scan_in`` and ``scan_out`` are 40 bits wide, one
bit per chain. The chains are given in the following table (scan stages
of ``top_guides_5`` and ``slice_route_11``).

=================== ============= ======== ================= ===========
Bits                Level         Chains   Flops a chain     Flops
=================== ============= ======== ================= ===========
0 to 15             ``dmx_top``   16       961 or 962        15,377
16 + 6k to 21 + 6k  slice k       6        789               4,734
=================== ============= ======== ================= ===========

The chains hold 34,313 flops, at most 1,000 a chain, and every chain begins
and ends at the west edge. A chain passes some flops through their inverted
output, so a bit is inverted at each of them on its way to ``scan_out``, and
each chain ends on an inverter or a buffer, so ``scan_out`` repeats
``scan_in`` true. The order and sense of every flop are given in
``dmx_top_scan_chains.txt`` and ``dmx_slice_scan_chains.txt``.

9 Hand-Off Views
================

``make views`` builds both levels to GDS and writes the views into
``build/handoff``. ``make views-only`` writes them from layouts already
built, and its variables can name other netlists, parasitics or databases
(``flow/checks.mk``), such as those of a sign-off run. None of the views is
kept in the repository. They are given in the following table.

======================================= ================================================
File                                    Content
======================================= ================================================
``dmx_top.gds``                         top layout with the partition's layout merged in
``dmx_top.lef``                         top abstract, every layer blocked
``dmx_top_SS.lib``, ``_FF.lib``         top timing views for the chip
``dmx_top.v``                           top netlist, partitions as instances
``dmx_top_CORNER.spef``                 top parasitics at SS, TT and FF
``dmx_top_func.sdc``, ``_shift.sdc``    top constraints of each mode, resolved
``dmx_slice.gds``, ``.lef``             partition layout and abstract
``dmx_slice_SS.lib``, ``_FF.lib``       partition timing views
``dmx_slice.v``                         partition netlist
``dmx_slice_CORNER.spef``               partition parasitics at SS, TT and FF
``dmx_slice_func.sdc``, ``_shift.sdc``  partition constraints of each mode, resolved
``dmx_slice_budgets.txt``               partition port budgets as measured flat
``dmx_clock_latency.txt``               clock latency of every placement and level
``dmx_flat_timing.txt``                 flat setup and hold of both levels by path class
``dmx_*_scan_chains.txt``               scan chain order and sense of every flop
======================================= ================================================

Each Liberty view is written in a session of its own corner, from the
constraints without a driving cell, so that the chip's driver is not
counted twice. The constraint files are written out by the timer from the
project's constraints on the routed level, so that they need nothing beyond
the standard commands. Their port delays refer to the clock pin of the
register nearest the mean clock arrival. The three text tables are made
from the routed levels by the project's flat timing sessions, and each
says in its header which script made it, from which files and which runs.

10 Limits of the Views
======================

The block is not signed off. The sign-off run of the top
(``top_signoff_5``, layout of ``top_route_13``) leaves open setup and a
few hold endpoints, port skew, 191 slew misses, 2 shorts and 11 router
markers, 183 DRC markers and the comparison of the netlist with its RTL;
the partition's (``slice_signoff_10``) passes. Flat timing of both levels
gives the following slack (run ``top_route_13`` with the partition of
``slice_route_11``, ``dmx_flat_timing.txt``).

====== ====== ============== ============== =============== ===============
Mode   Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)   Hold TNS (ns)
====== ====== ============== ============== =============== ===============
func   SS     -211.3         -133.6         8.8             0
func   FF     43.3           0              -10.2           -0.07
shift  SS     met            0              8.8             0
shift  FF     met            0              -10.2           -0.07
====== ====== ============== ============== =============== ===============

The top's hold was repaired by buffer chains before routing, and the
routed top holds no ECO. The worst classes of paths are listed in
``dmx_flat_timing.txt`` and discussed in Run Record: Flat Timing of the
Routed Levels.

The following was not checked or rests on estimates:

* The register files have a typical-only Liberty view, derated by 10% at
  every corner, so every timing, power and IR figure that passes through
  them is an estimate. Their cells in both GDS files are empty, because the
  kit has no layout for them, so the chip must merge real register files
  and run DRC and LVS with them.
* The top's Liberty views are abstractions written by the timer at SS and
  FF, with the partitions as their own Liberty views. They were not
  compared with flat timing, and there is no TT view. They are written with
  an ideal edge at ``clk``, so the latency in their arcs is shorter than
  in section 3.
* In the sessions that wrote the top's Liberty views and constraints, 12
  nets of 6 copied clock gates of the write bus and the request ingress
  found no parasitics, because their names differ between the database and
  the SPEF. This was read in the sessions of ``top_route_2`` and was not
  read again on ``top_route_12`` or ``top_route_13``.
  Flat timing, which reads the netlist, annotates every loaded net.
* The kit has one set of extraction rules, so the SS, TT and FF parasitics
  of each level are the same extraction.
* The kit's LEF has no antenna rules, so no antenna check ran, and the
  views carry no antenna figures.
* Dynamic IR drop, electromigration, crosstalk and the chip grid's own drop
  were not analysed.
