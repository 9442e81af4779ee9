===================================
Coxswain-TEX integration notes
===================================

1  Hand-off
===========

``tex_sampler`` is handed to chip integration as one hardened block in two
revisions, the base and the border-tap ECO. Each revision comes with the views
below, built by ``make views`` and ``make eco-views`` from the routed database
of its revision into ``build/views/base`` and ``build/views/eco``. The chip
places 96 copies, one per shader core.

.. table:: Table 1  Views of each revision

   ==========================  ===================================================
   File                        Contents
   ==========================  ===================================================
   tex_sampler.gds             layout, streamed by the flow with the kit's cells
   tex_sampler.lef             abstract: outline, pins, blockages on every layer
                               the block uses, supply pins on M9
   tex_sampler_SS.lib          timing model at SS, 0.63 V, 100 C
   tex_sampler_TT.lib          timing model at TT, 0.70 V, 25 C
   tex_sampler_FF.lib          timing model at FF, 0.77 V, 0 C
   tex_sampler.v               netlist without fill, tap and decap cells
   tex_sampler_SS.spef         extracted parasitics (one extraction, section 4)
   tex_sampler_TT.spef
   tex_sampler_FF.spef
   tex_sampler_func.sdc        functional constraints as read on the routed block
   tex_sampler_shift.sdc       scan shift constraints as read on the routed block
   ==========================  ===================================================

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with several corners loaded the fast model took the
slow corner's clock-to-output delays. The models and the hand-off SDC files
are written without the ports' driving cells, so that the top's own clock and
data drivers are not counted twice.

2  Placement and supplies
=========================

The outline is 169.2 um wide and 203.0 um tall. The block routes signals on M2
to M7 and carries its supply mesh on M8 and M9, with the supply pins on M9.
The top connects to the M9 straps and must not route over the block on M8 or
M9 except its own supply. Quad requests enter on the west edge, returns leave
on the east, the fill port is on the north edge and the ring and scan ports
are on the south edge, so the neighbors should sit on those sides.

The block's static drop with each SRAM at 3 mW is given in section 5. The
specification allows 3% per rail for the whole path from the bump, so the top
grid may add at most the difference.

3  Clocks, resets and static inputs
===================================

``clk`` runs at 941 ps and ``ring_clk`` at 5 ns, asynchronous to each other.
In scan shift both run at 10 ns. The block's clock tree starts at its ``clk``
and ``ring_clk`` pins, so the top balances the block as a sink with the
insertion delay of section 5. The port budgets count from the block's mean
register arrival, and the timing models carry the tree's delay in their arcs.

``rst_n`` and ``ring_rst_n`` are asynchronous and synchronised inside the
block, and at power-up they may be applied in either order. ``ring_node_id`` is
strapped at integration and must not change while either clock runs.
``scan_en`` is held at 0 in functional operation.

A core reset clears CONTROL, and the block refuses writes of CONTROL and
COUNTER_CLEAR while the core is in reset. Software therefore writes CONTROL
again after every core reset, once STATUS.write_pending reads 0 (Coxswain-TEX
interface, section 6.1).

4  Timing views
===============

The timing models take no on-chip variation. ``write_timing_model`` sets the
SDC's derates aside, so the top must apply its own 5% derate to the block's
arcs as to its own cells. The SRAM macro has only a typical view, which stands
in at every corner. ASAP7 has one set of extraction rules, so the three SPEF
files are the same extraction, which is also the one that sign-off runs
use.

5  Measured figures
===================

The figures below are those of both revisions as handed off, from run C03,
one ``make signoff`` from a clean checkout, with its sign-off runs S15 on the
base and S16 on the ECO. Both gave SIGNOFF PASS. C03's layouts equal R07 and
E03, from which the hand-off views were built.

.. table:: Table 2  Figures for integration

   ====================================  ====================  ====================
   Figure                                Base (C03, S15)       ECO (C03, S16)
   ====================================  ====================  ====================
   ``clk`` insertion delay, SS           311.3 ps              310.4 ps
   ``clk`` skew, SS / FF                 69.4 ps / 50.1 ps     68.5 ps / 49.9 ps
   Static drop, VDD / VSS                2.77% / 2.44%         2.77% / 2.44%
   Power, workload activity, TT          117.1 mW              116.4 mW
   Cells                                 50,331                50,349
   ====================================  ====================  ====================

The block's own drop of 2.77% leaves 0.23% of the specification's 3% for the
chip grid between the bumps and the block's M9 pins. The ECO keeps the base's
outline, pins, clock tree and grid, so both revisions share one abstract and
one floorplan slot at the top.
