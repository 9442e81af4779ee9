==========================================================
B08  Border-tap ECO on R06: open nets, E02 and sign-off
==========================================================

1  E01, the first finished ECO layout
=====================================

E01 ran `make eco-final` (8 threads) on the routed base of run R06 with the
ECO script of commit a069035. The script added its 18 cells, rerouted 36
nets globally and took the wires off 51,041 nets, and the router finished
clean in 105 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16051.
   [INFO DRT-0199]   Number of violations = 2289.
   [INFO DRT-0199]   Number of violations = 1648.
   [INFO DRT-0199]   Number of violations = 44.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:06:04, elapsed time = 01:45:09, memory = 19419.98 (MB), peak = 21798.16 (MB)

The finishing step then stopped, because the flow's copy step for
``6_final.sdc`` takes the SDC of a routing stage that the ECO does not have.
The rule in ``eco/eco.mk`` now copies the ECO's own SDC (commit 01152ea), and
the report and GDS were made from the routed database without routing again.

2  Sign-off run S08 on E01
==========================

S08 (`signoff run signoff/tex_sampler_eco.toml --record`, 7 jobs, 31
minutes) passed every check but three, which all name the same nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 398 s
           fail opens: 10 of 51079 nets open: eco_pending_load_14 (eco_pending_gate_14/Y on M1 at 54.362 116.838 um does not reach _44105_/A1), ...
   FAIL  parasitics   0 of 3 items passed, 730 s
           fail SS: 10 of 51077 loaded nets have no or partial parasitics (unrouted or open?): eco_pending_load_2, ...
   FAIL  routing      5 of 6 items passed, 1115 s
   SIGNOFF FAIL tex_sampler_eco (not signed off): 26 passed; failed: routing, lvs, parasitics

Frozen, equivalence, goals (18 cells added, none moved), slack, electrical,
IR drop and DRC passed. Setup read +17.0 ps at SS and hold +7.6 ps at FF,
both over nets of which ten were not routed.

3  Cause and fix
================

A probe of E01's database listed, for each of the sixteen NOR output nets,
its wire and its global-route guides. Ten had neither:

.. code-block:: text

   net 2 wire=0 guides=0  _44143_/B@56106 79650MX eco_pending_gate_2/Y@56106 79380R0
   net 5 wire=1 guides=3  _44135_/A1@53568 86940R0 eco_pending_gate_5/Y@53028 86940R0

Incremental global routing routes only the nets that change after
`global_route -start_incremental`. The script made its edits before that
call, so only the nets of cells that legalisation later moved were routed.
The detailed router then skipped the ten nets without guides and reported no
violation for them.

Commit 0b3859d starts incremental global routing before the first edit, makes
the script fail if a changed net ends without guides, and adds
``flow/scripts/route_open_check.tcl`` after detailed routing, which fails on
any signal net of two or more pins without a wire. Run alone, the check
failed on E01's database and passed on R06's:

.. code-block:: text

   [ERROR FLW-0961] 10 nets without wires: eco_pending_load_2 eco_pending_load_3 eco_pending_load_4 ...
   Every signal net with two or more pins has wires

The check sees only nets with no wire at all. Partly routed nets are left to
sign-off's routing and LVS checks.

4  E02, the ECO of commit 0b3859d
=================================

E02 ran `make eco-final` again on R06 (8 threads). The script found the same
load term and added the same 18 cells. All 36 changed nets had guides, the
wires of 51,041 nets were taken off, and the router finished clean in 112
minutes, while the clean-clone CI run shared the machine for 22 of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16206.
   [INFO DRT-0199]   Number of violations = 2301.
   [INFO DRT-0199]   Number of violations = 1678.
   [INFO DRT-0199]   Number of violations = 36.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:48:53, elapsed time = 01:51:53, memory = 18748.50 (MB), peak = 21567.96 (MB)
   Every signal net with two or more pins has wires

The script's own line for the cells added now reads -79,234, because fill is
taken out ahead of the count since commit 0b3859d. Sign-off's frozen check
counts the cells, and the line is left as run.

Table 1 gives the flow's figures of both ECO layouts beside the base.

.. table:: Table 1  ECO layouts against the base, the flow's own figures

   ================================  ===========  ===========  ===========
   Figure                            R06 (base)   E01          E02
   ================================  ===========  ===========  ===========
   Setup, extracted, SS (ps)         +14.0        +17.0        +15.8
   Hold, extracted, FF (ps)          +6.9         +7.6         +6.6
   Skew, extracted, SS / FF (ps)     66.7 / 47.3  66.3 / 45.8  65.6 / 45.5
   Insertion, extracted, SS (ps)     308.8        306.2        305.3
   Cells                             49,717       49,735       49,735
   Nets without wires                0            10           0
   ================================  ===========  ===========  ===========

The new paths had 71.7 ps of setup and 61.3 ps of hold slack on the
placement estimate, so the slack of the ECO's layouts is set by the base's
paths, and rerouting every net moved it by up to 3 ps.

5  Sign-off run S09 on E02
==========================

S09 (`signoff run signoff/tex_sampler_eco.toml --record`, 7 jobs, 34
minutes) passed every check:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 464 s
   PASS  slack        36 of 36 items passed, 466 s
   PASS  routing      6 of 6 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tex_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals read 18 cells added, none moved, a mean clock arrival of 268.7 ps
and 65.6 ps of skew. The frozen check found no change to the clock tree, the
placement, the pins, their order or the outline. Table 2 gives the main
figures beside those of the base.

.. table:: Table 2  Sign-off figures of the base and of the ECO

   ===============================  ====================  ====================
   Figure                           S07 on R06 (base)     S09 on E02 (ECO)
   ===============================  ====================  ====================
   Setup, SS                        +14.0 ps              +15.8 ps
   Hold, FF, func and shift         +6.9 ps               +6.6 ps
   Data slew, SS (limit 320 ps)     279.8 ps              286.8 ps
   Clock pin slew, TT (limit 60)    53.4 ps               50.8 ps
   Port register spread, SS         37.6 ps               36.1 ps
   IR drop, VDD / VSS               2.77% / 2.45%         2.77% / 2.45%
   Power, workload, TT              117.2 mW              116.5 mW
   Cell area                        6,135.6 um2           6,137.1 um2
   Mutants caught                   27 of 30              27 of 30
   Verdict                          PASS                  PASS
   ===============================  ====================  ====================

The ECO's three surviving mutants hold the S3 to S5 field clock gates open
(``valid_s2`` stuck at 1), hold one bank's data clock gate open, or raise one
bank's read request whenever it is not claimed by a fill. None changes what a
port sees, as on the base.

6  Own checks and views
=======================

`make eco-own-checks` passed on E02: the scan shift simulation through all
nine chains (562 or 563 flops in each core chain, 230 in the ring chain), the
four-state reset simulation, the clock tree check (65.6 ps of skew at SS,
port registers within 36.1 ps of the mean against 47.0), SLVT at 2.1% of
cells, and all 4,728 scan flops clocked under the shift constraints.
`make eco-views` built the twelve views of the ECO from E02, each timing model
in a session of its own. Its LEF is the same as the base's.

7  Not done
===========

The routed repair and the ECO script still carry the same ten lines that take
the wires off every net and call the router. Folding them into one script
changes the inputs of the base's routing stage, whose database was signed off,
so they were left as run. The script's line that counts the added cells was
also left as run (section 4).
