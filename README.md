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

The picture shows the routed top (run `top_route_13`, whose layout
carries over unchanged to the RTL of commit ce0dd0e): the eight pool banks
stand against the west edge, the four partitions in a column along the
east edge, the top's logic in the column between them, and the write data
leave through the corridors north of slice 0 and south of slice 3. The
routed partition (`slice_route_11`) is in
[doc/images/dmx_slice_route_11.png](doc/images/dmx_slice_route_11.png), and
the placed top in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The figures of this section come from the RTL of commit ce0dd0e, the flow
of commit 5203342 and the runs `slice_route_11`, `slice_signoff_10`,
`top_route_13` and `top_signoff_5`, with the views and own checks named in
the target table. The partition is signed off; the top is not, and
release 1.0 is not declared.

The partition (`slice_route_11`, record
[runs/slice_route.rst](runs/slice_route.rst), section 28) passes its
recorded sign-off run with nothing pending:

```text
signoff run signoff/dmx_slice.toml -j 6 --record   (slice_signoff_10, 15 min)
PASS  28 checks; setup +3.3 ps SS, +81.1 ps TT, +116.1 ps FF; hold
      +21.0 ps SS, +11.6 ps TT, +2.9 ps FF, func and shift; no slew pin
      over; port skew 24.1 ps; IR 0.51% VDD, 0.60% VSS; mutants 29 of 30
      and 20 of 20 (the survivor changes nothing at the ports)
SIGNOFF PASS dmx_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record
```

Its die is 146.880 x 73.440 um, its LEF that of the top's layout, and its
views put the flops at 225.4 to 265.4 ps at SS (mean 249.4 ps, the snoop
registers 24 ps ahead of it by design). Each load of a tie cell has a tie
of its own; the write stage's logic on `wbus_taken` is placed halfway
toward the head registers that it selects; the register tree's root delay
is trimmed to the latency that the top was balanced for; and the threshold
ECO speeds the clock paths of the latest flops (Specification, sections
10.2 and 11.2).

The top's layout `top_route_13` carries over (the partition's LEF is the
same line for line) with its GDS merged again. Its recorded sign-off run:

```text
signoff run signoff/dmx_top.toml -j 9 --record   (top_signoff_5, 58 min)
PASS  lock, size (81,253 logic cells), placement, design, bench, grid,
      structure, equiv, coverage, crossings, mutants (30 of 30, 19 of
      20), gatesim (22 of 22), macros, power (314.3 mW), parasitics,
      corners, ir (1.13% VDD, 1.18% VSS), exceptions, constrained, sdc,
      levels (the partition's run slice_signoff_10 passes), goals
OPEN  slack       setup -211.3 ps at SS, 2,728 of 33,802 endpoints (CE
                  port's BIRsp merge); outputs -95.8 ps; hold -1.6 ps at
                  TT and -10.2 ps at FF on 2 and 25 endpoints, both modes
OPEN  clocks      port skew 65.1 ps at SS against 44.45 ps (80 of 1,952)
OPEN  electrical  191 pins over the slew limit at SS, worst 0.399 ns
OPEN  lvs         2 shorts
OPEN  routing     11 router markers
OPEN  drc         183 markers in 3 rules (M4.W.3 160 over the
                  partitions' register files)
OPEN  rtl         tool: the name-paired comparison (4 outputs, 9,045 of
                  15,309 next states, 4 partition inputs)
SIGNOFF OPEN dmx_top (not signed off): 22 passed; open: rtl, routing,
drc, lvs, slack, clocks, electrical
```

These are the open items of the top before the held-read repair
(`top_signoff_3`); their causes and the fixes for the top's next layout
are in [runs/top_route.rst](runs/top_route.rst), section 24, and this run
in section 27.

Flat timing of both routed levels on the sign-off runs' extraction
(`make views-only`, record [runs/flat_timing.rst](runs/flat_timing.rst),
section 10) gives setup -211.3 ps at SS (TNS -133.6 ns, 3,170 endpoints)
and +43.3 ps at FF, hold +8.8 ps at SS and -10.2 ps at FF (21 endpoints,
the same in shift mode), insertion 482.7 ps and skew 116.0 ps at SS (limit
100 ps) and 83.5 ps at FF, and the partitions' mean latencies within
5.1 ps. The worst classes are the top's own: the CE port's BIRsp merge
(-211.3 ps), the link slot pins into the link receiver (-162.2 ps), the
request ingress into the crossbar and the registers. `mc0_rwd_ready` into
the partitions' write stages fails on 142 endpoints at -59.6 ps through
the top's AND gate, and `scan_in` into the partitions in func mode on 8
paths at -116.7 ps: the top takes about 245 ps from its `scan_in` pins to
the partitions' edge against the 60 ps of its budget, and the partition's
input hold chains add about 130 ps inside its own 385 ps.

