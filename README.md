# Boxfish-DMX

Boxfish-DMX is the receive channel demultiplexer of a CXL 3 memory expander
with back-invalidate coherence. It takes the M2S flit payload of one x8 port,
four 16-byte slots a cycle, and steers requests and write headers to four
address slices, one per DRAM channel, while a write-data pool at the top
drives a shared 512-bit write bus. Each slice keeps a conflict table that
orders host requests and writes against the coherence engine's
back-invalidate snoops. The block is built in ASAP7 at 1.125 GHz (889 ps) as
a top level (`dmx_top`) with four hardened partitions (`dmx_slice`).

![Routed top dmx_top](doc/images/dmx_top_route.png)

The picture shows the routed top of the RTL before the ordering repair
(run `top_route_12`, the last top routed, with its placed clock trunk and
rebuilt grid): the eight pool banks stand against the west edge, the four
partitions in a column along the east edge, the top's logic in the column
between them, and the write data leave through the corridors north of
slice 0 and south of slice 3. The routed partition of the repaired RTL
that passes sign-off (`slice_route_9`) is in
[doc/images/dmx_slice_route_9.png](doc/images/dmx_slice_route_9.png), and
the placement of the repaired top (`top_guides_5`) in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The RTL changed after both levels had been laid out. Three deadlocks of
the slices' ordering resources on legal input and the write rate of a
single slice were repaired (BIRsps no longer wait behind RwD headers in
the top, answered snoop entries, credit before snoop while the top holds
no RwD credit, a BIRsp queue that a waiting BIRsp does not hold, and a
six-entry write stage), and shift mode now holds the scan flops' SE pins
instead of the scan-enable port, so that every chain hop into or out of a
gated register is timed (commits 2b0b511 to f64affc; Design Review, cases
D1 to D4; record [runs/bench_ordering.rst](runs/bench_ordering.rst)). The
bench passes with the new cases, the protocol models pass the new rules
and each replaced rule deadlocks in them, and the top's mutant draw is
caught in full. The partition is signed off with the current RTL: it
was laid out again from it (`slice_route_9`, record
[runs/slice_route.rst](runs/slice_route.rst), section 26) and that layout
passes its recorded sign-off run (`slice_signoff_8`, SIGNOFF PASS, 28
checks: setup +8.4 ps at SS, hold +17.9 ps at SS and +5.3 ps at FF in
both modes, port skew 27.7 ps, IR 0.51% and 0.60%), but at 59.3%
utilization against the 54% target (a pending row). The top is not
signed off: it was built again from the repaired RTL on the signed-off partition's
views to its hold chains (`top_guides_5`, record
[runs/top_route.rst](runs/top_route.rst), section 21): placed +6.8 ps,
-59.3 ps after the tree, -264.2 ps on global routes (overflow 536 edges,
517 on M3), -201.3 ps after the electrical stage, 111,311 cells after
6,326 hold-chain buffers before 3,042 endpoints. It is not routed. Every figure of the top below, and every partition figure that
names `slice_route_7` or `slice_route_8`, belongs to the RTL of commit
e671b28 and before. Release 1.0 is not declared.

The build folder of the earlier runs was lost with its machine on
2026-12-24, with every database and the top's release run
(`top_release_1`, cut off before its verdict; record
[runs/top_route.rst](runs/top_route.rst), section 19). The partition was
built again from an empty build folder with the flow of commit c84e2ca,
whose stages now run at the thread counts of the recorded runs, and came
out the same in every figure that the flow prints (`slice_route_8`,
3 hours 6 minutes from the RTL to its views); its sign-off run on that
layout passes with the figures of `slice_signoff_6` (`slice_signoff_7`,
record [runs/slice_route.rst](runs/slice_route.rst), section 24).
The top was built again on those views to its hold chains with the same
figures as `top_place_17` and `top_guides_3` (-18.3 ps placed, -66.8 ps
after the tree, -191.9 ps on global routes, 110,295 cells after the
chains; `top_guides_4`, record [runs/top_route.rst](runs/top_route.rst),
section 20). Its new stage, the ECO's edits on the global routes before
the one detailed route (`7_eco`), stopped with EST-0104 at its first
split buffer after moving one launch register (setup -253.7 to
-231.7 ps by then), and again with every net estimated from placement
(-194.0 ps by then), and a third time without the launch step; it has
not run to its end, so `make` still takes
the guides from the hold stage (`TOP_PRE_ECO=0`). No top of this build is routed: every routed and
signed-off figure of the top below comes from `top_route_12` and
`top_signoff_2`, whose databases were lost.

