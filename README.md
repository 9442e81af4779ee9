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

The design is **not signed off**. The RTL is frozen at commit e0328d6.
The latest whole sign-off run, S05, was made on run R05: routing rebuilt
from the clock tree database with the flow of commit df847f1, which splits
nets over 64 loads and guards the SRAM inputs' hold during the repair at
global route. It ended `SIGNOFF FAIL`. Setup and hold now pass in both
modes at every corner, and the failure of the slack check only asked for
the stale hold row to be removed, which was done. Data slew at SS is open:
1931 pins of 39 nets of 64 loads read up to 383 ps against the library's
320 ps, because the global-route repair drove each of those nets with a
BUFx2 that its estimate had judged strong enough. Equivalence, crossings,
gate simulation of both netlists, coverage, mutants, clocks, DRC, LVS and
IR drop passed.

Run R06 repaired the slew on the extracted wires of R05 with the flow of
commit 81ab6ec: it stepped those buffers up in size, repaired hold to a
10 ps margin at FF, took the wires off every net and routed the block again,
because routing around existing wires stopped on untouched pins (DRT-1231)
in each attempt of R04. The router reached 0 violations, and the flow reads
+14.0 ps of setup at SS and +6.9 ps of hold at FF with 49,717 cells. Its
sign-off run S06 had not finished when these figures were written.
runs/b07_fourth_signoff.rst gives the tool's lines.

The following table compares the specification's targets with the measured
figures of the base revision. Slack, slew, power, IR and clock figures are
sign-off's from S05 on R05 (RTL of commit e0328d6, flow of commit df847f1),
which runs/signoff.csv records. Clock insertion and skew are the flow's
extracted figures of R05. Bench and floorplan figures come from the
clean-clone CI run of commit 02c5ef0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +13.7 ps | S05 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +2.7 ps | S05 |
| Throughput without conflicts | 100% | 100% | bench in CI, 02c5ef0 |
| Latency, quad without conflicts | at most 11 cycles | 8 cycles, at most 9 under a fill stream | bench in CI, 02c5ef0 |
| Ring clock | 200 MHz | met, 5.0 ns in `func` | S05 |
| Core insertion delay | at most 350 ps | 307.8 ps at SS | R05 |
| Core skew, SRAM clock pins included | at most 80 ps | 66.5 ps at SS, 45.9 ps at FF | R05 |
| Port budgets req, ret / fill / ring | 375 / 470 / 2250 ps | met, port registers within 37.2 ps of the mean (limit 47.05) | S05 |
| SLVT share | at most 25% of cells | 2.2% | R05 |
| Outline and utilization | 1.2 : 1, 48% | 169.2 x 203.0 um (1.200), 48.9% at floorplan | CI, 02c5ef0 |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8/M9 mesh | R05 |
| Static IR drop per rail, 3 mW a bank | at most 3% | 2.77% VDD, 2.45% VSS | S05 |
| Power, workload activity at TT | none given | 117.2 mW | S05 |
| Cells as placed | about 48,000 | 49,580 after routing, 5,918 of them hold buffers | R05 |
| DRC, LVS | clean | pass | S05 |
| Clock pin slew (sign-off) | 60 ps | 49.6 ps at TT | S05 |
| Data slew (library) | 320 ps | 383.3 ps at SS on 1931 pins, open; TT and FF pass | S05 |

## What is closed and what is open

Closed: the bench passes all twelve runs on the RTL and on both netlists,
coverage reaches the 90% bar and runs in CI, and the bench catches 27 of
30 drawn mutants and 20 of 20 in control logic; the three survivors only
hold a clock-gate enable or an SRAM read enable open, which no port can
show. The protocol models pass (`make model`). Routing, DRC, LVS, setup,
hold, clocks and IR drop pass at sign-off on R05. The project's own checks
passed on R05: the scan shift simulation through all nine chains (562 or
563 flops in each core chain, 230 in the ring chain), the four-state reset
simulation, the clock tree check, the SLVT share and the shift clock check.
CI (`.ci/run`) passed with an empty HOME from a clean clone of commit
02c5ef0 in 14 minutes.

Open on the base: data slew at SS, as above, which R06 is to mend. The IR
drop of 2.77% leaves 0.23% of the 3% for the chip grid above the block.

The border-tap ECO is written (`eco/`): the RTL and bench patches, the
layout script, which added 18 cells on the finished databases of R04 and
R05, and its sign-off configuration `tex_sampler_eco`. The patched RTL
passes its bench, coverage and mutants in CI. On a placed trial of R02,
sign-off's equivalence, RTL and frozen-design checks passed. Its route on
R05 was stopped in the first routing pass to free the machine for R06, so
the ECO has not been routed on a finished base or signed off. `make views`
built all twelve hand-off files from R04's finished database in 5 minutes,
with each timing model in a session of its own (its FF model gives
ret_valid a clock-to-output of 259 ps against 399 ps at SS), but no views of
a signed-off base or of the ECO exist. The Liberty models carry no derate
(doc/integration.rst, section 4).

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
