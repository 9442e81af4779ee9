=================================================================
B09  Copy check after a ring reset, S10 to S12, clean rebuilds
==============================================================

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

3  Third mutant draw
====================

A third draw (`--only mutants --seed 3`, 6 jobs, commit 8a90066) ran on
both revisions, the ECO's on its patched sources. Each caught 28 of 30 over
all modules and 19 of 20 in control logic, with one more mutant proved
equivalent. Both left the same three survivors:

.. code-block:: text

   note: survivor 20 (all): rtl/tex_clock_gate.sv:19: 'enable | reset' stuck at 1, in the logic of u_reassembly.g_tap[1].u_gate.enable_latched
   note: survivor 28 (all): rtl/tex_clock_gate.sv:19: u_registers.u_core_registers.g_counter[0].u_counter_gate.reset stuck at 0 in 'enable | reset', in the logic of g_bank[7].u_bank.u_data_gate.enable_latched
   note: survivor 93 (control): rtl/tex_arbiter.sv:145: '~claim_banks[b]' stuck at 1 in '~claim_banks[b] & (|(eligible & bank_column[b]))', in the logic of g_bank[10].u_bank.read_request

None of the three changes an output, as read from the RTL, so no test was
added and they stay listed.

- Survivor 20 loads the slot register of tap 1 at every edge. Its source,
  the lane register of the return crossbar, changes only at the edge before
  the slot's own load for the next quad, so the slot holds the same value at
  every edge where the return register copies it.
- Survivor 28 keeps the read register of bank 7 closed during a core reset.
  That register has no reset, and a lane copies it only after a grant has
  loaded it again.
- Survivor 93 lets bank 10 read while a fill claims it. The SRAM writes in
  that cycle either way, and the extra load of the bank's read register is
  replaced before a lane copies it, since a claimed bank serves no tap.

4  Sign-off runs S10 and S11
============================

The new bench is an input of both sign-off runs, so both were repeated on the
unchanged layouts, R06 and E02 (`--record`, 7 jobs each, beside the rebuild of
section 5):

.. code-block:: text

   S10  SIGNOFF PASS tex_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   S11  SIGNOFF PASS tex_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

S10 took 34 minutes and S11 35. Every figure that runs/signoff.csv
records is the same as in S07 and S09, so the file is unchanged.

5  Clean rebuilds C01 and C02
=============================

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
   first detailed route        identical wires and vias after fill
   ==========================  ==========================================

C01 was in the routed repair's detailed route when the machine it ran on was
shut down, and its build folder was lost with that machine, so its routed
databases were never compared.

C02 repeated the rebuild on a new machine, whose cache was empty, from a
fresh clone of commit 8a90066 (`make signoff JOBS=7`, empty HOME, 8 flow
threads as always). The flow and RTL are those of cf12753. The base was
finished, with GDS, 3 hours 54 minutes after the start. Its first detailed
route began at R05's count of 15,814 violations, and the routed repair's
route gave R06's counts pass by pass (runs/b07_fourth_signoff.rst, sections 2
and 5):

.. code-block:: text

   first route     15814  2258  1662  42  2  2  0     1 h 19 min
   routed repair   16027  2279  1806  40  6  5  5  0  1 h 43 min, 96 buffer size steps, largest move 2.4 um

Table 2 compares the finished base of C02 with R06, the layout that S10
signed off.

.. table:: Table 2  Finished base of C02 against R06

   ==================================  ============  ============
   Figure                              R06           C02
   ==================================  ============  ============
   Setup, extracted, SS (ps)           +14.0         +14.0
   Hold, extracted, FF (ps)            +6.9          +6.9
   Cells                               49,717        49,717
   Hold buffers                        6,055         6,055
   Insertion, extracted, SS (ps)       308.8         308.8
   Skew, extracted, SS / FF (ps)       66.7 / 47.3   66.7 / 47.3
   SLVT share (%)                      2.1           2.1
   ==================================  ============  ============

The database file itself differs from R06's in its bytes (sha256 8c371e17
against 2c6d3041), as C01's global route database did where its DEF was
identical. R06's DEF was lost with the old machine, so the two routed
databases were not compared shape by shape. The sign-off run of section 6
reads every figure it records the same as S10.

The ECO stage of C02 started at 4 hours. Its router's first pass left 16,206
violations, E02's count (runs/b08_eco_signoff.rst, section 4), and it was
still routing when this record was written.

6  Sign-off run S12 on the rebuilt base
=======================================

S12 ran the base's sign-off on C02's finished base (`--record`, 6 jobs, 38
minutes, beside C02's ECO stage), with the bench of commit 8bea86c:

.. code-block:: text

   SIGNOFF PASS tex_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=117.15 period_ns=0.941 setup_slack_ns=0.013965 hold_slack_ns=0.006923 timed_endpoints=22720 ...

The 15 figures that it wrote to runs/signoff.csv are the same as those of S10,
so the file is unchanged, and the mutant survivors are S10's three. The
project's own checks (`make own-checks`, 5 minutes) also passed on C02's base:
all nine chains shifted with no mismatch, no control output was unknown after
reset, skew among the registers was 66.7 ps at SS and 47.3 ps at FF, SLVT was
2.1% of cells, and all 4,728 scan flops were clocked in shift.

7  Not done
===========

The DRC of S10, S11 and S12 ran on the same 72 of the die's 357 windows of
10 um, which sign-off draws from its default seed. A draw with `--seed 2` on
R06 (`--only drc`) passed on 72 windows, 31 of them new, and one with
`--seed 3` on C02's base passed on 72 windows, 33 of them outside the default
draw (4 jobs, 25 minutes). The windows of the second draw were lost with the
old machine, so the union of all three is not known. It holds at least 105
windows. The ECO revision's DRC has only the default draw.

C02's ECO stage and the ECO's sign-off on a rebuilt E02 did not finish in
this record.
