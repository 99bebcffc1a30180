.. ============================================================================
.. interface.rst
.. Ports, formats, registers and ordering of dmx_top
.. ============================================================================

======================================================
Receive Channel Demultiplexer: Interface Specification
======================================================

1 Overview
==========

The receive channel demultiplexer (``dmx_top``) takes the M2S flit payload of
one x8 CXL 3 port from the link layer, four 16-byte slots a cycle, and hands
each header to one of four address slices (``dmx_slice``), one for each DRAM
channel. Requests and write (RwD) headers leave each slice on valid/ready
streams to its memory controller. The slices share one 512-bit write-data
bus. BIRsp and BIConflict messages go to the coherence engine (CE), whose
snoop, write-done and register packets arrive on the same edge.

The block has one clock ``clk`` and one synchronous active-low reset
``rst_n``. Every port is sampled and driven on the rising edge of ``clk``.
This document states what is seen at the ports and registers. It is the
source for the testbench and the reference model.

2 Top-Level Ports
=================

The ports of ``dmx_top`` are given in the following table. A "pulse" is high
for one cycle per event. Widths of the scan ports follow from the chain count
in section 9.

============================ ===== ====== =============================================
Port                         Dir   Width  Description
============================ ===== ====== =============================================
``clk``                      in    1      Clock, 889 ps
``rst_n``                    in    1      Synchronous reset, active low
``link_slot_data``           in    512    Four slots, slot k in bits 128k+127:128k
``link_slot_valid``          in    4      Slot k holds a slot
``link_credit_req``          out   3      Request credits returned this cycle (0 to 4)
``link_credit_rwd``          out   3      RwD credits returned this cycle (0 to 4)
``link_credit_birsp``        out   3      BIRsp credits returned this cycle (0 to 4)
``link_credit_conflict``     out   3      BIConflict credits returned this cycle (0 to 4)
``mcN_req_valid``            out   1      Request header valid, N = 0 to 3
``mcN_req_ready``            in    1      Memory controller N takes the request
``mcN_req_header``           out   128    Request header (section 3)
``mcN_rwd_valid``            out   1      RwD header and its line valid
``mcN_rwd_ready``            in    1      Memory controller N takes the write
``mcN_rwd_header``           out   128    RwD header with write-entry index
``mc_wdata``                 out   512    Line of the write offered on ``mcN_rwd_valid``
``mc_wdata_slice``           out   2      Slice whose ``mcN_rwd_valid`` is high
``ce_birsp_valid``           out   1      BIRsp valid
``ce_birsp_ready``           in    1      CE takes the BIRsp
``ce_birsp_data``            out   46     BIRsp (section 3)
``ce_conflict_valid``        out   1      BIConflict valid
``ce_conflict_ready``        in    1      CE takes the BIConflict
``ce_conflict_addr``         out   46     Line address of the BIConflict
``ce_conflict_tag``          out   16     Host tag of the BIConflict
``ce_snoop_valid``           in    1      Snoop request valid
``ce_snoop_ready``           out   1      Pulse: the snoop is taken (section 4.3)
``ce_snoop_addr``            in    46     Snooped line address
``ce_snoop_tag``             in    12     BITag, bits 1:0 name the slice
``ce_wdone_valid``           in    1      Pulse: a write is done in memory
``ce_wdone_slice``           in    2      Slice of the done write
``ce_wdone_index``           in    6      Write-entry index of the done write
``ce_cfg_req_valid``         in    1      Register request valid
``ce_cfg_req_ready``         out   1      Register request taken
``ce_cfg_req_write``         in    1      1 for a write, 0 for a read
``ce_cfg_req_addr``          in    12     Byte address, bits 1:0 ignored
``ce_cfg_req_wdata``         in    32     Write data
``ce_cfg_rsp_valid``         out   1      Register response valid
``ce_cfg_rsp_ready``         in    1      CE takes the response
``ce_cfg_rsp_data``          out   32     Read data, 0 for a write
``ce_cfg_rsp_error``         out   1      Address is not mapped
``scan_en``                  in    1      Scan shift enable, 0 in functional mode
``scan_in``                  in    C      Scan chain inputs
``scan_out``                 out   C      Scan chain outputs
============================ ===== ====== =============================================

