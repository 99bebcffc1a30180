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
from the review made before design work, and S1 to S6 from a second reading
of the plan, checked here on the design as built. Each case below is a sequence that fails in the design as first
planned, and the fix is part of the Specification. A covering case named
``r``, ``c`` or ``e`` is a testbench case in ``tests/cases``, run by the
``+test=cases`` runs. ``dmx_messages.m`` and ``dmx_slice_pipeline.m`` are the
protocol models that ``make model`` runs. The cases are given in the
following table.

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
     - The snoop entry is released when the BIRsp reaches the slice, and the
       BIRsp then waits until every write to its line received before it is
       done. The crossbar never sends a BIRsp to a slice ahead of an older
       RwD header for that slice.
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

2 Open Cases
============

The cases in the following table were found by reasoning and by random
unit checks of the partition during design. Neither has a fix yet, and no
bench case shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 50 8 37

   * - Case
     - Failing case
     - Severity
     - Status
   * - W1
     - A slice's RwD credits are all held by writes that wait on snoop
       entries, and the next RwD header for that slice waits in ingress for
       a credit. A BIRsp that would release one of those snoops arrives
       behind it and, by the S1 rule, waits behind it too. This needs about
       ``CT_ENTRIES`` less four writes to snooped lines of one slice before
       their BIRsps, so several write-backs for each snooped line.
     - medium
     - Open. The assumption that the host sends fewer such writes is not
       yet stated, and the message model is too small to reach the case.
   * - W2
     - Continuous writes to one line keep a write entry of that line valid,
       so a snoop to the line is held without bound (O5 taken literally).
     - low
     - Open. The CE's issue port stalls while the writes go on.
