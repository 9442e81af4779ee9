===================================================
B07  Repair guards at global route, S05 and R06
===================================================

1  Fixes moved ahead of detailed routing
========================================

S04 on R03 left hold at FF (-4.6 ps on 8 SRAM address and write data pins)
and data slew at SS (40 pins of one 113-load return crossbar select) open,
and the routed repair of R04 could not finish (b06_third_signoff.rst). A
probe on R04's databases compared the global-route estimate with the
extracted values of the same pins:

.. code-block:: text

   g_bank[13].u_bank.u_ram.u_ram/wd_in[29]   hold at FF, global route   +4.89 ps
   g_bank[1].u_bank.u_ram.u_ram/addr_in[2]   hold at FF, global route   over +15 ps, extracted -4.65 ps
   _57428_/A1 on net11284 (114 loads, BUFx10)  slew, global route 202 to 223 ps, extracted up to 362 ps

The flow of commit df847f1 therefore adds two guards to the repair at global
route (flow/scripts/route_prepare.tcl):

- a fanout bound of 64 on signal nets, so that the dense crossbar selects are
  split;
- 20 ps of extra hold uncertainty on the sixteen SRAM clock pins during the
  repair only, taken off again before the figures and the SDC are written.

2  R05
======

R05 reran routing from R04's clock tree database (`make final`, 8 threads).
The repair at global route split 85 nets with 156 buffers and added 640 more
hold buffers than R04. Detailed routing went from 15,814 violations after its
first pass to 0 in 112 minutes. Table 1 gives the flow's figures.

.. table:: Table 1  R05 against R04, the flow's own figures

   ================================  ===========  ===========
   Figure                            R04          R05
   ================================  ===========  ===========
   Setup at global route, SS (ps)    -9.9         +4.2
   Hold at global route, FF (ps)     +4.9         +13.7
   Overflow at global route          0            0
   Setup, extracted, SS (ps)         +16.5        +13.7
   Hold, extracted, FF (ps)          -4.6         +2.7
   Skew, extracted, SS / FF (ps)     65.8 / 46.4  66.5 / 45.9
   Insertion, extracted, SS (ps)     306.0        307.8
   Cells                             48,804       49,580
   Hold buffers                      5,278        5,918
   ================================  ===========  ===========

The project's own checks passed on R05 (`make own-checks`): floorplan and
chains, the scan shift simulation through all nine chains, the four-state
reset simulation, the clock tree check (port registers within 37.2 ps of the
mean at SS against 47.0), SLVT at 2.2% of cells, and all 4,728 scan flops
clocked under the shift constraints.

3  Sign-off run S05 on R05
==========================

S05 (`signoff run --record`, 4 jobs, 40 minutes) passed setup and hold in
both modes at every corner, DRC, LVS, equivalence, crossings, gate
simulation, coverage, mutants, clocks and IR drop. It failed on two lines:

.. code-block:: text

   fail slew/func/SS: 1931 pins over; worst _53483_/A1 0.3833 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row tex_sampler:slack: remove the row

The hold row was removed. Setup read +13.7 ps at SS and hold +2.7 ps at FF,
on a scan input behind a fill beat register. The IR drop was 2.77% on VDD
and 2.45% on VSS, and the power 117.2 mW.

The slew misses sit on 39 nets of exactly 64 loads, each driven by a
BUFx2_ASAP7_75t_SL that the fanout repair had inserted. The repair sized
these buffers on its estimate of the nets, and extracted they read 321 to
383 ps at SS. TT and FF pass, with 315 ps and 301 ps at worst.

4  Routing on a routed database
===============================

The router stops of R04 (DRT-1231) were read against the router's source.
The error is raised when a worker routes a net whose pin has none of its
newly computed access points inside the worker's region. Existing wires lead
the router to such pins, and pin access is worked out afresh in every run,
so any routed change can stop on untouched pins. With every net's wires taken
off, the router starts as after global routing and finds pins by their
location. The ECO script (commit 02c5ef0) and the routed repair (commit
81ab6ec) now take the wires off every net and route the block again along
its global routes. Cells that the change does not touch keep their places.

The ECO was started on R05 (`make eco-final`). It added 18 cells, rerouted 36
nets globally and took the wires off 50,904 nets, and was then stopped
during its first routing pass, so that R06 could use the machine. It was not
finished.

5  R06, the routed repair
=========================

