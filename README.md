# Boxfish-DMX

Boxfish-DMX is the receive channel demultiplexer of a CXL 3 memory expander
with back-invalidate coherence. It takes the M2S flit payload of one x8 port,
four 16-byte slots a cycle, and steers requests and write headers to four
address slices, one per DRAM channel, while a write-data pool at the top
drives a shared 512-bit write bus. Each slice keeps a conflict table that
orders host requests and writes against the coherence engine's
back-invalidate snoops. The block is built in ASAP7 at 1.125 GHz (889 ps) as
a top level (`dmx_top`) with four hardened partitions (`dmx_slice`).

![Routed partition dmx_slice](doc/images/dmx_slice_route.png)

The picture shows the routed partition (run `slice_route_2`): the conflict
table and edge registers fill the west, the four queue SRAMs stand in the
east half with their pins facing their logic, and the BIRsp queue sits north
of the centre. The placed top (`top_place_8`) is in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png). The pictures
in `doc/images` are made by `make images` from the placed and routed
databases.

## Status

The design is not signed off. The partition has been routed twice and
through two whole sign-off runs. The second (`slice_route_2`) is SIGNOFF
FAIL on setup (-55.2 ps at SS) and on one hold path (-4.8 ps), and passes
every other check. A repair of that layout (`slice_eco_1`) reached
-29.6 ps with hold met, but moved the partition's clock latency and is not
used.
The top has been placed again (`top_place_7`), with the write-data pins in
the corridor of their own pool stack, given its clock tree (`top_cts_8`)
and routed globally with 129 tracks of overflow (`top_route_1`, was
25,280). Its detailed routing had not ended when these figures were
committed, so the top has no routed database, GDS or sign-off run yet. The
RTL is frozen as of commit 11157e2 (Specification, section 16). The run
table is [runs/runs.csv](runs/runs.csv), with records in `runs/`.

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
| Partition cells | about 22,000 | 32,370 routed | `slice_route_2` | c4a276d netlist |
| Top logic cells | at most 48,000 | 69,988 at synthesis by the sign-off count; 94,149 placed with taps and buffers (open) | `top_place_6` | 6e92215, c4a276d |
| Partition WNS at SS | met routed | -55.2 ps by sign-off, TNS -15.27 ns (open; the flow's +59.8 ps came from a report without the SPEF read back, now fixed) | `slice_route_2` | 353bef1 grid |
| Top placed WNS at SS | at least -44 ps | -22.5 ps, TNS -0.11 ns (met; -114.2 ps in `top_place_7`, the placement that was routed) | `top_place_8` | 4af57e0 flow |
| Top WNS at SS, global routes | met | -285.4 ps, no repair there (open: `mcN_rwd_ready` into the write-bus lanes) | `top_route_1` | b08612c flow |
| Top overflow after global routing | none | 129 tracks on M3 | `top_route_1` | ab5bf37 floorplan |
| Partition utilization | 54%, within one point | 52.9% routed (open) | `slice_route_2` | |
| Partition clock latency, SS | balanced with flops | flops 230.2 to 265.1 ps, register files 229.2 to 276.7 ps | `slice_route_2` | |
| Top insertion delay, estimated wires | at most 600 ps | flops 480.5 to 653.1 ps, register files 538.8 to 621.0 ps (open) | `top_cts_8` | ab5bf37 flow |
| Skew over both levels' flops and SRAM pins | at most 100 ps | 172.6 ps (480.5 to 653.1 ps) on estimated wires, counting the partition flops at their pin plus 230.2 to 265.1 ps (open) | `top_cts_8` | |
| Partition clock pins | within 25 ps | 329.3 to 342.1 ps | `top_cts_8` | |
| Hold, partition | met at every corner | -4.8 ps at SS on one input register (open); met at FF | `slice_route_2` | |
| SLVT share | at most 28% | 5.3% partition routed, 2.2% top after the tree | `slice_route_2`, `top_cts_8` | |
| Partition IR drop | 1.0% per rail | 0.51% VDD, 0.60% VSS | `slice_route_2` | 353bef1 grid |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF FAIL (open): setup -55.2 ps and hold -4.8 ps at SS; IR, DRC, LVS, routing, equivalence, gate-level runs, bench, coverage and mutants pass | `signoff run signoff/dmx_slice.toml --record` | 353bef1, layout of `slice_route_2` |
| Flat timing, skew, IR sum, scan shift and four-state runs of the routed levels | met | not run: the top is not routed | | |

The partition of `slice_route_2` is the netlist of commit c4a276d (its RTL
has changed since in assertions only) placed and routed with the flow of
commit 9c2c8d5, except that its clock tree used the tree script of commit
d536dff (RVT gates, stock clustering) and its grid is the one of commit
353bef1. Figures that rest on the typical-only SRAM views with a 10% derate
are estimates.

Closed are the interface and the specification, the protocol models (both
pass `make model`, and each variant of the plan as first written fails), the
RTL of both levels (frozen), the testbench with nine passing runs, mutants
and coverage (both in CI), the gate-level runs of the partition, the
constraints of both modes, the flow of both levels through routing and GDS,
the partition's views, the floorplan check in CI, and the project's own
checks (flat timing, clock targets, floorplan targets, IR sum, scan shift
and four-state simulations), each seen to fail on a bad input. The scan
shift and four-state simulations pass on the placed netlists of both
levels.

Open are the top's size (about 1.5 times the cells allowed), its timing
(the memory controllers' write readies must reach the write-bus lanes of
both corridors from the east edge, and the hold misses of about 250 ps
that the tree's late write-bus branches cause), its clock insertion and
skew, its detailed routing, GDS and whole sign-off run, the own checks on
the routed levels, and the partition items that its sign-off run lists.
The top's flow skips the repair after global routing (`GRT_REPAIR=0`), and
`top_route_1` skipped hold repair as well, which the flow's make rules
still run.
See [runs/top_route.rst](runs/top_route.rst),
[runs/top_place.rst](runs/top_place.rst) and
[runs/slice_route.rst](runs/slice_route.rst). The open sign-off items stand
in `signoff/pending`.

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
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, latency tables) in `build/handoff` |
| `make signoff` | both levels to GDS, a whole sign-off run of each, and the own checks |
| `make check-bad-inputs sim-bad-inputs` | the own checks on their bad inputs, each expected to fail |
