# Boxfish-DMX

Boxfish-DMX is the receive channel demultiplexer of a CXL 3 memory expander
with back-invalidate coherence. It takes the M2S flit payload of one x8 port,
four 16-byte slots a cycle, and steers requests and write headers to four
address slices, one per DRAM channel, while a write-data pool at the top
drives a shared 512-bit write bus. Each slice keeps a conflict table that
orders host requests and writes against the coherence engine's
back-invalidate snoops. The block is built in ASAP7 at 1.125 GHz (889 ps) as
a top level (`dmx_top`) with four hardened partitions (`dmx_slice`).

![Placed partition dmx_slice](doc/images/dmx_slice_place.png)

The picture shows the placed partition (run `slice_place_2`): the
conflict table and edge registers fill the west, the four queue SRAMs stand
at the east edge with their pins facing the logic, and the BIRsp queue sits
north of the centre. The pictures in `doc/images` are made by `make images`
from the placed databases.

## Status

Each figure below names the run and the commit that gave it. Later commits
up to the one that carries this text change only records and documents, or
were checked by the bench and CI but not yet placed. Both levels are
synthesized and placed at full size. Clock trees, routing, GDS and a whole
sign-off run are not done yet, so the design is not signed off. The run
table is [runs/runs.csv](runs/runs.csv), and the placed top is shown in
[doc/images/dmx_top_place.png](doc/images/dmx_top_place.png).

The targets that the runs so far can measure are given in the following
table, each with the run and commit that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slots a cycle, workload | at least 3.96 | 4.000 | bench `+test=workload` | 1283e02 |
| Idle latency, west port to east port | at most 12 cycles | 8 | bench `+test=latency` | 1283e02 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (two proved equal), 20 of 20 | `signoff run --only mutants` | 1283e02 |
| Coverage, lines and branches | 90% | 100%, 100% | `signoff run --only coverage` | RTL of 9144496 |
| `CT_ENTRIES` | 24 to 48, nearest 22,000 cells | 24 | `slice_synth_ct32`, `slice_place_ct24` | c7a8868 |
| Partition cells | about 22,000 | 23,562 at synthesis, 25,340 placed | `slice_place_ct24`, `slice_place_2` | c7a8868, 2f |
| Top logic cells | at most 48,000 | 69,988 (open) | `signoff run --only size` | 6e92215 |
| Partition placed WNS at SS | at least -44 ps | +0.6 ps | `slice_place_2` | e138408 |
| Top placed WNS at SS | at least -44 ps | -194.6 ps (open) | `top_place_4` | e138408 |
| Partition utilization | 54% routed, within one point | 51.1% placed | `slice_place_2` | e138408 |
| SLVT share | at most 28% | 0.5% partition, 2.6% top, placed | `slice_place_2`, `top_place_4` | e138408 |
| Insertion delay, skew, hold, IR drop | 600 ps, 100 ps, met, 3% | not measured: no clock tree or routing yet | | |

All placed figures use estimated wires, ideal clocks and the typical-only
SRAM views with a 10% derate, so they are estimates.

Closed are the interface and the specification, the protocol models (both
pass `make model`, and each variant of the plan as first written fails), the
RTL of both levels, the testbench with nine passing runs, mutants and
coverage, the constraints of both modes, the flow through placement of both
levels, and the floorplan check in CI.

Open are the top's cell count and placed timing (-194.6 ps) (see the run record
[runs/top_place.rst](runs/top_place.rst)), clock trees,
routing, GDS, hand-off views, flat timing, sign-off of both levels, and the
project's own checks that need a routed layout (scan shift simulation,
four-state simulation, skew, IR drop and the hold-buffer share). The open
sign-off items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/top`, `rtl/slice`), wrappers and own SRAM models |
| `tb/`, `tests/cases/` | self-checking testbench, reference model and directed case files |
| `model/` | Murphi models of the conflict table's ordering rules |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages through placement |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design files read by the sign-off command |
| `scripts/` | the floorplan and scan target check |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, the ASAP7 platform of the flow, and rumur (Debian package,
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
