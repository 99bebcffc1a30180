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
partition (`slice_route_2`) is in
[doc/images/dmx_slice_route.png](doc/images/dmx_slice_route.png), and the
newer placement of the top (`top_place_8`), not yet routed, in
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
The top (placement `top_place_7`, tree `top_cts_8`) has been routed
(`top_route_2`: 39 router violations left, 2 hours 59 minutes on eleven
threads), streamed to GDS and taken through its first whole sign-off run
(`top_signoff_1`), which is SIGNOFF FAIL: setup -198.1 ps and hold
-144.6 ps (no hold repair ran on the routed top), clock port skew and
slew, signal slew, IR drop (9.85%), 8 shorts, 30 router markers, 121 DRC
markers, the partition's LEF pins, RTL against netlist, and 26 unread
inputs that are now allowed (structure passes when run again alone); bench, gate-level runs, equivalence, mutants, coverage,
constraints, crossings and power pass. A newer placement of the top
(`top_place_8`) meets the placed target at -22.5 ps but is not yet routed.
The RTL is frozen as of commit 11157e2 (Specification, section 16). The run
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
| Top WNS and hold, routed, sign-off | met at every corner | setup -198.1 ps at SS, -56.0 ps at TT, -9.6 ps at FF; hold -137.8 ps at SS, -144.6 ps at FF (open) | `top_signoff_1` | 44556fb, layout of `top_route_2` |
| Top router violations | none | 39 (12 shorts) | `top_route_2` | 4af57e0 flow |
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
| Flat timing of both routed levels, sign-off extraction | met | func: setup -198.1 ps SS, -8.9 ps FF; hold -137.8 ps SS, -144.6 ps FF; shift: hold -137.8 ps SS, -144.6 ps FF (open) | `make check-flat` on `top_signoff_1` parasitics | 33c8814 |
| Top IR drop | 2% per rail | 7.84% VDD, 9.85% VSS (open) | `top_signoff_1` | 44556fb |
| IR drop of both levels added | at most 3% | 8.35% VDD, 10.45% VSS (open) | `make check-ir` on `slice_signoff_2` and `top_signoff_1` | 33c8814 |
| Insertion delay and skew of both routed levels | at most 600 ps, 100 ps | 756.0 ps, 247.9 ps at SS; 536.0 ps, 228.6 ps at FF (open) | `make check-clocks` on `top_signoff_1` parasitics | 33c8814 |
| Partition clock pins, routed | within 25 ps | mean flop latency 594.9 to 624.4 ps at SS, 29.5 ps apart (open) | `make check-clocks` | 33c8814 |
| Scan shift and four-state runs, routed netlists | pass | pass: 40 chains, 30,649 flops, longest 946; reset-X three runs each on RTL and netlists | `make sim-scan sim-reset-x` | 33c8814 |
| Floorplan targets, routed | as specified | partition utilization 52.91% (53 to 55%), corridors 23.16 and 22.92 um (12 um), no hold buffers in the top (open) | `make check-floorplan-targets` | 33c8814 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL (open), see the status above | `signoff run signoff/dmx_top.toml --record` | 44556fb, layout of `top_route_2` |

The partition of `slice_route_2` is the netlist of commit c4a276d (its RTL
has changed since in assertions only) placed and routed with the flow of
commit 9c2c8d5, except that its clock tree used the tree script of commit
d536dff (RVT gates, stock clustering) and its grid is the one of commit
353bef1. Figures that rest on the typical-only SRAM views with a 10% derate
are estimates.

Closed are the interface and the specification, the protocol models (both
pass `make model`, and each variant of the plan as first written fails), the
RTL of both levels (frozen), the testbench with nine passing runs, mutants
and coverage (both in CI), the gate-level runs of both levels, the
constraints of both modes, the flow of both levels through routing and GDS,
the partition's views, the floorplan check in CI, the placed timing target
of both levels (`slice_place_4`, `top_place_8`), and the project's own
checks (flat timing, clock targets, floorplan targets, IR sum, scan shift
and four-state simulations), each seen to fail on a bad input; all of them
have run on the routed levels, and the scan shift and four-state
simulations pass there.

Open are the top's size (about 1.5 times the cells allowed), and every miss
of the two sign-off runs and of the own checks on the routed levels: the
top's setup and hold (no hold repair has run on the routed top), its clock
insertion and skew, signal slew, IR drop, the router's remaining shorts and
markers, the partition's LEF pins, the comparison of the top's netlist with
its RTL, and the partition's setup and hold. The routed top is still the
placement `top_place_7`; `top_place_8`, with the handshake registers at the
east edge, is placed and given a tree (`top_cts_9`, 523.3 to 731.7 ps at
its flops), not routed. The top's flow skips the repair after global
routing (`GRT_REPAIR=0`), and `top_route_1` skipped hold repair as well,
which the flow's make rules still run. The flat timing script was changed
for pins without a net (commit 33c8814); its bad-input run was repeated on
the routed levels and failed as it must.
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