The partition (`slice_route_7`, records
[runs/slice_route.rst](runs/slice_route.rst), sections 20 and 21) has the
outline 146.880 x 73.440 um (10,787 um2) and passes its recorded sign-off
run (`signoff run signoff/dmx_slice.toml --record`, `slice_signoff_6`):
setup +1.0 ps at SS, +86.7 ps at TT and +118.0 ps at FF, hold +21.4 ps at
SS and +6.1 ps at FF, utilization 54.7%, flop skew 55.3 ps, port-register
skew 34.9 ps (limit 44.45 ps), IR 0.60%, and DRC, LVS, routing,
equivalence, RTL comparison, gate-level runs, bench, coverage and mutants
pass. Its views (LEF, Liberty at SS, TT and FF, each corner in a session
of its own from constraints without a driving cell) were written from
this layout. Its release run on the same layout (`signoff run
signoff/dmx_slice.toml --release`, `slice_release_2`) is SIGNOFF PASS.

The top was built from synthesis with those views and one free site
beside every movable cell (`top_place_17`, record
[runs/top_place.rst](runs/top_place.rst), section 13: 12% fewer signal
pins per area in the request ingress than without padding), taken through
the placed trunk, the electrical stage, hold chains (6,149 buffers before
2,851 endpoints) and global routes made again on the final placement
(overflow 129 edges), and routed in four passes in 3 hours 2 minutes on
eleven threads (`top_route_12`, record
[runs/top_route.rst](runs/top_route.rst), section 15): 64,278, 18,424,
15,986 and 807 violations, the fourth pass alone taking 21 minutes; the
807 left (135 shorts) were not repaired. Its recorded sign-off run
(`signoff run signoff/dmx_top.toml -j 12 --record`, `top_signoff_2`, on
the layout of `top_route_12`) gives:

```text
PASS  lock, size, placement, bench, structure, design, grid, crossings,
      equiv, coverage, gatesim (18 of 18), mutants, parasitics, corners,
      power, exceptions, constrained, sdc, goals
FAIL  ir, macros, levels   only on their pending rows, which no longer
                  fail (ir 1.10% VDD, 1.16% VSS against 2%; the rows are
                  removed from signoff/pending)
OPEN  slack       setup -220.6 ps at SS, 2,016 of 33,292 endpoints (write
                  bus counters into lane clock-gate enables); outputs
                  -85.8 ps; hold -8.8 ps SS, -20.0 ps FF on 5 and 13
                  endpoints
OPEN  clocks      port skew 47.5 ps at SS against 44.45 ps (19 of 1,952);
                  clock slew 131.9 ps at TT on 3 pins
OPEN  electrical  74 pins over the slew limit at SS, worst 0.367 ns
OPEN  lvs         85 shorts
OPEN  routing     778 router markers in 19 rule classes, mostly in the
                  request ingress
OPEN  rtl         tool: the name-paired comparison (4 outputs, 7,537 of
                  15,070 next states, 4 partition inputs)
OPEN  drc         158 markers in 6 rules, in 190 of 950 windows
SIGNOFF FAIL dmx_top (not signed off): 19 passed; failed: macros, ir,
levels; open: rtl, routing, drc, lvs, slack, clocks, electrical
```

