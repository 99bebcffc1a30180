.. ============================================================================
.. specification.rst
.. Design, floorplan and clocking of dmx_top
.. ============================================================================

=============================================
Receive Channel Demultiplexer: Specification
=============================================

1 Design
========

The receive channel demultiplexer takes the M2S flit payload of one x8 CXL 3
port from the link layer, four 16-byte slots a cycle, and hands each header
to one of four address slices, one for each DRAM channel. Requests and write
(RwD) headers leave each slice on valid/ready streams to its memory
controller, and the four slices share one 512-bit write-data bus driven from
a write-data pool at the top. BIRsp and BIConflict messages go to the
coherence engine (CE), whose snoops, write-dones and register packets arrive
on the same edge. The expander contains two of these blocks, one for each
x8 port.

The block is built in ASAP7 at 1.125 GHz (889 ps). It has one clock
``clk``, one synchronous active-low reset ``rst_n`` and two modes, ``func``
and ``shift``. What is seen at the ports and registers is given in the
Interface Specification, which this document does not repeat.

2 Block Diagram
===============

The main units and the path of each message are shown in the following
figure. West is on the left, and the slices are stacked north to south on
the right.

.. code-block:: text

   link_slot_*   ---> link      ---> slot     +--> request ingress (32) ---+
                      receiver       decoder  +--> RwD ingress (8) --------+--> crossbar --+
   link_credit_* <--- credits                 +--> BIRsp ingress (8) ------+               |
                                              +--> BIConflict ingress (8) -----+           v
                                              +--> write-data pool             |      u_slice0 ---> mc0_req_*, mc0_rwd_header
                                                   (128 lines)                 |      u_slice1 ---> mc1_req_*, mc1_rwd_header
                                                        |                      |      u_slice2 ---> mc2_req_*, mc2_rwd_header
                                                        v                      |      u_slice3 ---> mc3_req_*, mc3_rwd_header
                                                   arbiter and    <--- wbus_req, wbus_taken ---+
                                                   write-bus stage (5) --------------------------> mc_wdata, mcN_rwd_valid
                                                                               v
                                                   CE port and    <--- snoops, write-dones, BIRsps, registers (slices)
                                                   registers      <--------------------------------> ce_*

3 Levels and Names
==================

The design has two levels, given in the following table. The partition is
hardened once and placed four times, and the top sees it as a hard macro.

============= ============== ============================================== ============================
Level         Instances      Contains                                       Macros
============= ============== ============================================== ============================
``dmx_top``   one            link receiver, slot decoder, four ingress      8 x ``fakeregfile_128x64``
                             buffers, crossbar, write-data pool, write-bus
                             stage, CE port, registers
``dmx_slice`` ``u_slice0``   input registers, conflict table, request, RwD  4 x ``fakeregfile_64x64``,
              to             and BIRsp queues, output stages, status        1 x ``fakeregfile_32x46``
              ``u_slice3``   counters
============= ============== ============================================== ============================

Slice N serves the lines whose address bits 1:0 equal N. Its memory
controller is the one on ports ``mcN_*``.

4 Data Flow and Pipeline
========================

4.1 Headers
-----------

The link receiver registers the slots at the port. In the next cycle the
slot decoder walks the four slots in order and sends each header to the
ingress buffer of its type. An RwD header opens a line, and the next four
valid slots are its data, which may fall in later cycles. The decoder
allocates a pool line for the header in the same cycle and writes data slot
k into pool banks 2k and 2k+1, so each bank pair takes at most one slot a
cycle. A line's complete bit is set by its fourth data slot and cleared when
the line is freed.

The crossbar sends each slice at most one request, one RwD header and one
BIRsp a cycle, each into a top-side register that drives the slice's input
pins. Every slice input and output is registered at the slice edge, and the
register on the other side of each crossing sits at the top, so every
boundary path is a short register-to-register path. The two exceptions are
``mc_req_ready`` and ``wbus_taken``, which enable the slice's east output
stages directly, because a registered ready would take a header twice or
halve the rate.

Each ingress buffer holds the oldest entry of each slice in a one-hot
register. It is chosen in the cycle before, among the entries that stay
after that cycle's sends, so the search over the age matrix and the header
multiplexer in front of the top-side register fall in different cycles. The
RwD ingress takes at most one arrival a cycle, and an RwD header that
arrives while its slice has no other entry becomes the head at once, so
writes take no extra cycle there.

The request and BIRsp ingress buffers accept and count their arrivals in
the decode cycle and write them into their entries in the next cycle, from
registers, so the decoder's slot walk reaches only the counts and a few
small registers. The free entries that the arrivals take are chosen a cycle
ahead and held in registers. While an arrival is written it can already be
chosen as the head of a slice that keeps no other entry, so a request or
BIRsp spends at least two cycles in its ingress buffer and is sent in the
cycle after it is written.

BIRsps and BIConflicts leave through a pair of output registers each, which
take turns at the port behind a registered select. The CE's ready inputs
therefore reach only the select, the valid and a registered copy of the
transfer, and an emptied register is refilled in the next cycle from
registers alone, which keeps one transfer a cycle.

In the slice, the conflict lookup reads the slice input registers and writes
its result into the queue head register, or into the SRAM behind it when the
queue is not empty. Each queue is an SRAM FIFO with a prefetched head
register, so an idle header reaches its output stage without an SRAM round
trip.

4.2 Writes
----------

The top owns the write handshake. When the head of the slice's RwD queue
leaves, the header enters the slice's six-entry RwD write stage, whose head
register drives ``mc_rwd_header``, and the slice pulses ``wbus_req`` with
the pool line. A header stays in the stage from its request until its write
is taken, five cycles later at the least, so six entries carry one write a
cycle for one slice. The top queues these requests per slice. A round-robin arbiter grants
one slice a cycle whose oldest request has a complete line and for which the
write-bus stage has room, counting reads in flight. The grant's line index
is registered beside the pool and drives the eight banks' address pins in
the next cycle, and the line read enters a pair of output registers, or a
three-line queue in front of them when both are full.

