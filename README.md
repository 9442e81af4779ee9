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

The picture is the routed design of run R04, finished without the routed
repair (runs/index.rst), with the M8 and M9 supply mesh left out: two rows of eight SRAMs against the north
and south edges in facing pairs, the logic band between them, quad
requests entering on the west and returns leaving on the east.

## Status

The design is **not signed off**. The RTL is frozen at commit e0328d6.
The latest whole sign-off run, S04, was made on run R03: the block rebuilt
from synthesis through placement, clock tree, routing, skew trim and GDS with
the flow of commit 3f389c5. It ended `SIGNOFF FAIL`. Hold at FF missed by
4.6 ps on 8 SRAM address and write data pins, and 40 data pins of one
113-load return crossbar select exceeded the library's 320 ps slew at SS,
which was listed as open. The clock check counted as failed only because
its pending row had gone stale: the worst register clock pin read 51.6 ps
at TT against 60 ps, and the row is gone. Both misses now stand in
`signoff/pending` with their figures. Equivalence, crossings, gate
simulation of both netlists, coverage, mutants, setup in both modes at
every corner, DRC, LVS and IR drop passed.

The routed repair that mends both misses was run as R04 from an empty
build folder with the flow of commit 43a9467. Up to the routed database R04
repeated R03 exactly. Its repair inserted 4 slew buffers and 102 hold
buffers, but the detailed router stopped in each of its three whole-die
attempts on a new pin without an access point (DRT-1231), each time on a
net that the repair had not touched, so the stage failed. The repair is
therefore off by default again (`BACKEND_ROUTE_ECO=0`), and `make final`
finishes the routed design unchanged, as R04 was finished in a copy.
runs/b06_third_signoff.rst gives the tool's lines.

The following table compares the specification's targets with the measured
figures of the base revision. Slack, slew, power and IR figures are
sign-off's from S04 on R03 (RTL of commit e0328d6, flow of commit 3f389c5),
and runs/signoff.csv holds the figures recorded from S03 on R02. Clock
insertion and skew are the flow's extracted figures of R03. Bench and
floorplan figures come from the clean-clone CI run of commit 7c6a751.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +16.5 ps | S04 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | -4.6 ps on 8 SRAM input pins, open | S04 |
| Throughput without conflicts | 100% | 100% | bench in CI, 7c6a751 |
| Latency, quad without conflicts | at most 11 cycles | 8 cycles, at most 9 under a fill stream | bench in CI, 7c6a751 |
| Ring clock | 200 MHz | met, 5.0 ns in `func` | S04 |
| Core insertion delay | at most 350 ps | 306.0 ps at SS | R03 |
| Core skew, SRAM clock pins included | at most 80 ps | 65.8 ps at SS, 46.4 ps at FF | R03 |
| Port budgets req, ret / fill / ring | 375 / 470 / 2250 ps | met | S04 |
| SLVT share | at most 25% of cells | 2.1% | R03 |
| Outline and utilization | 1.2 : 1, 48% | 169.2 x 203.0 um (1.200), 48.9% at floorplan | CI, 7c6a751 |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8/M9 mesh | R03 |
| Static IR drop per rail, 3 mW a bank | at most 3% | 2.77% VDD, 2.45% VSS | S04 |
| Power, workload activity at TT | none given | 117 mW | S04 |
| Cells as placed | about 48,000 | 48,804 after routing, 5,278 of them hold buffers | R03 |
| DRC, LVS | clean | pass | S04 |
| Clock pin slew (sign-off) | 60 ps | 51.6 ps at TT | S04 |
| Data slew (library) | 320 ps | 335.7 ps at SS on 40 pins, open | S04 |

## What is closed and what is open

Closed: the bench passes all twelve runs on the RTL and on both netlists,
coverage reaches the 90% bar and runs in CI, and the bench catches 27 of
30 drawn mutants and 20 of 20 in control logic; the three survivors only
hold a clock-gate enable or an SRAM read enable open, which no port can
show. The protocol models pass (`make model`). Routing, DRC, LVS, setup,
clock slew and IR drop pass at sign-off. The project's own checks passed
on R04's routed database finished without the repair, which equals R03's:
the scan shift simulation through all nine chains (562 or 563 flops in each
core chain, 230 in the ring chain), the four-state reset simulation, the
clock tree check, the SLVT share and the shift clock check. CI (`.ci/run`)
passed with an empty HOME from a clean clone of commit 7c6a751 in 14
minutes.

Open on the base: hold at FF and data slew, as above. The repair that
mends them is to move ahead of detailed routing, so that no routed change
is needed. The IR drop of 2.77% leaves 0.23% of the 3% for the chip grid
above the block.

The border-tap ECO is written (`eco/`): the RTL and bench patches, the
layout script, which added 18 cells on a placed trial of R02's database, and its sign-off
configuration `tex_sampler_eco`. The patched RTL passes its bench, coverage
and mutants in CI. On that trial, sign-off's equivalence, RTL and
frozen-design checks passed. The ECO has not yet been
routed on a finished base or signed off, and its hand-off views have not
been built. `make views` was tried on R02 only, and its Liberty models
carry no derate (doc/integration.rst, section 4).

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
| `make final` | clock tree, routing, skew trim and GDS; databases under `build/backend/` (`BACKEND_ROUTE_ECO=1` adds the routed repair) |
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