The run took 1 hour 22 minutes on 12 cores, and its figures are in
`runs/signoff.csv`. Its three failures are pending rows that no longer
fail; they were removed after the run, which was not repeated with the
new list. Flat timing of
both routed levels on the run's extraction (`make views-only`, record
[runs/flat_timing.rst](runs/flat_timing.rst)) gives setup -220.6 ps at SS
and +52.6 ps at FF, hold -8.8 ps at SS and -20.0 ps at FF, insertion
512.0 ps at SS, skew 139.8 ps at SS and 81.5 ps at FF, and the four
partitions' mean latencies within 6.5 ps.

An ECO of the routed top (`top_eco_1`, commit 7c2577c, `make top-eco`,
record [runs/top_route.rst](runs/top_route.rst), section 17) swaps 261
clock gates with failing enables one threshold faster, slows the nine
leaves of the early port registers of write-bus lane 4 by one threshold
(+7.2 ps), moves `u_ce/out_select` off a clock net that reached it 95 um
away (clock slew 150.3 to 24.5 ps at SS), splits 61 long nets, repairs
setup on the worst half of the failing endpoints, and adds 299 hold-chain
buffers and 74 slew buffers. On its global routes, with the unchanged
nets extracted, setup goes from -220.5 to -88.6 ps at SS (TNS -145.2 to
-15.2 ns) and hold from -20.0 to +10.0 ps. Its detailed route was stopped
after a fifth of its first pass: the router runs that pass over the whole
top as on a fresh route (20,747 violations at that point, 40.4 GB on
eleven threads), so the ECO costs a whole detailed route of about three
hours, and none of its figures is a routed or signed-off one. The top is
still finished from the routing stage (`TOP_FINISH_INPUT=8_droute`).

The `rtl` check of the sign-off command pairs registers by name and
misreads synthesis renames (its `tool:` row in `signoff/pending`). The
project's own proof stands in for it: `make check-rtl-proof` proves the
routed netlist of `top_route_12` equal to the frozen RTL in 22,768 of
22,784 points with `scan_en` at 0, the 16 left being the `scan_out` bits
that the chains drive, and fails on exactly the inverted point of its bad
input (record [runs/top_rtl_compare.rst](runs/top_rtl_compare.rst),
section 7). `make check-ir` on the reports of `top_signoff_2` and
`slice_signoff_6` passes (1.61% VDD, 1.76% VSS against 3%).

`make signoff` has not been run from a clean checkout in one go. As the
flow stands it would not fit a working session: the partition took
3 hours 6 minutes from the RTL to its views in `slice_route_8` (its two
detailed routes, 61 and 59 minutes with the ECO around the second, and
the threshold ECO's 21 minutes are most of it), its sign-off run 33
minutes, and the top 1 hour 52 minutes from its floorplan to its hold
chains in this build (placement 53 minutes beside other runs, tree 24,
global routes 6, electrical 7, hold chains 14; `top_guides_4`), then the
ECO's edits and the guides (about 27 minutes in `top_eco_1` and
`top_guides_3`) before a detailed route of about 3 hours on eleven threads
(`top_route_12`), and its sign-off run 82 minutes (`top_signoff_2`).
`make signoff` now runs the partition's sign-off beside the top's flow
and the top's synthesis beside the partition's, which takes about 40
minutes off the chain; the detailed routes of both levels are the stages
to shorten next. The RTL is frozen as of commit 11157e2
(Specification, section 16). The run table is
[runs/runs.csv](runs/runs.csv), with records in `runs/`, and the design
review of the clock distribution and power grid is section 3 of
[doc/design_review.rst](doc/design_review.rst).

