.. ============================================================================
.. bench_ordering.rst
.. Ordering deadlocks, one-slice write rate and held reads, bench runs
.. ============================================================================

=======================================================================
Receive Channel Demultiplexer: Ordering Deadlocks and One-Slice Writes
=======================================================================

1 Faults
========

Four faults of the function were shown by directed cases on the design of
commit e671b28, whose partition had passed sign-off. Every input is legal:
credits are respected, every BITag is unique and names its slice, snoop tag
and address agree, and the block is enabled. The cases are given in the
following table, with the state that each left for 3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Sequence
     - Stuck state, commit e671b28
   * - ``d01_writeback_behind_writes``
     - Snoop S of X, a write-back to X and 20 writes to other lines of
       slice 0, then S's BIRsp; also four snoops of slice 3 with 18 writes
     - TABLE 0x0115, QUEUES 0x140000, RWD_COUNT 20, no transfer out
   * - ``d02_snoops_take_freed_entries``
     - 20 writes of slice 1 with held write-dones, a 21st RwD header, a
       snoop offered every cycle and answered, then the write-dones
     - TABLE 0x1818, STATUS 0x80080100
   * - ``d03_birsp_queue_behind_write``
     - A BIRsp waiting for W1, W1 behind W2, W2 waiting on S2, 33 snoops of
       other lines and their BIRsps before S2's BIRsp
     - TABLE 0x0305, QUEUES 0x020000, STATUS 0x80030000, BIRSP_COUNT 32
   * - ``+test=write_rate``
     - Writes to slice 2 only at the link's 0.8 a cycle, then 20 writes
       behind a 150-cycle stall
     - 0.333 writes a cycle, 20 queued writes in 56 cycles

Causes, as read in the RTL of commit e671b28:

* The BIRsp ingress held a BIRsp behind every older RwD header of its slice
  in the RwD ingress (``behind_rwd``), whatever its line. An RwD header
  that waits for a credit then holds the BIRsp, while the write entries
  that withhold the credit belong to writes that wait for that BIRsp
  (``d01``; open case W1 of the design review, reached with one
  write-back).
* An RwD credit needed one free entry more than a waiting snoop
  (``credit_need`` included ``snoop_valid``), so a snoop on offer always
  took the entry that a write-done freed, and the BIRsps that would free
  the snoop entries waited behind the uncredited RwD header (``d02``).
* The slice's BIRsp queue left in link order, and its head waited for the
  last write to its line (O10), so BIRsps of other lines filled it behind
  the head, and the top's BIRsp credits, which return only as BIRsps leave,
  ran out before the BIRsp that the head's write waited for (``d03``).
* The slice's two-entry RwD output stage was popped only when the write was
  taken, five cycles after the push that raised ``wbus_req``, so two writes
  of a slice were on their way at a time (``write_rate``).

2 Repair
========

The repair (commits 2b0b511, 2bd6a6d, d9a767d) is described in the
Specification, sections 4.2, 5.2 and 6.3 to 6.5, and the Interface
Specification, sections 5.1, 5.2 and 8. In short: the BIRsp ingress no
longer holds a BIRsp; the crossbar sends with it the number of older RwD
headers of its slice still in the RwD ingress; the slice releases the
waiting headers at once and keeps the snoop entry answered until those
headers have arrived and the last write to its line is done; a freed entry
goes to an RwD credit first while the slice has no credit outstanding; a
BIRsp at the head of the queue that still waits goes to its tail in a cycle
without an arrival; and a six-entry write stage with six-entry write-bus
request queues carries one write a cycle for one slice.

The first version sent the BIRsp's absolute count of older RwD headers
(mod 16) and compared it at the slice with the count received
(``bench_rtl1``). Younger RwD headers can reach the slice while a BIRsp
waits in the top for its queue credits, without bound, so the count at the
slice had already passed the BIRsp's, the entry stayed answered, and the
stress and case runs ended with entries that never drained:

.. code-block:: text

   [cycle 7470] CHECK FAILED: drain: not idle after 5000 cycles (req 0 rwd 0 birsp 3 ...)
   [cycle 7532] CHECK FAILED: register 114 reads 00000101, expected 00000000 under mask ffffffff

The crossbar now sends only the number still due, which is at most the
RwD ingress's eight entries (``bench_rtl2`` on). The "link order per slice"
failures of those runs came from the reference model, which still expected
every BIRsp of a slice in link order; the model was changed to the new rule
(a BIRsp that can wait may be passed), and its O10 check then found no
BIRsp ahead of an older write to its line. ``g09_birsp_own_writeback``
expected the first write-done at the write bound to go to a waiting snoop,
which the credit-first rule now gives to the credit; the case releases one
more write first.

