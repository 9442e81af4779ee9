# Coxswain-TEX texel sampler

`tex_sampler` is the gather-four and offset-tap texel sampler of a GPU texture
unit. Each cycle it accepts one quad of four pixels (sixteen taps), resolves
every tap through its wrap, mirror, clamp or border mode to one of sixteen
256 x 64 SRAM banks, arbitrates bank conflicts with same-texel merge and
replay, and returns 512 bits per quad to the filter in order. Fills arrive
over a 256-bit port from the L1, and configuration and five event counters
sit on the texture unit's register ring. The block is one flat level in
ASAP7 at 1.06 GHz (941 ps), built with OpenROAD-flow-scripts and the
project's own Tcl hooks. A second revision, the border-tap ECO, is a script
on the routed base database.

<img src="doc/layout.png" width="300" alt="Routed tex_sampler: SRAM rows on the north and south edges, logic band between">

The picture is the routed base design of run R07 (runs/index.rst), with the M8
and M9 supply mesh left out: two rows of eight SRAMs against the north and
south edges in facing pairs, the logic band between them, quad requests
entering on the west and returns leaving on the east.

## Status

Both revisions are **signed off**. Run C03, one `make signoff` from a clean
checkout of commit 093fed6, rebuilt the base and the border-tap ECO and gave
`SIGNOFF PASS tex_sampler: 28 passed` (S15) and
`SIGNOFF PASS tex_sampler_eco: 29 passed` (S16), and the project's own checks
passed on both databases. Its layouts equal R07 and E03 in every figure that
the flow reports. The RTL is that of commit 2986e38, the flow that of commit
10e3454, whose trim stage swaps three cells to a faster threshold to close
setup, and the ECO script that of commit 0b3859d. runs/b11_clean_signoff.rst
gives the tool's lines.

The ECO adds 18 cells (16 NOR gates and 2 inverters) and moves none, so
border taps never enter the pending mask. runs/b08_eco_signoff.rst gives the
tool's lines of its first layouts, and runs/b07_fourth_signoff.rst those of
the routed repair.

The following table compares the specification's targets with the measured
figures of both revisions. Slack, slew, power, IR and clock pin figures are
sign-off's, from S15 and S16 of run C03 on commit 093fed6, and
runs/signoff.csv records the same figures from S13 and S14. Clock insertion, skew and the SLVT share are
the flow's extracted figures of C03. The floorplan figures come from
`make check-floorplan` on C03's placement.

| Target | Specification | Base (C03, S15) | ECO (C03, S16) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +6.3 ps | +13.8 ps |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 0 | +8.2 ps | +9.1 ps |
| Throughput without conflicts | 100% | 100% (S15) | 100% (S16) |
| Latency, quad without conflicts | at most 11 cycles | 8 cycles, at most 9 under a fill stream (S15); at most 11 at 12 lanes (`make bench-lanes`, CI of 5edc91f) | 8 cycles (S16) |
| Ring clock | 200 MHz | met, 5.0 ns in `func` | met |
| Core insertion delay | at most 350 ps | 311.3 ps at SS | 310.4 ps at SS |
| Core skew, SRAM clock pins included | at most 80 ps | 69.4 ps at SS, 50.1 ps at FF | 68.5 ps at SS, 49.9 ps at FF |
| Port budgets req, ret / fill / ring | 375 / 470 / 2250 ps | met, port registers within 33.8 ps of the mean (limit 47.05) | met, within 32.9 ps |
| SLVT share | at most 25% of cells | 1.8% | 1.8% |
| Outline and utilization | 1.2 : 1, 48% | 169.45 x 203.04 um (1.198), 49.0% at floorplan | unchanged |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8/M9 mesh | unchanged |
| Static IR drop per rail, 3 mW a bank | at most 3% | 2.77% VDD, 2.44% VSS | 2.77% VDD, 2.44% VSS |
| Power, workload activity at TT | none given | 117.1 mW | 116.4 mW |
| Cells as placed | about 48,000 | 50,331 after routing, 6,839 of them hold buffers | 50,349 |
| ECO cells added or moved, clock tree frozen | at most 200 | n/a | 18 added, 0 moved, tree unchanged |
| DRC, LVS | clean | pass | pass |
| Clock pin slew (sign-off) | 60 ps | 45.0 ps at TT | 44.5 ps at TT |
| Data slew (library) | 320 ps | 287.0 ps at SS | 285.6 ps at SS |

