.. ============================================================================
.. flat_timing.rst
.. Flat timing of both routed levels at hand-off
.. ============================================================================

=============================================
Run Record: Flat Timing of the Routed Levels
=============================================

1 Run
=====

Both routed levels were timed flat for the hand-off views: the top of run
``top_route_2`` with the partition of run ``slice_route_2`` linked into
each of its four instances, on the netlists and parasitics that the
sign-off runs ``top_signoff_1`` and ``slice_signoff_2`` extracted. Each
mode and corner had a session of its own, with the clocks propagated and
the partition's SPEF read for each instance. The figures below are quoted
from ``dmx_flat_timing.txt``, which the hand-off rule writes:

.. code-block:: text

   make views-only THREADS=2 \
     VIEWS_RUN="top_route_2 and slice_route_2, with the sign-off extraction of top_signoff_1 and slice_signoff_2" \
     TOP_NETLIST=build/signoff/dmx_top/layout/final.v \
     SLICE_NETLIST=build/signoff/dmx_slice/layout/final.v \
     TOP_SPEF_SS=build/signoff/dmx_top/parasitics/SS.spef \
     TOP_SPEF_TT=build/signoff/dmx_top/parasitics/TT.spef \
     TOP_SPEF_FF=build/signoff/dmx_top/parasitics/FF.spef \
     SLICE_SPEF_SS=build/signoff/dmx_slice/parasitics/SS.spef \
     SLICE_SPEF_TT=build/signoff/dmx_slice/parasitics/TT.spef \
     SLICE_SPEF_FF=build/signoff/dmx_slice/parasitics/FF.spef

The sessions load the levels with the code of ``scripts/flat_timing.tcl``,
so their slack equals that of ``make check-flat`` on the same inputs, and
every session took 6 to 10 minutes at about 4.5 GB.

2 Slack
=======

The slack of both levels is given in the following table, in ps. Failing
counts the endpoints with negative slack.

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
   func   SS         -198.1    -165591.9     5661     -137.8    -118996.8     3033
   func   FF           -8.9        -17.0        2     -144.6    -120246.3     4551
   shift  SS         1893.6          0.0        0     -137.8    -118886.3     3033
   shift  FF         2713.7          0.0        0     -144.6    -119174.6     4550

3 Setup by Class
================

A class holds the failing endpoints between two units, a unit being a port
or an instance one level below the top or a partition, with the four
partitions taken as one. The worst setup classes in ``func`` at SS are:

.. code-block:: text

   Class                                        Paths    Worst      Total
   u_ce -> u_ce                                    96   -198.1   -14941.6
   u_req_ingress -> u_req_ingress                 612   -148.8   -24235.7
   u_wbus -> mc_wdata                             476   -144.3   -29360.4
   mc0_rwd_ready -> u_wbus                         13   -138.9    -1384.2
   mc0_rwd_ready -> u_slice*/u_rwd_out            257   -111.7   -22110.3
   u_decoder -> u_conflict_ingress                 26   -109.5    -1015.9
   u_wbus -> mc_wdata_slice                         2   -104.6     -183.7
   u_slice* -> scan_out                             3    -95.1     -112.8
   32 more classes                               4176

The first class is the CE port's buffer counts into its output register
pair, and the third is the write-bus lane selects into ``mc_wdata``, as in
the sign-off run ``top_signoff_1``. The placement ``top_place_8`` moves
both and fixes the handshake registers at the east edge, but it is not yet
routed. The readies of the memory controllers reach the slices' output
stages through the taken strobe (``wbus_taken``) and miss by 27.9 to
111.7 ps, ``mc0_rwd_ready`` the most. Inside the partitions, the snoop line
into the conflict table's entries misses by 47.8 ps (2,178 endpoints over
the four copies), against -55.2 ps in the partition's own sign-off run. At
FF only ``mc0_rwd_ready`` into the write-bus stage fails (2 endpoints,
-8.9 ps). Shift mode meets setup at both corners.

4 Hold by Class
===============

The worst hold classes in ``func`` at FF are:

.. code-block:: text

   Class                                        Paths    Worst      Total
   u_wbus -> u_wbus                               599   -144.6   -15086.0
   u_req_ingress -> u_wbus                         15   -123.4    -1000.3
   u_wbus -> u_pool                                26    -99.8    -1249.8
   u_req_ingress -> u_req_ingress                1796    -93.8   -48612.9
   ce_cfg_req_addr -> u_registers                  10    -83.5     -827.9
   ce_cfg_req_wdata -> u_registers                  8    -83.2     -662.1
   ce_cfg_req_write -> u_registers                  1    -82.9      -82.9
   u_req_ingress -> u_crossbar                     53    -72.0    -1243.5
   83 more classes                               2043

