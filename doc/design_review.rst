.. ============================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ============================================================================

=============================================
Receive Channel Demultiplexer: Design Review
=============================================

1 Cases
=======

The plan was reviewed against the requirements alone. Cases R1 to R13 come
from the review made before design work, S1 to S6 from a second reading of
the plan, checked here on the design as built, and D1 to D4 from directed
cases on the laid-out design, which changed the ordering rules. W3 comes
from the review of that change, which was made against the requirements and
the plan alone. That review also found seven faults in the documents of the
change (answered entries missing from the lookup and snoop rules and from
the entry fields, the count of a BIRsp sent with an RwD header of the same
cycle, its slot order, O10's wording, the fill bound, the one-slice write
rate against the write-done delay, and the BIRsp queue's word), and the
Specification and the Interface Specification were corrected for each. Each
case below is a sequence that fails in the design before its fix, and the
fix is part of the Specification. A covering case named ``r``, ``c`` or
``e`` is a testbench case in ``tests/cases``, run by the ``+test=cases``
runs. ``dmx_messages.m`` and ``dmx_slice_pipeline.m`` are the protocol
models that ``make model`` runs. The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slices 0 and 1 are granted the write bus in consecutive cycles and
       ``mc0_rwd_ready`` falls. A slice that drives its own write valid from
       a registered ready shows its header while ``mc_wdata`` still carries
       the line of slice 0, so a header leaves with the wrong line.
     - high
     - The top drives ``mcN_rwd_valid`` from the head of a four-line
       write-bus FIFO and pops the slice's two-entry header stage with
       ``wbus_taken``. A grant needs a free FIFO entry and a free header
       entry.
     - ``r01_write_stall``, ``+test=workload``
   * - R2
     - ``mc_req_ready`` registered at the slice edge reaches the output
       stage a cycle late, so a header is taken twice, or valid must drop
       every other cycle.
     - high
     - ``mc_req_ready`` and ``wbus_taken`` enable the east output stages
       directly, under their own partition budgets.
     - ``r02_ready_toggle``
   * - R3
     - The CE snoops line X and the host's read of X waits on the snoop
       entry. The host answers the snoop only after its BIConflict for X is
       answered. Sent as a header, the BIConflict waits on the same entry,
       no BIRsp ever comes and the port stops once its buffers fill.
     - high
     - BIConflict is its own slot type. It takes no pool line or table
       entry, is never held and leaves on ``ce_conflict_*``. The host is
       taken to answer a snoop without waiting for completions to its line.
     - ``r03_crossing_read``, ``dmx_messages.m``
   * - R4
     - A snoop takes the last free table entry after the slice has granted
       it as an RwD credit. The credited RwD header arrives with no entry to
       allocate.
     - high
     - A snoop is accepted only while the free entries exceed the granted
       RwD credits, and a credit is granted only with a free entry set aside
       for it.
     - ``r04_snoop_reserve``, ``r04_full_table_birsp``, ``dmx_slice_pipeline.m``
   * - R5
     - An RwD header and a snoop to line X are looked up in the same cycle
       and both miss, so the snoop is accepted with a write pending. The
       snoop also had no lookup port.
     - high
     - Three lookup ports, compared with each other as well as with the
       table. The RwD header goes before the snoop, and a request and an
       RwD header go by age.
     - ``r05_same_cycle``, ``dmx_slice_pipeline.m``
   * - R6
     - An RwD header waits in the RwD ingress while its slice is at the
       pool cap. A younger request to the same line is sent, misses the
       table and reads the old data.
     - high
     - A request for a slice is not sent while an older RwD header for that
       slice is still in the RwD ingress. A request older than a write to
       its line is order-free.
     - ``r06_held_write``
   * - R7
     - ``ce_snoop_ready`` rises before the slice has checked the snoop. The
       slice then holds it behind a write, the BIRsp arrives before the
       entry exists and is dropped, and the entry is never released.
     - high
     - ``ce_snoop_ready`` rises only after the slice has allocated the
       entry. A BIRsp that matches no entry is still passed to the CE and
       counted.
     - ``r07_early_birsp``, ``dmx_messages.m``
   * - R8
     - The slices leave reset a cycle after the top, so a slice shows a
       write header while the write-bus FIFO already holds reset values.
     - high
     - Two reset stages before any flop, the second copied in the top and
       in each slice, so every flop changes on the same edge.
     - ``r08_reset_mid_traffic``, ``+test=reset``
   * - R9
     - An RwD header in slot 3 is followed by idle cycles, and the idle
       pipeline reads the pool line before its data slots are written.
     - high
     - A complete bit for each pool line, set by its fourth data slot. Only
       complete lines are granted the bus, and an assertion checks it.
     - ``r09_late_data``, pool assertion
   * - R10
     - The write pipeline left out the slice-to-top crossing of the write-bus
       request, so the latency margin was smaller than counted.
     - medium
     - ``wbus_req`` is raised straight from the lookup when the queue is
       empty, and every register is counted, giving 9 cycles for a write
       against 12 (the registered pool read address adds one).
     - ``+test=latency`` (``r10_idle_latency``)
   * - R11
     - A snoop whose BITag and address name different slices hangs the CE
       port, whether the named slice accepts it (its BIRsp goes to the other
       slice) or refuses it (no entry ever releases it).
     - medium
     - Tag and address are compared at the CE port. Such a snoop is taken,
       counted and sent to no slice.
     - ``r11_snoop_mismatch``
   * - R12
     - A data slot whose bits look like a header is taken as one. It fills
       an ingress entry that the host never paid for and returns an extra
       credit when it leaves.
     - medium
     - A full ingress buffer drops and counts a header and never overwrites
       an entry. After a framing error recovery is by reset.
     - ``r12_stray_header``, ``e02_req_overflow``
   * - R13
     - A request ingress of 24 entries equals its six-cycle credit loop, so
       one register added at layout, or a link turnaround of three cycles,
       drops the rate to 3.4 headers a cycle.
     - medium
     - 32 entries, covering an 8-cycle loop. The two-cycle credit
       turnaround is a requirement on the link layer.
     - ``r13_request_rate``, ``+test=workload``
   * - S1
     - The host writes back a snooped dirty line and then sends the BIRsp.
       The snoop entry holds the RwD header and is released only when the
       BIRsp leaves, so the BIRsp can reach the CE while the memory
       controller still holds ready low on the write-back.
     - high
     - The headers that wait on the snoop are released when the BIRsp
       reaches the slice, and the BIRsp then waits until every write to its
       line that is older by link order is done. The first fix held the
       BIRsp in the top behind every older RwD header of its slice, which
       D1 replaces.
     - ``c1_writeback_birsp``, ``m_c02``, ``m_c04``, ``m_c07``, ``dmx_messages.m``, ``dmx_slice_pipeline.m``
   * - S2
     - BIConflict shares the request credits. Requests held behind a snoop
       use up every credit, the host cannot send the BIConflict, and the
       snoop never completes.
     - high
     - BIConflict has its own ingress buffer of 8 and its own credits.
     - ``c2_conflict_own_credits``, ``m_c01``, ``dmx_messages.m``
   * - S3
     - With 32 entries and an idle slice, the slice grants 32 RwD credits
       and so reserves the whole table, and every snoop is held for ever.
     - high
     - Four entries are reserved for snoops. Write entries plus granted RwD
       credits never exceed ``CT_ENTRIES`` less 4.
     - ``c3_snoop_idle_slice``, ``m_c03``, ``m_c05``, ``m_c06``, ``dmx_messages.m``, ``dmx_slice_pipeline.m``
   * - S4
     - A write-done from before a reset names an index that a new write has
       taken, and releases that write's entry early.
     - high
     - Enable is set only after the neighbours have drained or discarded
       their work from before the reset, and write-dones and slots that
       arrive before enable are discarded.
     - ``c4_stale_write_done``
   * - S5
     - An RwD header waits in the RwD ingress for hundreds of cycles while
       other slices keep running. The link-order stamp wraps, and a later
       request to its line is taken as older and overtakes it.
     - high
     - Age matrices between occupied ingress entries replace the stamps.
     - ``c5_held_write_long``
   * - S6
     - An older request to line X waits in the request ingress behind other
       requests of its slice, while a younger RwD header to X passes it and
       reaches memory first, against the older-first order first planned.
     - medium
     - None in the design. That order is specified as free, because the
       host waits for a read's completion before it writes the line. The
       older-first rule covers only requests that follow a write.
     - ``c6_read_write_same_cycle``
   * - D1
     - Slice 0 accepts snoop S of line X, then takes a write-back W0 to X,
       which waits on S, and 20 writes to other lines, which queue behind
       W0. The 20 write entries withhold the 21st RwD header's credit, and
       S's BIRsp waits in the top behind that header. This is W1 of the
       first open list, reached with one write-back.
     - high
     - BIRsps are not held behind RwD headers in the top. Each carries the
       number of older RwD headers of its slice still in the RwD ingress,
       and the slice keeps the snoop entry answered until they and the
       writes to its line have arrived and are done (Specification,
       section 6.4).
     - ``d01_writeback_behind_writes``, ``dmx_messages.m``, ``dmx_slice_pipeline.m`` (C14, C16)
   * - D2
     - Twenty writes of slice 1 hold their write-dones while a 21st RwD
       header waits for a credit, and the CE offers a snoop in every
       cycle. Each entry that a write-done frees goes to the snoop then
       waiting, until all 24 entries are snoops whose BIRsps wait behind
       the RwD header.
     - high
     - A freed entry goes to an RwD credit first while the slice has no
       credit granted and unused (Specification, section 6.3).
     - ``d02_snoops_take_freed_entries``, ``g09_birsp_own_writeback``, ``dmx_slice_pipeline.m`` (C17, with the earlier request rule of W3)
   * - D3
     - A BIRsp B1 waits in the slice's BIRsp queue for the write-done of W1,
       which queues behind W2, which waits on snoop S2. Thirty-three snoops
       of other lines and their BIRsps fill the queue behind B1, so the
       top's BIRsp credits for the slice run out and S2's BIRsp cannot
       enter.
     - high
     - A waiting BIRsp at the head goes to the tail of the queue, so the
       others leave while it waits (Specification, section 6.4). BIRsps
       that wait no longer hold younger ones (Interface Specification,
       section 5.2).
     - ``d03_birsp_queue_behind_write``, ``c7_birsp_queue_order``, ``dmx_messages.m`` (C15)
   * - D4
     - Writes to slice 2 alone leave at one every three cycles, because the
       slice's two-entry RwD output stage is popped only when the write is
       taken, five cycles after its write-bus request.
     - medium
     - A six-entry RwD write stage and six-entry write-bus request queues
       (Specification, section 5.2).
     - ``+test=write_rate``
   * - W3
     - Snoop S of line X is accepted in slice 0, request R0 to X waits on
       it, 20 writes to other lines and 20 requests that wait on them
       follow, and the writes are done. Their entries stay in use while
       the requests wait behind R0, so a 21st RwD header gets no credit.
       S's BIRsp reaches the slice, releases R0 and waits for that RwD
       header. A memory controller that holds R0 by keeping
       ``mc0_req_ready`` low until the BIRsp reaches the CE then stops
       the requests that hold the entries. Released snoop entries that
       queued requests wait on fill the free entries in the same way.
     - medium
     - A request that waits is not counted as a waiter, so its entry is
       freed at its release. Each entry counts the requests queued ahead
       of its allocation, and a request at the queue head waits on it only
       once that count is zero, so a reused entry never holds an older
       request (Specification, section 6.2).
     - ``d09_held_read_behind_writes``, ``d10_held_read_behind_snoops``, ``d11_read_waits_each_entry``, ``d12_reused_entry_holds_no_read``, ``d13_reused_entry_long_queue``, ``dmx_messages.m``, ``dmx_slice_pipeline.m`` (C18, C19)

2 Open Cases
============

W2 was found by reasoning during design. It has no fix yet, and no bench
case shows it. It is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 50 8 37

   * - Case
     - Failing case
     - Severity
     - Status
   * - W2
     - Continuous writes to one line keep a write entry of that line valid,
       so a snoop to the line is held without bound (O5 taken literally).
     - low
     - Open. The CE's issue port stalls while the writes go on.

3 Clock Distribution and Power Grid
===================================

The top's placed clock trunk (Specification, section 11) and its rebuilt
power grid (Specification, section 12) were reviewed against the
requirements and the plan, on the databases and sign-off runs that the
records name. Each case below is settled by a run record or by one of the
analyses given in the following table, which read those databases and
wrote nothing into them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What was run
   * - review_clock_1
     - OpenROAD on the global-routed database of ``top_grt_7``, with its
       stored routes, parasitics estimated from them, the ``func``
       constraints with their 5% derate and the partition's Liberty views,
       at SS. It reports the arrival at every flop, SRAM, gate and
       partition clock pin and at each trunk net, the setup and hold checks
       of every clock gate's enable, the whole level's setup and hold, the
       same again with the derate taken off the clock paths, and the
       power of the balance delay buffers at the tool's default activity.
   * - review_clock_2
     - As review_clock_1, at FF.
   * - review_clock_3
     - A netlist check of the reordered chains of the tree stage of
       ``top_cts_11`` (its netlist after setup repair). For every chain it
       compares the flops with those of the stitched chain, and traces the
       scan input of every flop back through buffers to the previous flop
       of the chain file, or to ``scan_in`` for the first. The same check
       was run once with the stitched chain file in place of the
       reordered one.
   * - review_grid_1
     - The branch currents that the sign-off's IR check wrote for
       ``top_grid_7``, read for the largest current on each layer and
       through each via layer, and divided by the strap width of the
       Specification, section 12.3.
   * - review_grid_2
     - A count of the M7 tracks across one partition that keep the deck's
       72 nm to a wide strap, with the straps of ``pdn_top.tcl`` over the
       partition and the platform's M7 tracks (64 nm pitch, 16 nm offset).
   * - review_grid_3
     - Arithmetic on the pad lattice of the Specification, section 12.1,
       for the block mirrored about each axis.

The arrivals of the following table were measured by review_clock_1 and
review_clock_2 on global routes. The partition's flops and SRAM clock pins
are its clock pin arrival plus its own latency from the Specification,
section 11.3.

=============================== ================== ==================
Point                           SS (ps)            FF (ps)
=============================== ================== ==================
Half nets (north, south)        117.5, 123.9       78.5, 80.7
Band nets                       150.2 to 162.4     99.7 to 103.5
Partition clock pins            187.9 to 200.6     124.3 to 132.2
Top flops                       381.1 to 501.6     243.3 to 297.9
Top SRAM clock pins             405.7 to 436.4     255.8 to 268.1
Clock gates                     299.7 to 442.0     196.8 to 270.8
Partition flops                 418.1 to 465.7     268.9 to 301.0
Partition SRAM clock pins       417.1 to 477.3     271.1 to 311.0
Window of both levels           120.5              67.7
=============================== ================== ==================

The cases are given in the following table. A case marked open is not
settled, and its status says what would settle it.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Case
     - Case and evidence
     - Severity
     - Fix or status
     - Run
   * - T1
     - The trunk is planned with the same cells on every path from the
       root to a band buffer. In the database of ``top_grt_7`` the root,
       middle, north half and band 0 buffers, and one east feed of band 0,
       are SLVT, and the south half and bands 1 to 3 are LVT. The band nets
       then differ by 12.2 ps at SS (3.8 ps at FF) on global routes,
       against the 4.1 ps of the Specification, section 11.3. The swap was
       made by the setup repair of the tree stage, whose log has no line
       of held clock cells, so that run predates the hold of clock
       buffers. In ``cts_repair.tcl`` the electrical repair still runs
       before ``hold_clock_cells`` and resized 33 cells in that run, which
       were not identified.
     - medium
     - Open. The next tree run must show the trunk's masters unchanged
       after repair, with the clock cells held before the electrical
       repair as well.
     - review_clock_1, review_clock_2
   * - T2
     - The four partition clock pins must match within 25 ps at both
       corners. On global routes they span 12.7 ps at SS (slices 0 and 1
       early, on the SLVT half of T1) and 7.9 ps at FF. At SS they lie 4.6
       to 17.3 ps after their target, the top's mean flop latency of
       427.1 ps less the partition's 243.8 ps.
     - none
     - Met at both corners on global routes. Detailed routes were not
       run on this tree.
     - review_clock_1, review_clock_2
   * - T3
     - The window of both levels must be 100 ps at most and end by 600 ps
       at SS. On global routes it runs from 381.1 to 501.6 ps, so the
       skew is 120.5 ps. 634 flops come before 400 ps, the earliest of them
       write-bus line registers on the east taps, and 20 after 481 ps, the
       latest of them request-ingress head registers. The window was lost at the tree stage and
       not by routing: ``top_cts_11`` (east taps every 50 um) clocked the
       top's flops at 399.9 to 507.4 ps on estimates (107.5 ps), and its
       setup repair left 380.1 to 494.9 ps. The Specification, section
       11.3, gives only ``top_cts_10`` (95.3 ps). The insertion delay of
       501.6 ps leaves 98 ps to the limit, and at FF the window is 67.7 ps.
     - high
     - Open. The east taps of the write-bus lines must come about 20 ps
       later, or the tree of ``top_cts_10`` be kept, and the window be
       measured again on global routes and then on detailed routes.
     - review_clock_1, review_clock_2, ``top_cts_11``
   * - T4
     - The window at FF of the Specification, section 11.3 (52.7 ps)
       leaves out the partition's SRAM clock pins. With the pin arrival of
       136.3 ps and their latency of up to 178.8 ps they come at 315.1 ps,
       so the window of ``top_cts_10`` at FF is 253.4 to 315.1 ps, or
       61.7 ps.
     - low
     - Figure to be corrected. It stays under the limit.
     - ``top_cts_10``
   * - T5
     - The 5% derate is applied to the clock paths with reconvergence
       pessimism removed (for example 9.0 ps back on a path that shares
       band 2). Taking it off the clock paths moves the worst hold slack
       from -77.7 to -44.8 ps at SS and from -49.3 to -25.5 ps at FF, the
       hold endpoints that fail from 789 to 562 at SS and from 1,451 to
       841 at FF, and the worst setup slack from -511.4 to -481.1 ps at
       SS. The derate on the tree below the common point therefore costs
       24 to 33 ps of hold and 30 ps of setup on the worst paths. These
       figures are before hold repair.
     - medium
     - Open. The hold stage must be run on this tree and its added cells
       held against 10% of the cell area, at this level and in total.
     - review_clock_1, review_clock_2
   * - T6
     - The balance added 390 BUFx4 delay buffers (39.8 um2), which draw
       1.2 mW at the default activity against 33.0 mW for the whole clock
       network, so their power is small. They cost hold where a late leaf
       captures from an early one. The worst hold path at SS without the
       clock derate is a scan shift pair in the request ingress, launched
       through a gate at 377.4 ps and captured behind three delay buffers
       at 475.1 ps. At FF the worst hold path is ``ce_wdone_index[0]``,
       captured behind four delay buffers at 275.8 ps.
     - medium
     - Repaired by the hold stage, whose share of the cell area is the
       open figure of T5.
     - review_clock_1, review_clock_2
   * - T7
     - A clock gate is clocked before its registers by its own delay and
       the tree below it, on average 88 ps at SS (gates at 338.9 ps
       against flops at 427.1 ps). On global routes 238 of the 970 gate
       enables fail setup at SS, the worst by -423.3 ps, and 17 fail at
       FF (-127.6 ps). The worst path runs from ``u_wbus/write_left[2]``,
       clocked at 432.1 ps on band 2, through 651 ps of wire buffers on the
       enable net to a copy of a write-bus line's gate on an east tap of
       band 0, clocked at 260.3 ps, with 117 ps of gate setup at that slew. After the setup repair of
       the tree stage the same endpoint read -109.2 ps on placement
       estimates, and the top's repair on global routes is skipped. The
       enables' hold slack is at least 37.2 ps.
     - high
     - Open. The enables of gate copies far from their source need a
       budget in the Specification, section 11.1, and a buffered net or a
       register of their own, judged on global routes.
     - review_clock_1, review_clock_2
   * - T8
     - The reorder by clock leaf must keep every chain. On the netlist of
       ``top_cts_11`` the 16 chains hold 945 or 946 flops each, every chain
       holds the flops it was stitched with, and every scan input is fed by
       the previous flop of the reordered file, or by ``scan_in`` for the
       first, without an inversion (0 errors). The same check with the
       stitched file finds 13,522 errors. The scan input is timed for hold
       in ``func`` (the worst path of T6 is one), so the hold repair also
       covers the reordered shift paths. The scan shift simulation passed
       on ``top_cts_10`` and was not run on ``top_cts_11``.
     - none
     - Chains correct.
     - review_clock_3, ``top_cts_10``
   * - T9
     - The hand-off copies the stitched chain file of the top as
       ``dmx_top_scan_chains.txt``, while the netlist after the tree
       follows the reordered file that the scan simulation reads. The
       Integration Notes give that file as the order of every flop, and
       it names the wrong flop at 15,064 of 15,129 positions.
     - high
     - The hand-off must take the reordered file of the top. Not changed
       in this review.
     - review_clock_3
   * - G1
     - The top's drop must stay within its 2.0% share. The sign-off's IR
       check on the final grid reads 1.20% (VDD) and 1.48% (VSS), so
       0.52 points are left on VSS, and the current may rise about 35%
       before it reaches the share. With the partition the sum is 2.08%
       of 3%. The power is that of ``top_signoff_1`` with an earlier tree,
       and the routed copy keeps signal wires under the new straps.
     - none
     - Met. A top placed and routed with this grid is still to be
       signed off.
     - ``top_grid_7``
   * - G2
     - The top's share rests on the chip grid's pads. The Specification,
       section 12.1, and the Integration Notes, sections 7.1 and 7.2, give
       the pad size, centres and counts, the contact with every strap under
       a pad, and that the chip's own drop to the pads is outside the 3%.
       A landing on one strap a pad reads 1.5% and 1.8% in the stand-in
       analysis.
     - none
     - Stated for integration. The chip's acceptance is open.
     - ``top_grid_4``
   * - G3
     - The block is placed twice on the expander. The pad lattice holds for
       the block as drawn and mirrored about the x axis (378 - 14 = 364 and
       378 - 39 = 339, both on the 50 um rows). Mirrored about the y axis,
       its VDD straps stand at 245.742 - 5k um from the new lower left
       corner, so the pad columns must move to x = 41.992 + 50i um, which
       the Integration Notes do not say.
     - low
     - The Integration Notes should give the lattice for each allowed
       orientation.
     - review_grid_3
   * - G4
     - The top's wires cross a partition north to south on M7, under M7
       straps of 0.544 um with 2.7 um pitch for each rail. These leave
       1,098 of the 2,336 M7 tracks across a partition (47%). The top ran
       5.4 mm of M7 over the partitions and channels in ``top_route_2``,
       at most 74 crossings of a partition's 73.44 um height.
     - none
     - Enough tracks. Not confirmed by a routed top with this grid.
     - review_grid_2, ``top_route_2``
   * - G5
     - V6 cuts of 32 nm at a 78 nm pitch stand 46 nm apart against 45 nm
       (V6.S.1-2-3), V8 cuts of 40 nm at 114 nm stand 74 nm apart against
       57 nm (V8.S.1-2), and V7 keeps the LEF's 46 nm. The kit's deck on
       M4 to M9 of the final grid found only V4.M5.AUX.2 (70,290),
       V5.M6.AUX.2 (10,498), V6.M7.AUX.2 (246,120) and V7.M8.AUX.2
       (1,171,149), the via widths under wide straps that stock blocks
       also break.
     - none
     - Cut spacing clean. M1 to M3 were not checked again, and the
       sign-off's DRC of a whole top with this grid was not run.
     - ``top_grid_6``
   * - G6
     - ASAP7 gives no current-density rule: the technology LEF and every
       cell and macro LEF of the platform lack any DC or AC current
       density or maximum current, so electromigration cannot be checked
       against a limit. The largest branch currents on the final grid are
       5.88 mA on M9 (3.9 mA/um), 4.52 mA on M8 (3.0 mA/um), 2.19 mA on
       M7 (4.0 mA/um), 0.33 mA on the banks' M5 (2.7 mA/um) and 0.04 mA on
       the M1 and M2 rails (2.2 mA/um). The largest via current is 4.02 mA
       through one V6 array where a partition's M6 pin meets the top's M7
       near x = 169 um.
     - low
     - Open. Without a rule from the kit, only these densities can be
       stated.
     - review_grid_1
