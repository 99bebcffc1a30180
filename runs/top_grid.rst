.. ============================================================================
.. top_grid.rst
.. Power grid of the top level
.. ============================================================================

=================================
Run Record: Top-Level Power Grid
=================================

1 Runs
======

The top's first sign-off run (``top_signoff_1``, layout of ``top_route_2``)
read 7.84% (VDD) and 9.85% (VSS) of static drop against the top's 2.0%, at
the pool banks on the west edge:

.. code-block:: text

   drop/VDD  7.8447 % (at most 2), 54.9 mV at u_pool/g_bank[4].u_sram/g_128x64.u_macro (5.26, 18.048)
   drop/VSS  9.8474 % (at most 2), 68.9 mV at u_pool/g_bank[0].u_sram/g_128x64.u_macro (5.26, 359.856)

The sign-off's IR check cannot judge a placed database, because its power
needs extracted wires (``extraction found no routed net``, in a first try
of ``top_grid_5`` on the placed copy). The grid was therefore worked out on
copies of the placement of ``top_place_8`` with its supply wires removed
and ``pdn_top.tcl`` run again, and judged by OpenROAD's
``analyze_power_grid`` with the sign-off's layer and cut resistances (M7
to M9 at 0.401 ohm a square), the sign-off's feed points and the instance
power of ``top_signoff_1``. The placed database lacks the clock tree and
the repair buffers, so the standard cells that it holds were scaled up
from 18.6 mW to the 40.6 mW of that run. On the old grid this analysis
read 7.73% (VDD) against the sign-off's 7.84% (``top_grid_1``). A drop is
split among the layers by running the same analysis with one group of
layers at no resistance. The grid was then built on a copy of the
routed top of ``top_route_2`` in place of its own grid and judged by the
sign-off's own IR check (``top_grid_5``, and ``top_grid_7`` for the
final grid).

2 Cause
=======

The drop came from the feed and from M8 and M9. Each rail was fed at one
1.6 um point every 50 um, on one M9 strap of 1.6 um in two, with M8 and M9
at 1.6 um on a 25 um pitch (6.4% of each layer for each rail). Over the
pool banks, 12.4 mA a bank came up through two M5 straps and one M7 strap
a rail, and the nearest VSS feed stood 26 um east of the banks. The
following table gives the VDD drop of each region on the old grid
(``top_grid_1``) and the part that each group of layers takes, that is the
drop less the drop with that group ideal.

=================== ========= ========= ========= ========= ========= ============
Region              Drop (%)  M9, V8    M8, V7    M7, V6    M5, M6    M7 to M9
                                                                      ideal (%)
=================== ========= ========= ========= ========= ========= ============
Pool banks          7.73      4.60      1.67      1.65      3.16      1.16
Partitions          7.57      4.50      2.06      1.37      2.86      0.82
Logic column        6.32      4.50      1.37      0.73      1.54      0.71
Channels, east      6.99      4.50      2.55      0.91      2.42      0.35
=================== ========= ========= ========= ========= ========= ============

VSS read 9.93% at the banks, 5.80% at the partitions and 7.98% in the
column in the same analysis.

3 Fix
=====

M8 and M9 carry power only, so both became 60% metal: straps of 1.5 um with
1.0 um between them, the two rails alternating, each rail on a 5 um pitch.
The straps are placed from the die's corner, so that a pad lattice fixed to
that corner finds three straps of its rail under each pad. The feed became
pads of 16 um, VDD and VSS alternating every 25 um along columns 50 um
apart (Specification, section 12.1), fed in sign-off at three points a pad,
one on each strap under it. Each pool bank got its own straps on M5, M6
and M7, which join all 44 M4 rails of each of its supplies to M8. Over each
partition the top's M7 straps stand 2.7 um apart for each rail instead of
10.8 um. The logic column keeps its M5, M6 and M7 straps.

The grids were tried in the order of the following table. Runs
``top_grid_2`` to ``top_grid_4`` are the stand-in analysis on the placement
of ``top_place_8``, with each pad fed over its full 16 um on its three
straps.

================ ================================================ =========== ===========
Run              Grid                                             VDD (%)     VSS (%)
================ ================================================ =========== ===========
``top_grid_1``   old grid, old feed points                        7.73        9.93
``top_grid_2``   M8 and M9 at 60%, straps over the banks          1.55        1.70
``top_grid_3``   and M7 over the partitions at 5.4 um             1.07        1.11
``top_grid_4``   and M7 over the partitions at 2.7 um             0.98        0.91
================ ================================================ =========== ===========

In ``top_grid_2`` the partitions were worst (1.55% and 1.70%). The
sign-off's model takes a partition's current along its own M6 pins to the
top's V6 vias: with M5 and M6 ideal the partitions fell to 0.19%, and with
M7 ideal only to 1.43%. The pitch of the top's M7 over the partitions sets
that path, and the top routed only 5.4 mm of M7 across the partitions in
``top_route_2`` (112 mm in the logic column), so M7 there went to 5.4 and
then 2.7 um.

The grid's DRC (section 5) then found the banks' M5 straps of 0.216 um
drawing V4 arrays with a 96 nm M4 piece, which breaks M4.W.3. The final
grid (``top_grid_6``) has 0.12 um M5 straps on a 1.08 um pitch over the
banks instead. With the sign-off's own feed (three points a pad) the
stand-in read 1.12% (VDD) and 1.30% (VSS) on it, and 1.12% and 1.26% on
``top_grid_4``. With one point a pad ``top_grid_4`` read 1.47% and 1.75%.
The following table gives the split of the VDD drop of ``top_grid_4`` in
the same form as section 2.