3 Results
=========

The bench runs (``signoff run signoff/dmx_top.toml --only
lock,design,bench``, commit of each row) are given in the following table.

============== ========= ==================================================================
Run            Commit    Result
============== ========= ==================================================================
old RTL        e671b28   the four new runs fail: hang in d01, d02, d03; write rate 0.333
``bench_rtl1`` not kept  8 of 12 runs fail: absolute RwD counts (stuck entries), model order
``bench_rtl4`` c369959   13 of 14: ``g09`` only (credit-first rule)
``bench_rtl6`` 2bd6a6d   14 of 14
``mut_surv``   d9a767d   mutants 30 of 30 and 20 of 20 caught, 0 survivors (``d04``, ``d05``)
============== ========= ==================================================================

With ``+done_delay=N`` the write-rate run gives the rate of one slice
against the write-done delay: 0.800 writes a cycle (the link's limit) for N
up to 10, then 0.769, 0.741, 0.714 and 0.690 for N = 11 to 14, which is
20 / (15 + N). After the stall the 20 queued writes leave in 20
consecutive cycles, the first in the cycle in which ready rises.

The first mutant run on the repaired RTL (``mut_rtl4``) passed its bars
with three survivors: the top's RwD count of slice 2 without its reset,
an answered entry's RwD count reloaded every cycle, and bit 0 of slice 0's
busy write-entry estimate stuck at 1. ``d04_birsp_owed_two_writes`` (a
BIRsp owed two RwD headers, one to its line, in every slice and again
after a reset) catches the first two, and ``d05_write_bound_rate`` (writes
to one slice at a time with write-dones 20 cycles late: 2.863 link slots a
cycle against 2.800 required, 2.734 with the mutant) the third.

Partition area (ORFS synthesis and placement of the repaired RTL, flow
unchanged): the table grew from 2,299 to 2,621 um2 with the answered state,
and to 2,419 um2 once the lookups read a registered open flag; the write
stage takes 341 um2 against 157 um2 for the two-entry stage. The partition
synthesizes at 5,082 um2 against 4,766 um2 and places at 56.1% against
the 54% target (``slice_place_9``; 59.1% and 57.8% in ``slice_place_7``
and ``slice_place_8``). The die stays at 146.880 x 73.440 um, the
largest within the outline goal of 10,800 um2.

4 Review of the Change
======================

The changed plan was reviewed against the requirements and the plan alone.
Seven of its eight findings were faults of the documents and were
corrected (design review, section 2). The eighth is open case W3: a
memory controller that holds a snooped read by keeping ``mcN_req_ready``
low can stop requests that keep released write entries in use, and with
them the credit that an owed RwD header needs. No bench case shows it.

5 Not Run
=========

The protocol models were run on the new rules (``make model``, 4 min
16 s, every model passes and each replaced rule deadlocks, model/README.rst).
The top was not laid out with the repaired RTL in this record, and no
gate-level run of the new netlists was made here.

6 Held Read of a Snooped Line
=============================

Case W3 of the design review was shown by two directed cases on the RTL of
commit ac6ce19, with a memory controller that holds a read of a snooped
line by keeping ``mc0_req_ready`` low while the read is offered, until
eight cycles after the snoop's BIRsp has been taken on ``ce_birsp`` (bench
command ``holdread``). The input is legal, and both cases drain when the
controller takes the read at once.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Sequence
     - Stuck state, commit ac6ce19
   * - ``d09_held_read_behind_writes``
     - Snoop S of X, read R of X with three other reads, 20 writes to new
       lines, reads of those lines, a 21st write, then S's BIRsp; the
       write-dones of the 20 writes from cycle 201
     - STATUS 0x80000100, TABLE 0x0101, QUEUES 0x000016, RWD_COUNT 20,
       no progress for 3,000 cycles
   * - ``d10_held_read_behind_snoops``
     - Snoop S of X and the held read R, then 22 snoops of other lines,
       each with a read that waits on it and its BIRsp, a write W0 with a
       read behind it, and after W0's write-done a write W1 and S's BIRsp
     - STATUS 0x80000100, TABLE 0x0101, QUEUES 0x000019, RWD_COUNT 21,
       no progress for 3,000 cycles

