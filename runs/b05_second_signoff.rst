==============================================
B05  Narrow grid stacks, routed repair and S02
==============================================

1  Runs
=======

R02 rebuilt the block from a clean placement (`make final`, 8 threads)
with the fixes that S01 called for: via stacks of four cut rows between
M5 and M8, extraction in sessions of its own, and the repair of the
routed design (commits f5aabf5 and e63d3cc). The clock tree script of
f5aabf5 also aimed the SRAM clock pins no more than 40 ps below the
latest register (55 ps in R01) and, where no net within 80 um could
serve a pin early enough, searched every ungated tree net. S02 is the
whole sign-off run on R02's finished database.

The narrower guard was first tried as T02 on P03's placement next to
R01. Its tree stage landed every SRAM pin within 15 ps of its target at
SS, and its global route estimated 85.6 ps of skew at SS and 55.8 ps at
FF against R01's 98.7 and 92.8 ps, at +4.6 ps setup and +12.0 ps hold.
T02 was stopped in detailed routing once the M6 pads called for a new
floorplan.

2  Clock tree and routing
=========================

The flow's figures (mean of early and late arrival, SRAM pins included):

.. table:: Table 1  R02 against R01

   ================================  ===========  ===========
   Figure                            R01          R02
   ================================  ===========  ===========
   Insertion after the tree (ps)     316.6        313.7
   Skew after the tree, SS (ps)      72.9         60.6
   Skew after the tree, FF (ps)      67.1         69.8
   Skew at global route, SS (ps)     98.7         93.8
   Overflow at global route          0            0
   Router violations at the end      0            0
   Setup, extracted, SS (ps)         +11.9        +3.6
   Hold, extracted, FF (ps)          +0.3         +1.5
   Insertion, extracted, SS (ps)     297.7        311.9
   Skew, extracted, SS / FF (ps)     69.9 / 64.7  78.4 / 57.3
   Cells                             48,819       48,755
   ================================  ===========  ===========

The detailed router went from 16,126 violations after its first pass to
0 in 55 minutes.

3  Repair of the routed design
==============================

The repair step found 263 data pins over 280 ps on the extracted wires,
cloned 20 clock drivers whose sinks saw more than 55 ps, inserted 10
buffers on 14 slow nets and buffered 2 scan inputs. With unchanged cells
locked, legalisation moved only the new cells, and 63 nets were
rerouted (642 on R01 with every cell free). Both times the router then
stopped in its third iteration on the SE pin of a scan flop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1647.
   [INFO DRT-0199]   Number of violations = 527.
   [ERROR DRT-1231] Pin u_return.g_lane\[0\].lane_register\[7\]$_DFF_P_/SE
                    does not have access point

The retry that takes the wires off that pin's net had not finished when
the session's time for routing ran out, so the step was switched off by
default (BACKEND_ROUTE_ECO), and R02's routed database went to the trim
unchanged. The trim swapped 9 slow data drivers to SLVT and 6 clock cells
to slower thresholds, taking the extracted skew at SS from 88.0 to
78.4 ps.

4  SRAM clock pins
=================

Searching every tree net hung five SRAM clock buffers on nets far from
their pins, bank 1 even on the root net, so their BUFx12 drivers drive
the longest clock wires of the block. The flow's own timing at SS read
slews of 110 to 299 ps at the sixteen SRAM clock pins. Sign-off's clock
slew check at TT flagged none of them, but the next tree run should keep
each SRAM buffer near its pin and pay for early arrival with delay stages
instead.

5  Whole sign-off
=================

S02 ran every check on R02's trimmed database. Routing, DRC and LVS now
pass: the patches are kept, the M6 pads are 0.29 um tall, and the 12 M2
shapes that S01 missed in the GDS are no longer missing, which points to
the dropped patches as their cause. Setup and hold pass in both modes at
every corner (+3.6 ps and +1.5 ps), IR drop is 1.5% at most, and the
goals pass. What failed was either a pending row under which nothing
failed any more (routing, DRC, LVS, the scan_en entry) or still open:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 65.841 ps (at most 60),
              u_fill.beat_data[161]$_DFF_P_/CLK; 11 of 4728 pins over
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 40 pins over; worst _51797_/A1 0.3497 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad
              between: scan_in[3], scan_in[8]
   SIGNOFF FAIL tex_sampler (not signed off): 22 passed; failed: routing,
         drc, lvs, sdc; open: clocks, electrical, record

The pending list was then cut to the open items, and S03 repeated the
whole run with --record, which wrote runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN tex_sampler (not signed off): 26 passed; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

6  The project's own checks
===========================

On R02's finished database the scan shift simulation passed through all
nine chains (lengths as in R01), the four-state reset simulation passed,
the SLVT share was 2.2%, all 4,728 scan flops had a rising clock edge in
shift, and the clock tree check read:

.. code-block:: text

   corner      sinks  earliest_ps    latest_ps    skew_ps    mean_ps
   slow         4514        233.4        311.9       78.4      281.0
            registers alone: 253.4 to 311.9 ps, skew 58.4 ps
   fast         4514        158.1        215.4       57.3      193.3
            registers alone: 171.8 to 215.4 ps, skew 43.6 ps
   clock_tree_check: PASS

7  Open
=======

The clock pin slew of the fill beat register and the data slew need the
repair step, whose router stop (DRT-1231) is the next work, and the SRAM
clock hookup should go back to buffers near their pins. R02's skew of
78.4 ps at SS leaves 1.6 ps to the limit.