Every valid/ready pair transfers on an edge at which both are high. A valid
output is never withdrawn and its data never changes until it is taken.
``ce_snoop_ready`` and ``ce_cfg_req_ready`` follow the same rule from the
other side: the CE holds valid and data until ready.

3 Formats
=========

3.1 Slots
---------

A slot that holds a header carries its type in bits 3:0. The slot types are
given in the following table.

===== ============ =================================================
Code  Type         Destination
===== ============ =================================================
1     Request      Request ingress, then the slice of its line
2     RwD header   RwD ingress, then the slice of its line
3     BIConflict   BIConflict ingress, then ``ce_conflict_*``
4     BIRsp        BIRsp ingress, then the slice named by its BITag
other unknown      dropped and counted (error bit 0)
===== ============ =================================================

An RwD header is followed by exactly four data slots, in order, which carry
bytes 0 to 15, 16 to 31, 32 to 47 and 48 to 63 of the line. They may start
in the same cycle as the header or later. Idle cycles and invalid slots may
fall between them, but no other header does: the next four valid slots after
an RwD header are its data. Data slots have no type field. Invalid slots are
ignored. A cycle therefore holds at most one RwD header.

3.2 Request and RwD headers
---------------------------

Request and RwD headers have one 128-bit layout, given in the following
table. Bits that the table marks as passed are copied unchanged from the slot
to ``mcN_req_header`` or ``mcN_rwd_header``.

=========== ================= ================================================
Bits        Field             Use
=========== ================= ================================================
3:0         type              1 or 2, passed
7:4         opcode            passed
15:8        block field       ignored on input; 0 on ``mcN_req_header``;
                              write-entry index in 13:8 and 0 in 15:14 on
                              ``mcN_rwd_header``
61:16       line address      address bits 51:6, passed
17:16       slice             line address bits 1:0 select the slice
127:62      host fields       passed
=========== ================= ================================================

3.3 BIConflict
--------------

A BIConflict slot carries the line address in bits 61:16 and the host tag in
bits 77:62. They appear on ``ce_conflict_addr`` and ``ce_conflict_tag``.

3.4 BIRsp
---------

A BIRsp slot carries the 46-bit BIRsp in bits 49:4. The BIRsp holds the
BITag in bits 11:0, its opcode in 15:12, and other fields in 45:16, all
passed unchanged to ``ce_birsp_data``. BITag bits 1:0 name the slice.

3.5 Snoop and write-done
------------------------

A snoop names its line on ``ce_snoop_addr`` and its BITag on
``ce_snoop_tag``. Address bits 1:0 and tag bits 1:0 must name the same
slice. The CE must not reuse a BITag while its snoop is outstanding. A
write-done names the slice and the write-entry index that the write carried
in bits 13:8 of its header.

4 Flow Control
==============

4.1 Link credits
----------------

The link cannot be stalled. Each of the four channels has an ingress buffer,
and the link holds one credit for each entry. The depths are given in the
following table.

============== ===== ========================
Channel        Depth Credit port
============== ===== ========================
Request        32    ``link_credit_req``
RwD            8     ``link_credit_rwd``
BIRsp          8     ``link_credit_birsp``
BIConflict     8     ``link_credit_conflict``
============== ===== ========================

The host starts with no credits. In the cycles after the control register's
enable bit is set, the block returns each channel's full depth, at most four
credits a cycle per channel. From then on a credit is returned when a header
leaves its ingress buffer. Data slots need no credit, because the write-data
pool always holds a free line for each RwD credit. A credit can be used from
the cycle after the one in which the credit port shows it. The link layer
must be able to use a returned credit for a slot within two cycles of the
cycle in which the credit port shows it.