``mc_wdata`` and ``mc_wdata_slice`` come from the output register that holds
the oldest line, through a 2:1 multiplexer whose select is a register, and
``mcN_rwd_valid`` is a register that is high while that line belongs to
slice N. When the write is taken, the top pulses the slice's
``wbus_taken``, which pops its header stage in the same cycle, and the
select moves to the other register. The pool line is freed, the slice's
line count drops and the emptied register is refilled one cycle later, from
a registered copy of the taken strobe, so the memory controller's ready
reaches only a few flops. The two registers take turns, so one line a cycle
is kept while ready stays high. Headers and lines pair by order, and a
memory controller that holds ready low holds every later write in order
without separating a header from its line.

4.3 Pipeline
------------

The pipeline without contention is given in the following table. Cycle 0 is
the cycle in which the header is on ``link_slot_data`` in slot 0, with the
RwD header's data in slots 1 to 3 and in slot 0 of cycle 1. Each row names
the register that holds the header in that cycle and the work done on it.

===== ================================================ ====================================================
Cycle Request header                                   RwD header and line
===== ================================================ ====================================================
0     on ``link_slot_data``                            on ``link_slot_data`` with data slots 0 to 2
1     link receiver, decoded, accepted into the        link receiver, decoded, pool line allocated, written
      request ingress                                  to the RwD ingress, data slots to the pool write
                                                       registers
2     written to its request ingress entry, chosen as  RwD ingress, steered to the top-side slice register,
      the head of its slice                            data slots 0 to 2 written to the pool
3     request ingress, steered through the head        top-side register, into the slice input register,
      multiplexer to the top-side slice register       data slot 3 written, line complete
4     top-side register, on the slice pins, into the   slice input register, conflict lookup, write entry
      slice input register                             allocated, into the output stage and ``wbus_req``
5     slice input register, conflict lookup, into the  ``wbus_req`` into the top's request queue
      queue head register
6     queue head register, into the output stage       arbiter grant, into the pool read address register
7     on ``mcN_req_header`` with ``mcN_req_valid``     pool read address on the banks
8                                                      pool read data into the output pair
9                                                      on ``mcN_rwd_header`` with ``mcN_rwd_valid``, line on
                                                       ``mc_wdata``
===== ================================================ ====================================================

A request therefore leaves after 7 cycles and a write after 9, against the
limit of 12 cycles. The remaining margin is kept for stages found to be
needed at layout. The testbench's idle-latency run measures the larger of
the two and prints it as ``FIGURE idle_latency_cycles``. A data slot that
arrives late holds its write at the arbiter until the line is complete, and
an assertion checks that no line is read before it is complete.

5 Flow Control and Buffer Sizes
===============================

5.1 Credits
-----------

The link cannot be stalled, so every channel has its own ingress buffer and
the host holds one credit for each entry. A credit is returned when a header
leaves its ingress buffer. The credit loop is six cycles: one to register
the credit, two for the link layer to use it, and one each on the port, in
the link receiver and in the decoder before the entry is filled again.
Between the top and each slice, flow control is by credits too, as given in
the following table.

=============== ============================= =============================================
Credit          Held at reset                 Returned when
=============== ============================= =============================================
Request         64 per slice, at the top      a request leaves the slice's request queue
RwD             none, granted by the slice    the slice can take one more write (section 6.3)
BIRsp to slice  32 per slice, at the top      a BIRsp leaves the slice's BIRsp queue
BIRsp to top    4 per slice, at the slice     an entry of the top's per-slice BIRsp buffer
                                              empties
=============== ============================= =============================================

The top also admits no more than 30 writes holding pool lines into any one
slice, counted from steering until the write is taken.

5.2 Buffer Sizes
----------------

Each depth and its derivation is given in the following table. The peak
rates are four slots a cycle from the link and one header of each kind a
cycle into each slice.

========================== ========== =================================================================
Buffer                     Depth      Derivation
========================== ========== =================================================================
Request ingress            32         Four headers a cycle over the six-cycle loop need 24 entries. The
                                      entry write after the decode cycle adds one cycle, and one cycle
                                      of reserve, for a register added at layout or a slower link
                                      turnaround, gives 8 cycles and 32 entries.
RwD ingress                8          A cycle holds at most one RwD header (a header and its data fill
                                      five slots), so one a cycle over the 8-cycle loop.
BIRsp ingress              8          BIRsps follow snoops, which are accepted one at a time, so their
                                      rate is far below one a cycle. Eight entries cover one a cycle
                                      over the loop.
BIConflict ingress         8          One BIConflict is sent for each host request that crosses an
                                      outstanding snoop. It has its own credits, so requests held
                                      behind a snoop never use up its room, and the CE drains it
                                      without waiting on this block.
Write-data pool            128 lines  Eight lines for the headers in the RwD ingress and 30 for each of
                                      the four slices (8 + 4 x 30). An RwD header therefore always
                                      finds a free line, so data slots need no credit.
Write-bus stage            5 lines    An entry is reserved at the grant and held through the read
                                      address register, the read, the cycle on the bus and the cycle
                                      after it, so five entries carry one line a cycle. They are a
                                      three-line queue and the two output registers.
Slice request queue        64 x 128   Two 64x64 macros. At one request a cycle it absorbs 64 cycles of
                                      memory-controller backpressure before the crossbar stops.
Slice RwD queue            64 x 128   As the request queue.
Slice BIRsp queue          32 x 52    One 32x46 macro, with the 6-bit wait index in flops beside it.
                                      It absorbs CE backpressure. A BIRsp that waits
                                      on its answered entry goes to the back of the queue, so it never
                                      holds the others.
