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

The picture shows the routed partition (run `slice_route_1`): the conflict
table and edge registers fill the west, the four queue SRAMs stand in the
east half with their pins facing their logic, and the BIRsp queue sits north
of the centre. The pictures in `doc/images` are made by `make images` from
the placed and routed databases.

## Status

Each figure below names the run and the commit that gave it. The partition
has been taken through clock tree, routing and GDS once (`slice_route_1`),
and the top through placement and its clock tree (`top_place_5`,
`top_cts_3`). Neither level has passed sign-off, so the design is not
signed off. The run table is [runs/runs.csv](runs/runs.csv), with records
in `runs/`.

The targets are given in the following table, each with the run and commit
that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slots a cycle, workload | at least 3.96 | 4.000 | bench `+test=workload` | c4a276d |
| Idle latency, west port to east port | at most 12 cycles | 9 | bench `+test=latency` | c4a276d |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants` | c4a276d |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | `signoff run --only coverage` | c4a276d |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 30,456 placed, 32,139 routed | `slice_place_4`, `slice_route_1` | c4a276d |
| Top logic cells | at most 48,000 | 94,079 placed with taps and buffers (open) | `top_place_5` | c4a276d |
| Partition WNS at SS | at least -44 ps placed, met routed | +22.3 ps placed (40 ps margin), -25.2 ps routed by sign-off (open; the flow's own extraction read +73.8 ps) | `slice_place_4`, `slice_route_1` | c4a276d |
| Top placed WNS at SS | at least -44 ps | -87.7 ps (open) | `top_place_5` | c4a276d |
| Partition utilization | 54%, within one point | 52.7% (open: 53 to 55%) routed | `slice_route_1` | c4a276d |
| Partition clock latency, SS | balanced with flops | flops 219.6 to 254.3 ps, register files 228.8 to 236.9 ps | `slice_route_1` | c4a276d |
| Top insertion delay | at most 600 ps | 716.5 ps at the top's flops, estimated wires (open) | `top_cts_3` | c4a276d |
| Hold at FF, partition | met | +3.2 ps by sign-off, every corner | `slice_route_1` | c4a276d |
| SLVT share | at most 28% | 5.8% partition routed, 1.0% top placed | `slice_route_1`, `top_place_5` | c4a276d |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF FAIL (open): setup -25.2 ps, IR drop 2.24% against the partition's 1%, a gate-level run stopped by an RTL assertion, partition mutants 24 of 30; DRC, LVS, routing, equivalence, bench and coverage pass | `signoff run signoff/dmx_slice.toml` | 1a13eff, layout of `slice_route_1` |
| Flat timing, skew, IR drop, scan shift of the routed levels | met | not run: the top is not routed | | |

The partition's routed run used the RTL of commit c4a276d and the flow of
commit 895ff0b, with the routing fixes of b43ac5c and its final database
written as in 1a13eff (before extraction); its request-queue SRAM was in
R0, which the later floorplan mirrors. Later commits change records and
documents only. Figures that rest on the typical-only SRAM views with a
10% derate are estimates.

Closed are the interface and the specification, the protocol models (both
pass `make model`, and each variant of the plan as first written fails), the
RTL of both levels, the testbench with nine passing runs, mutants and
coverage (both in CI), the constraints of both modes, the flow of both
levels through routing and GDS, the partition's views, the floorplan check
in CI, and the project's own checks (flat timing, clock targets, floorplan
targets, IR sum, scan shift and four-state simulations), each seen to fail
on a bad input. The scan shift and four-state simulations pass on the placed
netlists of both levels.

Open are the top's placed timing (-87.7 ps, east-edge wires) and cell count,
the top's clock tree latency, routing and GDS of the top, the whole
sign-off of the top, flat timing and the own checks on the routed levels,
and the RTL freeze. See [runs/top_place.rst](runs/top_place.rst) and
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
