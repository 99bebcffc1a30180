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
partition in its frozen outline (`slice_route_3`) is in
[doc/images/dmx_slice_route.png](doc/images/dmx_slice_route.png), and the
newer placement of the top with that partition and the rebuilt grid
(`top_place_9`), not yet routed, in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The design is not signed off. Both levels have been routed and taken
through whole sign-off runs, and every miss stands in `signoff/pending`.

The partition now has its frozen outline, 146.880 x 73.440 um
(10,787 um2, under the die-area goal of 10,800 um2), and was routed again
(`slice_route_3`: 54.2% utilization, detailed routing in 59.5 minutes on
six threads, no router violation). Hold is met at every corner. Its
recorded sign-off (`slice_signoff_3`) is SIGNOFF OPEN: every failure stands
in `signoff/pending`. It fails on setup (-69.8 ps at SS, the
conflict table's allocation net of 105 loads and input ports behind hold
buffers), on slew at 52 pins of that net, and on one port register 44.8 ps
from the mean clock (44.45 ps allowed); IR, DRC, LVS, routing, equivalence,
the RTL comparison, gate-level runs, bench, coverage and mutants pass. Its
views (LEF, Liberty at SS, TT and FF, each corner in a session of its own
from constraints without a driving cell) are written after its GDS. Its
release run (`signoff run --release`, `slice_release_1`) is SIGNOFF FAIL
on the same three items. An ECO stage on the routed partition
(`slice_route_4`, record [runs/slice_route.rst](runs/slice_route.rst),
section 18) splits the allocation net by load group, swaps the hold
buffers beyond the need on failing paths to SLVT, repairs setup and adds
hold chains: -6.0 ps and TNS -66.3 ps at SS before its routing (from
-69.8 ps and -10.20 ns), hold 10 ps at SS and FF. Its routing of the
changed nets stopped in its third pass with DRT-1231 (a scan-enable pin
without an access point), so the figures of the partition above and in
the table are still those of `slice_route_3`. The
input ports' hold need was traced to the input clock gates, which hang
on the register files' tree and move 65 ps against the mean clock between
SS and FF (section 17 of that record).

A rebuild of the partition from the committed files (flow of commit
dea0f3e, `slice_route_5`, record section 19) sets the snoop lead to 30 ps
with a delay cell at the snoop gate's clock pin, inside the port-register
limit, and routes with no violation in 63.5 minutes on six threads; its
final stage gives -36.6 ps at SS by the flow's own extraction. It was not
signed off, and its die came out 147.744 um wide (10,850 um2, over the
goal), a difference from `slice_route_3` not yet explained.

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
stages ran one by one. The RTL is frozen as of commit 11157e2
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
| Partition cells | about 22,000 | 32,823 routed | `slice_route_3` | c4a276d netlist, 056f02e flow |
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 79,385 by the sign-off count, buffers and ties aside (met) | `signoff run signoff/dmx_top.toml --only size` | c4a276d netlist, 3450bc9 limits |
| Partition WNS at SS | met routed | -69.8 ps by sign-off, TNS -10.36 ns (open; -55.2 ps in `slice_route_2`) | `slice_signoff_3` | 056f02e flow |
| Top placed WNS at SS | at least -44 ps | -11.8 ps, TNS -26.5 ps with the partition's new outline, the rebuilt grid, repeaters on long nets and the read slot in the east strip (met; +7.2 ps without that anchor in `top_place_9`; -114.2 ps in `top_place_7`, the placement that was routed) | `top_place_10` | c7b2022 flow |
| Top WNS at SS, global routes | met | -217.1 ps, TNS -98.8 ns after ties, repeaters on long nets and hold chains (open: write strobes into the line data's clock-gate enables); -263.5 ps before them (`top_grt_10`) | `top_hold_1` | 032ec17 flow |
| Top hold, global routes | met at SS and FF | -1.9 ps worst after the hold chains (from -114.1 ps, 2,902 endpoints); hold buffers 2.8% of the cell area | `top_hold_1` | 032ec17 flow |
| Top WNS and hold, routed, sign-off | met at every corner | setup -198.1 ps at SS, -56.0 ps at TT, -9.6 ps at FF; hold -137.8 ps at SS, -144.6 ps at FF (open) | `top_signoff_1` | 44556fb, layout of `top_route_2` |
| Top router violations | none | 39 (12 shorts) | `top_route_2` | 4af57e0 flow |
| Top overflow after global routing | none | 129 tracks on M3 | `top_route_1` | ab5bf37 floorplan |
| Partition utilization | 54%, within one point | 54.2% routed (met) | `slice_route_3` | 056f02e flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_3` | 056f02e flow |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 179.6 to 254.0 ps (mean 228.2; 212.8 to 254.0 without the 56 snoop registers led by 40 ps), register files 210.0 to 225.0 ps (open) | `slice_route_3` | 056f02e flow |
| Top insertion delay, estimated wires | at most 600 ps | flops 401.2 to 496.5 ps, register files 434.7 to 470.1 ps at SS (met on estimates) | `top_cts_10` | f66c93d flow |
| Skew over both levels' flops and SRAM pins | at most 100 ps | 95.3 ps at SS and 61.7 ps at FF on estimated wires (flat clock check passes); 109.6 ps at SS on global routes (open) | `top_cts_10`, `top_grt_10` | f66c93d, c7b2022 flow |
| Partition clock pins | within 25 ps | 209.9 to 210.9 ps on estimated wires, 208.1 to 216.6 ps on global routes (met) | `top_cts_10`, `top_grt_10` | f66c93d, c7b2022 flow |
| Hold, partition | met at every corner | +2.5 ps worst (met at SS, TT and FF) | `slice_signoff_3` | 056f02e flow |
| SLVT share | at most 28% | 5.1% partition routed, 1.2% top placed | `slice_route_3`, `top_place_9` | 056f02e flow |
| Partition IR drop | 1.0% per rail | 0.60% (met) | `slice_signoff_3` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF OPEN, every failure pending: setup -69.8 ps at SS, slew on 52 pins, one port register 44.8 ps from the mean clock; hold, IR, DRC, LVS, routing, equivalence, RTL comparison, gate-level runs, bench, coverage and mutants pass | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_3`) | 056f02e, layout of `slice_route_3` |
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
8c4cfb3.

Closed are the interface and the specification, the protocol models (both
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

Open are the partition's misses listed in `signoff/pending`, every miss of
the top's last sign-off run, and the top's clock window and setup on global
routes. The top has not been routed with its new trunk, grid and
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