Top BIRsp buffer per slice 4          Covers the credit loop between the slice and the top.
Write-bus request queue    6          One for each entry of the slice's RwD write stage, so it never
per slice                             overflows.
Slice request output stage 2          Refill is decided from the registered occupancy, one cycle behind
                                      ready, so two entries carry one header a cycle with ready high.
Slice RwD write stage      6          A header is held from its write-bus request until its write is
                                      taken, at least five cycles, and refill follows the registered
                                      occupancy, so six entries carry one write a cycle.
========================== ========== =================================================================

A header that arrives at a full ingress buffer is dropped and counted, and
never overwrites an entry.

6 Conflict Table and Ordering
=============================

6.1 Entries
-----------

Each slice holds a conflict table of ``CT_ENTRIES`` entries. A snoop entry is
allocated when a snoop is accepted and released by its BIRsp (section 6.4).
A write entry is allocated when an RwD header enters the slice and
released by its write-done. The fields of an entry are given in the
following table.

=========== ==== ===========================================================================
Field       Bits Use
=========== ==== ===========================================================================
valid       1    The entry is allocated
kind        1    Snoop or write
line        44   Line address less the two slice bits
tag         12   BITag of a snoop
pool        7    Pool line of a write
youngest    1    The youngest valid entry of its line
waiters     7    RwD headers and BIRsps that wait on the entry, at most 64 + 32
ahead       7    Requests that were queued when the entry was allocated and are still
                 queued, with a flag for zero
last write  7    For a snoop, the index and valid bit of the youngest write entry of its
                 line allocated after it
answered    1    For a snoop, its BIRsp has arrived and waits on the entry (section 6.4)
owed        1    For an answered snoop, older RwD headers of the slice are still due
due count   4    For an owed snoop, the slice's RwD count at which the last one arrives
=========== ==== ===========================================================================

An entry can be reused only when it is not valid and its waiter count is 0.
Requests are not counted as waiters, so a request that waits holds no entry
(section 6.2).
A header that waits carries the index of its entry through its queue, with
the value 63 meaning no wait. The queues keep this index and the write-entry
index in the header's block and type fields, which are ignored or known at
that point, so a queue entry stays 128 bits wide.

6.2 Lookup
----------

Each slice has three lookup ports, for the request, the RwD header and the
snoop of one cycle. Each compares its line with every valid entry in one
cycle, and the three arrivals are also compared with each other. A table
write lands at the end of the lookup cycle, so the next cycle's lookup sees
it without a bypass. The rules are as follows.

* A request that hits waits behind the youngest entry of its line. It
  allocates no entry and is not counted as a waiter.
* An RwD header always allocates a write entry, which becomes the youngest of
  its line. If the line had a valid entry, the header waits behind the
  previous youngest. If the line has a valid snoop entry, that entry's last
  write is set to the new write entry.
* An RwD queue head that carries a wait index is held until its entry is
  no longer valid or is answered, and subtracts one from the waiter count
  when it leaves. The BIRsp queue's head is held until its entry is no
  longer valid. Every later header of that queue waits behind it.
* A request queue head that carries a wait index is held while its entry is
  valid and not answered and the entry's ahead count is zero. The ahead
  count is loaded on allocation with the requests then queued, less one
  leaving in that cycle, and falls by one as each request leaves, so it
  reaches zero when every request queued before the allocation has left. A
  request therefore never waits on an entry that was released and
  allocated again after its lookup, and requests held behind a read that
  the memory controller holds keep no entry and no RwD credit from the RwD
  headers that an answered BIRsp waits for (section 6.4).
* A request and an RwD header to one line in the same cycle are ordered by
  ``hdr_req_older``. If the RwD header is older, the request waits on its
  new write entry. If the request is older, neither waits on the other,
  because that order is free.
* An RwD header and a snoop to one line in the same cycle take the RwD
  header first, and the snoop is held.
* A request and a snoop to one line in the same cycle take the snoop first,
  and the request waits on the new snoop entry.

In one cycle the table can take two allocations, one release from a
write-done, one from a BIRsp, and two waiter decrements from the RwD and
BIRsp queue heads.

6.3 Snoops and the Snoop Reserve
--------------------------------

A snoop waits in the slice's pending register and is looked up every cycle
until it can allocate an entry. Only then does the slice pulse
``snoop_accept``, and the top raises ``ce_snoop_ready``. A snoop is held
while its line has a valid write entry or a snoop entry that is valid and
not answered, while an RwD header to its
line is looked up in the same cycle, and while the free entries do not
exceed the RwD credits that the slice has granted.

The slice grants an RwD credit, at most one a cycle, only while all of the
following hold:

* a free RwD queue entry is not yet promised,
* a free table entry is set aside for it, so the free entries exceed the
  granted credits,
* busy write entries plus granted credits are fewer than
  ``CT_ENTRIES`` less 4.

A busy entry is one that is valid or still waited on. The last rule reserves
four entries for snoops, so snoops always progress. Writes and their credits
can never hold more than ``CT_ENTRIES`` less 4 entries, so the free entries
less the granted credits are at least 4 less the busy snoop entries. A snoop
that does not hit its line is therefore accepted whenever fewer than four
snoop entries are busy, and a snoop entry becomes free once its BIRsp has
released it and the RwD headers that wait on it have left. ``CT_ENTRIES`` must
stay below the BIRsp queue's 32 entries, because every answered entry can
hold a BIRsp in that queue.

When an entry is freed while a snoop waits, the snoop takes it ahead of a
new credit, unless the slice has no credit granted and unused. The credit
then goes first. Otherwise a stream of snoops takes every entry that
write-dones free while an RwD header waits in the top for a credit, and the
BIRsps that would free the snoop entries can be owed that RwD header
(section 6.4). Note that a slice holds at most ``CT_ENTRIES`` less 4 writes between its
input and their write-dones (20 at 24 entries), which bounds its write rate
to 20 writes per round trip from a header's entry to its write-done and the
credit that follows.

6.4 BIRsp and Write-Done
------------------------