## What is closed and what is open

Closed on both revisions, in run C03: every sign-off check (S15 and S16),
and the project's own checks on both databases: the scan shift simulation
through all nine chains (562 or 563 flops in each core chain, 230 in the ring chain), the
four-state reset simulation with the two resets released together, apart and
in the power-up order, the clock tree check, the SLVT share and the shift
clock check. The bench passes all twelve runs on the RTL and on both
netlists, `make bench-lanes` passes at 12 lanes, coverage reaches the 90% bar
and runs in CI, and the bench catches 26 of 30 drawn mutants on the base, the
bar. Three survivors only hold a clock-gate enable, a stage valid bit or an
SRAM read request high, which no port can show. The fourth holds the ring
node's request history at 0, which matters only when a ring reset meets an
acknowledge on its way, and the protocol model passes without that history
at the block's clock ratio. The protocol models pass (`make model`). `make views eco-views` built the
hand-off views of R07 and E03 (GDS, LEF, netlist, Liberty and SPEF at three
corners, SDC of both modes), each timing model in a session of its own. CI
(`.ci/run`) passed with an empty HOME from a clean clone of commit 5edc91f
in 15 minutes. The later commits change only this file.

Open or noted: the Liberty models carry no derate, so the top applies its own
(doc/integration.rst, section 4). The IR drop of 2.77% leaves 0.23% of the 3%
for the chip grid above the block. The routed repair and the ECO script carry
the same ten lines that take every net's wires off and route again, which
could be one shared script. Setup closes at +6.3 ps only through three
threshold swaps on the routed base, and C03's lock check was not applicable
because the clone had no locked limits beside it (the same check passed on
this checkout). The hand-off views come from R07 and E03, which equal C03's
layouts, and were not built in C03. Below 16 lanes the fill claim sits
in the arbitration loop and has not been laid out, the cycle-exact model
covers 16 lanes only, and the power-up state of the ring side can be set only
in the `make bench-lanes` build. `signoff/pending` lists each of these open
items with its figure.

The block is one hardened level, so flat timing across a hierarchy does
not apply.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (`read_slang`),
Verilator, Icarus Verilog, KLayout, GNU `patch` for the ECO's sources,
ImageMagick's `convert` for the layout picture and, for `make model`, the
Debian package `rumur`. Nothing else is downloaded.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | bench, coverage and mutants of both revisions, the 12-lane bench, flow through placement, placed-design checks, early sign-off run |
| `make bench`, `make bench-eco` | `signoff run --only lock,design,bench` on the base and on the patched RTL |
| `make bench-lanes` | the bench at 12 tap lanes with Verilator, and the power-up test with the ring side's power-up state set |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth floorplan place` | the flow stages; databases under `build/flow/` |
| `make final` | clock tree, routing, routed repair, skew trim and GDS; databases under `build/backend/` (`BACKEND_ROUTE_ECO=0` leaves the repair out) |
| `make eco-final` | the border-tap ECO on the routed base; databases under `build/eco/` |
| `make views eco-views` | hand-off views of each revision under `build/views/` |
| `make signoff` | both revisions from a clean checkout, both sign-off runs and the project's own checks |
| `make picture` | the layout picture above, from the finished base |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation model, reference model, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration, Tcl hooks and the view scripts |
| `eco/` | border-tap ECO: RTL and bench patches, layout script, its make rules |
| `scripts/` | the project's own checks (scan shift, reset, floorplan, clock tree, SLVT share, shift clocks) |
| `signoff/` | sign-off configurations of both revisions, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