A header that arrives at a full ingress buffer is a protocol error. It is
dropped and counted, and never overwrites an entry. The four data slots that
follow a dropped RwD header are skipped. An RwD header that finds no free
pool line is dropped and counted in the same way (error bit 2). A buffer is
full by its occupancy at the start of the cycle, and an entry counts as
occupied until the cycle after it leaves, which the credits already allow
for. A BIConflict's credit returns when it moves into the output registers
of ``ce_conflict_*``, which hold up to two BIConflicts. After such a framing
error the host's credit count is not trusted, so recovery is by reset.

4.2 Memory-controller ports
---------------------------

Each slice offers one request header and one RwD header at a time. A write
is taken when ``mcN_rwd_valid`` and ``mcN_rwd_ready`` are both high, and
``mc_wdata`` then carries its line. At most one ``mcN_rwd_valid`` is high in
any cycle, and ``mc_wdata_slice`` names it. Writes of one slice leave in the
order in which their headers entered the block. A memory controller that
holds ready low stalls the writes of every slice that follow its own on the
write-data bus, and separates no header from its line.

4.3 CE ports
------------

BIRsp and BIConflict leave on valid/ready streams. A snoop is held on
``ce_snoop_valid`` until ``ce_snoop_ready``, which is high for one cycle
when the slice has allocated the snoop's table entry, or when a snoop whose
tag and address disagree is dropped (O13). The CE's issue port
therefore stalls while a snoop is held. One snoop is handled at a time. In
an idle slice, a snoop is accepted at the fifth edge after it is first
offered. Write-dones cannot be stalled, and at most one arrives a cycle.
A BIRsp that waits for nothing, in an idle slice, is on ``ce_birsp_valid``
9 cycles after the cycle in which it was on ``link_slot_data``.

The block releases the requests that wait on a snoop when the snoop's BIRsp
reaches the slice, which can be before the BIRsp reaches the CE. The CE and
the memory controller must therefore hold a host read of a snooped line from
the snoop's acceptance until the device's own access to that line has ended.
Holding it only from the snoop's presentation deadlocks.

Register requests are taken one at a time: after a request is taken,
``ce_cfg_req_ready`` stays low until its response has been taken. A register
response can be taken at the second edge after its request, or the fifth for
a read of a slice register.

5 Ordering and Conflicts
========================

5.1 Conflict table
------------------

Each slice keeps a conflict table of ``CT_ENTRIES`` entries. A snoop entry
is allocated when a snoop is accepted and released by its BIRsp, as below.
A write entry is allocated when an RwD header enters the slice and released
by its write-done. The entry index of a write is carried in bits 13:8 of its
header on ``mcN_rwd_header``. Four entries are reserved for snoops: write
entries plus RwD credits that the slice has granted to the top never exceed
``CT_ENTRIES`` less four, so snoops always progress. An RwD credit is also
granted only while the free entries exceed the credits already granted, so
that a credited RwD header always finds an entry while more than four
snoops are outstanding. A snoop is accepted only while the free entries
exceed the granted RwD credits. When an entry is freed while a snoop waits,
the snoop takes it ahead of a new RwD credit, unless the slice has no RwD
credit outstanding (granted and not yet used by an arriving RwD header).
The credit then takes it, so an RwD header that waits for a credit gets the
next entry that a write-done frees.

BIRsps go to their slice in link order and never wait for RwD headers in
the top. Each carries the number of RwD headers of its slice that the block
has taken from the link ahead of it, up to its own slot. A
BIRsp that reaches the slice releases the headers that wait on its snoop at
once. It releases the snoop's entry at once too, unless one of the RwD
headers that it counts has not reached the slice yet, or a write to the
snoop's line that reached the slice after the snoop is not done. The entry
then stays allocated as an answered entry until neither holds, and the
BIRsp leaves toward the CE only after that. No later request, RwD header,
snoop or BIRsp hits an answered entry. An RwD header to its line that
reaches the slice while counted RwD headers are still due joins the writes
that it waits for.

An entry that is released while RwD headers or BIRsps still wait on it stays
in use, for reuse and for the credit count, until the last of them has left
the slice's queue. A request that waits keeps no entry in use, so requests
held in the request queue behind a read that the memory controller holds
never withhold an entry or an RwD credit. When writes are waiting, a slice
fills to exactly ``CT_ENTRIES`` less four write entries while no more than
four snoop entries are busy. A lookup treats an entry that is released in
the same cycle as a miss. An RwD header and a BIRsp of one line that reach
the slice in the same cycle are taken in the order RwD first.

