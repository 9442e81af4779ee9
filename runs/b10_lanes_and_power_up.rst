===================================================================
B10  Fill claims below 16 lanes, power-up write, R07, E03, S13, S14
===================================================================

1  Fills below 16 lanes
=======================

At ``TAP_LANES`` = 12 a stream of clean quads, pixels two texels apart and
so one tap on each bank, is accepted every second edge. Each quad waits two
cycles and needs two arbitration cycles, so it returns after 11 cycles
without any fill. The fill block still allowed one deferral per quad, so a
beat that claimed in a quad's second cycle gave it a third and a latency of
12 (design review, case L1). The same holds at 13 to 15 lanes.

Commit bd15105 lets a beat below 16 lanes claim only banks that no eligible
tap names, or in a quad's first cycle the banks of lower taps on unshared
lanes, which replay beside the upper taps. ``fill_ready`` falls while a held
beat may be refused, and a refused beat stopped the quad intake. Reading
that RTL showed a quad for the refilled slot accepted right after the last
beat could still reach S2 while the beat waited behind an earlier quad and
read the old texel (case L3). Commit 2986e38 lowers ``req_ready`` in every
cycle in which ``fill_ready`` is low for a held beat, so every quad accepted
after a beat arbitrates after its claim. The logic at 16 lanes, which is
laid out, is the same as before.

2  Power-up write
=================

With ``rst_n`` low from time zero and ``ring_rst_n`` high, the ring side
starts in its power-up state. When that state holds a raised write request,
the core applied it at the end of its reset, so CONTROL read 2 and the
counters counted although nothing was written (case L2). The core cannot
tell such a request from a write posted before its reset ended. Commit
bd15105 holds the core's write acknowledge high through every core reset,
and it falls only once the request is seen low, so any request raised before
the reset ends is withdrawn. The ring refuses writes while the acknowledge is
high, and software writes CONTROL again after every core reset once
STATUS.write_pending reads 0.

3  Tests on the old RTL
=======================

The new tests were run on the RTL of commit 9d609f9, before both fixes, and
on bd15105, the first fix of the fill rule. ``+test=lanes`` at 12 lanes and
``+power_up`` with the ring side's state set come from ``make bench-lanes``,
``+test=core_reset`` from the sign-off bench.

.. code-block:: text

   9d609f9  BENCH FAIL lanes at 12: quad 6 of the stream, accepted at edge 1079, returns after 12 cycles, more than 11
   9d609f9  BENCH FAIL ring edge 26: register 01 reads 00000002, no value allowed at this edge (age limit 9 ring cycles, ring reset end 13, last write -1000)
   9d609f9  BENCH FAIL ring edge 246: register 01 reads 00000001, no value allowed at this edge (age limit 9 ring cycles, ring reset end 8, last write 218)
   bd15105  MISMATCH lanes at 12: req_ready 1 in cycle 1116 with fill_ready 0 for the beat accepted at edge 1116
   bd15105  MISMATCH lanes at 12, reader behind a waiting beat: quad 1 (accepted at edge 1724, ret_valid in cycle 1744) tap 0 returns 08a77e49, the beat holds 9b6f0b68

On 9d609f9, 42 quads of the 12-lane stream took 12 cycles. On the current
RTL the same runs pass at 12 and 15 lanes with a worst latency of 11 cycles.
The sign-off bench cannot reach inside the design, so without the deposit
``+power_up`` passes on the old RTL, and from random power-up states it
failed in 2 of 200 seeds. Only ``make bench-lanes``, which is part of CI,
catches that case every time.

The protocol model's new run messages_power_up, with the acknowledge cleared
by a core reset, stops on ``core applies a write that no ring write posted``.
Its power-up start may begin late in a core reset, so it also reaches a write
posted in the last core cycles of a reset, before the held acknowledge has
crossed, which the core then applies after the reset. Under the minimum
reset width of 16 ``clk`` cycles and three ring periods the acknowledge
crosses first, as the interface specification (section 6.1) states, but the
model does not hold resets to that width and does not check it.

4  Cell limit
=============

The limits now plan 48,000 cells as the specification gives, so the size
check bars a synthesized netlist above 72,000 cells instead of 144,000, and
``signoff/pending`` is empty.

5  Base layout R07
==================

R07 rebuilt the base from synthesis of commit 2986e38 with the flow of
commit d1cf8a3 (`make final`, 12 threads). Global route ended with no
overflow at +5.3 ps setup and +13.1 ps hold. The first detailed route went
from 16,312 violations to 0 in 55 minutes. The routed repair inserted 170
hold buffers and 2 fanout buffers, and its full reroute went from 16,081
violations to 0 in 60 minutes. The trim stage then left four setup misses
at SS:

.. code-block:: text

   Clock trim round 0: slow 241.9 to 311.3 (69.4) fast 167.3 to 217.5 (50.1), worst slack -9.7 ps
   Startpoint: u_arbiter.fill_wait[1]$_SDFF_PN0_
   Endpoint: u_registers.u_core_registers.event_merged[2]$_SDFF_PP0_
        1    1.1   73.4  141.2  661.6 ^ _52867_/Y (NAND3x1_ASAP7_75t_L)
                              -9.7   slack (VIOLATED)

