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

The picture shows the routed top (run `top_route_13`, the RTL of commit
d9a767d on the signed-off partition): the eight pool banks stand against
the west edge, the four partitions in a column along the east edge, the
top's logic in the column between them, and the write data leave through
the corridors north of slice 0 and south of slice 3. The routed
partition is in
[doc/images/dmx_slice_route_9.png](doc/images/dmx_slice_route_9.png), and
the placed top in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The figures of this section come from the RTL of commit d9a767d and the
flow of commit 850e74f (runs `slice_route_9`, `slice_signoff_8`,
`slice_release_4`, `top_guides_5`, `top_route_13` and `top_signoff_3`),
with the own checks of commit 7c9a700. The partition is signed off; the
top is routed and taken through a recorded sign-off run, and is not
signed off. Release 1.0 is not declared.

Three deadlocks of the slices' ordering resources on legal input and the
write rate of a single slice were repaired in the RTL (BIRsps no longer
wait behind RwD headers in the top, answered snoop entries, credit before
snoop while the top holds no RwD credit, a BIRsp queue that a waiting
BIRsp does not hold, and a six-entry write stage), and shift mode holds
the scan flops' SE pins instead of the scan-enable port, so that every
chain hop into or out of a gated register is timed (commits 2b0b511 to
f64affc; Design Review, cases D1 to D4; record
[runs/bench_ordering.rst](runs/bench_ordering.rst)). The bench passes with
the new cases, the protocol models pass the new rules and each replaced
rule deadlocks in them, and the top's mutant draw is caught in full.

The partition was laid out again from that RTL (`slice_route_9`, record
[runs/slice_route.rst](runs/slice_route.rst), section 26) and passes its
recorded sign-off run (`signoff run signoff/dmx_slice.toml --record`,
`slice_signoff_8`, SIGNOFF PASS, 28 checks) and its release run
(`slice_release_4`, SIGNOFF PASS, 29 checks, the 16 record figures
equal): setup +8.4 ps at SS, +85.0 ps at TT, +122.1 ps at FF, hold
+17.9 ps at SS and +5.3 ps at FF in both modes, port skew 27.7 ps, IR
0.51% and 0.60%, outline 146.880 x 73.440 um, but at 59.3% utilization
against the 54% target (a pending row). Its views (LEF, Liberty at SS,
TT and FF, each corner in a session of its own from constraints without a
driving cell) were written from this layout.

The top was built on those views from synthesis to its hold chains
(`top_guides_5`, record [runs/top_route.rst](runs/top_route.rst), section
21) and routed from its hold stage with `make top-gds` (`top_route_13`,
section 22): guides remade on the final placement overflow on 151 edges,
and the router's seven passes took 1 hour 27 minutes on eleven threads
(66,114, 20,683, 18,696, 1,070, 75, 11 and 11 violations), leaving 11
(2 shorts). The flow reads -211.3 ps of setup at SS after routing. Its
recorded sign-off run (`signoff run signoff/dmx_top.toml -j 12 --record`,
`top_signoff_3`) gives:

```text
PASS  lock, size, placement, design, bench, grid, structure, equiv,
      coverage, crossings, mutants, gatesim (22 of 22), macros, power,
      parasitics, corners, ir (1.11% VDD, 1.17% VSS), exceptions,
      constrained, sdc, levels, goals
OPEN  slack       setup -211.3 ps at SS, 2,723 of 33,802 endpoints (CE
                  port's BIRsp merge); outputs -95.8 ps; hold -1.6 ps at
                  TT and -10.2 ps at FF on 2 and 25 endpoints, both modes
OPEN  clocks      port skew 65.1 ps at SS against 44.45 ps (80 of 1,952)
OPEN  electrical  191 pins over the slew limit at SS, worst 0.399 ns
OPEN  lvs         2 shorts
OPEN  routing     11 router markers
OPEN  drc         183 markers in 3 rules (M4.W.3 160 over the
                  partitions' register files), in 198 of 988 windows
OPEN  rtl         tool: the name-paired comparison (4 outputs, 9,045 of
                  15,309 next states, 4 partition inputs)
SIGNOFF OPEN dmx_top (not signed off): 22 passed; open: rtl, routing,
drc, lvs, slack, clocks, electrical
```

The run took 65 minutes on 12 cores, and its figures are in
`runs/signoff.csv`. Flat timing of both routed levels on the sign-off
runs' extraction (`make views-only`, record
[runs/flat_timing.rst](runs/flat_timing.rst), section 8) gives setup
-211.3 ps at SS and +44.2 ps at FF, hold +8.8 ps at SS and -10.2 ps at FF
(21 endpoints, 16 of them scan inputs of write-bus line registers), the
same hold in shift mode, insertion 486.6 ps at SS, skew 119.8 ps at SS
(limit 100 ps) and 84.1 ps at FF, and the partitions' mean latencies
within 5.3 ps. The worst setup paths run in the CE port, from a BIRsp
buffer's count through the round-robin pick into the two output
registers (95 endpoints, -211.3 ps), then from the link slot pins into the
link receiver (-164.6 ps), the request ingress and the write bus; the
launch register of the worst path is clocked 61 ps after its capture
register, behind the delay buffers that balance the ungated leaves.