They are the classes that the hold table of ``top_route_1`` found on the
global routes (Run Record: Top-Level Routing, section 4), since no hold
repair ran on this layout: the write-bus lane behind the cloned clock
gate, the scan paths between request ingress entries, and
``link_slot_data`` into the link register (512 endpoints, -67.4 ps).
Shift mode shows the same hold classes with the same worst slack. Why the
functional paths stay timed with scan enable held high was not examined.

Across the partition ports, hold fails at FF on the BIRsp outputs into
the CE logic (75 endpoints, -12.1 ps), on one ``mc0_req_ready`` input
(-7.9 ps) and on one error output into the register block (-4.0 ps). The
worst setup across them is ``wbus_taken`` (-111.7 ps at SS). The figures
of every port group are in ``dmx_slice_budgets.txt``.

5 Not Checked
=============

The SRAM timing rests on typical-only views derated by 10%, so the pool
and queue paths are estimates. The routed top had no hold repair
(``top_route_1`` skipped it), so its hold figures show the layout before
any repair. The sign-off run ``top_signoff_1`` of the same top gave the
same setup and hold figures. Shift-mode budgets of the partition's scan
ports and the TT corner were not tabled.

6 Flat Timing of top_route_12
=============================

The hand-off rule was run again on the top of ``top_route_12`` with the
partition of ``slice_route_7``, on the netlists and parasitics of the
sign-off runs ``top_signoff_2`` and ``slice_signoff_6``:

.. code-block:: text

   make views-only THREADS=2 \
     VIEWS_RUN="top_route_12 and slice_route_7, with the sign-off extraction of top_signoff_2 and slice_signoff_6" \
     TOP_NETLIST=build/signoff/top_signoff_2/layout/final.v \
     SLICE_NETLIST=build/signoff/slice_signoff_6/layout/final.v \
     TOP_SPEF_SS=build/signoff/top_signoff_2/parasitics/SS.spef \
     TOP_SPEF_TT=build/signoff/top_signoff_2/parasitics/TT.spef \
     TOP_SPEF_FF=build/signoff/top_signoff_2/parasitics/FF.spef \
     SLICE_SPEF_SS=build/signoff/slice_signoff_6/parasitics/SS.spef \
     SLICE_SPEF_TT=build/signoff/slice_signoff_6/parasitics/TT.spef \
     SLICE_SPEF_FF=build/signoff/slice_signoff_6/parasitics/FF.spef

From ``dmx_flat_timing.txt`` and ``dmx_clock_latency.txt``:

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
   func   SS         -220.6    -147314.6     2532       -8.8        -29.6        5
   func   FF           52.6          0.0        0      -20.0       -107.9       13
   shift  SS         1675.8          0.0        0       -8.8        -29.6        5
   shift  FF         2494.1          0.0        0      -20.0       -107.9       13

   Setup class (func SS)                 Paths    Worst      Total
   u_wbus -> u_wbus                        775   -220.6   -78282.3
   u_req_ingress -> u_req_ingress          428   -131.4   -27400.1
   u_req_ingress -> u_crossbar             131   -126.8    -7966.0
   u_ce -> u_ce                             92   -123.3    -6366.0
   link_slot_data -> u_link                272   -109.9    -7212.1

   Figure                                   SS       FF    Limit
   insertion, latest sink                512.0    321.8    600.0
   skew                                  139.8     81.5    100.0
   partition mean latency spread           6.5      5.2     25.0
   top flops                   372.2 to 512.0 ps SS, 240.3 to 321.8 ps FF
   partition clock pins        216.5 to 222.9 ps SS

Hold is met but for 5 endpoints at SS and 13 at FF, most of them in
the write bus (two at FF in the decoder), where ``top_signoff_1`` had 3,033 and 4,551; the top now has
its hold chains. Setup is worse than in ``top_route_2`` by 22.5 ps, led by
the write bus's counters into its lanes' clock-gate enables. The skew
misses at SS only: the top's flops spread from 372.2 to 512.0 ps.

7 Shift Mode in the Constraints
===============================

Both SDC files held ``scan_en`` at 1 on the port in shift. ``scan_en``
drives the SE pin of every clock gate as well as of every scan flop, and
OpenSTA passes no clock through a clock gate whose SE is held at 1. A
two-flop netlist (``ICGx1_ASAP7_75t_R`` clocking the second of two
``SDFHx1_ASAP7_75t_R`` in one chain, SS Liberty, installed OpenSTA 3.1.0)
shows it:

.. code-block:: text

   --- case on port
   No paths found.
   --- case on scan flop SE pins
   f2/SI (SDFHx1_ASAP7_75t_R)              1.23   66.55   65.32 (MET)