The four endpoints are MERGED count events, fed from the fill block through
the pick and the merge, and 141 ps of the path is one wire from a 34-load
buffer to a NAND3. The path has no logic that a change on a routed database
could shorten without new wires, so the trim stage now swaps LVT drivers on
paths short of +5 ps to SLVT, which keeps footprints and wires, and keeps a
swap only if setup does not worsen and hold stays at its floor (commit
10e3454). Only the trim stage and the finishing stages were run again:

.. code-block:: text

   Setup round 0: worst slack -9.7 ps
   Setup round 1: worst slack 6.3 ps
   Setup result: worst slack 6.3 ps, 3 threshold swaps

Table 1 compares the flow's own figures of R07 with R06, which was built on
R05's routing (global route at +4.2 ps setup and +13.7 ps hold).

.. table:: Table 1  R07 against R06, the flow's own figures

   ================================  =============  =============
   Figure                            R06            R07
   ================================  =============  =============
   Setup after the tree, SS (ps)     n/a            +4.9
   Setup at global route, SS (ps)    n/a            +5.3
   Hold at global route, FF (ps)     n/a            +13.1
   Overflow at global route          0              0
   Router violations at the end      0              0
   Setup, extracted, SS (ps)         +14.0          +6.3
   Hold, extracted, FF (ps)          +6.9           +5.0
   Insertion, extracted, SS (ps)     308.8          311.3
   Skew, extracted, SS / FF (ps)     66.7 / 47.3    69.4 / 50.1
   SLVT share                        2.1%           1.8%
   Cells                             49,717         50,331
   ================================  =============  =============

6  Sign-off of the base, S13
============================

S13 ran the whole sign-off on R07 with the new limits
(`signoff run signoff/tex_sampler.toml -j 3 --record`, 64 minutes beside the
ECO's layout run):

.. code-block:: text

   PASS  size         2 of 2 items passed, 60 s
   PASS  slack        36 of 36 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 3795 s
   PASS  mutants      2 of 2 items passed, 3823 s
   SIGNOFF PASS tex_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check read ``37591 cells (at most 72000), buffers and ties aside;
48000 planned``. Setup at SS is +6.3 ps on the same MERGED event path, hold
at FF +8.2 ps on a fill data input, and the workload power 117.1 mW. The
project's own checks passed on R07 (`make own-checks`).

The mutant draw changed with the RTL and left four survivors, 26 of 30, the
bar:

.. code-block:: text

   note: survivor 7 (all): rtl/tex_clock_gate.sv:17: g_bank[1].u_bank.u_data_gate.enable_latched stuck at 1
   note: survivor 9 (all): rtl/tex_grant_pipeline.sv:52: u_grant.valid_s2 stuck at 1
   note: survivor 17 (all): rtl/tex_ring_node.sv:152: u_registers.u_ring_node.write_request_history[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)
   note: survivor 30 (all): rtl/tex_arbiter.sv:147: '|(eligible & bank_column[b])' stuck at 1 in '~claim_banks[b] & (|(eligible & bank_column[b]))', in the logic of g_bank[2].u_bank.read_request

Survivors 7, 9 and 30 hold a clock gate open, a stage valid bit high or an
SRAM read request high, and as in b08_eco_signoff.rst, section 5, none
changes an output. Survivor 17 is new. The request history keeps the ring
from raising a request while a stale acknowledge may still be on its way
after a ring reset. A copy of the protocol model without the history still
passed messages_ring, so at the block's clock ratio and with the minimum
reset widths no sequence at the ports was found that shows it, and no test
was added. It stays listed.

7  ECO layout E03 and its sign-off, S14
=======================================

E03 ran the ECO script of commit 0b3859d on R07 (`make eco-final`, 12
threads). It added the same 18 cells, one inverter for each of two loading
nets and sixteen NOR gates, and legalisation moved none of the base's cells.
The full reroute went from 16,180 violations after its first pass to 0 in 63
minutes. The script's own count line prints ``-79662 cells added``, because it
subtracts the fill cells that it takes out before the edit. The frozen check
of S14 counts the cells against the base.

The first start of S14 stopped at once:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/flow/results/asap7/tex_sampler/eco/1_2_yosys.v

The ECO configuration compares its layout with the netlist of the patched
RTL, which only ``make eco-synth`` builds, and ``make signoff`` did not ask
for it, so a clean `make signoff` would have failed the same way. The
``signoff`` target now builds it. S14 then ran on E03
(`signoff run signoff/tex_sampler_eco.toml -j 6 --record`):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 268 s
   PASS  slack        36 of 36 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 2070 s
   PASS  mutants      2 of 2 items passed, 2038 s
   SIGNOFF PASS tex_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the clock tree, the placement of the
base's cells, the pins or the outline. Setup at SS is +13.8 ps, hold at FF
+9.1 ps and the workload power 116.4 mW. The ECO's mutants, drawn on the
patched sources, left the same four survivors as the base, 26 of 30. The project's own checks passed on E03
(`make eco-own-checks`).

8  Not done
===========

`make signoff` was not run from a clean checkout of the final commit. R07's
trim and finishing stages were run again by hand, with the same make rule,
after the setup swaps were added to the trim script, and the route stamp was
written again first, so that the two routing passes were not repeated.
`make views eco-views` built the hand-off views of R07 and E03 after S14, and
they were not read back into any check. `make model` was run on two threads,
not the four of its default. Lane
counts other than 12 and 16 were run by hand once (15 lanes passed), not in
CI. No layout at fewer than 16 lanes was made, so the longer arbitration loop
that the fill claim adds there has not been timed.