The sign-off command's `rtl` check pairs registers by name and misreads
synthesis renames; it was run again on this netlist and still does (its
`tool:` row in `signoff/pending`). The project's own proof stands in for
it: `make check-rtl-proof` proves the routed netlist of `top_route_13`
equal to the RTL in 23,026 of 23,042 points with `scan_en` at 0, the 16
left being the `scan_out` bits that the chains drive (record
[runs/top_rtl_compare.rst](runs/top_rtl_compare.rst), section 8). `make
sim-scan` (40 chains, 33,697 flops, longest 962) and `make sim-reset-x`
pass on the routed netlists of `top_route_13` and `slice_route_9`.
`make check-ir` on the reports of `top_signoff_3` and `slice_signoff_8`
passes (1.62% VDD, 1.77% VSS against 3%). `make check-floorplan-targets`
fails on the partition's utilization alone (59.3%; hold cells 2.91% of
both levels' cell area, SLVT 4.54%, channels 12.00 um), `make check-flat`
fails on the setup and hold misses above, and `make check-clocks` on the
skew at SS. Each of these own checks has a bad input that it must fail
on (`make check-bad-inputs`); of those, only the proof's was run on this
layout, and it fails on exactly its inverted point.

The layouts of the RTL before the repair are recorded, not rebuilt:
`top_route_12` and `top_signoff_2` (setup -220.6 ps at SS, 807 router
violations, 85 shorts) in [runs/top_route.rst](runs/top_route.rst),
sections 15 and 16, and the partition's `slice_route_7` and
`slice_signoff_6` in [runs/slice_route.rst](runs/slice_route.rst). The
ECO of that routed top (`top_eco_1`, section 17) ran at commit 7c2577c
on the layout of `top_route_12`; its stages (`make top-eco`) stay in the
tree outside the build and CI, and were run again on `top_route_13`
(`top_eco_2`, below). Its pre-route form (stage `7_eco`) stops with EST-0104 and is off
by default (`TOP_PRE_ECO=0`).