An arriving BIRsp is matched by its BITag against the snoop entries in one
cycle, and the headers that wait on the snoop are released at once. The BIRsp
also carries the number of older RwD headers of its slice that were still in
the top's RwD ingress when it left for the slice (section 6.5). If that
number is zero and the entry's last write is not valid, the entry is
released as well and the BIRsp enters the queue with no wait. Otherwise the
entry becomes answered and the BIRsp waits on it. An answered entry is hit
by no lookup of a request, RwD header, snoop or BIRsp, but an RwD header to
its line that arrives while older RwD headers are still due becomes its last
write. It counts those RwD headers off as they arrive and is released once
none is due and its last write is not valid, so the BIRsp is passed to the
CE only after every older write to its line is done in memory. A BIRsp that
matches no entry enters the queue with no wait and is counted. When a write
entry is released, every last write that points at it is cleared.

A BIRsp at the head of the queue that still waits is written back to the
tail in a cycle without an arriving BIRsp, so the BIRsps behind it leave in
order while it waits. The top's BIRsp credits return only as BIRsps leave,
and a snoop entry is freed only when its BIRsp arrives, so a queue that held
younger BIRsps behind a waiting one could fill up while the write that it
waits for waited on a snoop whose BIRsp could not enter.

A write-done releases the write entry that it names if that entry is valid
and of kind write. Any other write-done is dropped and counted. Write-dones
are discarded at the top until the control register's enable bit is set,
because write-entry indices are reused after a reset.

6.5 Ingress Order
-----------------

Each ingress buffer serves its destinations, and each destination takes its
own oldest entry, so a header for one slice never waits behind a header for
another. The order of occupied entries is kept in age matrices, with one bit
for each pair of entries of one destination that says which arrived first,
set on arrival in slot order. The request ingress also keeps, for each
request, the RwD ingress entries that were present or arrived in an earlier
slot of the same cycle. A request for slice N is not sent while one of those
RwD headers for slice N is still in the RwD ingress, even in the cycle in
which that header is sent, so that the wait rests on registers alone. A
request and an RwD header sent to one slice in the same cycle therefore
always carry ``hdr_req_older`` set. The BIRsp ingress keeps the same record
but does not hold a BIRsp behind it, because an RwD header can wait for a
credit that only writes held by the BIRsp's snoop would return. The top
counts the RwD headers accepted for each slice, and each BIRsp takes the
count up to its own slot. When a BIRsp leaves for slice N while older RwD
headers for slice N are still in the RwD ingress, every RwD header already
sent to slice N is older, so the number still due is its count less the
number sent. An RwD header sent in the same cycle reaches the slice
together with the BIRsp and is taken first, so it is counted as sent. The slice holds the snoop's entry answered until they have
arrived (section 6.4). BIConflicts leave their ingress in order.

Link-order stamps are not used. A header can wait in an ingress buffer
without bound (an RwD header held by its slice's credits or pool cap while
other slices keep running), so a stamp counter of any width can wrap, and
compared stamps would then reverse a write and a later read. An age matrix
compares only entries that are present and cannot wrap. The RwD counts of
the BIRsps are four bits wide and only their difference is used, while an
older RwD header is still in ingress, where it is at most eight.

7 Registers, Reset and Errors
=============================

The top holds the control, status and error registers, and each slice holds
its status counters behind a registered register bus (``reg_req_*`` and
``reg_rsp_*``). Register requests are handled one at a time, and the top
waits for a slice's response before it answers. The register map is given in
the Interface Specification, section 6. The control register's enable bit is
copied into each unit that reads it (the CE port and the four link credit
counters), and the link receiver applies it to the slot valid bits as it
registers them. Every copy loads from the same next state, so all of them
change on the same edge, and each copy drives only its own unit.

``rst_n`` passes through two register stages before it reaches any other
flop. The first stage is at the top. The second is copied at the top and in
each slice, and the slices take the first stage's output on their ``rst_n``
pins, so every flop of both levels enters and leaves reset on the same edge.
Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. Data registers whose contents are qualified by a reset
valid bit have no reset.

The block has one clock domain, so ``rst_n`` resets all of it. A reset in
mid-traffic drops every header, line, snoop and BIRsp in flight, and the
neighbours must drain or discard their own work before the enable bit is set
again. The first edge at which each port can transfer after reset is given
in the Interface Specification, section 7. The register port is first
(``ce_cfg_req_ready`` is registered high one edge after the second stage
leaves reset), and no other port moves before the enable bit is set.

Protocol errors set a sticky bit and are counted. After a framing error (an
overflowed ingress buffer) the host's credit count is not trusted, so
recovery is by reset.

8 Memories
==========

Every SRAM is a two-port register file of the ASAP7 platform, instantiated
through the wrapper ``dmx_sram_2p``, with read data one cycle after the read
address. The platform's simulation models of these macros have the wrong
ports, so the project keeps its own. A read of an address written on the
same edge is never relied on. The macros are given in the following table.

=================== ======================== ============ ======== ===== === ========
Use                 Macro                    Size (um)    Words    Slice Top IR power
=================== ======================== ============ ======== ===== === ========
Request, RwD queues ``fakeregfile_64x64``    8.36 x 28.0  64 x 64  4         1.5 mW
BIRsp queue         ``fakeregfile_32x46``    6.08 x 16.8  32 x 46  1         1.0 mW
Write-data pool     ``fakeregfile_128x64``   8.36 x 33.6  128 x 64       8   2.5 mW
=================== ======================== ============ ======== ===== === ========

The block holds 28 macros as placed. Their Liberty is typical only, so their
delays are derated by 10% in every corner, and every timing, power and IR
figure that rests on them is an estimate.

9 Clocks, Modes and Test
========================

The modes are given in the following table. Setup is timed at SS (0.63 V,
100 C) with 5% OCV, and hold at SS and FF.