=================== ========= ========= ========= ========= ========= ============
Region              Drop (%)  M9, V8    M8, V7    M7, V6    M5, M6    M7 to M9
                                                                      ideal (%)
=================== ========= ========= ========= ========= ========= ============
Pool banks          1.08      0.83      0.66      0.43      0.41      0.20
Partitions          0.93      0.47      0.55      0.37      0.71      0.00
Logic column        1.12      0.35      0.23      0.33      0.52      0.71
Channels, east      0.86      0.36      0.34      0.26      0.46      0.35
=================== ========= ========= ========= ========= ========= ============

4 Sign-off
==========

The grid of ``pdn_top.tcl`` was run on a copy of the routed database of
``top_route_2`` with its supply wires removed, and the sign-off's IR check
ran on it with the new feed points (``signoff run ... --only ir``). Its
power, from the same netlist and workload, is that of ``top_signoff_1``
(302 mW). Both rails pass on the final grid (``top_grid_7``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1491 s
         drop/VDD  1.1979 % (at most 2), 8.38 mV at delaybuf_27_clk (91.314, 200.61)
         drop/VSS  1.4766 % (at most 2), 10.3 mV at delaybuf_27_clk (91.314, 200.88)

The grid of ``top_grid_4`` gave the same worst points (``top_grid_5``,
1.198% and 1.4766%). The worst point moved from the banks to a clock delay
buffer at the east edge of the logic column beside slice 1, which the
placed database of the stand-in did not hold. The worst point of each
region in the voltage files of the two sign-off runs (``top_signoff_1``
before, ``top_grid_7`` after) is given in the following table, in percent.
The sum with the partition uses its 0.51% and 0.60% of
``slice_signoff_2``.

=================== ============ ============ ============ ============
Region              VDD before   VDD after    VSS before   VSS after
=================== ============ ============ ============ ============
Pool banks          7.84         1.06         9.85         1.31
Partitions          7.57         0.93         5.80         1.06
Logic column        6.45         1.20         8.02         1.48
Channels, east      7.01         1.19         4.51         1.47
Top, worst          7.84         1.20         9.85         1.48
Top and partition   8.35         1.71         10.45        2.08
=================== ============ ============ ============ ============

5 Rules and Routing
===================

The grid alone was written as DEF from the placed copy, streamed with
KLayout's DEF reader and the platform's layer map, and checked by the
kit's deck (``asap7.lydrc``, run as the sign-off runs it, on three cores)
on all its M4 to M9 and V4 to V8 shapes over the whole die. On
``top_grid_4`` the deck found one rule beyond those that stock blocks
break, on every V4 array of the banks:

.. code-block:: text

   M4.W.3        5056   M4 vertical width may not be an even integer multiple of its minimum width
   V4.M5.AUX.2  60082   (stock)

The banks' M5 straps of 0.216 um had drawn the kit's wide-strap V4 rule,
whose M4 piece is 0.216 x 0.096 um. On the final grid (``top_grid_6``),
with 0.12 um straps, the deck finds nothing beyond the four stock rules
V4.M5.AUX.2 to V7.M8.AUX.2, the via widths under wide straps. The cut
pitches of the earlier grid were kept and hold with margin: V6 cuts
stand 46 nm apart against 45 nm (V6.S.1-2-3) and V8 cuts 74 nm apart
against 57 nm (V8.S.1-2). The default M7 to M8 rule gives 46 nm. The
M1 to M3 part of the grid did not change and was not checked again. A run
of the deck on the whole grid reached M3 in 25 minutes at 12 GB and was
stopped there.

The logic column keeps its M5, M6 and M7 straps, so the top's signal
tracks there are unchanged. The grid's metal share by region is given in
the following table, in percent of the region's area for both rails (banks
with their 2 um halo, west of x = 11.5 um).

=================== ========= ========= ========= ========= =========
Region, grid        M5        M6        M7        M8        M9
=================== ========= ========= ========= ========= =========
Column, old         4.4       10.6      10.6      12.5      12.4
Column, new         4.4       10.6      10.6      59.2      59.0
Banks, old          4.2       9.4       9.4       9.5       27.8
Banks, new          14.7      16.7      33.1      48.6      52.2
Partitions, old                         10.2      12.6      12.9
Partitions, new                         39.3      60.2      60.3
=================== ========= ========= ========= ========= =========

The top routes no signal above M7, so M8 and M9 cost it nothing. In
``top_route_2`` the top ran 112 mm of M7 in the logic column and 5.4 mm
across the partitions and channels. Over the bank bodies it ran 1.8 mm of
M5, 1.4 mm of M6 and 0.7 mm of M7, about 4% of those tracks. The banks' new
M5 straps end 0.22 um short of their M4 pins at the east edge, which the
router reaches on M4. ``check_power_grid`` passes for VDD and VSS, both on
the placed copy and when ``pdn_top.tcl`` runs as the 3_pdn stage on the
floorplan of ``top_place_8``, which gives the same shapes.

6 Not Checked
=============

No top was placed and routed with this grid, so its cost in routing and
timing is judged only from the metal share and the wire use of
``top_route_2``. The routed copies of ``top_grid_5`` and ``top_grid_7``
have signal wires under the new straps, so only their IR figures stand. The
stand-in scaled the standard cells' power and lacked the clock tree, and it
read the worst point about 0.2 points lower than the sign-off on the final
grid (1.30% against 1.48% for VSS). The feed rests on the chip grid's pads
of the Specification, section 12.1, which the chip has not yet confirmed.
The sign-off's DRC of a whole top, which also compares the GDS with the
database, was not run on the new grid.