`make signoff` has not been run from a clean checkout in one go. As the
flow stands it takes longer than a working session: the partition took
3 hours 6 minutes from the RTL to its views in `slice_route_8`, its
sign-off run 12 to 33 minutes, the top 58 minutes from synthesis to its
hold chains (`top_guides_5`), 1 hour 33 minutes from there to GDS
(`top_route_13`) and 65 minutes of sign-off (`top_signoff_3`).
`make signoff` runs the partition's sign-off beside the top's flow and
the top's synthesis beside the partition's. The RTL was frozen as of
commit 11157e2 and changed since only for the repair, last in commit
d9a767d (Specification, section 16). The run table is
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
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 81,253 by the sign-off count, buffers and ties aside (met) | `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| Partition WNS at SS | met routed | +8.4 ps by sign-off, TNS 0 (met; +1.0 ps before the repair, `slice_signoff_6`) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| Top WNS at SS, before routing | met | placed +6.8 ps; -59.3 ps after the tree; -264.2 ps on global routes; -201.3 ps after the electrical stage (open) | `top_guides_5` | d9a767d RTL, 850e74f flow |
| Top WNS and hold, routed, sign-off | met at every corner | setup -211.3 ps at SS (2,723 endpoints), outputs -95.8 ps at SS; hold -1.6 ps at TT and -10.2 ps at FF on 2 and 25 endpoints, both modes (open) | `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| Top router violations | none | 11 after seven passes (2 shorts; 66,114, 20,683, 18,696, 1,070, 75, 11 before), no antenna violation (open) | `top_route_13` | d9a767d RTL, 850e74f flow |
| Top overflow after global routing | none | 151 edges (130 on M3) on the guides remade from the hold stage (open); 536 on the global-route stage | `top_route_13`, `top_guides_5` | d9a767d RTL, 850e74f flow |
| Partition utilization | 54%, within one point | 59.3% routed (open; 54.7% before the repair) | `slice_route_9` | d9a767d RTL, 850e74f flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 225.8 to 270.0 ps (mean 253.5 ps), register files 240.4 to 247.7 ps, clock gates 136.2 to 175.5 ps, from the SS view's session without a driving cell (flop spread 44.2 ps, open) | `slice_route_9` | d9a767d RTL, 850e74f flow |
| Hold, partition | met at every corner in both modes | +17.9 ps at SS, +15.2 ps at TT, +5.3 ps at FF, func and shift with every gated register's chain hops timed (met) | `slice_signoff_8` | d9a767d RTL, 850e74f flow |
| Port-register clock skew | at most 44.45 ps | partition 27.7 ps (met, `slice_signoff_8`); top 65.1 ps at SS, 80 of 1,952 port registers over (open) | `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| SLVT share | at most 28% | 6.17% partition, 2.44% top, 4.54% both levels (met) | `make check-floorplan-targets` on `slice_route_9` and `top_route_13` | 7c9a700, layout of `top_route_13` |
| Partition IR drop | 1.0% per rail | 0.51% VDD, 0.60% VSS (met) | `slice_signoff_8` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS with the repaired RTL: 28 checks passed, none pending; the release run passes 29 checks, its 16 record figures equal (before the repair: `slice_signoff_6`, `slice_signoff_7`, `slice_release_2`, `slice_release_3`) | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_8`), `--release` (`slice_release_4`) | 850e74f, layout of `slice_route_9` |
| Flat timing of both routed levels, sign-off extraction | met | func: setup -211.3 ps SS (TNS -135.6 ns), +44.2 ps FF; hold +8.8 ps SS, -10.2 ps FF; shift: setup met, hold the same (open) | `make check-flat` and `views-tables` on the parasitics of `top_signoff_3` and `slice_signoff_8` | 7c9a700, layout of `top_route_13` |
| Top IR drop | 2% per rail | 1.11% VDD, 1.17% VSS (met) | `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| IR drop of both levels added | at most 3% | 1.62% VDD, 1.77% VSS (met) | `make check-ir` on `slice_signoff_8` and `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| Routed top against the RTL, own proof | every point proved | 23,026 of 23,042 points, the 16 `scan_out` bits aside (met; stands in for the sign-off command's `rtl` check, a `tool:` row) | `make check-rtl-proof` on `top_route_13` | 7c9a700 |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 486.6 ps, 119.8 ps at SS (skew open); 316.9 ps, 84.1 ps at FF | `make check-clocks` and `views-tables` on the parasitics of `top_signoff_3` and `slice_signoff_8` | 7c9a700, layout of `top_route_13` |
| Partition clock pins, routed | within 25 ps | mean flop latency spread 5.3 ps at SS, 2.8 ps at FF; pins 216.6 to 221.2 ps at SS (met) | `views-tables` on the parasitics of `top_signoff_3` | 7c9a700, layout of `top_route_13` |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 33,697 flops, longest 962; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` on `top_route_13` and `slice_route_9` | 7c9a700 |
| Floorplan targets, routed | as specified | fail on partition utilization 59.30% alone; hold cells 3.14% of the partition's, 2.64% of the top's and 2.91% of both levels' cell area; channels 12.00 um (open) | `make check-floorplan-targets` on `top_route_13` and `slice_route_9` | 7c9a700 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; slack, clocks, electrical, lvs, routing, drc and rtl (a `tool:` row) open | `signoff run signoff/dmx_top.toml -j 12 --record` (`top_signoff_3`) | 7c9a700, layout of `top_route_13` |

The figures of this README come from the runs named in the table: the
RTL of commit d9a767d, the flow of commit 850e74f and the own checks of
commit 7c9a700 (`slice_route_9`, `slice_signoff_8`, `slice_release_4`,
`top_guides_5`, `top_route_13`, `top_signoff_3`), and the bench rows from
commit c1e47a5. Figures that rest on the typical-only SRAM views with a
10% derate are estimates.

Closed are the repair of the three ordering deadlocks and the one-slice
write rate in the RTL, the bench, the protocol models and the documents
(the bench's new cases pass, both models pass and each replaced rule
deadlocks in them, the top's mutant draw is caught in full and the
partition's in 29 of 30), the shift-mode constraints that time every
chain hop, the partition's sign-off with the repaired RTL
(`slice_signoff_8`, `slice_release_4`), the top's layout with the
repaired RTL (`top_route_13`) and its sign-off run (`top_signoff_3`), the
hand-off views written from both (`make views-only`), the interface and
the specification, the gate-level runs, the top's size and power grid
(IR 1.11% and 1.17%), the IR drop of both levels added (1.62% and
1.77%), the own proof of the routed netlist against the RTL, and the scan
shift and four-state runs on the routed netlists.

Open are the top's setup (-211.3 ps at SS; the CE port's BIRsp merge
leads, then the link slot pins into the link receiver, the request
ingress and the write bus), its hold misses (-10.2 ps at FF on 25
endpoints, -1.6 ps at TT on 2), the 191 slew pins, the port skew
(65.1 ps against 44.45 ps) and the skew of both levels at SS (119.8 ps
against 100 ps), the 11 router markers with their 2 shorts, 183 DRC
markers (160 of them M4.W.3 over the partitions' register files), the
RTL comparison's `tool:` row, the partition's utilization (59.3% against
54%), the open case W3 of the design review (a memory controller that
holds a snooped read by keeping `mcN_req_ready` low), `make signoff`
from a clean checkout in one go, and with them release 1.0. An ECO of
the routed top (`top_eco_2`, `make top-eco`) took setup on its global
routes from -211.3 to -75.4 ps with hold at +9.7 ps, but its detailed
route stopped in its third pass with DRT-1231 (a pin without an access
point), so none of its figures is a routed one
([runs/top_route.rst](runs/top_route.rst), section 25). The causes of the top's open
items, read from the reports of `top_signoff_3`, and the fixes for its
next layout are in [runs/top_route.rst](runs/top_route.rst), section 24.
See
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