The targets are given in the following table, each with the run and commit
that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slots a cycle, workload | at least 3.96 | 3.996 | bench `+test=workload` | c1e47a5 |
| Idle latency, west port to east port | at most 12 cycles | 9 | bench `+test=latency` | c1e47a5 |
| Writes of one slice | at least 0.79 a cycle from the link, one a cycle after a stall | 0.800 (the link's limit, 0.333 before the repair); 20 queued writes in 20 consecutive cycles (56 before) | bench `+test=write_rate` | c1e47a5 |
| Deadlock cases on legal input | none hangs | d01 to d08 pass (d01 to d03 hung before the repair) | bench `+test=cases +list=tests/cases/deadlock.list` | c1e47a5 |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff run signoff/dmx_top.toml --only mutants` | c1e47a5 |
| Mutants caught, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor changes nothing after the first cycle of a reset) | `signoff run signoff/dmx_slice.toml --only mutants` | c1e47a5 |
| Coverage, lines and branches | 90% | 99.8%, 99.8% | `signoff run --only coverage` | c369959 |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 35,858 routed (33,280 before the repair) | `slice_route_9` | d9a767d RTL, 850e74f flow |
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 79,385 by the sign-off count, buffers and ties aside (met) | `signoff run signoff/dmx_top.toml --only size` | c4a276d netlist, 3450bc9 limits |
| Partition WNS at SS | met routed | +8.4 ps by sign-off, TNS 0 (met; +1.0 ps before the repair, `slice_signoff_6`) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| Top WNS at SS, repaired RTL | met | placed +6.8 ps; -59.3 ps after the tree; -264.2 ps on global routes (overflow 536 edges); -201.3 ps after the electrical stage (open; not routed) | `top_guides_5` | 850e74f, RTL of d9a767d |
| Top placed WNS at SS | at least -44 ps | +2.9 ps, TNS 0 with the signed-off partition's views (met); -11.8 ps in `top_place_10` with the placed partition's views | `top_place_16` | 176604c |
| Top WNS at SS, global routes | met | -194.5 ps, TNS -48.7 ns after the electrical stage with unloaded cells removed (open: the CE's buffer counts into its output register pair); -203.8 ps in `top_grt_12`, -283.5 ps before ties and repeaters | electrical stage of `top_route_10` | f00b38e |
| Top hold, global routes | met at SS and FF | +1.3 ps after hold chains, SS and FF loaded (6,132 buffers before 2,864 endpoints; up to -80.7 ps before them); +1.5 ps at FF in `top_hold_2` | hold stage of `top_route_10` | f00b38e |
| Top WNS and hold, routed, sign-off | met at every corner | setup -220.6 ps at SS (2,016 endpoints), outputs -85.8 ps at SS; hold -8.8 ps at SS and -20.0 ps at FF on 5 and 13 endpoints (open; -198.1 ps and -137.8 ps in `top_signoff_1` before hold chains) | `top_signoff_2` | 93679ec, layout of `top_route_12` |
| Top router violations | none | 807 after four passes (135 shorts; 64,278, 18,424, 15,986 before), no antenna violation (open) | `top_route_12` | f00b38e scripts, defaults of 35afe36 |
| Top overflow after global routing | none | 129 edges on M5 on the padded placement's remade routes (open); 518 without padding (`top_route_11`) | `top_guides_3` | f00b38e scripts, defaults of 35afe36 |
| Partition utilization | 54%, within one point | 59.3% routed (open; 54.7% before the repair) | `slice_route_9` | d9a767d RTL, 850e74f flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 192.4 to 254.0 ps (mean 230.5 ps, the 30 ps snoop lead included), register files 210.4 to 237.2 ps, from the SS view without a driving cell; flop skew 55.3 ps by sign-off (open against the 25 ps spread) | `slice_route_7`, `slice_signoff_6` | 7c3a8df flow |
| Top insertion delay, estimated wires | at most 600 ps | flops 390.1 to 513.2 ps, register files 408.1 to 488.5 ps at SS (met on estimates) | `top_cts_14` | 176604c |
| Skew over both levels' flops and SRAM pins | at most 100 ps | 139.8 ps at SS, 81.5 ps at FF on the routed levels (open); 123.1 ps at SS on estimated wires in `top_cts_14` | `views-tables` on `top_signoff_2` parasitics | 93679ec |
| Partition clock pins | within 25 ps | 213.7 to 214.1 ps on estimated wires, 208.3 to 216.0 ps on global routes (met) | `top_cts_14`, `top_grt_12` | 176604c |
| Hold, partition | met at every corner in both modes | +17.9 ps at SS, +15.2 ps at TT, +5.3 ps at FF, func and shift with every gated register's chain hops timed (met) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| SLVT share | at most 28% | 7.1% partition routed, 2.5% top on global routes | `slice_route_7`, `top_hold_2` | 7c3a8df, 176604c |
| Partition IR drop | 1.0% per rail | 0.51% VDD, 0.60% VSS (met) | `slice_signoff_8` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS with the repaired RTL: 28 checks passed, none pending; the release run passes 29 checks, its 16 record figures equal (before the repair: `slice_signoff_6`, `slice_signoff_7`, `slice_release_2`, `slice_release_3`) | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_8`), `--release` (`slice_release_4`) | 850e74f, layout of `slice_route_9` |
| Flat timing of both routed levels, sign-off extraction | met | func: setup -220.6 ps SS (TNS -147.3 ns), +52.6 ps FF; hold -8.8 ps SS, -20.0 ps FF; shift: setup met, hold the same (open) | `views-tables` (code of `make check-flat`) on `top_signoff_2` and `slice_signoff_6` parasitics | 93679ec |
| Top IR drop | 2% per rail | 1.10% VDD, 1.16% VSS (met) | `top_signoff_2` | 93679ec, layout of `top_route_12` |
| IR drop of both levels added | at most 3% | 1.61% VDD, 1.76% VSS (met) | `make check-ir` on `slice_signoff_6` and `top_signoff_2` | 93679ec, check of 12abc5b |
| Top WNS and hold after the ECO, global routes | met | setup -88.6 ps at SS, TNS -15.2 ns; hold +10.0 ps, SS and FF loaded (not routed: the ECO's detailed route was stopped) | `top_eco_1` | 7c2577c |
| Routed top against the RTL, own proof | every point proved | 22,768 of 22,784 points, the 16 `scan_out` bits aside (met; stands in for the sign-off command's `rtl` check, a `tool:` row) | `make check-rtl-proof` on `top_route_12` | 12abc5b |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 512.0 ps, 139.8 ps at SS (skew open); 321.8 ps, 81.5 ps at FF | `views-tables` (code of `make check-clocks`) on `top_signoff_2` and `slice_signoff_6` parasitics | 93679ec |
| Partition clock pins, routed | within 25 ps | mean flop latency spread 6.5 ps at SS, 5.2 ps at FF; pins 216.5 to 222.9 ps at SS (met) | `views-tables` on `top_signoff_2` parasitics | 93679ec |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 30,649 flops, longest 946; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` on `top_route_12` and `slice_route_7` | 93679ec |
| Floorplan targets, routed | as specified | pass: partition utilization 54.68%, hold cells 2.59% of the top's and 2.71% of both levels' cell area, SLVT 5.07%; channels 12.00 um, corridors 21.96 um (no limit) | `make check-floorplan-targets` on `top_route_12` and `slice_route_7` | 93679ec |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, lvs, rtl, routing and drc open; macros, ir and levels failed only on pending rows that no longer fail (open) | `signoff run signoff/dmx_top.toml -j 12 --record` (`top_signoff_2`) | 93679ec, layout of `top_route_12` |

The figures of this README come from the runs named in the table. Those
of the repaired RTL come from `slice_route_9`, `slice_signoff_8`,
`slice_release_4` and `top_guides_5` (RTL of commit d9a767d, flow of
commit 850e74f) and the bench rows from commit c1e47a5. Before the
repair, the partition's came from `slice_route_7`, `slice_signoff_6` and
`slice_release_2` (flow of commit 7c3a8df, netlist of commit c4a276d),
and the rebuild from an empty build folder, `slice_route_8`,
`slice_signoff_7` and `slice_release_3` (commit c84e2ca), gave the same
figures. The
top's routed figures come from `top_place_17`, `top_guides_3`,
`top_route_12` and `top_signoff_2`: the scripts of commit f00b38e with
`TOP_PLACE_PAD=1 TOP_ROUTE_ITERATIONS=3 TOP_ANTENNA_ROUNDS=0`, the defaults
of commit 35afe36, and the sign-off configuration and records of commit
93679ec and after. The ECO's figures come from `top_eco_1` (commit
7c2577c) and the own proof's from commit 12abc5b, both on the layout of
`top_route_12`. The older rows name their own runs (`top_route_2` and
`top_signoff_1` are the layout of commits 4af57e0 and 44556fb, with the
older partition). Figures that rest on the typical-only SRAM views with a
10% derate are estimates.

Closed are the repair of the three ordering deadlocks and the one-slice
write rate in the RTL, the bench, the protocol models and the documents
(the bench's new cases pass, both models pass and each replaced rule
deadlocks in them, the top's mutant draw is caught in full and the
partition's in 29 of 30), the shift-mode constraints that time every
chain hop, and the partition's sign-off with the repaired RTL
(`slice_signoff_8`), besides what closed before for the earlier RTL: the
interface and the specification, the gate-level runs, the partition's
outline and views, the top's size and power grid (IR 1.10% and 1.16%,
`top_signoff_2`), the floorplan targets, the IR drop of both levels
added, the own proof of the routed netlist against the RTL, and the scan
shift and four-state runs on the routed netlists.

Open are the top's layout with the repaired RTL (synthesized and placed
in this change's runs, neither routed nor signed off, and its own proof's
register pairs not yet renamed for the new synthesis, and its die
0.864 um wider than the outline and pin map that the Integration Notes
give), the partition's
utilization (59.3% against 54%), the open case W3 of the design review
(a memory controller that holds a snooped read by keeping
`mcN_req_ready` low), and from the top's last routed layout of the
earlier RTL: setup (-220.6 ps at SS; the write bus's counters into its
lanes' clock-gate enables lead, then the request ingress), the hold
misses on 5 and 13 endpoints and the 74 slew misses left after routing,
the skew of both levels at SS (139.8 ps against 100 ps), the port skew
and three clock-slew pins, the 807 router violations left after four
passes (85 LVS shorts, 158 DRC markers), the RTL comparison's `tool:`
row, `make signoff` from a clean checkout in one go, and with them
release 1.0. The next step is the top's layout on the repaired
partition's views (`make top-gds`, with the guides from the hold stage
until the ECO on global routes is mended of its EST-0104 stop), the
detailed route of about three hours on eleven threads, a sign-off
run, its release run and the views. See
[runs/top_place.rst](runs/top_place.rst),
[runs/top_route.rst](runs/top_route.rst),
[runs/flat_timing.rst](runs/flat_timing.rst),
[runs/top_cts.rst](runs/top_cts.rst), [runs/top_grid.rst](runs/top_grid.rst)
and [runs/slice_route.rst](runs/slice_route.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/top`, `rtl/slice`), wrappers and own SRAM models |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, scan and reset benches, case files and bad inputs of the own checks |
| `model/` | Murphi models of the conflict table's ordering rules |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS synthesis settings, the own Tcl stages through routing and GDS, make rules of the own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design files read by the sign-off command |
| `scripts/` | the floorplan and scan target check, flat timing, clock, floorplan and IR target checks |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the flow, and rumur (Debian package,
installed by `make model` when missing). `build/` holds every result and
may be a link to a cache folder; nothing in it is committed.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the checks run on every landing (the test command) |
| `make model` | both protocol models, outside CI |
| `make bench` | lock, design and bench checks of `dmx_top` by the sign-off command |
| `make mutants` | mutant check of the bench |
| `make place` | both levels through placement, with their pictures |
| `make early` | early sign-off of both levels |
| `make layout` | both levels to GDS, with the partition's views |
| `make views` | both levels to GDS, then the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, budgets, latency and flat timing tables) in `build/handoff` |
| `make views-only` | the hand-off views from the layouts already built (the variables may name a sign-off run's netlists and SPEF) |
| `make signoff` | both levels to GDS, a whole sign-off run of each, and the own checks |
| `make check-rtl-proof` | the own proof of the routed top netlist against the frozen RTL |
| `make check-bad-inputs sim-bad-inputs` | the own checks on their bad inputs, each expected to fail |