So the shift runs of both levels' sign-off, and the hand-off shift SDC,
timed no chain hop into or out of a gated register; only the flat-timing
script held the SE pins instead (its figures above). Both SDC files now
hold the SE pins of the scan flops in shift (the port only before the
chains are stitched, when there is no chain), and the flat-timing script
stops in shift when there is no scan flop. No sign-off run of either level
has read the new constraints yet in this record; the shift-mode hold misses
above (-8.8 ps at SS, -20.0 ps at FF, flat) stand until one does, and the
flow repairs hold in func mode only.

8 Flat Timing of top_route_13
=============================

The hand-off rule was run on the top of ``top_route_13`` (the repaired
RTL) with the partition of ``slice_route_9``, on the netlists and
parasitics of the sign-off runs ``top_signoff_3`` and ``slice_signoff_8``,
with the shift constraints of section 7:

.. code-block:: text

   make views-only THREADS=2 \
     VIEWS_RUN="top_route_13 and slice_route_9, with the sign-off extraction of top_signoff_3 and slice_signoff_8" \
     TOP_NETLIST=build/signoff/top_signoff_3/layout/final.v \
     SLICE_NETLIST=build/signoff/slice_signoff_8/layout/final.v \
     TOP_SPEF_SS=build/signoff/top_signoff_3/parasitics/SS.spef \
     TOP_SPEF_TT=build/signoff/top_signoff_3/parasitics/TT.spef \
     TOP_SPEF_FF=build/signoff/top_signoff_3/parasitics/FF.spef \
     SLICE_SPEF_SS=build/signoff/slice_signoff_8/parasitics/SS.spef \
     SLICE_SPEF_TT=build/signoff/slice_signoff_8/parasitics/TT.spef \
     SLICE_SPEF_FF=build/signoff/slice_signoff_8/parasitics/FF.spef

From ``dmx_flat_timing.txt`` and ``dmx_clock_latency.txt``:

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
   func   SS         -211.3    -135583.1     3198        8.8          0.0        0
   func   FF           44.2          0.0        0      -10.2        -73.7       21
   shift  SS         1368.1          0.0        0        8.8          0.0        0
   shift  FF         2380.5          0.0        0      -10.2        -73.7       21

   Setup class (func SS)                 Paths    Worst      Total
   u_ce -> u_ce                             95   -211.3   -14512.4
   link_slot_data -> u_link                370   -164.6   -11185.3
   u_req_ingress -> u_crossbar              131   -134.4    -6128.1
   u_registers -> u_registers               32   -125.3    -1419.8
   u_req_ingress -> u_req_ingress          627   -120.3   -26535.0
   u_link -> u_rwd_ingress                 672   -116.8   -27798.1
   u_wbus -> u_wbus                        625   -115.0   -31020.6

   Hold class (func and shift FF)        Paths    Worst      Total
   u_wbus -> u_wbus                         16    -10.2      -66.0
   u_decoder -> u_pool                       1     -3.9       -3.9
   u_ce -> u_ce                              3     -2.0       -3.6
   u_req_ingress -> u_req_ingress            1     -0.2       -0.2

   Both levels                           SS       FF    Limit
   insertion, latest sink             486.6    316.9    600.0
   insertion, earliest sink           366.7    232.8        -
   skew                               119.8     84.1    100.0
   partition mean latency spread        5.3      2.8     25.0
   partition clock pin spread           4.7      2.5     25.0
   top flops SS: 366.7 to 482.7 ps, mean 437.5 ps

The own checks on the same files: ``make check-flat`` fails func SS
(setup -211.3 ps), func FF and shift FF (hold -10.2 ps) and passes shift
SS; ``make check-clocks`` fails SS (skew 119.8 ps against 100 ps) and
passes FF. Against ``top_route_12`` (section 6, the earlier RTL) setup
is 9.3 ps better at SS, hold 10 ps better at FF and met at SS, and skew
20 ps lower at SS. Shift mode now times every chain hop, gated registers
included, and its hold equals func mode's at both corners, since the
failing endpoints are scan inputs. The worst setup path runs from the
CE port's BIRsp buffer count ``u_ce/g_buffer[3].count[0]`` through the
round-robin pick into both output registers: 998 ps of data path, and
its launch register is clocked at 433 ps (behind delay buffers of the
leaf balance) against 372 ps at the capture register behind its clock
gate, read from the finish stage's report (``8_route.rpt``).

9 Flat Timing with the Partition of slice_route_10
==================================================

