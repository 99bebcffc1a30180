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
carries over unchanged to the RTL of commit ce0dd0e): the eight pool banks stand against
the west edge, the four partitions in a column along the east edge, the
top's logic in the column between them, and the write data leave through
the corridors north of slice 0 and south of slice 3. The routed
partition of the held-read repair (`slice_route_10`) is in
[doc/images/dmx_slice_route_10.png](doc/images/dmx_slice_route_10.png), and
the placed top in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The figures of this section come from the RTL of commit ce0dd0e and the
flow of commit ee5a73f (runs `slice_route_10`, `slice_signoff_9`,
`top_route_13` and `top_signoff_4`), with the own checks of commit
ee5a73f. Neither level is signed off: the partition, laid out again for
the held-read repair below, fails its sign-off run on setup, one hold
endpoint and slew, and the top's recorded run fails on the partition's
level check beside the open items that it had before. Release 1.0 is not
declared.

A memory controller that holds a read of a snooped line by keeping
`mcN_req_ready` low until the snoop's BIRsp has reached the CE hung the
block (Design Review, case W3): the requests queued behind the read kept
the table entries that they had waited on in use after their release, so
an RwD header that the BIRsp waited for got no credit or no entry. A
queued request now holds no entry. Each entry counts the requests queued
ahead of its allocation, and a request at the queue head waits on its
entry only once that count is zero (commit ce0dd0e; Specification,
section 6.2; record [runs/bench_ordering.rst](runs/bench_ordering.rst),
section 6). The bench's `holdread` command holds such a read, and cases
`d09` and `d10` hang on the RTL before the repair and pass after it;
`d11` to `d13` cover every entry of every slice against the mutants that
the new counts drew, and `d14` the BIRsp waiter count in entries 1 to 23. The protocol models hold the read as a free choice of
the memory controller, pass with the repair and deadlock with the earlier
rule (`ORIGINAL_REQUEST_WAITERS`, counterexamples C18 and C19). The top's
netlist does not change (the partition is a black box there, and the
synthesized netlist is equal byte for byte), and the partition's LEF is
equal line for line, so the top's layout `top_route_13` carries over and
only its GDS was merged again with the new partition.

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

The partition was laid out again from the repaired RTL (`slice_route_10`,
record [runs/slice_route.rst](runs/slice_route.rst), section 27). Its
recorded sign-off run (`signoff run signoff/dmx_slice.toml -j 5
--record`, `slice_signoff_9`) gives SIGNOFF FAIL, 26 checks passed:
setup -35.0 ps at SS on 116 endpoints, from `wbus_taken` into the write
stage's head registers, whose select gates were placed 35 um from the
port; hold -1.4 ps at SS on one input register; 75 slew pins at SS, the
inputs of 155 buffers on one tie cell of the conflict table's constant
outputs. TT and FF meet setup and hold, port skew is 30.2 ps, IR 0.51%
and 0.60%, utilization 60.5% against the 54% target. The threshold ECO
refused a footprint change that its repair made, so the partition is
finished from its ECO database. Its views (LEF, Liberty at SS, TT and FF,
each corner in a session of its own) were written from this layout. The
partition of the RTL before this repair passed its sign-off and release
runs (`slice_route_9`, `slice_signoff_8`, `slice_release_4`, section 26);
those runs are records now.

The top was built on the views of `slice_route_9` from synthesis to its hold chains
(`top_guides_5`, record [runs/top_route.rst](runs/top_route.rst), section
21) and routed from its hold stage with `make top-gds` (`top_route_13`,
section 22): guides remade on the final placement overflow on 151 edges,
and the router's seven passes took 1 hour 27 minutes on eleven threads
(66,114, 20,683, 18,696, 1,070, 75, 11 and 11 violations), leaving 11
(2 shorts). The flow reads -211.3 ps of setup at SS after routing. Its
recorded sign-off run on the views and GDS of `slice_route_10`
(`signoff run signoff/dmx_top.toml -j 9 --record`, `top_signoff_4`)
gives:

```text
PASS  lock, size, placement, design, bench, grid, structure, equiv,
      coverage, crossings, mutants (30 of 30, 19 of 20), gatesim
      (22 of 22), macros, power, parasitics, corners, ir (1.05% VDD,
      1.08% VSS), exceptions, constrained, sdc, goals
FAIL  levels      the partition's own run (slice_signoff_9) did not pass
OPEN  slack       setup -211.3 ps at SS, 2,727 of 33,802 endpoints (CE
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
SIGNOFF FAIL dmx_top (not signed off): 21 passed; failed: levels; open:
rtl, routing, drc, lvs, slack, clocks, electrical
```