Cause, as read in the RTL of commit ac6ce19: a request that waited on an
entry was one of the entry's waiters, and a released entry with waiters
stayed busy for reuse and for the RwD credit count until they had left
the slice's request queue. The reads queued behind the held read could
not leave, so in ``d09`` the 20 done write entries filled the credit count
(``reserve_ok``) and in ``d10`` the released snoop entries took every free
entry (``free_ok``). S's BIRsp was answered while the last RwD header was
still in the top, that header got no credit, and the controller kept the
read until the BIRsp reached the CE.

The repair (commit ce0dd0e, Specification, section 6.2) counts only RwD
headers and BIRsps as waiters. Each entry counts the requests already
queued when it was allocated and counts them off as requests leave, and a
request at the head of the queue waits on its entry only while that count
is zero, so an entry that was released and allocated again never holds an
older request. The bench runs of the change are given in the following
table (``signoff run signoff/dmx_top.toml``, commit of each row).

================ ========= ===================================================================
Run              Commit    Result
================ ========= ===================================================================
old RTL          ac6ce19   ``d09`` and ``d10`` hang (12 check failures each); every other run
                           of the bench passes with the new command
``bench_fix2``   ce0dd0e   14 of 14 runs; ``d09`` read held 183 cycles, ``d10`` 10 cycles,
                           each taken 8 cycles after its BIRsp
``cov_fix``      ce0dd0e   bench and coverage pass
``mut_fix``      ce0dd0e   mutants 29 of 30 and 17 of 20 (bars 85% and 70% met), the four
                           survivors in the ahead counts (below)
``bench_d13``    b0aaf6e   14 of 14 runs with ``d11`` to ``d13``; mutants 30 of 30, 19 of 20
``bench_d14``    ed81ade   14 of 14 runs with ``d14``; the deadlock list ends at cycle 57,766
                           of 60,000
================ ========= ===================================================================

The first mutant run on the repaired RTL (``mut_fix``, ``signoff run
signoff/dmx_top.toml --only mutants``) passed its bars with four survivors
in the new ahead counts: bit 1 of the loaded count stuck at 0 (slice 0,
entry 17), bit 0 stuck at 1 (slice 0, entry 8), the count held at zero by
an inverted reset condition (slice 1, entry 8), and a reset value of 64
(slice 2, entry 13). Three generated cases were added:
``d11_read_waits_each_entry`` (a read waits on each entry of every slice,
allocated while the request queue holds 0 to 3 requests and while it
drains), ``d12_reused_entry_holds_no_read`` (entries released and
allocated again behind a held read with 1 to 3 requests queued, every read
delivered within 60 cycles plus the queue's length once the held read is
taken) and ``d13_reused_entry_long_queue`` (the same with 63 and 64
requests queued). Each fault of the first three kinds, injected in a
scratch copy of the RTL at all 96 places, fails one of them, and the next
mutant run caught 30 of 30 and 19 of 20. The survivor, the reset value of
the count, changes nothing the ports can see: the count is loaded at every
allocation, and no request can wait on an entry before it is allocated.
The partition's own draw (``slice_signoff_9``) left two survivors in the
BIRsp queue's waiter increment, which the earlier draws did not pick.
``d14_answered_entry_reused_each_entry`` makes a BIRsp wait on its answered
entry in entries 1 to 23 of every slice and then needs every entry again;
a lost increment on entries 1, 3, 17, 19, 21 or 23, injected in a scratch
copy, fails it, and the partition's next mutant run (``mut_slice_d14``)
caught 29 of 30 and 20 of 20. Entry 0 is not reached, because a freed
entry 0 goes to an RwD credit first and a snoop then takes the highest
free entry; ``d06_answered_snoop_each_entry`` places its first snoop in
entry 1 for the same reason. The survivor forces the valid bit of the last
BIRsp wait to 1, whose index register holds the no-wait value 63 in every
cycle without a wait, so nothing changes at the ports.

The protocol models gained a memory controller that may hold a read of a
snooped line at its request port until the snoop's BIRsp reaches the CE,
and the repaired rule, with the earlier one behind ``ORIGINAL_REQUEST_WAITERS``
(``make model``, 9 minutes 6 seconds on four threads). The earlier rule
deadlocks in the message model (C18) and in the pipeline model at its new
two-request size (C19); the repaired models pass. The pipeline's earlier
snoop order of D2 now deadlocks only together with the earlier request
rule, because its counterexample needed a request that held a released
entry (Protocol Models of the Conflict Table, section 4).

The two cases need two reads that wait on nothing directly behind the held
read, because the slice's two-entry output stage otherwise lets one read
that waits on an entry leave the queue, and with it free the entry. The
TABLE register counts valid entries only, so the entries that stay busy
for waiters cannot be read on the register bus, and ``d10`` checks the
table only before the snoops.