====== ======= ============ ================ ==============
Mode   Period  ``scan_en``  Uncertainty      Use
====== ======= ============ ================ ==============
func   889 ps  0            27 ps setup,     functional
                            8 ps hold
shift  10 ns   1            27 ps setup,     scan shift
                            8 ps hold
====== ======= ============ ================ ==============

Clock gates are ICG cells behind the wrapper ``dmx_clock_gate``, with
``scan_en`` as their test enable. They sit on register banks whose load
enable is known early in the cycle (the partition's input registers and
status counters, and most banks of the top). The clock tree clocks a gate
about 110 ps ahead of the flops, by the delay of the gate and of the tree
below it, and the enable must meet the gate's setup time against that early
edge. Banks whose load is decided late in the cycle therefore use a data
enable instead: the partition's queue head and spare registers (after the
conflict check), its output stages (after the memory controller's ready)
and its conflict-table entries (after the allocation). A control flop with
a reset is either left ungated or has the reset in its gate's enable, so
that the reset always acts.

Full scan uses SDFH flops, swapped in by the project's own script and
stitched by location, at most 1,000 flops a chain. The top has 16 chains and
each slice has 6, so ``scan_in`` and ``scan_out`` are 40 bits wide. Slice k
uses bits 16 + 6k to 21 + 6k, and its chains begin and end on its own scan
pins.

10 Floorplan
============

10.1 Regions
------------

The die is a rectangle about 1.5 times as tall as wide. The four partitions
stand in one column along the east edge, slice 0 at the north, with 12 um
channels between them, so that each slice's memory-controller ports leave
straight from its east side. The top logic is a column on the west side. The
planned regions are given in the following table. They are estimates and
will be replaced by the figures of the trial synthesis.

============ ====================== ===========================================================
Region       Size (um, estimate)    Contents
============ ====================== ===========================================================
Die          210 x 315              Four partitions, three channels, west column, east strip
Partition    145 x 70 each          22,000 cells and 5 macros at 54%
Channel      145 x 12 each          write-data bus, CE wires, repeaters
West column  55 x 315               link receiver, decoder, ingress, crossbar, pool, CE logic
East strip   6 x 315                port buffers, taken-strobe gates, wires to the pins
============ ====================== ===========================================================

The height is 4 x 70 + 3 x 12 = 316 um and the width 55 + 145 + 6 = 206 um.
A partition has 10,150 um2, of which 1,038 um2 are macros. At 54%, 4,443
um2 is left for 22,000 cells, which assumes an average cell of 0.20 um2.
Utilization is the area of standard cells (taps, ties, clock and hold buffers
included, fill and decap not) and macros over the core area, on the routed
database, and each partition must reach 54% within one point.

10.2 Pins and Macros
--------------------

The pin edges are given in the following table.

================================ ==============================================================
Edge                             Pins
================================ ==============================================================
West, middle                     ``clk``, ``rst_n``, ``link_*``, ``scan_*``
East, in front of slice N        ``mcN_*``, slice 0 at the north
East, north of slice 0 and       ``mc_wdata``, ``mc_wdata_slice``, half at each end
south of slice 3
East, middle                     ``ce_*``, at the channel between slices 1 and 2
North, south                     none
================================ ==============================================================

Within a partition, data flows from west to east. The input registers and the clock
pin sit at its west edge, the conflict table in the middle, and the queue
macros and output registers toward the east edge, where ``mc_req_*``,
``mc_rwd_header`` and ``wbus_taken`` have their pins. The write stage's
logic on ``wbus_taken``, the three gate levels after the pin and the
registers they load, is placed halfway from the pin toward the 128 head
registers that it selects, before their fanout is buffered. In the west column the
decoder sits behind the link pins, the pool banks stand in two stacks of four
with their pins facing the decoder, and the crossbar's output registers face
each partition's west edge. Every macro has its pins on its west edge on M4,
so a macro whose logic lies to its west is placed unflipped (R0), and one
whose logic lies to its east is mirrored (MY).

Partitions route on M1 to M6 and the top on M1 to M7, so top-level wires
cross a partition only north to south on M7. M8 and M9 carry power at the
top. East-west wires of the top therefore pass only through the channels
and the corridors north of slice 0 and south of slice 3. The 512 write-data
wires take the two corridors, and the channels are left to the CE port and
the partitions' own ports.

11 Clock Distribution and Hold
==============================

11.1 Top Trunk
--------------

``clk`` enters at the middle of the west edge. At the top, the upper part
of the tree is placed by script and runs up the middle of the top's logic
column, between the pool banks and the partitions. A BUFx24 root buffer
stands beside the ``clk`` pin and drives a BUFx24 at the column's middle,
which drives one BUFx16f for the north half and one for the south half.
Each half drives two band buffers (BUFx16f), one at the height of each
partition's clock pin, and each band buffer drives the band's tap
(BUFx12f). The four partitions' clock pins stand at the middle of their
west edges, so the bands are equal and the trunk is an H-tree folded into
the column, in which every path from the root to a band buffer has the
same cells and wire lengths. The trunk nets are routed with double width
and double spacing on M5 to M7.

The tree builder makes only the subtree below each band's tap, with LVT
buffers (BUFx4 to BUFx12f, BUFx24 at the subtree's root) and its wire
estimated on M5. The registers in the channels and corridors east of the
column get taps of their own, at most two for each gap, fed over a
BUFx16f repeater at the column's east edge, and these taps drive their
sinks directly.

Every clock gate is an LVT ICGx4 placed at the centroid of its registers.
A gate that clocks more than 32 registers, or whose registers span more
than 60 um (half perimeter), is copied so that each copy clocks one compact
group. Setup repair never clones a gate, and each gated net gets its own
small tree.

11.2 Balance
------------

The taps, leaves and gates are balanced after the tree is built, on
estimated wires at SS. A tap whose registers are 20 ps or more ahead of
the column taps' mean gets a BUFx4 in front of it, which adds about 40 ps.
Flops on the ungated tree lack the gate's delay, so each leaf net whose
flops are more than 20 ps early gets BUFx4 delay buffers in front of its
driver, or on a branch of its own where the net also drives gates. Each
gate whose registers are more than 15 ps from the level's mean is moved to
another net of the ungated tree that makes up the difference, and a gate
that stays more than 20 ps early gets delay buffers at its clock pin.

In the partition, the tree builder balances the register tree against the
gated branches with delay buffers at the register tree's root, about 30 ps
each. The partition's flops must keep the latency that the top's tree was
balanced for, since the latest of them ends the window of both levels, so
these buffers are removed from the root's end, the first one behind the
clock pin aside, while the mean flop latency stands more than half a
buffer's delay above 322 ps on the tree stage's estimated wires. The gates
are then balanced to 15 ps of the mean as above.

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would put them on a separate macro tree that
clocks them about 150 ps before the flops beside them. Once the register
tree exists, each SRAM gets a clock buffer beside its clock pins, fed from
the tree net whose arrival brings the pins to the mean flop latency of the
level. The source net is chosen again from the measured arrival until the
pins are within 8 ps of that latency.

Each partition's clock pin gets a buffer beside it, fed over a second
buffer from the trunk net of its own half. The source is chosen so that
the pin is reached at the top's mean flop latency less the partition's own
mean flop latency at SS, so that the flops of both levels are clocked
together. The four pins therefore see the same cells and nearly the same
wire. Every boundary crossing is a short register-to-register path, so hold
is repaired at SS and FF together after global routing, with a margin of
10 ps. The scan chains keep the flops that stitching gave them, but after
the tree each chain is reordered so that consecutive flops share a clock
leaf where they can, which keeps skew out of the shift paths.

In the partition, the snoop line and tag registers are clocked 40 ps ahead
of the level's mean. The snoop line is compared with every conflict-table
entry and then loaded into the chosen one in the same cycle, and these
registers load only from the snoop port, whose 311 ps budget has room.
Their gate is moved to the net of the ungated tree that gives the lead,
and the tree's buffers are held through repair. The
partition's hold repair takes its inputs 15 ps earlier than the
constraints do, because the wire estimates of global routing read the nets
from its input buffers to their registers up to 31 ps slower than
extraction.

11.3 Budget
-----------

The 100 ps window of both levels must end at no more than 600 ps at SS
after routing. Routing adds wire delay, so at the tree stage, on estimated
wires, the window must end by about 520 ps. The trunk, the top's subtrees
and the partition's own tree share it as given in the following table,
with every time counted from ``clk``. The measured figures are from run
``top_cts_10`` on estimated wires (top placement ``top_place_8``), with the
partition's own latency from its views of run ``slice_route_2`` (flops
230.2 to 265.1 ps at SS and 144.6 to 168.8 ps at FF, SRAM pins 229.2 to
276.7 ps and 146.8 to 178.8 ps).

========================================= ========================== ================== ==================
Point                                     Budget at SS               Measured, SS (ps)  Measured, FF (ps)
========================================= ========================== ================== ==================
Half nets                                 150 ps at most             136.9              87.6
Band nets                                 195 ps at most             174.7 to 178.8     111.5 to 113.4
Partition clock pins                      200 to 230 ps, within 25   209.9 to 210.9     135.4 to 136.3
Partition flops                           inside the window          440.1 to 476.0     280.0 to 305.1
Top flops                                 inside the window          401.2 to 496.5     253.4 to 306.1
Top SRAM clock pins                       inside the window          434.7 to 470.1     263.9 to 294.3
Partition SRAM clock pins                 inside the window          439.1 to 487.6     282.2 to 315.1
Window of all flops and SRAM pins         100 ps, ending by 520 ps   95.3               61.7
========================================= ========================== ================== ==================

The partition must hold its own flop latency to a spread of 25 ps, which
leaves the top's subtrees 75 ps of the window. The trunk's paths to the
four band nets have the same cells and wire lengths, and their arrivals
differ by 4.1 ps at SS.

The clock targets are given in the following table.

========================================================== ======================
Target                                                     Limit
========================================================== ======================
Insertion delay from ``clk`` to any sink                   600 ps at most
Skew over every flop and SRAM clock pin of both levels     100 ps at most
Spread of the four partition clock pin arrivals            25 ps at most
Hold-repair cells, each level and in total                 under 10% of cell area
SLVT cells, each level and in total                        28% at most
========================================================== ======================

The partition's latency from its clock pin is given in the following table,
stated separately for flops and SRAM clock pins. It was measured on the
routed partition of run ``slice_route_11`` (146.880 x 73.440 um) with its
extracted parasitics, one corner a session, and the same figures are in
the partition's Liberty views and in ``dmx_slice_latency_CORNER.txt``
beside them. The earliest flops are the 56 snoop registers with their
lead. The top drives each partition's clock pin early by the mean flop
latency at SS.

=================== ============ ============ ============ ==========
Sinks               Minimum (ps) Mean (ps)    Maximum (ps) Corner
=================== ============ ============ ============ ==========
Flops               225.4        249.4        265.4        SS
Flops               177.8        194.7        209.0        TT
Flops               150.0        163.2        178.3        FF
SRAM clock pins     233.0        237.5        243.3        SS
SRAM clock pins     180.1        183.1        186.3        TT
SRAM clock pins     149.8        151.8        155.2        FF
=================== ============ ============ ============ ==========

12 Power and IR Drop
====================

The static IR drop may be at most 3% per rail. The partition's drop is
measured from its own M6 power pins and the top's from the chip grid to those
pins, so the two add. The limit is divided as 2.0% for the top (14 mV) and
1.0% for the partition. For IR, each 64x64 macro is taken at 1.5 mW, each
128x64 at 2.5 mW and each 32x46 at 1.0 mW, which gives 7.0 mW of macro power
in each partition and 48 mW in the block.

12.1 Feed from the Chip Grid
----------------------------

The chip grid feeds each rail at M9 on a 50 um pitch, through pads that
land on the block's M9 straps. The top's 2.0% share rests on the
requirements on the chip grid given in the following table. VDD and VSS
pads stand in common columns 50 um apart and alternate every 25 um along a
column, and the lattice is fixed to the die's lower left corner, so the
chip floorplan must place the block on it.

=============================== ==============================================
Requirement                     Value
=============================== ==============================================
Pad size                        16 x 16 um at least
VDD pad centres                 x = 9 + 50i um, y = 14 + 50j um
VSS pad centres                 x = 9 + 50i um, y = 39 + 50j um
Pads on a 250.992 x 378.000 die 40 VDD, 35 VSS
Contact                         every M9 strap of the pad's rail under it
=============================== ==============================================

Three M9 straps of the pad's rail lie wholly under every pad. The sign-off
feeds each pad at three points, one on each of those straps at the pad's
centre, as listed in the top's sign-off configuration. A chip grid that
touches a single strap at each feed point gives 1.5% (VDD) and 1.8% (VSS) in
the stand-in analysis of run ``top_grid_4``, so a smaller landing leaves
little of the share.

12.2 Currents
-------------

The grid is sized from the current of each region at the power of the top's
sign-off run ``top_signoff_1`` (302 mW at 0.7 V, 432 mA a rail), given in the
following table. A pool bank counts its 6.2 mW from the workload and the
2.5 mW taken for IR.

=================== =========== ============== ================== =====================
Region              Power (mW)  Current (mA)   Size (um)          Current enters at
=================== =========== ============== ================== =====================
Partition, each     48.0        68.5           149.5 x 73.4       M6 pins
Pool bank, each     8.7         12.4           8.4 x 33.6         M4 rails, 44 a rail
Top logic           40.6        58             logic column       M1 and M2 rails
Block               302.2       432            251.0 x 378.0      pads, 11 to 12 mA each
=================== =========== ============== ================== =====================

12.3 Grid
---------

The straps of each region are given in the following table. Widths and
pitches are in um, and the pitch is that of one rail, whose straps
alternate with the other rail's.

================= ======================== ======= ====== ================================
Layer             Region                   Width   Pitch  Connects
================= ======================== ======= ====== ================================
M1, M2            rows                     0.018   0.54   cell rails
M5                core                     0.12    5.4    M2 below, M6 above
M6                core                     0.288   5.4    M7 above
M7                core                     0.544   10.8   M8 above
M7                over each partition      0.544   2.7    partition M6 pins, M8 above
M5                over each pool bank      0.12    1.08   bank M4 rails, M6 above
M6                over each pool bank      0.288   2.16   M7 above
M7                over each pool bank      0.544   2.176  M8 above
M8, M9            whole die                1.5     5.0    M8 to M9 at every crossing
================= ======================== ======= ====== ================================

M8 and M9 carry power only, so each is 60% metal, 30% for each rail. The
deck allows them at most 2 um wide with 1 um between long edges, which sets
straps of 1.5 um with 1.0 um between them. Their places are fixed to the
die's corner (VSS at 2.75 + 5k um, VDD 2.5 um further on) so that they
match the pads whatever the core's origin. The core must therefore begin
within 2.0 um of the die's west edge, or the westmost pads lose a strap.
With the sign-off's 0.401 ohm a square, a rail's M8 or M9 has a sheet
resistance of 0.401 / 0.3 = 1.34 ohm a square, and a pad's 11.5 mA
spreading from a 16 um pad to half the pad pitch costs about
11.5 mA x 1.34 / 2 pi x ln(25 / 8) = 2.8 mV, or 0.4%.

The logic column keeps the M5, M6 and M7 pitches of the earlier grid, since
the top routes its signals there up to M7. M7 over the partitions is nearly
free, because the top's own wires cross a partition only north to south and
few do. Sign-off takes a partition's current along its M6 pins to the top's
V6 vias, so the M7 pitch over a partition sets how far a pin carries it. At
10.8 um a partition read 1.8% (VDD, run ``top_grid_2``), and at 2.7 um it
reads 0.9% (section 12.4).

A pool bank's 12.4 mA reaches M8 through 352 V4 crossings (8 M5 straps over
44 M4 rails), about 120 V5 arrays and 4 M7 straps, under 0.1 ohm in all,
and no point of the bank is more than 2.5 um of M7 from an M8 strap. The
bank's M5 straps are 0.12 um wide, because at 0.216 um pdngen takes the
kit's wide-strap V4 rule, whose M4 piece is 96 nm tall and breaks M4.W.3
(no even multiple of the 24 nm minimum) on every crossing.