5.2 Outcomes
------------

The outcome wherever two transfers meet on one line is given in the
following table. "Older" is by link order (slot order within a cycle). Lines
in different slices never interact.

==== ============================================== ====================================================
Case Transfers on one line                          Outcome
==== ============================================== ====================================================
O1   RwD, then a younger request                    Request leaves after the RwD's write-done
O2   Request, then a younger RwD                    Order free: either may reach the memory controller
                                                    first, so a host that needs the old data waits for
                                                    the read's completion before it writes the line.
O3   RwD, then a younger RwD                        Second leaves after the first one's write-done
O4   Request, then a younger request                Link order, as for any two requests of one slice
O5   Pending write (entry allocated), then a snoop  Snoop held until the write-done
O6   Outstanding snoop, then a snoop                Second snoop held until the first one's BIRsp
                                                    reaches the slice
O7   Outstanding snoop, then a request or RwD       Header waits until the snoop's BIRsp reaches the
                                                    slice
O8   RwD and snoop in the same cycle of the slice   RwD first: the snoop is held as in O5
O9   Request and snoop in the same cycle            Snoop first: the request waits as in O7
O10  Snoop, RwD (write-back), then BIRsp            BIRsp leaves toward the CE only after every write
                                                    to its line that is older by link order is done.
                                                    It also waits until every older RwD header of its
                                                    slice has reached the slice. A younger write to its
                                                    line that reached the slice first can also hold it.
                                                    Other BIRsps never hold it.
O11  BIRsp that matches no outstanding snoop        Passed to the CE and counted (error bit 7)
O12  Write-done that matches no write entry         Dropped and counted (error bit 6)
O13  Snoop whose tag and address name different     Taken (ready pulses), counted (error bit 5), enters
     slices                                         no table and gets no BIRsp matching
O14  BIConflict                                     Never held by the table. Leaves on
                                                    ``ce_conflict_*`` in link order among BIConflicts.
==== ============================================== ====================================================

Headers of one kind and one slice leave in link order: a request that waits
holds every later request of its slice, and likewise for RwD headers. A
request also waits in ingress behind every older RwD header for its slice,
whatever its line, so a stalled write path stops that slice's requests too.
Requests and RwD headers of one slice are otherwise independent. BIRsps of
one slice that do not wait on an answered entry leave in link order. A
BIRsp that waits holds no younger BIRsp of its slice, and the order between
them is free. The CE port merges the slices round-robin, starting after the
slice served last.

6 Registers
===========

Registers are 32 bits wide at word addresses. A read of an address that is
not mapped returns 0 with ``ce_cfg_rsp_error`` set. Writes to read-only
registers and to unmapped addresses are ignored; the latter also set
``ce_cfg_rsp_error``. The top's registers are given in the following table.

====== ============== ===== ======================================================
Offset Name           Type  Fields
====== ============== ===== ======================================================
0x000  CTRL           RW    0: enable. Once set, only reset clears it.
                            31:1 read as 0, writes ignored
0x004  STATUS         RO    5:0 request ingress entries; 11:8 RwD; 19:16 BIRsp;
                            27:24 BIConflict; 31: enabled
0x008  ERROR          W1C   sticky bits, below
0x00C  ERROR_COUNT    RO    15:0 protocol errors, saturating
0x010  POOL           RO    7:0 free pool lines (0 to 128)
0x020  SLICE_LINES    RO    byte N: pool lines of writes admitted to slice N
                            and not yet taken (0 to 30)
====== ============== ===== ======================================================

POOL and SLICE_LINES count a write's pool line until the cycle after the
write is taken.

The bits of the error register are given in the following table. Each
protocol error sets its bit and adds one to ERROR_COUNT, two cycles after the
event. Errors of one cycle all count.

