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

The picture shows the routed top (run `top_route_2`): the eight pool banks
stand against the west edge, the four partitions in a column along the east
edge, the top's logic in the column between them, and the write data leave
through the corridors north of slice 0 and south of slice 3. The routed
partition that passes sign-off (`slice_route_7`) is in
[doc/images/dmx_slice_route_7.png](doc/images/dmx_slice_route_7.png), and the
placement of the top with that partition's views and the rebuilt grid
(`top_place_16`), not routed, in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The partition `dmx_slice` is signed off (SIGNOFF PASS); the top
`dmx_top` is not. Both levels have been routed and taken through whole
sign-off runs, and every miss of the top stands in `signoff/pending`.

The partition was rebuilt from the committed files and taken through an
ECO on its routed database (`slice_route_7`, records
[runs/slice_route.rst](runs/slice_route.rst), sections 20 and 21): the
core width is capped by the die-area goal (146.880 x 73.440 um,
10,787 um2), both copies of the snoop gate clock their registers 30 ps
ahead of the mean through a delay buffer, and the ECO swaps the clock
leaves of failing paths by slack, repairs setup, hold and slew, and routes
every signal net again (0 violations), followed by a threshold-only setup
stage that routes the swapped cells' nets again. Its recorded sign-off
run (`signoff run signoff/dmx_slice.toml --record`, `slice_signoff_6`)
is SIGNOFF PASS: setup +1.0 ps at SS, +86.7 ps at TT and +118.0 ps at FF,
hold +21.4 ps at SS and +6.1 ps at FF, utilization 54.7%, flop skew
55.3 ps, port-register skew 34.9 ps (limit 44.45 ps), IR 0.60%, and DRC,
LVS, routing, equivalence, RTL comparison, gate-level runs, bench,
coverage and mutants pass. Its views (LEF, Liberty at SS, TT and FF, each
corner in a session of its own from constraints without a driving cell)
were written from this layout. The release run on the same layout
(`signoff run signoff/dmx_slice.toml --release`, `slice_release_2`, 37
minutes on four cores) is SIGNOFF PASS as well (29 checks; the record
check finds its 16 figures equal).

The top was then built again from synthesis with those views (record
[runs/top_place.rst](runs/top_place.rst), section 12, and
[runs/top_route.rst](runs/top_route.rst), sections 9 to 13): placed
+2.9 ps at SS with ideal clocks (`top_place_16`, 95,861 cells, 64.8%);
on its tree the top's flops arrive at 390.1 to 513.2 ps and the partition
pins at 213.7 to 214.1 ps on estimated wires (`top_cts_14`), and on global
routes the window of both levels is 129.6 ps, led late by 40 flops of
write-bus line 2's gated branches (`top_grt_12`); setup is -194.5 ps at
SS after the electrical stage, and the hold chains (6,132 buffers before
2,864 endpoints) bring hold to +1.3 ps on global routes (the hold stage of
`top_route_10`). The first detailed-routing
pass on those stages had left 150,730 violations in 75 minutes
(`top_route_5`). Its cause was found (record
[runs/top_route.rst](runs/top_route.rst), section 13): the incremental
global routes of the electrical and hold stages had given a third of the
nets new guides on M2 and M3 (M2 +23%, M3 +24%, M5 -56% of guide length
on those nets), and 329 cells from synthesis that drive nothing stood,
each unloaded buffer with a tie of its own, at the middle of the die in
the channel between slices 1 and 2. The flow now removes cells that drive
nothing before the ties are inserted, and routes the final placement
globally again before detailed routing (stage `7_guides`; overflow 518
edges, 1,033 before). On those guides the first pass read 16,367
violations at 30% of the die (39,041 on the incremental routes,
`top_route_10`) and ended with 68,400 after 59 minutes on ten threads
(`top_route_11`, against 150,730), 22,458 after the second pass (74
minutes) and 19,723 after the third (50 minutes), 61 to 66% of them in the
upper half of the request ingress, in bins of 1,550 to 1,770 signal pins
per 100 um2; the route was stopped at the start of its fourth pass. The route could not end
within the working session, so the top is still not routed with the
signed-off partition, and its hand-off views cannot be built yet.

