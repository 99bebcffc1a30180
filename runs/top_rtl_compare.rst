.. ============================================================================
.. top_rtl_compare.rst
.. Top routed netlist against the RTL
.. ============================================================================

==========================================
Run Record: Top-Level RTL Comparison
==========================================

1 Check
=======

The ``rtl`` check of ``top_signoff_1`` compared the routed top of
``top_route_2`` (placement ``top_place_7``, netlist synthesized from commit
c4a276d) with the frozen RTL, with ``scan_en`` held at 0. It failed on
three items, while clocks and resets passed for all 15,040 paired
registers:

.. code-block:: text

   outputs    4 of 1704 outputs differ from the RTL: mc0_rwd_valid, mc1_rwd_valid, mc2_rwd_valid, mc3_rwd_valid
   registers  3725 of 15045 registers' next states differ from the RTL: u_registers.event_conflict, u_rwd_ingress.head_of[0], u_wbus.route[0], u_birsp_ingress.allocated[0], u_birsp_ingress.allocated[1] and 3720 more
   macros     4 of 2748 macro inputs differ from the RTL: u_slice3/wbus_taken, u_slice2/wbus_taken, u_slice1/wbus_taken, u_slice0/wbus_taken
   note       88 registers of the RTL have no partner: slot_ahead[3], u_registers.event_conflict[1], ...
   note       81 registers of the final netlist have no partner: u_birsp_ingress.held_rwd[0], ...

Its list of points names three register groups as different, 24 registers
as undecided, 3,730 points as unmatched and 169 registers as found on one
side only. The ``equiv`` check of the same run proved the routed netlist
equal to the synthesized one (15,129 next states, 1,704 outputs, 2,748
macro inputs, with clocks and resets), so whatever differs from the RTL
was already in the synthesized netlist.

2 Cause
=======

Synthesis keeps a register's name when it changes what the register
holds, and the check pairs registers by name. Yosys 0.69 run on the frozen
RTL up to the fine stage of ``synth``, as the flow runs it, prints each
change:

.. code-block:: text

   Recoding FSM `$fsm$\cfg_state$6944' from module `\dmx_registers$dmx_top.u_registers' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
     1000 -> --1-
     0100 -> -1--
     0010 -> 1---
     0001 -> ---1
   Consolidating write ports of memory dmx_rwd_ingress$dmx_top.u_rwd_ingress.head_of by address:
   Consolidating write ports of memory dmx_wbus_stage$dmx_top.u_wbus.route by address:
   Checking read port address `\g_request[3].entry'[0] in module `\dmx_wbus_stage$dmx_top.u_wbus': merged address FF to cell.

The changes fall into the classes of the following table. None changes
the function seen at the ports after reset.

==================================== ============================================== ==============================================
RTL registers                        Netlist                                        Proof
==================================== ============================================== ==============================================
``u_registers.cfg_state``            One-hot code recoded, bits 1 and 3 swapped     Next states equal in every one-hot state
                                     (``cfg_state[3]`` execute, ``[1]`` respond)
``u_ce.snoop_state``                 One-hot code recoded, bits 1 and 3 swapped     Next states equal in every one-hot state
                                     (``snoop_state[3]`` check, ``[1]`` done)
``u_rwd_ingress.head_of[4][8]``      One word, ``head_of[0][8 x slice + entry]``    32 next states equal
``u_wbus.route[2][4]``               One word, ``route[1]`` in ``route[0][7:4]``    8 next states equal
``held_slot[1][0]`` to ``[3][1]``    Dropped as constant (5 in each of the request  RTL next state is 0
                                     and BIRsp ingress units)
``u_link.slot_ahead[5:0]``           Bits 0, 1, 2, 4 and 5 dropped as constant,     RTL next states 0, and equal to
                                     bit 3 merged into ``u_link.slot_valid[0]``     ``slot_valid[0]``'s
``u_wbus.g_request[t].read_ptr``     A copy each (``_09496_`` to ``_09499_``) as    Each copy's next state equal to its
                                     the address register of the ``entry`` read     ``read_ptr``'s
                                     port
``u_wbus.mc_rwd_valid``              Named after its module, not after the port,    Outputs and next states equal
                                     and drives ``mcN_rwd_valid`` through an
                                     inverter
==================================== ============================================== ==============================================

A recoded state machine is compared in its one-hot states only. The RTL
keeps one-hot from one state to the next (14 SAT problems, one for each
pair of bits and one for no bit set, have no model in either machine), and
reset sets state 0001 on both sides.

The check found no partner, or a wrong one, for these groups. Every point
that it lists as different, undecided or unmatched is proved equal in
section 3 once they are paired.

3 Proof
=======