The sign-off command's `rtl` check pairs registers by name and misreads
synthesis renames (its `tool:` row in `signoff/pending`). The project's own
proof stands in for it: `make check-rtl-proof` proves the routed netlist of
`top_route_13` equal to the RTL of commit ce0dd0e in 23,026 of 23,042 points with
`scan_en` at 0, the 16 left being the `scan_out` bits that the chains
drive (record [runs/top_rtl_compare.rst](runs/top_rtl_compare.rst),
section 8). `make sim-scan` (40 chains, 34,313 flops, longest 962) and
`make sim-reset-x` pass on the routed netlists of `top_route_13` and
`slice_route_11`. `make check-ir` on the reports of `top_signoff_5` and
`slice_signoff_10` gives 1.64% VDD and 1.78% VSS against 3% (pass). `make check-floorplan-targets` fails on
the partition's utilization alone (60.94%; hold cells 3.20% of both
levels' cell area, SLVT 5.26%), and the flat timing and clock tables fail
on the setup and hold misses and on the skew at SS. Each own check has a
bad input that it must fail on, and `make check-bad-inputs` on this
layout and these runs saw all five fail as they must (13 minutes).

ECO scripts that the layouts no longer use stay in the tree, outside the
build and CI: the top's ECO (`make top-eco`, records `top_eco_1` at
commit 7c2577c on `top_route_12` and `top_eco_2` at commit 722462b on
`top_route_13`,
[runs/top_route.rst](runs/top_route.rst), sections 17 and 25), whose
pre-route form (stage `7_eco`) stops with EST-0104 and is off by default
(`TOP_PRE_ECO=0`), and the finish of the partition from its ECO database
(`SLICE_FINISH_INPUT=8_eco`), with which `slice_route_10` was made at
commit ee5a73f.

`make signoff` has not been run from a clean checkout in one go: the
partition takes about 2 hours from the RTL to its views
(`slice_route_11`), its sign-off run 15 minutes, the top 58 minutes from
synthesis to its hold chains (`top_guides_5`), 1 hour 33 minutes from
there to GDS (`top_route_13`) and about an hour of sign-off. The run
table is [runs/runs.csv](runs/runs.csv), with records in `runs/`, and the
design review of the clock distribution and power grid is section 3 of
[doc/design_review.rst](doc/design_review.rst).

The targets are given in the following table, each with the run and commit
that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slots a cycle, workload | at least 3.96 | 3.996 | bench `+test=workload` | c1e47a5 |
| Idle latency, west port to east port | at most 12 cycles | 9 | bench `+test=latency` | c1e47a5 |
| Writes of one slice | at least 0.79 a cycle from the link, one a cycle after a stall | 0.800 (the link's limit); 20 queued writes in 20 consecutive cycles | bench `+test=write_rate` | c1e47a5 |
| Deadlock cases on legal input | none hangs | d01 to d14 pass | bench `+test=cases +list=tests/cases/deadlock.list` (`bench_d14`) | ed81ade |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, a reset value of a count that every allocation loads, changes nothing at the ports) | `signoff run signoff/dmx_top.toml --record` (`top_signoff_5`) | ce0dd0e RTL, ed81ade bench |
| Mutants caught, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor changes nothing at the ports) | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_10`) | 5203342 |
| Coverage, lines and branches | 90% | 99.8%, 99.8% | `signoff run --only coverage` | c369959 |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 37,520 routed | `slice_route_11` | ce0dd0e RTL, 5203342 flow |
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 81,253 by the sign-off count, buffers and ties aside (met) | `top_signoff_5` | layout of `top_route_13` |
| Partition WNS at SS | met routed | +3.3 ps by sign-off (met); `wbus_taken` into the write stage +14.0 ps | `slice_signoff_10` | 5203342, layout of `slice_route_11` |
| Top WNS at SS, before routing | met | placed +6.8 ps; -59.3 ps after the tree; -264.2 ps on global routes; -201.3 ps after the electrical stage (open) | `top_guides_5` | d9a767d RTL, 850e74f flow |
| Top WNS and hold, routed, sign-off | met at every corner | setup -211.3 ps at SS (2,728 endpoints), outputs -95.8 ps at SS; hold -1.6 ps at TT and -10.2 ps at FF on 2 and 25 endpoints, both modes (open) | `top_signoff_5` | layout of `top_route_13` |
| Top router violations | none | 11 after seven passes (2 shorts), no antenna violation (open) | `top_route_13` | d9a767d RTL, 850e74f flow |
| Top overflow after global routing | none | 151 edges (130 on M3) on the guides remade from the hold stage (open); 536 on the global-route stage | `top_route_13`, `top_guides_5` | d9a767d RTL, 850e74f flow |
| Partition utilization | 54%, within one point | 60.9% routed (open) | `slice_route_11` | ce0dd0e RTL, 5203342 flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_10` | 5203342, layout of `slice_route_11` |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 225.4 to 265.4 ps (mean 249.4 ps, spread 40.0 ps, open), register files 233.0 to 243.3 ps, clock gates 147.8 to 177.7 ps, from the SS view's session without a driving cell | `slice_route_11` | ce0dd0e RTL, 5203342 flow |
| Hold, partition | met at every corner in both modes | +21.0 ps at SS, +11.6 ps at TT, +2.9 ps at FF, func and shift (met) | `slice_signoff_10` | 5203342, layout of `slice_route_11` |
| Port-register clock skew | at most 44.45 ps | partition 24.1 ps (met, `slice_signoff_10`); top 65.1 ps at SS, 80 of 1,952 port registers over (open) | `top_signoff_5` | layout of `top_route_13` |
| SLVT share | at most 28% | 7.35% partition, 2.44% top, 5.26% both levels (met) | `make check-floorplan-targets` on `slice_route_11` and `top_route_13` | 5203342 |
| Partition IR drop | 1.0% per rail | 0.51% VDD, 0.60% VSS (met) | `slice_signoff_10` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, nothing pending | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_10`) | 5203342, layout of `slice_route_11` |
| Flat timing of both routed levels, sign-off extraction | met | func: setup -211.3 ps SS (TNS -133.6 ns, 3,170 endpoints), +43.3 ps FF; hold +8.8 ps SS, -10.2 ps FF; shift: setup met, hold the same (open) | `views-tables` on the parasitics of `top_signoff_4` and `slice_signoff_10` | 5203342, layout of `top_route_13` |
| Top IR drop | 2% per rail | 1.13% VDD, 1.18% VSS (met) | `top_signoff_5` | layout of `top_route_13` |
| IR drop of both levels added | at most 3% | 1.64% VDD and 1.78% VSS against 3% (pass) | `make check-ir` on `slice_signoff_10` and `top_signoff_5` | 5203342 |
| Routed top against the RTL, own proof | every point proved | 23,026 of 23,042 points, the 16 `scan_out` bits aside (met; stands in for the sign-off command's `rtl` check, a `tool:` row) | `make check-rtl-proof` on `top_route_13` | 5203342 |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 482.7 ps, 116.0 ps at SS (skew open); 316.3 ps, 83.5 ps at FF | `views-tables` on the parasitics of `top_signoff_4` and `slice_signoff_10` | 5203342, layout of `top_route_13` |
| Partition clock pins, routed | within 25 ps | mean flop latency spread 5.1 ps at SS, 2.9 ps at FF; pins 211.5 to 216.1 ps at SS (met) | `views-tables` on the parasitics of `top_signoff_4` and `slice_signoff_10` | 5203342, layout of `top_route_13` |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 34,313 flops, longest 962; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` on `top_route_13` and `slice_route_11` | 5203342 |
| Floorplan targets, routed | as specified | fail on partition utilization 60.94% alone; hold cells 3.67% of the partition's, 2.64% of the top's and 3.20% of both levels' cell area (open) | `make check-floorplan-targets` on `top_route_13` and `slice_route_11` | 5203342 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN: 22 passed (`levels` passes on the partition's run); slack, clocks, electrical, lvs, routing, drc and rtl (a `tool:` row) open | `signoff run signoff/dmx_top.toml -j 9 --record` (`top_signoff_5`) | layout of `top_route_13` |

