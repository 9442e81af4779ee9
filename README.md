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

The picture is the routed design of run R06 (runs/index.rst), with the M8
and M9 supply mesh left out: two rows of eight SRAMs against the north and
south edges in facing pairs, the logic band between them, quad requests
entering on the west and returns leaving on the east.

## Status

The base revision is **signed off**: sign-off run S07 on run R06 gave
`SIGNOFF PASS tex_sampler: 28 passed`, and the project's own checks passed
on the same database. The RTL is frozen at commit e0328d6, and R06 was built
with the flow of commit 81ab6ec (routed repair) on run R05's routing, flow of
commit df847f1. The border-tap ECO is **not signed off**; its layout on R06
was still being routed when these figures were written.

R05 moved two repairs ahead of detailed routing: a fanout bound of 64 on
signal nets and 20 ps of extra hold margin on the SRAM inputs during the
repair at global route. That closed hold, but the fanout buffers, sized on
the estimate, read up to 383 ps of slew once extracted (S05). R06 then
repaired slew and hold on the extracted wires, took the wires off every net
and routed the block again, because routing around existing wires had
stopped on untouched pins (DRT-1231) in each attempt of R04. The router
reached 0 violations in 107 minutes. runs/b07_fourth_signoff.rst gives the
tool's lines.

The following table compares the specification's targets with the measured
figures of the base revision. Slack, slew, power, IR and clock figures are
sign-off's from S07 on R06, which runs/signoff.csv records. Clock insertion
and skew are the flow's extracted figures of R06. Bench and floorplan
figures come from the clean-clone CI run of commit 9415311.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +14.0 ps | S07 |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 0 | +6.9 ps | S07 |
| Throughput without conflicts | 100% | 100% | bench in CI, 9415311 |
| Latency, quad without conflicts | at most 11 cycles | 8 cycles, at most 9 under a fill stream | bench in CI, 9415311 |
| Ring clock | 200 MHz | met, 5.0 ns in `func` | S07 |
| Core insertion delay | at most 350 ps | 308.8 ps at SS | R06 |
| Core skew, SRAM clock pins included | at most 80 ps | 66.7 ps at SS, 47.3 ps at FF | R06 |
| Port budgets req, ret / fill / ring | 375 / 470 / 2250 ps | met, port registers within 37.6 ps of the mean (limit 47.05) | S07 |
| SLVT share | at most 25% of cells | 2.1% | R06 |
| Outline and utilization | 1.2 : 1, 48% | 169.2 x 203.0 um (1.200), 48.9% at floorplan | CI, 9415311 |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8/M9 mesh | R06 |
| Static IR drop per rail, 3 mW a bank | at most 3% | 2.77% VDD, 2.45% VSS | S07 |
| Power, workload activity at TT | none given | 117.2 mW | S07 |
| Cells as placed | about 48,000 | 49,717 after routing, 6,055 of them hold buffers | R06 |
| DRC, LVS | clean | pass | S07 |
| Clock pin slew (sign-off) | 60 ps | 53.4 ps at TT | S07 |
| Data slew (library) | 320 ps | 279.8 ps at SS | S07 |

## What is closed and what is open

Closed on the base: every sign-off check (S07), and the project's own
checks on R06: the scan shift simulation through all nine chains (562 or
563 flops in each core chain, 230 in the ring chain), the four-state reset
simulation, the clock tree check, the SLVT share and the shift clock check.
The bench passes all twelve runs on the RTL and on both netlists, coverage
reaches the 90% bar and runs in CI, and the bench catches 27 of 30 drawn
mutants and 20 of 20 in control logic; the three survivors only hold a
clock-gate enable or an SRAM read enable open, which no port can show. The
protocol models pass (`make model`). `make views` built the twelve base
views from R06, with each timing model in a session of its own. CI
(`.ci/run`) passed with an empty HOME from a clean clone of commit 9415311
in 13 minutes.

Open: the border-tap ECO (`eco/`) has its RTL and bench patches, its layout
script and its sign-off configuration `tex_sampler_eco`. The patched RTL
passes its bench, coverage and mutants in CI, and on a placed trial of R02
sign-off's equivalence, RTL and frozen-design checks passed. Its script
added 18 cells on R04, R05 and R06, and its routing on R06 had not finished
when these figures were written, so it has no sign-off run and no views
(`signoff/pending`). The Liberty models carry no derate (doc/integration.rst,
section 4). The IR drop of 2.77% leaves 0.23% of the 3% for the chip grid
above the block. The locked limits plan 96,000 cells where the
specification plans 48,000, which `signoff/pending` lists.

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