The M6 to M7 vias use square cuts at a pitch of 0.078 um, 46 nm apart
against the 45 nm of the deck's V6.S.1-2-3, because pdngen's own arrays
there break that rule. The M8 to M9 vias use a pitch of 0.114 um (74 nm
apart against 57 nm), because pdngen's default arrays differ from the cuts
that reach the GDS.

12.4 Drop
---------

The drop of the top is given in the following table for each region. It
was measured by the sign-off's IR check on the routed top of run
``top_route_2`` with this grid in place of its own (run ``top_grid_7``),
at the power of ``top_signoff_1`` and with the feed of section 12.1. The
partition's own drop, 0.51% (VDD) and 0.60% (VSS) in run
``slice_signoff_2``, adds to the top's.

=========================== ============ ============ ============
Region                      VDD (%)      VSS (%)      Limit (%)
=========================== ============ ============ ============
Pool banks                  1.06         1.31
Partitions                  0.93         1.06
Logic column                1.20         1.48
Channels and east strip     1.19         1.47
Top, worst                  1.20         1.48         2.0
Top and partition           1.71         2.08         3.0
=========================== ============ ============ ============

The worst point of both rails is a clock delay buffer at the east edge of
the logic column, at (91.3, 200.6) um beside slice 1.

13 Timing Budgets
=================