The top's views and flat tables use the top's extraction of
`top_signoff_4`, whose layout and extraction rules are those of
`top_signoff_5`. Figures that rest on the typical-only SRAM views with a
10% derate are estimates.

Closed are the held-read repair (design review W3) and the earlier
ordering repairs in the RTL, the bench, the protocol models and the
documents; the partition's layout of that RTL and its sign-off with
nothing pending (`slice_route_11`, `slice_signoff_10`); the hand-off views
written from both levels (`make views-only`); the interface and the
specification; the gate-level runs; the top's size and power grid; the IR
drop of both levels added; the own proof of the routed top against the
RTL; and the scan shift and four-state runs on the routed netlists.

Open are the top's setup (-211.3 ps at SS; the CE port's BIRsp merge leads, then the link slot pins into the link receiver, the request ingress and the write bus), its hold misses (-10.2 ps at FF on 25 endpoints, -1.6 ps at TT on 2), the 191 slew pins, the port skew (65.1 ps against 44.45 ps), the 11 router markers with their 2 shorts, 183 DRC markers (160 of them M4.W.3 over the partitions' register files), the skew of both levels at SS (116.0 ps against 100 ps),
the RTL comparison's `tool:` row, the partition's utilization (60.9%
against 54%), `make signoff` from a clean checkout in one go, and with
them release 1.0. The partition's setup at SS (+3.3 ps) is 5.1 ps below
that of its layout before the held-read repair (+8.4 ps,
`slice_signoff_8`), on the snoop line into the table's line registers.
Weaknesses found and not mended: the bench reaches no answered snoop in
table entry 0 (`d06` places its first snoop in entry 1 and `d14` starts at
entry 1, because a freed entry 0 goes to an RwD credit first), `d11` to
`d13` rely on the bench's timing for the queue counts that they set up,
and the held-read cases need two reads that wait on nothing behind the
held one; the protocol models no longer reach the earlier snoop order of
D2 alone (it deadlocks only with the earlier request rule); the
partition's input hold chains lengthen `scan_in` into the partitions,
which flat timing in func mode shows at -116.7 ps. The causes of the
top's open items and the fixes for its next layout are in
[runs/top_route.rst](runs/top_route.rst), section 24.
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
