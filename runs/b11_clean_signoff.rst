=========================================
B11  Clean make signoff, C03, S15, S16
=========================================

1  The run
==========

C03 is one run of ``make signoff`` in a fresh clone of commit 093fed6 with an
empty ``build/``, on 12 flow threads and with ``JOBS`` = 8 for the sign-off
runs. It built the base from synthesis to GDS, the border-tap ECO on the
routed base and the patched RTL's netlist, then ran the sign-off command on
both configurations (S15 on the base, S16 on the ECO) and the project's own
checks on both databases. It ended with exit status 0 after 4 h 29 min.
The RTL is that of commit 2986e38, the flow that of commit 10e3454 and the
ECO script that of commit 0b3859d, as for R07 and E03.

2  Layouts
==========

The base took 2 h 29 min. The first detailed route went from 16,312
violations to 0 in 55 minutes, and the routed repair's reroute from 16,081 to
0 in 50 minutes. The trim stage printed the same lines as R07's second trim:

.. code-block:: text

   Setup round 0: worst slack -9.7 ps
   Setup round 1: worst slack 6.3 ps
   Setup result: worst slack 6.3 ps, 3 threshold swaps

The ECO took 1 h 1 min, and its reroute went from 16,180 violations to 0 in
54 minutes. The flow's figure reports of C03 (clock tree, global route,
detailed route and finished design of the base, DRC and finished design of
the ECO) were compared with those of R07 and E03 by ``diff``, and every one
is the same. Table 1 gives the main figures.

.. table:: Table 1  C03 against R07 and E03, the flow's own figures

   ================================  ============  ============  ============  ============
   Figure                            R07           C03 base      E03           C03 ECO
   ================================  ============  ============  ============  ============
   Setup, extracted, SS (ps)         +6.3          +6.3          +13.8         +13.8
   Hold, extracted, FF (ps)          +5.0          +5.0          +5.6          +5.6
   Insertion, extracted, SS (ps)     311.3         311.3         310.4         310.4
   Skew, extracted, SS / FF (ps)     69.4 / 50.1   69.4 / 50.1   68.5 / 49.9   68.5 / 49.9
   Router violations at the end      0             0             0             0
   Cells                             50,331        50,331        50,349        50,349
   ================================  ============  ============  ============  ============

3  Sign-off, S15 and S16
========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tex_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tex_sampler_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

S15 gave setup +6.292 ps at SS, hold +8.229 ps at FF, 117.08 mW, a static
drop of 2.77% and 37,591 cells against the size bar, as S13 did. S16 gave
+13.752 ps, +9.053 ps, 116.43 mW and 37,251 cells, as S14 did, and its frozen
check found no change to the clock tree or the base's placement. The record
check compared each run's main figures with runs/signoff.csv, which holds
S13 and S14, and found all within its 2%. The mutant draw left the same four
survivors as in S13 and S14, 26 of 30. The project's own checks all passed
on both databases: floorplan, scan shift through the nine chains, four-state
reset, clock tree, SLVT share (1.8%) and shift clocks.

4  Not done
===========

The clone stood in a folder with no locked limits beside it, so the lock
check had nothing to compare and was not applicable in S15 and S16. The same
check run on the main checkout, whose ``signoff/`` equals the clone's, passed
(``signoff run ... --only lock`` on both configurations). ``make signoff``
does not pass ``--record``, so runs/signoff.csv still holds the figures of S13
and S14, which equal those of S15 and S16. The hand-off views were not built
in C03.