A port budget is the share of the cycle that this block may use between the
port and its first or last register. The constraints set an external delay
of the period less the budget, counted from the mean clock arrival, and a
minimum external delay of 0 ps. Shift mode keeps the same shares of its
10 ns period. The budgets are given in the following table.

================================= ====== ============ ==============
Ports                             Edge   Budget (ps)  External (ps)
================================= ====== ============ ==============
``link_*``                        west   310          579
``ce_*``                          east   400          489
``mcN_*``, ``mc_wdata*``          east   445          444
``rst_n``, ``scan_*``             west   445          444
================================= ====== ============ ==============

The partition's port budgets are derived from the crossings and written per
port in the partition constraints, and they are held in flat timing. A
registered crossing spends one period between a top register and a
partition register. The partition keeps 311 ps of it, enough for its input
or output register with a buffer, and the top keeps 578 ps for its
clock-to-output and the wire through the channel. ``mc_req_ready`` and
``wbus_taken`` get what remains of the top's 445 ps after its port buffer,
and for ``wbus_taken`` its AND gate, because their first register is in the
partition. The budgets are given in the following table, with gate delays
taken from STA at SS (buffer 30 to 55 ps, AND2 30 ps, clock-to-output 65 ps,
setup 29 ps).

=========================================== ============ =========== ============== ==============
Partition ports                             Top (ps)     Inside (ps) External func  External shift
=========================================== ============ =========== ============== ==============
``hdr_*``, ``birsp_*``, ``snoop_*``,        578          311         578 ps         65.0%
``wdone_*``, ``reg_*``, ``wbus_req``,
``wbus_pool``, ``rst_n``
``mc_req_*``, ``mc_rwd_header``             60           385         504 ps         56.7%
``wbus_taken``                              90           355         534 ps         60.1%
``scan_*``                                  60           385         504 ps         56.7%
=========================================== ============ =========== ============== ==============