The routed top is still `top_route_2` (placement `top_place_7`), whose
sign-off `top_signoff_1` is SIGNOFF FAIL; its misses are listed in
`signoff/pending`. Since then the top's clock distribution and power grid
have been redesigned and judged before routing. A trunk placed by script
(Specification, clock distribution) clocks the top's flops at 401.2 to
496.5 ps at SS on estimated wires (the stock tree gave 523.3 to 731.7 ps on
the same placement), the four partition pins within 1 ps, and the flat
clock check passes on estimated wires with 95.3 ps of skew (`top_cts_10`).
On global routes the window widens to 109.6 ps and setup falls to
-263.5 ps without repair (`top_grt_10`), mostly on long nets that met
their slew limit on placement estimates. The rebuilt grid passes the sign-off IR check with
1.20% VDD and 1.48% VSS on the layout of `top_route_2` (`top_grid_7`,
limit 2%). The comparison of the routed top with its RTL was read to the
end: the netlist matches the RTL, and the check's miss comes from pairing
registers by name (a `tool:` row in `signoff/pending`, record
[runs/top_rtl_compare.rst](runs/top_rtl_compare.rst)). A new top placement
with the partition's new outline, the rebuilt grid and the trunk
(`top_place_10`, -11.8 ps) meets its placed target. On its global routes
two new stages before detailed routing (record
[runs/top_route.rst](runs/top_route.rst), section 7) split a tie net that
fed constant registers in all four slices, put repeaters on 697 nets
longer than the wire limit, and repair hold by chains of buffers before
each failing endpoint (6,350 buffers before 2,902 endpoints in 400 s,
where `repair_timing -hold` had run an hour without progress): setup
-217.1 ps at SS and hold -1.9 ps on global routes (`top_hold_1`). Its
detailed routing was started and stopped after 36 minutes, since its first
pass (45,937 violations at 30% of the die) could not end within the
session; the top is not yet routed with the new trunk, grid and
partition.

`make signoff` has not been run from a clean checkout in one go; its
stages ran one by one. It would not fit a working session as the flow
stands: the partition takes about 3 hours 20 minutes from synthesis to
its views (detailed routing 67 minutes, its ECO 57 minutes), and the top
about 1 hour 50 minutes from synthesis to its hold stage (placement 56
minutes), before a detailed routing whose first two passes took 59 and
74 minutes on ten threads (`top_route_11`). The top's detailed routing is
the stage that is too long, and a placement that routes faster (the upper
half of the request ingress spread out, where 61% of the markers after the
second pass lie) is the fix that is still open. The RTL is frozen as of commit 11157e2
(Specification, section 16). The run table is
[runs/runs.csv](runs/runs.csv), with records in `runs/`, and the design
review of the clock distribution and power grid is section 3 of
[doc/design_review.rst](doc/design_review.rst).

