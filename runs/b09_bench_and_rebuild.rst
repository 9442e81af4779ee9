=================================================================
B09  Copy check after a ring reset, S10 and S11, clean rebuild C01
=================================================================

1  Second mutant draw
=====================

Sign-off draws its mutants from the RTL's text, so S07 and S09 judged the same
30 on both revisions. A second draw on commit cf12753
(`signoff run signoff/tex_sampler.toml --only mutants --seed 2`, 6 jobs, 4
minutes) passed its bars but left two survivors:

.. code-block:: text

   note: survivor 2 (all): rtl/tex_clock_gate.sv:19: u_registers.u_core_registers.g_counter[0].u_counter_gate.test_enable stuck at 0 in 'enable | reset | test_enable', in the logic of u_intake.u_skid_gate.enable_latched
   note: survivor 9 (all): rtl/tex_ring_node.sv:182: u_registers.u_ring_node.u_reset_sync.second_stage stuck at 1 in 'snapshot_request <= 1'b0;', in the logic of u_registers.u_ring_node.snapshot_request

Survivor 9 keeps the ring node's snapshot request raised through a ring
reset. The core's snapshot from before the reset then reaches the copy at the
third ring edge after it. The interface specification (section 5.5) allows
only 0 or values captured after the reset from that edge to the seventh, but
the testbench accepted there any value of the last 9 ring cycles, which
reaches back past a reset of 3 to 8 cycles.

2  Fix
======

The copy check now starts its window at the last reset edge for reads served
at the third to the seventh ring edge after a ring reset
(``tb/tex_sampler_tb.sv``, ``copy_value_allowed``). ``eco/bench.patch`` was
written again against the new bench, with its hunks unchanged. The bench
passed all twelve runs on the RTL, and the same draw then caught survivor 9
in ``+test=ring_reset``:

.. code-block:: text

   BENCH FAIL ring edge 290: register 06 reads 00000831, no value of the last 9 ring cycles (ring reset end 287, last write 13)

The message was reworded afterwards to name the window that applies. Survivor
2 changes a clock gate only while ``scan_en`` is 1. The same bench runs on
the netlists, where ``scan_en`` at 1 shifts the scan chains, so no run can
raise it, and the survivor stays listed. Sign-off's own draw is unchanged:
27 of 30 caught on each revision, with the three survivors of
b08_eco_signoff.rst, section 5.

3  Sign-off runs S10 and S11
============================

The new bench is an input of both sign-off runs, so both were repeated on the
unchanged layouts, R06 and E02 (`--record`, 7 jobs each, beside the rebuild of
section 4):

.. code-block:: text

   S10  SIGNOFF PASS tex_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   S11  SIGNOFF PASS tex_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

S10 took 34 minutes and S11 35. Every figure that runs/signoff.csv
records is the same as in S07 and S09, so the file is unchanged.

4  Clean rebuild C01
====================

C01 ran `make signoff JOBS=7` in a fresh clone of commit cf12753, with an
empty HOME and its own build folder, to show that the signed-off databases
follow from the committed files alone. Table 1 compares its products with
those of the runs that were signed off.

.. table:: Table 1  C01 against the signed-off build

   ==========================  ==========================================
   Product                     C01 against the signed-off build
   ==========================  ==========================================
   synthesised netlist         identical
   floorplan and placement     identical databases, stage by stage
   scan chain list             identical
   clock tree (``4_cts``)      identical database
   global route                identical guides and DEF
   ==========================  ==========================================

C01 was still in detailed routing when this record was written, so the
routed databases are not yet compared.

5  Not done
===========

The DRC of S10 and S11 ran on the same 72 of the die's 357 windows of 10 um
as S07 and S09, which sign-off draws from its default seed.