The run took 64 minutes on 9 cores beside other work, and its figures are
in `runs/signoff.csv`. The top's own figures are those of `top_signoff_3`
but for four more failing setup endpoints and two fewer failing outputs,
and power reads 118.7 mW against 312.1 mW there (not read further). The
`levels` check needs the partition's run to pass; a second run of the
partition (`slice_signoff_9b`) with its misses listed in
`signoff/pending` gives SIGNOFF OPEN (27 passed; slack and electrical
open; mutants 29 of 30 and 20 of 20 with `d14`), and the top's `levels`
check on it (`--only levels`, `top_levels_4`) is then open, not failed. Flat timing of both routed levels
on the sign-off runs' extraction (`make views-only`, record
[runs/flat_timing.rst](runs/flat_timing.rst), section 9) gives setup
-211.3 ps at SS (3,469 endpoints, among them 138 from `mc0_rwd_ready`
into the partitions' write stages at -104.4 ps) and +43.5 ps at FF, hold
+8.8 ps at SS and -10.2 ps at FF (21 endpoints), the same hold in shift
mode, insertion 497.4 ps at SS, skew 130.7 ps at SS (limit 100 ps) and
87.2 ps at FF, and the partitions' mean latencies within 5.2 ps. The
worst setup paths run in the CE port, from a BIRsp buffer's count through
the round-robin pick into the two output registers (95 endpoints,
-211.3 ps), then from the link slot pins into the link receiver
(-166.1 ps), the request ingress and the write bus.

The sign-off command's `rtl` check pairs registers by name and misreads
synthesis renames; it was run again on this netlist and still does (its
`tool:` row in `signoff/pending`). The project's own proof stands in for
it: `make check-rtl-proof` proves the routed netlist of `top_route_13`
equal to the RTL of commit ce0dd0e in 23,026 of 23,042 points with
`scan_en` at 0, the 16 left being the `scan_out` bits that the chains
drive (record [runs/top_rtl_compare.rst](runs/top_rtl_compare.rst),
section 8; run again in 225 s). `make sim-scan` (40 chains, 34,313
flops, longest 962) and `make sim-reset-x` pass on the routed netlists of
`top_route_13` and `slice_route_10`. `make check-ir` on the reports of `top_signoff_4` and `slice_signoff_9`
passes (1.56% VDD, 1.68% VSS against 3%).
`make check-floorplan-targets` fails on the partition's utilization alone
(60.54%; hold cells 3.08% of both levels' cell area, SLVT 4.58%, channels
12.00 um), and the flat timing and clock tables above fail on the setup
and hold misses and on the skew at SS. Each of these own checks has a bad
input that it must fail on (`make check-bad-inputs`); none of those was
run on this layout.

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
1 hour 31 minutes from the RTL to its views in `slice_route_10`, its
sign-off run 12 to 33 minutes, the top 58 minutes from synthesis to its
hold chains (`top_guides_5`), 1 hour 33 minutes from there to GDS
(`top_route_13`) and 65 minutes of sign-off (`top_signoff_3`).
`make signoff` runs the partition's sign-off beside the top's flow and
the top's synthesis beside the partition's. The RTL was frozen as of
commit 11157e2 and changed since only for the repairs of the ordering
deadlocks, last in commit ce0dd0e (Specification, section 16). The run table is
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
| Deadlock cases on legal input | none hangs | d01 to d14 pass (d01 to d03 hung before the ordering repair, d09 and d10 before the held-read repair) | bench `+test=cases +list=tests/cases/deadlock.list` (`bench_d14`) | ed81ade |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, a reset value of a count that every allocation loads, changes nothing at the ports) | `signoff run signoff/dmx_top.toml --only mutants` (`top_signoff_4`) | b0aaf6e |
| Mutants caught, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 with `d14` (the survivor changes nothing at the ports); 28 of 30 in `slice_signoff_9`, before `d14` | `signoff run signoff/dmx_slice.toml --only mutants` (`mut_slice_d14`) | ed81ade |
| Coverage, lines and branches | 90% | 99.8%, 99.8% | `signoff run --only coverage` | c369959 |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 36,704 routed (35,858 before the held-read repair, 33,280 before the ordering repair) | `slice_route_10` | ce0dd0e RTL, ee5a73f flow |
| Top logic cells | at most 108,000 (1.5 times the plan of 72,000) | 81,253 by the sign-off count, buffers and ties aside (met) | `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| Partition WNS at SS | met routed | -35.0 ps by sign-off on 116 endpoints, from `wbus_taken` into the write stage's head (open; +8.4 ps before the held-read repair, `slice_signoff_8`) | `slice_signoff_9` | ce0dd0e RTL, ee5a73f flow |
| Top WNS at SS, before routing | met | placed +6.8 ps; -59.3 ps after the tree; -264.2 ps on global routes; -201.3 ps after the electrical stage (open) | `top_guides_5` | d9a767d RTL, 850e74f flow |
| Top WNS and hold, routed, sign-off | met at every corner | setup -211.3 ps at SS (2,727 endpoints), outputs -95.8 ps at SS; hold -1.6 ps at TT and -10.2 ps at FF on 2 and 25 endpoints, both modes (open) | `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| Top router violations | none | 11 after seven passes (2 shorts; 66,114, 20,683, 18,696, 1,070, 75, 11 before), no antenna violation (open) | `top_route_13` | d9a767d RTL, 850e74f flow |
| Top overflow after global routing | none | 151 edges (130 on M3) on the guides remade from the hold stage (open); 536 on the global-route stage | `top_route_13`, `top_guides_5` | d9a767d RTL, 850e74f flow |
| Partition utilization | 54%, within one point | 60.5% routed (open; 59.3% before the held-read repair, 54.7% before the ordering repair) | `slice_route_10` | ce0dd0e RTL, ee5a73f flow |
| Partition outline | at most 10,800 um2 | 146.880 x 73.440 um, 10,787 um2 (met) | `slice_signoff_9` | ce0dd0e RTL, ee5a73f flow |
| Partition clock latency, SS | balanced with flops, spread within 25 ps | flops 224.5 to 281.8 ps (mean 256.0 ps), register files 239.9 to 266.4 ps, clock gates 143.0 to 187.5 ps, from the SS view's session without a driving cell (flop spread 57.3 ps, open) | `slice_route_10` | ce0dd0e RTL, ee5a73f flow |
| Hold, partition | met at every corner in both modes | -1.4 ps at SS on one input register (open), +5.5 ps at TT, +2.9 ps at FF, func and shift | `slice_signoff_9` | ce0dd0e RTL, ee5a73f flow |
| Port-register clock skew | at most 44.45 ps | partition 30.2 ps (met, `slice_signoff_9`); top 65.1 ps at SS, 80 of 1,952 port registers over (open) | `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| SLVT share | at most 28% | 6.20% partition, 2.44% top, 4.58% both levels (met) | `make check-floorplan-targets` on `slice_route_10` and `top_route_13` | ee5a73f |
| Partition IR drop | 1.0% per rail | 0.51% VDD, 0.60% VSS (met) | `slice_signoff_9` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF FAIL with the held-read repair: 26 checks passed; slack (setup -35.0 ps and hold -1.4 ps at SS) and electrical (75 slew pins on one tie net) failed, now pending rows (before the repair: SIGNOFF PASS in `slice_signoff_8` and `slice_release_4`) | `signoff run signoff/dmx_slice.toml --record` (`slice_signoff_9`) | ee5a73f, layout of `slice_route_10` |
| Flat timing of both routed levels, sign-off extraction | met | func: setup -211.3 ps SS (TNS -149.5 ns, 3,469 endpoints), +43.5 ps FF; hold +8.8 ps SS, -10.2 ps FF; shift: setup met, hold the same (open) | `views-tables` on the parasitics of `top_signoff_4` and `slice_signoff_9` | ee5a73f, layout of `top_route_13` |
| Top IR drop | 2% per rail | 1.05% VDD, 1.08% VSS (met) | `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| IR drop of both levels added | at most 3% | 1.56% VDD, 1.68% VSS (met) | `make check-ir` on `slice_signoff_9` and `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| Routed top against the RTL, own proof | every point proved | 23,026 of 23,042 points, the 16 `scan_out` bits aside (met; stands in for the sign-off command's `rtl` check, a `tool:` row) | `make check-rtl-proof` on `top_route_13` | ee5a73f |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 497.4 ps, 130.7 ps at SS (skew open); 320.0 ps, 87.2 ps at FF | `views-tables` on the parasitics of `top_signoff_4` and `slice_signoff_9` | ee5a73f, layout of `top_route_13` |
| Partition clock pins, routed | within 25 ps | mean flop latency spread 5.2 ps at SS, 2.8 ps at FF; pins 215.6 to 220.3 ps at SS (met) | `views-tables` on the parasitics of `top_signoff_4` | ee5a73f, layout of `top_route_13` |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 34,313 flops, longest 962; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` on `top_route_13` and `slice_route_10` | ee5a73f |
| Floorplan targets, routed | as specified | fail on partition utilization 60.54% alone; hold cells 3.45% of the partition's, 2.64% of the top's and 3.08% of both levels' cell area; channels 12.00 um (open) | `make check-floorplan-targets` on `top_route_13` and `slice_route_10` | ee5a73f |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; levels failed (the partition's run did not pass); slack, clocks, electrical, lvs, routing, drc and rtl (a `tool:` row) open | `signoff run signoff/dmx_top.toml -j 9 --record` (`top_signoff_4`) | ee5a73f, layout of `top_route_13` |