R06 ran the routed repair of commit 81ab6ec on R05's routed database,
followed by the extraction, the skew trim, the final report and GDS, in a
folder of its own, with 8 threads. Before `repair_design`, each buffer whose
loads read over 280 ps on the extracted wires was stepped to the next size of
its flavour. This made 96 size steps, and 8 pins stayed over 280 ps for
`repair_design`. The hold repair then brought every endpoint to at least
10 ps at FF on the extracted wires with 137 more hold buffers, 209 cells were
legalised with at most 2.4 um of displacement, and the wires of 50,641 nets
were taken off.

The router started as after global routing and did not stop on any pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16027.
   [INFO DRT-0199]   Number of violations = 2279.
   [INFO DRT-0199]   Number of violations = 1806.
   [INFO DRT-0199]   Number of violations = 40.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:11:52, elapsed time = 01:46:48, memory = 19328.57 (MB), peak = 21990.85 (MB)

Table 2 gives the flow's figures of the finished R06 beside R05.

.. table:: Table 2  R06 against R05, the flow's own figures

   ================================  ===========  ===========
   Figure                            R05          R06
   ================================  ===========  ===========
   Setup, extracted, SS (ps)         +13.7        +14.0
   Hold, extracted, FF (ps)          +2.7         +6.9
   Skew, extracted, SS / FF (ps)     66.5 / 45.9  66.7 / 47.3
   Insertion, extracted, SS (ps)     307.8        308.8
   Cells                             49,580       49,717
   Hold buffers                      5,918        6,055
   SLVT share                        2.2%         2.1%
   ================================  ===========  ===========

Rerouting every net moved setup by +0.3 ps and left the clock figures within
1.4 ps. The database was copied into ``build/backend`` and the stage stamps
were written for it, so that ``make`` takes it as built.

6  Sign-off runs S06 and S07 on R06
===================================

S06 (`signoff run --record`, 7 jobs) passed electrical and every slack item
on R06. Its only failure was the pending row for slew, which no longer had a
miss under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1039 s
           fail pending/*: nothing fails under the pending row tex_sampler:electrical: remove the row
   PASS  slack        36 of 36 items passed, 1045 s

The run was stopped after its timing groups, the row was removed (commit
add6130), and S07 ran the whole sign-off again on the same database, with 7
jobs in 38 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 869 s
   PASS  slack        36 of 36 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1952 s
   SIGNOFF PASS tex_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 3 gives the main figures of S07 beside S05.

.. table:: Table 3  Sign-off figures before and after the routed repair

   ===============================  ====================  ====================
   Figure                           S05 on R05            S07 on R06
   ===============================  ====================  ====================
   Setup, SS                        +13.7 ps              +14.0 ps
   Hold, FF, func and shift         +2.7 ps               +6.9 ps
   Data slew, SS (limit 320 ps)     383.3 ps, 1931 pins   279.8 ps, none over
   Clock pin slew, TT (limit 60)    49.6 ps               53.4 ps
   Port register spread, SS         37.2 ps               37.6 ps
   IR drop, VDD / VSS               2.77% / 2.45%         2.77% / 2.45%
   Power, workload, TT              117.2 mW              117.2 mW
   Cell area                        6,120.2 um2           6,135.6 um2
   Verdict                          FAIL                  PASS
   ===============================  ====================  ====================

The project's own checks passed on R06 (`make own-checks`): floorplan and
chains, the scan shift simulation through all nine chains, the four-state
reset simulation, the clock tree check (66.7 ps of skew at SS, port registers
within 37.6 ps of the mean), SLVT at 2.1% of cells and all 4,728 scan flops
clocked under the shift constraints. `make views` built the twelve base
views from R06.

7  Not done
===========

The border-tap ECO was started on R06 (`make eco-final`, 8 threads) right
after the base was finished. It added the same 18 cells, rerouted 36 nets
globally and took the wires off 51,041 nets. Its router started as the base's
did and was in its second pass when work stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16051.
   [INFO DRT-0195] Start 1st optimization iteration.

The ECO therefore has no finished layout, no sign-off run and no views.

Two points of the scripts were left as run. The routed repair and the ECO
script each carry the same ten lines that take the wires off every net and
call the router, and each still takes the wires off the changed nets before
global routing, which the later step repeats. Folding both into one shared
script changes the inputs of the ECO's stage, so it waits until the ECO is
routed again.