=== ==========================================================
Bit Error
=== ==========================================================
0   unknown slot type
1   request ingress overflow
2   RwD ingress overflow
3   BIRsp ingress overflow
4   BIConflict ingress overflow
5   snoop tag and address name different slices
6   write-done that matches no write entry (any slice)
7   BIRsp that matches no snoop entry (any slice)
=== ==========================================================

Each slice N has read-only status registers at 0x100 + 0x40 N, given in the
following table. Counters are 16 bits, reset to 0, and wrap. SNOOP_COUNT
leaves out snoops whose tag and address disagree, BIRSP_COUNT includes
unmatched BIRsps, and WAIT_COUNT counts requests and RwD headers that hit a
table entry. TABLE counts an answered snoop entry (section 5.1) as a valid
snoop entry. Each field of QUEUES counts the entries in the queue, its head
register included and its output stage not.

====== ============== ==========================================================
Offset Name           Fields
====== ============== ==========================================================
0x00   REQ_COUNT      15:0 requests received
0x04   RWD_COUNT      15:0 RwD headers received
0x08   SNOOP_COUNT    15:0 snoops accepted
0x0C   BIRSP_COUNT    15:0 BIRsps received
0x10   WAIT_COUNT     15:0 requests and RwD headers that waited
0x14   TABLE          5:0 valid entries; 13:8 valid snoop entries
0x18   ERRORS         15:0 unmatched write-dones; 31:16 unmatched BIRsps
0x1C   QUEUES         6:0 request queue entries; 22:16 RwD queue entries
====== ============== ==========================================================

7 Reset and Enable
==================

``rst_n`` is synchronous. It passes two register stages before it reaches
any other flop, so the block is in reset from the second edge after
``rst_n`` is sampled low until the second edge after it is sampled high.
While in reset every valid, ready and credit output is low, and a reset in
mid-traffic drops every transfer in flight. A transfer offered in the two
cycles between ``rst_n`` sampled low and the block entering reset may or may
not be taken. One cycle of ``rst_n`` low is enough to reset the block.

Let edge R be the first edge at which ``rst_n`` is sampled high. The first
edge at which each port can transfer is given in the following table.

=========================== =====================================================
Port                        First transfer
=========================== =====================================================
``ce_cfg_req``              R+3
``link_slot_*``             none before credits are returned
``link_credit_*``           the cycle after the enable write is taken, or later
``ce_snoop``                only after enable; ready pulses no earlier than R+6
``ce_wdone``                only after enable; earlier write-dones are discarded
                            without an error
``mcN_*``, ``ce_birsp``,    only after traffic has entered
``ce_conflict``
=========================== =====================================================

Slots that arrive before enable are discarded without an error. Work that
the memory controllers, the CE or the link still hold from before a reset
must be drained or discarded by them before enable is set, because write-entry
indices and BITags are reused after reset.

8 Throughput and Latency
========================

With addresses spread over the slices (successive headers of each kind name
the slices in turn) and no backpressure the block takes four slots a cycle
in any mix of headers and data. Each slice accepts one request and one RwD
header a cycle, and sends up to one write a cycle onto the write-data bus.
A slice holds at most ``CT_ENTRIES`` less four writes from its table entry
to its write-done, so with each write-done D cycles after its write is
taken one slice carries 20 / (15 + D) writes a cycle, or one a cycle when
D is 5 or less. Without
contention a header leaves on its memory-controller
port at most 12 cycles after the cycle in which it was on
``link_slot_data``, and a write's line leaves in the same cycle as its
header. For a write, the 12 cycles count from its last data slot. Without
other contention, a header that waited leaves within 12 cycles of the
write-done, or of the link cycle of the BIRsp, that releases it.

9 Test
======

``scan_en`` high shifts every chain. Chains have at most 1,000 flops. The
chain count C is 40: 16 chains of the top's own flops on bits 15:0, and six
chains of each slice N on bits 16 + 6N to 21 + 6N, which the top brings out
to its ports, so chain P of slice N is bit 16 + 6N + P. Each ``scan_out`` bit
repeats its ``scan_in`` bit, not inverted, exactly one chain length of shift
cycles later. The chain lengths and the order and polarity of the flops in
each chain are listed by the flow with each level's layout.