The routed netlist (``build/dmx_top/8_route.v``) and the synthesized one
were each compared with the RTL by a combinational proof over matched
register states. Both sides were flattened in Yosys. The RTL was read with
``read_slang`` and the options of the check, then ``proc``, ``flatten``,
``memory_map``, ``techmap`` and ``dffunmap``. The netlist was read with the
Liberty functions of the kit's cells, its flip-flops, clock gates, SRAMs and
partitions standing as boxes. Each flip-flop was cut into a present state
and a next state, each box into its output pins as inputs and its input
pins as compared points. ``scan_en`` was left free against the
synthesized netlist and tied to 0 on both sides against the routed one. A
scan flip-flop's next state is ``SE ? SI : D`` and its state is the
inverse of ``QN``. An X in the RTL was set to 0, which is one of the values
that it may take.

Registers were paired by name after the renames and folds of section 2.
A dropped constant register reads 0 in the RTL, and its RTL next state is
compared with 0. A merged or copied register reads its partner's state,
and its next state is compared with its partner's. Each recoded state
machine reads one of its four one-hot states on both sides, chosen by two
free inputs. Each clock-gate copy made at layout (``u_icg_part*``,
``clone_1_*``) has its enable and test enable compared with those of the
RTL's gate. The two sides were joined and swept by ABC:

.. code-block:: text

   miter -equiv -flatten -make_outcmp gold gate miter
   techmap; setundef -zero; aigmap; write_aiger -map miter.map miter.aig
   yosys-abc -c "&r miter.aig; &st; &fraig -x -C 10000; &w rest.aig"

Every compared point but one became constant in the swept miter. The one
left is ``scan_out``, which the chains drive in the netlist and which the
check does not compare either. A second engine (``sat -prove`` of Yosys)
proved 21 sample points on the routed netlist: the four ``mcN_rwd_valid``
outputs, one ``wbus_taken`` input, one register of each group of the
table, and the ``held_rwd`` and ``event_conflict`` registers that the check
names.

=============================== ====================== ======================
Points (equal of compared)      RTL to synthesized     RTL to routed
=============================== ====================== ======================
Register next states            15,145 of 15,145       15,145 of 15,145
Partition and SRAM input pins   2,720 of 2,720         2,720 of 2,720
Clock-gate enable and test pins 348 of 348             1,170 of 1,170
Output ports (1,744 bits)       33 of 33               32 of 33
All                             18,246 of 18,246       19,067 of 19,068
=============================== ====================== ======================

The proof was seen to fail on two bad inputs. With the netlist's next
state of ``u_wbus.mc_rwd_valid[0]`` inverted, exactly that point (and
``scan_out``) stayed open, and ``sat -prove`` found a model for it. With the ``head_of`` bits paired in reverse
order within each slice, 564 points stayed open: the 32 ``head_of`` next
states, 484 bits of the crossbar's RwD stages, 40 ``behind_rwd`` and 8
``entry_valid`` registers.

4 Stages After Synthesis
========================

No stage after synthesis changes the function. The intermediate databases
of the flow that built ``top_route_2`` hold the following instances, and
the ``equiv`` check covers every change between them.

=============== ========== ========== =========== ============== ==========
Database        Flops      Scan flops Clock gates Split copies   Clones
=============== ========== ========== =========== ============== ==========
``1_synth``     15,129     0          174         0              0
``4_scan``      0          15,129     174         0              0
``5_place``     0          15,129     174         0              0
``6_cts``       0          15,129     585         409            6
``8_route``     0          15,129     585         409            6
=============== ========== ========== =========== ============== ==========

Split copies are named ``u_icg_part*`` and clones ``clone_1_*``. The scan
swap keeps every register and its name. The clock tree stage turns 174
gates into 585, and the proof finds the enable of every copy equal to that
of the RTL's gate, with ``scan_en`` at 0. The comparison lacks no constraint.
``scan_en`` is the only test input and both checks hold it at 0 already.

5 Result
========

The difference is in the check's pairing, not in the netlist. A trial of
the check with the RTL groups of section 2 listed as ``[[retimed]]`` (a
configuration outside the repository, same layout) paired the outputs and
partition inputs but not the registers:

.. code-block:: text

   outputs    1704 of 1704 outputs proved equal to the RTL
   registers  7965 of 15072 registers' next states differ from the RTL: u_birsp_ingress.held_rwd, u_registers.event_conflict, u_req_ingress.held_rwd, ...
   macros     2748 of 2748 macro inputs proved equal to the RTL

Its three groups that differ (``held_rwd`` of both header ingress units and
``event_conflict``) carry the same names on both sides, read no X of the
RTL, and are proved equal above by both engines. The configuration was
therefore left unchanged, and the pending row gives the cause and the
figures of this proof.

Not checked here: the clock of each flop against its gate (the ``rtl``
and ``equiv`` checks proved clocks and resets), power-up values before the
first reset, and the scan mode, which the scan shift simulation covers.
The proof compared the frozen RTL of the working tree, which differs from
c4a276d only in checks that synthesis drops.

