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