14 Sizing
=========

The sizing parameter is ``CT_ENTRIES``, the conflict-table entries of each
slice. It is set once, at the first synthesis, to the value between 24 and 48
that brings the partition nearest 22,000 cells. The lookup of 48 entries on
three ports is the slice's critical path. The figures are given in the
following table.

===================== =========================== ================
``CT_ENTRIES``        Partition cells, synthesis  Chosen
===================== =========================== ================
24                    23,562                      yes
32                    27,994                      no
48                    about 42,000 (estimate)     no
===================== =========================== ================

The planned and measured sizes of the levels are given in the following
table.

===================== ================ ============ ================= ================
Level                 Cells, planned   Macros       Cells, synthesis  Cells, placed
===================== ================ ============ ================= ================
``dmx_slice``         22,000 each      5 each       23,562            24,453
``dmx_top`` own logic 72,000           8            80,791            see the run table
Total as placed       160,000          28           175,039           see the run table
===================== ================ ============ ================= ================

The synthesis counts are ORFS cell counts, buffers included, of commits
c7a8868 (partition) and 2c5c2d3 (top). The 48-entry figure is an estimate
from about 590 cells an entry. The partition is 7% over its estimate.

The top's plan of 16,000 cells was corrected to 72,000 after the first
synthesis (69,988 logic cells by the sign-off count on commit 6e92215), and
the sign-off size check allows 1.5 times the plan. Most of the top is the
request ingress (34,165 cells), whose 32 entries each take a header from
any of four slots and feed any of four slice ports, and the flops of the
ingress buffers, the write-bus FIFO and the crossbar (13,100 registers,
each mapped to a flop with an inverted output and an inverter). No function
was cut or added to move either figure. The netlist of commit c4a276d
counts 79,385 logic cells and 15,129 registers, buffers and ties aside.

15 Protocol Models
==================

The table's ordering rules are model-checked in Murphi (rumur) at the
smallest size at which requests collide, and ``make model`` runs both models
outside CI. The models are given in the following table.

========================== ==================================================================
Model                      Checks
========================== ==================================================================
``dmx_messages.m``         Host, CE, memory controller and one slice as seen at its ports,
                           with one or two lines. A message that a state does not expect is
                           an error. It covers the crossing read with BIConflict, the host
                           write-back, the early BIRsp and the snoop against the last
                           credited entry, and checks ownership, data, order and deadlock.
``dmx_slice_pipeline.m``   The slice pipeline cycle by cycle, with its input registers, the
                           three lookup ports and same-cycle compare, a small table with
                           waiter counts, youngest flags and last-write pointers, and the
                           three queues, with only the stalls and bypasses stated here. It
                           checks the outcomes of the Interface Specification, section 5.2,
                           entry reuse and deadlock.
========================== ==================================================================

Both models pass (875,012 states in 16 s for the message model, 188,665 and
83,379 states in 66 s and 27 s for the pipeline model at its two sizes, on
four threads), and each of the ordering rules that D1 to D3 and W3 of the
design review replaced deadlocks in at least one of them. The pipeline's
earlier snoop order (D2) deadlocks there only together with the earlier
request rule of W3. Their sizes, results, the rules they forced beyond the
Interface Specification and what each leaves out are given in Protocol
Models of the Conflict Table, sections 2 to 6. Each counterexample is a
testbench case.

16 RTL Freeze
=============

The RTL of both levels was frozen as of commit 11157e2, whose last change
armed the assertions at the first reset for the gate-level runs (the
netlists did not change). It changed after the first layout for the
ordering deadlocks and the one-slice write rate, cases D1 to D4 of the
design review, and then for case W3, in the partition's conflict table
alone. Coverage of lines and branches is checked in CI
against 90%. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message. Two open items may
give such a reason: the top's cell count against the sign-off size limit
(section 14), and the east-edge timing of the top, should placing the
write-bus and CE output registers near their pins not close it.
