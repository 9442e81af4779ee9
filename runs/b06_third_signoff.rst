==========================================================
B06  Clock leaves, SRAM clock wires, routed repair and S05
==========================================================

1  Causes in S03
================

S03 left two checks open on R02. The clock check read 65.8 ps at TT on 11
clock pins of the fill beat register. Those leaves had 27 to 30 sinks spread
over up to 62 um of the band, so their buffers drove long wires. The
electrical check read 40 data pins over the library's 320 ps at SS. All of
them sit on one return crossbar select net of 104 loads, which the placement
repair had buffered against its own wire estimate.

Reading the flow's timing on R02 also showed a fault that sign-off does not
judge. Its clock slew check covers register clock pins only, and the SRAM
clock pins read 100 to 292 ps at TT, over the SRAM view's own 227 ps limit on
the worst. Each SRAM clock buffer sat beside the tree net it was hung on, 77 to
175 um from its pin, and drove the whole wire.

2  Fixes
========

The flow of commit 3f389c5 moved each fix to the stage where the cause is
made:

- Tree stage: a clock leaf whose slowest sink reads over 40 ps at SS on the
  placement estimate is split in two along its longer side. Ten leaves were
  split in R03.
- Tree stage: the wire from an SRAM clock buffer to its pin takes a repeater of
  the same cell every 30 um, 2 to 6 per pin in R03.
- Stitching: every scan input gets a port buffer, which S03 missed on two
  chains whose first flop was near the port.
- Placement and global route: repair_design aims 20% under the 320 ps limit
  (SLEW_MARGIN).

3  R03
======

R03 rebuilt the block from synthesis (`make final`, 8 threads). The synthesised
netlist was identical to R02's. The tree stage landed every SRAM pin within
23 ps of its target at SS. The detailed router went from 15,902 violations
after its first pass to 0 in 58 minutes.

.. table:: Table 1  R03 against R02, the flow's own figures

   ================================  ===========  ===========
   Figure                            R02          R03
   ================================  ===========  ===========
   Setup after the tree, SS (ps)     +5.4         +6.3
   Hold after the tree, FF (ps)      +9.4         -2.3
   Skew after the tree, SS (ps)      60.6         61.2
   Skew after the tree, FF (ps)      69.8         42.0
   Setup at global route, SS (ps)    +5.1         -9.9
   Overflow at global route          0            0
   Setup, extracted, SS (ps)         +3.6         +16.5
   Hold, extracted, FF (ps)          +1.5         -4.6
   Skew, extracted, SS / FF (ps)     78.4 / 57.3  65.8 / 46.4
   Cells                             48,755       48,804
   ================================  ===========  ===========

4  Sign-off run S04 on R03
==========================

S04 (`signoff run`, 10 jobs) passed the clock check: the worst register clock
pin read 51.6 ps at TT, and the pending row was removed. Two checks still
failed:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst _57428_/A1 0.3357 ns (at most 0.32)
   fail hold/func/FF: -0.004647 ns (at least 0),
        g_bank[1].u_bank.address_s2[2]$_DFF_P_/QN to
        g_bank[1].u_bank.u_ram.u_ram/addr_in[2]; 8 of 10716 endpoints miss

The slew pins again share one return crossbar select, now 113 loads within
15 x 5 um, so the load is pin capacitance rather than wire, and the margin on
the estimate did not reach it. The hold misses are SRAM address and write data
pins. Their clock pins arrive up to 20 ps after the target that the delay
stages aim at, because a stage can only add delay, and the 50 ps SRAM hold
then took all of the margin at FF.

5  R04, the routed repair
=========================

R04 rebuilt the block from an empty build folder on a new machine
(`make final`, flow of commit 43a9467, 8 threads), with the routed repair on by
default. Up to the routed database it gave R03's figures exactly: the same
netlist, 4,354 hold buffers after the tree, -9.9 ps setup and no overflow at
global route, and 0 violations after detailed routing. The machine was slower,
and detailed routing took 109 minutes against R03's 58.