6 The Check of signoff 1.6d
===========================

The ``rtl`` check was run again with signoff 1.6d on the same routed
netlist of ``top_route_2`` (``signoff run signoff/dmx_top.toml --only rtl
-j 2``, run ``rtl_retry``, 467 s). It reported the same items as the run
of section 1:

.. code-block:: text

   fail outputs: 4 of 1704 outputs differ from the RTL: mc0_rwd_valid, mc1_rwd_valid, mc2_rwd_valid, mc3_rwd_valid
   fail registers: 3725 of 15045 registers' next states differ from the RTL
   fail macros: 4 of 2748 macro inputs differ from the RTL: u_slice3/wbus_taken, ...
   note: 88 registers of the RTL have no partner
   note: 81 registers of the final netlist have no partner

The cause of section 2 stands, and the row stays a ``tool:`` row with this
run added to it.

7 The Project's Proof, make check-rtl-proof
===========================================

The proof of section 3 is now a check of the project, ``make
check-rtl-proof`` (``scripts/rtl_proof.py`` with the Yosys scripts in
``scripts/rtl_proof``). It builds both sides as section 3 describes, with
``scan_en`` tied to 0, and finds the renames of section 2 itself: the
one-hot codes from a run of the flow's first synthesis steps on the RTL,
the joined memory words and the registers named after their port from the
netlist, and the merged ``slot_ahead[3]`` by simulation. Only the four
copies of the write bus's ``read_ptr`` are listed in ``flow/checks.mk``,
because their next states read one another, so that a new synthesis,
which numbers them afresh, makes the check fail until the list follows.
The check fails on any open point other than ``scan_out`` (which the
chains drive and the RTL ties to 0), on a crash, a time-out or a missing
input.

It was run on the routed netlist of ``top_route_12`` (a copy of
``build/dmx_top/8_route.v`` taken before the ECO of the top):

.. code-block:: text

   pairs        15125 register bits: 15087 by name, 20 by port name, 10 in joined memory words, 8 in 2 recoded state machines
   one side     1 registers matched by simulation, 4 listed copies, 15 RTL registers compared with 0
   run          269 s, peak 3.89 GB

   Points                            compared    proved   open
   Register next states                 15145     15145      0
   Output port bits                      1744      1728     16
   Partition and SRAM input pins         2740      2740      0
   Clock-gate input pins                 3153      3153      0
   One-hot state codes                      2         2      0
   All                                  22784     22768     16
   PASS rtl_proof: 22768 of 22784 points proved equal, 16 expected open

The 16 open points are the ``scan_out`` bits of the top's chains. The
counts differ from section 3, which counted output ports rather than bits
and fewer pins of each clock gate. ``make check-bad-rtl-proof`` inverts
the next state of ``u_wbus/mc_rwd_valid[0]`` in a copy of the netlist, and
the proof fails on exactly that point:

.. code-block:: text

   FAIL rtl_proof: 1 of 22784 points open: next:u_wbus.mc_rwd_valid[0] (differs)

Not compared: the clock and reset pins of the flops (the ``equiv`` check
covers them against the synthesized netlist), power-up values, the scan
mode, and the dropped constants' values before the first reset. Undriven
nets read 0 on both sides.

8 Own Proof of the Repaired Top (top_route_13)
==============================================

The synthesis of the repaired RTL (commit d9a767d) makes no numbered
copies of the write bus's ``read_ptr`` (its request queues were made six
deep by the repair; the cause inside synthesis was not read), so the four listed pairs of section 7
stopped the proof ("listed copy u_wbus._09622_ ... is not a netlist-only
register with an RTL partner") on ``6_cts.v`` of ``top_guides_5``. With
the list empty (``RTL_PROOF_COPIES``, commit 7c9a700) the proof passes on
that netlist and on the routed netlist of ``top_route_13``
(``make check-rtl-proof``):

.. code-block:: text

   pairs        15377 register bits: 15339 by name, 20 by port name, 10 in joined memory words, 8 in 2 recoded state machines
   one side     1 registers matched by simulation, 0 listed copies, 15 RTL registers compared with 0
   run          223 s, peak 3.97 GB

   Points                            compared    proved   open
   Register next states                 15393     15393      0
   Output port bits                      1744      1728     16
   Partition and SRAM input pins         2756      2756      0
   Clock-gate input pins                 3147      3147      0
   One-hot state codes                      2         2      0
   All                                  23042     23026     16
   PASS rtl_proof: 23026 of 23042 points proved equal, 16 expected open

The sign-off command's ``rtl`` check, run again in ``top_signoff_3`` on
the same netlist, reports 4 outputs (``mcN_rwd_valid``), 9,045 of 15,309
next states and 4 partition inputs (``wbus_taken``) as different, with 90
RTL registers and 75 netlist registers without a partner, the same kinds
of item as in sections 5 and 6.