The targets are given in the following table, each with the run and commit
that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slots a cycle, workload | at least 3.96 | 4.000 | bench `+test=workload` | 11157e2 |
| Idle latency, west port to east port | at most 12 cycles | 9 | bench `+test=latency` | 11157e2 |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run signoff/dmx_top.toml --only mutants` | 11157e2 |
| Mutants caught, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run signoff/dmx_slice.toml --only mutants` | 11157e2 |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | `signoff run --only coverage` | c4a276d |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 33,280 routed | `slice_route_7` | c4a276d netlist, 7c3a8df flow |
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 79,385 by the sign-off count, buffers and ties aside (met) | `signoff run signoff/dmx_top.toml --only size` | c4a276d netlist, 3450bc9 limits |
| Partition WNS at SS | met routed | +1.0 ps by sign-off, TNS 0 (met; -32.5 ps before the ECO, `slice_signoff_4`) | `slice_signoff_6` | 7c3a8df flow |
| Top placed WNS at SS | at least -44 ps | +2.9 ps, TNS 0 with the signed-off partition's views (met); -11.8 ps in `top_place_10` with the placed partition's views | `top_place_16` | 176604c |
| Top WNS at SS, global routes | met | -194.5 ps, TNS -48.7 ns after the electrical stage with unloaded cells removed (open: the CE's buffer counts into its output register pair); -203.8 ps in `top_grt_12`, -283.5 ps before ties and repeaters | electrical stage of `top_route_10` | f00b38e |
| Top hold, global routes | met at SS and FF | +1.3 ps after hold chains, SS and FF loaded (6,132 buffers before 2,864 endpoints; up to -80.7 ps before them); +1.5 ps at FF in `top_hold_2` | hold stage of `top_route_10` | f00b38e |
| Top WNS and hold, routed, sign-off | met at every corner | setup -198.1 ps at SS, -56.0 ps at TT, -9.6 ps at FF; hold -137.8 ps at SS, -144.6 ps at FF (open) | `top_signoff_1` | 44556fb, layout of `top_route_2` |
| Top router violations | none | 39 (12 shorts) in `top_route_2`; with the signed-off partition 68,400 after the first pass and 22,458 after the second on remade guides, route not ended (`top_route_11`; 150,730 after the first pass on incremental guides, `top_route_5`) | `top_route_2`, `top_route_11` | 4af57e0 flow, f00b38e |
| Top overflow after global routing | none | 518 edges on the final placement's remade routes (516 on M3; open); 1,033 in `top_grt_12`, most of them single tracks of capacity 0 over the partitions where a net meets a partition pin | `7_guides` of `top_route_11` | f00b38e |
| Partition utilization | 54%, within one point | 54.7% routed (met) | `slice_signoff_6` | 7c3a8df flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_6` | 7c3a8df flow |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 192.4 to 254.0 ps (mean 230.5 ps, the 30 ps snoop lead included), register files 210.4 to 237.2 ps, from the SS view without a driving cell; flop skew 55.3 ps by sign-off (open against the 25 ps spread) | `slice_route_7`, `slice_signoff_6` | 7c3a8df flow |
| Top insertion delay, estimated wires | at most 600 ps | flops 390.1 to 513.2 ps, register files 408.1 to 488.5 ps at SS (met on estimates) | `top_cts_14` | 176604c |
| Skew over both levels' flops and SRAM pins | at most 100 ps | 123.1 ps at SS on estimated wires, 129.6 ps on global routes (open; the late end is 40 flops of write-bus line 2's gated branches) | `top_cts_14`, `top_grt_12` | 176604c |
| Partition clock pins | within 25 ps | 213.7 to 214.1 ps on estimated wires, 208.3 to 216.0 ps on global routes (met) | `top_cts_14`, `top_grt_12` | 176604c |
| Hold, partition | met at every corner | +21.4 ps at SS, +16.8 ps at TT, +6.1 ps at FF (met) | `slice_signoff_6` | 7c3a8df flow |
| SLVT share | at most 28% | 7.1% partition routed, 2.5% top on global routes | `slice_route_7`, `top_hold_2` | 7c3a8df, 176604c |
| Partition IR drop | 1.0% per rail | 0.60% (met) | `slice_signoff_6` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, none pending; the release run passes 29 checks | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_6`), `--release` (`slice_release_2`) | 7c3a8df flow, layout of `slice_route_7` |
| Flat timing of both routed levels, sign-off extraction | met | func: setup -198.1 ps SS, -8.9 ps FF; hold -137.8 ps SS, -144.6 ps FF; shift: hold -137.8 ps SS, -144.6 ps FF (open) | `make check-flat` on `top_signoff_1` parasitics | 33c8814 |
| Top IR drop | 2% per rail | 7.84% VDD, 9.85% VSS with the grid that was routed (open); 1.20% VDD, 1.48% VSS by the same check on that layout with the rebuilt grid | `top_signoff_1`, `top_grid_7` | 44556fb, 98b4160 grid |
| IR drop of both levels added | at most 3% | 8.35% VDD, 10.45% VSS (open); 1.71% VDD, 2.08% VSS with the rebuilt top grid | `make check-ir` on `slice_signoff_2` and `top_signoff_1`; `top_grid_7` | 33c8814, 98b4160 grid |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 756.0 ps, 247.9 ps at SS; 536.0 ps, 228.6 ps at FF (open) | `make check-clocks` on `top_signoff_1` parasitics | 33c8814 |
| Partition clock pins, routed | within 25 ps | mean flop latency 594.9 to 624.4 ps at SS, 29.5 ps apart (open) | `make check-clocks` | 33c8814 |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 30,649 flops, longest 946; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` | 33c8814 |
| Floorplan targets, routed | as specified | partition utilization 52.91% (53 to 55%), no hold buffers in the top (open); channels 12.00 um, corridors 23.16 and 22.92 um (no limit) | `make check-floorplan-targets` | 5efb547 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL (open), see the status above | `signoff run signoff/dmx_top.toml --record` | 44556fb, layout of `top_route_2` |

The partition of `slice_route_3` is the netlist of commit c4a276d (its RTL
has changed since in assertions only) placed and routed with the flow of
commit 056f02e, whose tree scripts were those of commit 4c2e649. The
routed top of `top_route_2` and its sign-off `top_signoff_1` are the
layout of commits 4af57e0 and 44556fb, with the old partition
(`slice_route_2`, 149.472 x 73.440 um) and the old grid. Figures that rest
on the typical-only SRAM views with a 10% derate are estimates. The figures
of this README come from the runs named in the table, on commits up to
f00b38e; the partition's figures come from `slice_route_7`,
`slice_signoff_6` and `slice_release_2` (flow of commit 7c3a8df, netlist
of commit c4a276d), and the top's newest from the build of commit 176604c
with that partition (`top_place_16` to `top_grt_12`) and its stages after
global routing with the flow of commit f00b38e (`top_route_10`,
`top_route_11`).

Closed are the partition's sign-off (SIGNOFF PASS, `slice_signoff_6`), the interface and the specification, the protocol models (both
pass `make model`, and each variant of the plan as first written fails), the
RTL of both levels (frozen), the testbench with nine passing runs, mutants
and coverage (both in CI), the gate-level runs of both levels, the
constraints of both modes, the flow of both levels through routing and GDS,
the partition's outline, hold and views, the floorplan check in CI, the
placed timing target of both levels, the top's size, the top's power grid
design (judged by the sign-off IR check on the last routed layout), the
hand-off rule (`make views-only`, run on `top_route_2` and
`slice_route_2`), and the project's own checks (flat timing, clock
targets, floorplan targets, IR sum, scan shift and four-state
simulations), each seen to fail on a bad input.

Open are every miss of the top's last sign-off run, the partition's flop
spread against the 25 ps of its clock budget, the top's clock window
and setup on global routes, the top's routing with the signed-off
partition (its route on remade guides left 68,400 violations after the
first pass, 22,458 after the second and 19,723 after the third,
`top_route_11`, and was stopped), and with it the top's hand-off views and release 1.0,
which need a routed top. Release 1.0 is not declared. One free site beside every movable cell of the
top (`TOP_PLACE_PAD=1`; fixed cells and taps keep none) now passes
check_placement (`top_place_15`, +3.6 ps placed with the placed
partition's views), but its first detailed-routing pass, run from the
stage before hold repair, read 28,782 violations at 30% and 53,381 at 50%
of the die (`top_route_4`, stopped), so the top's default stays at 0
(record [runs/top_place.rst](runs/top_place.rst), section 11); that pass
ran on the electrical stage's incremental guides, which doubled the
violations of every such trial (record
[runs/top_route.rst](runs/top_route.rst), section 13), so padding has not
yet been judged on guides of its own. The top has not been routed with its new trunk, grid and
partition, and no hold repair has run on a routed top. The setup repair
after global routing is skipped at the top (`GRT_REPAIR=0`): tried again
on the trunk's placement (`top_grt_8`), it showed no progress in 30
minutes. The first detailed routing pass of the top left 63,826 violations
in `top_route_2`, 24,861 of them M2 end-of-line keep-outs in the request
ingress, and took 2 hours 59 minutes on eleven threads; on `top_hold_1`,
with the hold chains, that pass was slower still (45,937 violations at 30%
after 20 minutes), and its cause in the placement is not yet fixed. The
RTL comparison's miss was run again with signoff 1.6d on the same netlist
and gave the same items (`rtl_retry`); its row stays a `tool:` row. See
[runs/top_cts.rst](runs/top_cts.rst), [runs/top_grid.rst](runs/top_grid.rst),
[runs/top_route.rst](runs/top_route.rst),
[runs/top_place.rst](runs/top_place.rst),
[runs/slice_route.rst](runs/slice_route.rst) and
[runs/flat_timing.rst](runs/flat_timing.rst).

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
| `make check-bad-inputs sim-bad-inputs` | the own checks on their bad inputs, each expected to fail |