The repair stage read R03's extracted faults again and mended them:

.. code-block:: text

   Slew violations before the repair: 111
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 12 nets.
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 102 hold buffers.
   210 nets rerouted

The 111 slew violations are counted against the repair's own 280 ps bound,
not the library's 320 ps.

The router stopped in its third pass, as in the interrupted repair on R03, on
two pins that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_registers.u_core_registers.g_counter\[1\].count\[10\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_reassembly.g_tap\[7\].tap_register\[24\]$_DFF_P_/D does not have access point
   Wires of net15183 taken off for u_registers.u_core_registers.g_counter\[1\].count\[10\]$_SDFF_PP0_/SI
   Wires of lane_data\[248\] taken off for u_reassembly.g_tap\[7\].tap_register\[24\]$_DFF_P_/D

A probe of the repair on the same database found no new or moved cell within
2 um of either flop, so the stop does not come from a neighbor that the
legaliser pushed aside. The stage took the wires off both nets, as it is
written to, and routed again from the start.

The second attempt stopped in its third pass as well, on a third untouched
pin, and the stage took that net's wires off and started its third and last
attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_reassembly.g_tap\[8\].tap_register\[5\]$_DFF_P_/D does not have access point
   Wires of lane_data\[261\] taken off for u_reassembly.g_tap\[8\].tap_register\[5\]$_DFF_P_/D

The third attempt stopped in its third pass on a fourth untouched pin, the
scan enable of an address stage flop, and the stage failed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_address.bank_select\[64\]$_SDFF_PP0_/SE does not have access point
   Error: route_eco.tcl, 129 DRT-1231

Each attempt routed the whole die again and took about 60 minutes on this
machine, and each stopped on a pin that no earlier attempt had named, so
retrying pin by pin does not converge. The repair step is off by default again
(``BACKEND_ROUTE_ECO=0``), so that ``make final`` finishes.

6  R04 finished without the repair
==================================

While the third attempt ran, a copy of R04's routed database was finished
without the repair step (`BACKEND_ROUTE_ECO=0`, trim and final report with 4
threads), which is R03's path, and the project's own checks were run on it.
Every one passed:

.. code-block:: text

   scan_shift_check: PASS (9 chains)
   x_after_reset_check: PASS
   corner      sinks  earliest_ps    latest_ps    skew_ps    mean_ps
   slow         4514        240.2        306.0       65.8      268.5
   fast         4514        166.0        212.4       46.4      187.5
   corner      ports   below_mean   above_mean   limit_ps
   slow         1232         28.3         36.9       47.0
   fast         1232         21.5         24.3       47.0
   clock_tree_check: PASS
   vt_share_check: PASS SLVT 2.1% of cells, limit 25%
   shift_clock_check: PASS all 4728 scan flops are clocked under constraints/shift.sdc

The chains hold 562 or 563 flops each on ``clk`` and 230 on ``ring_clk``.
Insertion and skew are those of R03, since the two databases are the same.

7  Result and next step
=======================

.. table:: Table 2  Sign-off misses before and after the fixes of commit 3f389c5

   ============================  =================  =================
   Check                         S03 on R02         S04 on R03
   ============================  =================  =================
   Clock pin slew, TT            65.8 ps, 11 pins   51.6 ps, passes
   Data slew, SS                 349.7 ps, 40 pins  335.7 ps, 40 pins
   Hold, FF                      +1.5 ps            -4.6 ps, 8 pins
   Setup, SS                     +3.6 ps            +16.5 ps
   ============================  =================  =================

The clock fixes closed the clock check. Hold and data slew remain open, and
the routed repair cannot mend them while the router stops on pins without an
access point. Both faults are known at global route, so the next step moves
their repair ahead of detailed routing: the return crossbar select is to be
split by a fanout bound in the flow's own constraints, and the SRAM address
and write data pins are to get a larger hold margin at global route, where
they read 10 ps better than once extracted. Neither was tried in this record.