The hand-off rule was run again on the top of ``top_route_13`` with the
partition of ``slice_route_10`` (the held-read repair), on the netlists
and parasitics of the sign-off runs ``top_signoff_4`` and
``slice_signoff_9``, in 34 minutes on four threads (``make views-only
THREADS=4`` with the variables of section 8 naming those runs). From
``dmx_flat_timing.txt`` and ``dmx_clock_latency.txt``:

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
   func   SS         -211.3    -149471.5     3469        8.8          0.0        0
   func   FF           43.5          0.0        0      -10.2        -73.7       21
   shift  SS          941.1          0.0        0        8.8          0.0        0
   shift  FF         2053.4          0.0        0      -10.2        -73.7       21

   Setup class (func SS)                 Paths    Worst      Total
   u_ce -> u_ce                             95   -211.3   -14512.4
   link_slot_data -> u_link                381   -166.1   -11730.1
   u_req_ingress -> u_crossbar              131   -134.4    -6128.1
   mc0_rwd_ready -> u_slice*/u_rwd_out      138   -104.4   -10165.7

   Both levels                           SS       FF    Limit
   insertion, latest sink             497.4    320.0    600.0
   skew                               130.7     87.2    100.0
   partition mean latency spread        5.2      2.8     25.0

The top's classes and the hold misses are those of section 8. What the
new partition changes is its own part: ``mc0_rwd_ready`` through the
top's AND gate and ``wbus_taken`` into the write stages' head registers
fails on 138 endpoints at -104.4 ps (section 8 lists only its first
seven classes, which this one was not among, and its full table was not
kept), and the latest flop of the partition sits
at 277 ps inside it against 270 ps, which raises the skew of both levels
from 119.8 to 130.7 ps at SS (record ``slice_route``, section 27).

10 Flat Timing with the Partition of slice_route_11
===================================================

The hand-off rule was run again on the top of ``top_route_13`` with the
partition of ``slice_route_11`` (record ``slice_route``, section 28), on
the netlists and parasitics of the sign-off runs ``top_signoff_4`` (the
top's layout and extraction are those of ``top_signoff_5``) and
``slice_signoff_10``, in 32 minutes on four threads (``make views-only
THREADS=4``, with the variables of section 8 naming those runs). From
``dmx_flat_timing.txt`` and ``dmx_clock_latency.txt``:

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
   func   SS         -211.3    -133582.7     3170        8.8          0.0        0
   func   FF           43.3          0.0        0      -10.2        -73.7       21
   shift  SS         1431.6          0.0        0        8.8          0.0        0
   shift  FF         2385.0          0.0        0      -10.2        -73.7       21

   Setup class (func SS)                 Paths    Worst      Total
   u_ce -> u_ce                             95   -211.3   -14512.4
   link_slot_data -> u_link                356   -162.2   -10286.7
   u_req_ingress -> u_crossbar             131   -134.4    -6128.1
   u_registers -> u_registers               32   -125.3    -1419.8
   u_req_ingress -> u_req_ingress          627   -120.3   -26535.0
   u_link -> u_rwd_ingress                 672   -116.8   -27798.1
   scan_in -> u_slice*                       6   -116.7     -368.8
   u_wbus -> u_wbus                        625   -115.0   -31020.6
   (19th) mc0_rwd_ready -> u_slice*/u_rwd_out  142  -59.6   -5098.8

   Both levels                           SS       FF    Limit
   insertion, latest sink             482.7    316.3    600.0
   insertion, earliest sink           366.7    232.8        -
   skew                               116.0     83.5    100.0
   partition mean latency spread        5.1      2.9     25.0
   partition clock pin spread           4.6      2.5     25.0

Against section 9 (``slice_route_10``) and section 8 (``slice_route_9``,
before the held-read repair): setup TNS at SS -133.6 ns on 3,170
endpoints (-149.5 ns on 3,469; -135.6 ns on 3,198); ``mc0_rwd_ready``
into the write stages -59.6 ps on 142 endpoints, 19th of the classes
(-104.4 ps on 138); the partitions' latest flop at 264.6 ps inside them
(277 ps; 270 ps), so the latest sink of both levels is now the top's own
(482.7 ps) and the skew 116.0 ps (130.7 ps; 119.8 ps). Hold is that of
section 8.

One class is new among the first twelve: ``scan_in`` into the partitions'
first chain registers in func mode, 8 paths to -116.7 ps (6 into the
partition's own registers, one each into its status block and BIRsp
queue). In slice 0 the path reaches the partition's edge at 1,143 ps
after 245 ps of the top's wire buffers from its ``scan_in[18]`` pin, where
the top's budget gives them 60 ps, and inside the partition three hold
buffers before the input buffer and one after it take about 130 ps of the
partition's 385 ps: the ECO of ``slice_route_11`` repairs input hold with
the inputs 20 ps early. With ``slice_route_10`` (section 9) the class was
not among the first twelve, and the remaining classes' worst was
-84.0 ps, so it stood at -84.0 ps or better.