The figures of this README come from the runs named in the table: the
RTL of commit ce0dd0e, the flow and own checks of commit ee5a73f
(`slice_route_10`, `slice_signoff_9`, `top_route_13` with its GDS merged
again, `top_signoff_4`), the bench rows from the commits named in them,
and the earlier layout's figures where a row names `top_guides_5`.
Figures that rest on the typical-only SRAM views with a 10% derate are
estimates.

Closed are the repair of the three ordering deadlocks, the one-slice write
rate and the held-read deadlock (design review W3) in the RTL, the bench,
the protocol models and the documents (`d01` to `d14` pass, `d09` and
`d10` hung before the held-read repair; both models pass and each replaced
rule deadlocks in them; the top's mutant draw is caught but for one
survivor that changes nothing at the ports, and the partition's with
`d14` likewise), the shift-mode constraints that time every chain hop, the
partition's layout of the repaired RTL (`slice_route_10`) and the sign-off
runs of both levels on it (`slice_signoff_9`, `top_signoff_4`), the
hand-off views written from both (`make views-only`), the interface and
the specification, the gate-level runs, the top's size and power grid
(IR 1.05% and 1.08%), the IR drop of both levels added (1.56% and
1.68%), the own proof of the routed top against the RTL, and the scan
shift and four-state runs on the routed netlists.

