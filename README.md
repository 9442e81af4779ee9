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

The picture is the routed base design of run R06 (runs/index.rst), with the M8
and M9 supply mesh left out: two rows of eight SRAMs against the north and
south edges in facing pairs, the logic band between them, quad requests
entering on the west and returns leaving on the east.

## Status

Both revisions are **signed off**. Sign-off run S10 on run R06 gave
`SIGNOFF PASS tex_sampler: 28 passed` for the base, and S11 on E02, the
border-tap ECO applied to R06, gave `SIGNOFF PASS tex_sampler_eco: 29
passed`. Both ran with the testbench of commit 8bea86c, whose copy
check after a ring reset catches a mutant that a second draw had left
(runs/b09_bench_and_rebuild.rst). The earlier runs S07 and S09 passed on the
same layouts with the older bench. The project's own checks passed on both
databases. A clean rebuild of the committed files on a new machine (C02)
reproduced the base with the same flow figures, and S12 on it gave the same
SIGNOFF PASS with every recorded figure unchanged. The RTL is frozen at
commit e0328d6. R06 was built with the flow of commit 81ab6ec (routed repair)
on run R05's routing, flow of commit df847f1, and E02 with the ECO script of
commit 0b3859d.

The ECO adds 18 cells (16 NOR gates and 2 inverters) and moves none, so
border taps never enter the pending mask. Its first layout, E01, routed with
no violation reported, yet ten of its new nets had no wires (S08), because
incremental global routing had started after the script's edits and so never
routed them. E02 starts global routing ahead of the edits and fails on any
unrouted net. runs/b08_eco_signoff.rst gives the tool's lines, and
runs/b07_fourth_signoff.rst those of the base's closure.

The following table compares the specification's targets with the measured
figures of both revisions. Slack, slew, power, IR and clock pin figures are
sign-off's, from S10 on R06 and S11 on E02, which runs/signoff.csv records.
Clock insertion, skew and the SLVT share are the flow's extracted figures of
R06 and E02. Bench and floorplan figures of the base come from the
clean-clone CI run of commit 010e7ba.

| Target | Specification | Base (R06, S10) | ECO (E02, S11) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +14.0 ps | +15.8 ps |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 0 | +6.9 ps | +6.6 ps |
| Throughput without conflicts | 100% | 100% (CI) | 100% (S11) |
| Latency, quad without conflicts | at most 11 cycles | 8 cycles, at most 9 under a fill stream (CI) | 8 cycles (S11) |
| Ring clock | 200 MHz | met, 5.0 ns in `func` | met |
| Core insertion delay | at most 350 ps | 308.8 ps at SS | 305.3 ps at SS |
| Core skew, SRAM clock pins included | at most 80 ps | 66.7 ps at SS, 47.3 ps at FF | 65.6 ps at SS, 45.5 ps at FF |
| Port budgets req, ret / fill / ring | 375 / 470 / 2250 ps | met, port registers within 37.6 ps of the mean (limit 47.05) | met, within 36.1 ps |
| SLVT share | at most 25% of cells | 2.1% | 2.1% |
| Outline and utilization | 1.2 : 1, 48% | 169.2 x 203.0 um (1.200), 48.9% at floorplan (CI) | unchanged |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8/M9 mesh | unchanged |
| Static IR drop per rail, 3 mW a bank | at most 3% | 2.77% VDD, 2.45% VSS | 2.77% VDD, 2.45% VSS |
| Power, workload activity at TT | none given | 117.2 mW | 116.5 mW |
| Cells as placed | about 48,000 | 49,717 after routing, 6,055 of them hold buffers | 49,735 |
| ECO cells added or moved, clock tree frozen | at most 200 | n/a | 18 added, 0 moved, tree unchanged |
| DRC, LVS | clean | pass | pass |
| Clock pin slew (sign-off) | 60 ps | 53.4 ps at TT | 50.8 ps at TT |
| Data slew (library) | 320 ps | 279.8 ps at SS | 286.8 ps at SS |

## What is closed and what is open

Closed on both revisions: every sign-off check (S10 and S11), and the
project's own checks on R06 and on E02: the scan shift simulation through all
nine chains (562 or 563 flops in each core chain, 230 in the ring chain), the
four-state reset simulation, the clock tree check, the SLVT share and the
shift clock check. The bench passes all twelve runs on the RTL and on both
netlists, coverage reaches the 90% bar and runs in CI, and the bench catches
27 of 30 drawn mutants on the base. The three survivors on each revision only
hold a clock-gate enable or an SRAM read enable open, which no port can show.
A second draw (seed 2) is caught but for one mutant that acts only while
`scan_en` is 1, which no run of a bench that also runs on the netlists can
raise. A third draw (seed 3) leaves three survivors on each revision, each of
which only loads a register that no output reads before its next load.
The protocol models pass (`make model`). `make views` and `make eco-views`
built the twelve views of each revision from R06 and E02, with each timing
model in a session of its own. CI (`.ci/run`) passed with an empty HOME from
a clean clone of commit 010e7ba in 16 minutes.

Open or noted: the Liberty models carry no derate, so the top applies its own
(doc/integration.rst, section 4). The IR drop of 2.77% leaves 0.23% of the 3%
for the chip grid above the block. The routed repair and the ECO script carry
the same ten lines that take every net's wires off and route again, which
could be one shared script. The clean rebuild has reproduced the base only.
Its ECO stage had not finished when the figures above were written, so E02
still rests on the build of the earlier machine. The locked limits plan
96,000 cells where the specification plans 48,000, which `signoff/pending`
lists.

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
| `make ci` | bench, coverage and mutants of both revisions, flow through placement, placed-design checks, early sign-off run |
| `make bench`, `make bench-eco` | `signoff run --only lock,design,bench` on the base and on the patched RTL |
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