Open are the partition's setup (-35.0 ps at SS from `wbus_taken` into the
write stage's head, 116 endpoints), its hold miss (-1.4 ps at SS on one
input register) and its 75 slew pins on one tie net, so that neither
level is signed off and the top's `levels` check fails; the top's setup
(-211.3 ps at SS; the CE port's BIRsp merge leads, then the link slot
pins into the link receiver, the request ingress and the write bus), its
hold misses (-10.2 ps at FF on 25 endpoints, -1.6 ps at TT on 2), the 191
slew pins, the port skew (65.1 ps against 44.45 ps) and the skew of both
levels at SS (130.7 ps against 100 ps), the 11 router markers with their
2 shorts, 183 DRC markers (160 of them M4.W.3 over the partitions'
register files), the RTL comparison's `tool:` row, the partition's
utilization (60.5% against 54%), `make signoff` from a clean checkout in
one go, and with them release 1.0. Weaknesses found and not mended: the
bench reaches no answered snoop in table entry 0 (`d06` places its first
snoop in entry 1 and `d14` starts at entry 1, because a freed entry 0 goes
to an RwD credit first), `d11` to `d13` rely on the bench's timing for
the queue counts that they set up, and the held-read cases need two reads
that wait on nothing behind the held one; the protocol models no longer
reach the earlier snoop order of D2 alone (it deadlocks only with the
earlier request rule). An ECO of the routed top (`top_eco_2`, `make
top-eco`) took setup on its global routes from -211.3 to -75.4 ps with
hold at +9.7 ps, but its detailed route stopped in its third pass with
DRT-1231 (a pin without an access point), so none of its figures is a
routed one ([runs/top_route.rst](runs/top_route.rst), section 25). The
causes of the top's open items and the fixes for its next layout are in
[runs/top_route.rst](runs/top_route.rst), section 24, and the partition's
in [runs/slice_route.rst](runs/slice_route.rst), section 27.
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
