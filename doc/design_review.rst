==========================
Coxswain-TEX design review
==========================

1  Findings
===========

Before design work began, the plan was reviewed by readers who had no part in
it and were given only the requirements and the plan. Table 1 lists every fault
they showed with a failing case (R1 to R14) and the project's own findings P1
to P6, each with its severity, its fix and the test or run that covers it. The
protocol models reproduce P1 and found P3 and P4, P2 and P5 came up while the
RTL was written, and sign-off found P6 in the ECO's layout. The models and their runs are described in the
Coxswain-TEX specification, section 14.

.. list-table:: Table 1  Review findings
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 16384-wide texture in clamp mode, sampled a quarter texel inside the
       left edge, puts the footprint at -1. With 14-bit coordinates -1 and 16383
       had the same code, so tap 0 returned texel 16383, border mode returned a
       texel, and mirror lost bit 14 of its period of 2W.
     - High
     - ``req_u`` and ``req_v`` are 16-bit two's complement and are sent from
       -16384 to 16383. Taps are computed on 17 bits.
     - ``+test=modes``, ``+test=random``
   * - R2
     - With swizzle at 1 and tiles resident, a ring reset cleared the ring-side
       request toggle. The core took this as a new transfer of the cleared
       CONTROL and read texel (4, 0) from bank 0 instead of bank 4. After a core
       reset, quads and fills ran on a reset CONTROL for about 15 cycles until
       the ring sent it again.
     - High
     - CONTROL lives in the core domain and is reset only by the core reset.
       Writes cross on a four-phase handshake that a reset can only withdraw.
       A write that arrives while one is pending is not marked done. Reads
       return a snapshot of the core's CONTROL.
     - ``+test=ring_reset``, ``+test=core_reset``, ``+test=registers``, model
       ``tex_messages`` (run messages_ring, and messages_toggle, which finds
       this failure with the toggle handshake)
   * - R3
     - A fill beat accepted at the last edge before the synchronized reset acted
       was cleared in the intake, although the L1 had seen it accepted. A ring
       message in the first cycle after ``ring_rst_n`` rose was lost, also when
       it was meant for another node.
     - High
     - The core reset clears neither the fill intake nor the fill write path.
       The ring message stage has no reset and passes messages unserved while
       the node is in reset.
     - ``+test=core_reset``, ``+test=ring_reset``, model ``tex_messages``
       (runs messages_pixel and messages_ring)
   * - R4
     - The output register sits behind a clock gate that is enabled when a slot
       completes, which never happens during reset. A ``ret_valid`` of 1 from
       power-up would survive the reset, and a gate-level simulation would show
       the filter a quad that was never sent.
     - Medium
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - ``x_after_reset_check``, a four-state reset simulation of the RTL and
       the netlist in Icarus, ``+test=core_reset``
   * - R5
     - A wrap-mode bilinear quad at x = 63 of a 64-wide texture needs texels 63
       and 0, which lie in two aligned 32 x 32 tiles, but a quad names one slot.
       About 12% of quads at 1:1 cross a 32-texel line.
     - Medium
     - A slot holds any 32 x 32 window, stored modulo 32. The bank map stays
       free of conflicts for every 2 x 2 and 4 x 4 region modulo 32.
     - ``+test=modes``, ``+test=swizzle``
   * - R6
     - With swizzle at 0, a quad without conflicts has taps on bank row 0, and
       eight beats for bank row 0 are accepted on consecutive edges. Every beat
       wins, and the quad replays eight times and returns after 16 cycles.
     - Medium
     - A fill defers each quad at most once, and further beats wait with
       ``fill_ready`` low, so such a quad returns within 9 cycles. The fill
       intake holds one beat (P1).
     - ``+test=fills``, model ``tex_pipeline`` (run pipeline_contract)
   * - R7
     - Q1 replays three times while Q2, naming slot 1, waits in the intake. A
       refill of slot 1 accepted meanwhile lands before Q2 reads, and no port
       told the cache-control neighbor when a slot was free.
     - Medium
     - New output ``fill_slot_busy[3:0]``, with the refill rule that the
       neighbor follows.
     - ``+test=fills``, model ``tex_messages`` (run messages_pixel, and
       messages_refill, which finds this failure with the rule off)
   * - R8
     - One hardened netlist carried its ring address as a parameter into all
       96 copies. On a ring that threads several samplers, the first copy would
       serve every message meant for the others.
     - Medium
     - The node address comes from the static strap ``ring_node_id[7:0]``.
     - ``+test=registers``
   * - R9
     - With ``scan_en`` under case analysis in the flow, clock gates with their
       test enable at 1 pass no edge in OpenSTA. The gated flops went untimed
       in shift and their chain links got no hold repair. Sign-off times them
       and would fail hold at FF, about 1,350 buffers short.
     - Medium
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off modes hold
       it by case analysis. About 1,400 hold buffers are budgeted.
     - sign-off hold in mode ``shift`` at FF, ``scan_shift_check`` through
       every chain, run records of clock tree and repair
   * - R10
     - With 14 lanes, tap 1 replays on lane 1 while tap 15 also needs lane 1,
       and S6 cannot tell which tap a lane returned. A sustained stream at 12
       lanes uses the whole 11-cycle budget.
     - Medium
     - Pending mask, grant and merge stay per tap. Tap t rides lane
       t mod ``TAP_LANES``, the lower tap first, with an upper-tap bit to S6.
       The latency is derived again if fewer lanes are chosen.
     - ``make bench-lanes`` (12 lanes, a clean stream with fill beats) and
       case L1. A change of lane count is reviewed again.
   * - R11
     - Q1 with component 0 is followed by Q2 and Q3 with component 2. If S4 took
       the component from S1, it would apply Q3's component to Q1.
       ``ret_border`` likewise needs the border mask in S7.
     - Low
     - The component travels with the grants to S4, and the border mask to S6
       and S7.
     - ``+test=modes``, ``+test=random``
   * - R12
     - A one-stage ring node cannot wait for a snapshot. A snapshot taken on a
       read returns the previous read's values, and a read soon after a clear
       can return old counts.
     - Low
     - The snapshot is free-running. Its greatest age and the clear-to-read
       distance are derived from the RTL and stated exactly in the
       Coxswain-TEX interface, section 5.5.
     - ``+test=registers``, ``+test=ring_reset``
   * - R13
     - Texel (4, 0) filled with swizzle 0 sits in bank 0. After swizzle is set
       to 1 the read goes to bank 4, which holds texel (4, 1).
     - Medium
     - Swizzle may change only while no slot is resident. This is a software
       rule, and the block does not check it.
     - ``+test=swizzle``
   * - R14
     - Quad A with four replays is followed by B and C without conflicts. B and
       C return after 12 cycles, which the 11-cycle figure did not allow for.
     - Definition
     - The latency is 8 cycles, plus the cycles spent waiting for quads ahead,
       plus the quad's own replay and deferral cycles. The 11-cycle bound holds
       when nothing conflicts.
     - ``+test=conflicts``, ``+test=workload``
   * - P1
     - The two-entry fill intake let two beats wait behind a deferred quad. The
       first claimed in the next quad's first cycle and deferred it, and the
       second waited until that quad left. The quad's replays could read the
       second beat's word before it landed, so the quad returned stale data
       although it had been accepted after the beat.
     - High
     - The fill intake holds one beat, and ``fill_ready`` is low while the
       deferred flag of the quad in S2 is set. At most one beat waits, and it
       claims before any later quad reads again.
     - model ``tex_pipeline`` (run pipeline_plan finds this failure with two
       entries, and pipeline_contract shows none with one), ``+test=fills``
   * - P2
     - The plan's second reassembly slot is redundant. The output register
       copies the slot at the edge where the next quad's first lanes land, so
       one slot and the output register already hold two quads, and the second
       slot only adds 512 flops.
     - Area
     - One reassembly slot and the output register.
     - ``+test=workload`` (back-to-back stream)
   * - P3
     - A core reset shorter than 10 ``clk`` edges can tear the ring snapshot.
       The core acknowledges a snapshot request, the reset clears the
       acknowledge, and the core captures again while the ring acts on the
       stale acknowledge, so each ring copy answers the previous capture.
     - High
     - ``rst_n`` must stay low for at least 16 ``clk`` cycles, three
       ``ring_clk`` periods, and ``ring_rst_n`` for at least 3 ``ring_clk``
       cycles. The snapshot handshake and the core snapshot register ignore the
       core reset.
     - model ``tex_messages`` (run messages_short_reset finds this failure
       when the reset width is not limited, and messages_ring shows none from
       10 edges on),
       ``+test=core_reset``
   * - P4
     - A CONTROL write that the core has already applied is lost when a core
       reset follows, since the reset clears CONTROL, although STATUS may still
       show the write pending.
     - Medium
     - None in the block. This is the stated behavior, and software writes
       CONTROL again after every core reset (Coxswain-TEX interface,
       section 6.1).
     - ``+test=core_reset``
   * - P5
     - The plan fed the ready registers from the first stage of the reset
       synchronizer, so that the ready outputs fall a cycle early. That stage
       can be metastable for a cycle after ``rst_n`` changes, and the ready
       registers would then take an unresolved level.
     - High
     - The reset synchronizer is two plain flops. Each ready output is its
       register ANDed with the inverted synchronized reset, which keeps the
       port timing of the Coxswain-TEX interface, section 6.1.
     - ``+test=core_reset``, the crossings check at sign-off
   * - P6
     - The ECO script made its edits before incremental global routing
       started, and that routing follows only later changes. Ten of the new
       NOR output nets got no global route, and the detailed router left them
       open while it reported no violation.
     - High
     - Incremental global routing starts before the first edit. The script
       fails on a changed net without a global route, and after detailed
       routing on any signal net of two or more pins without a wire.
     - sign-off routing and LVS (run S08 failed on the ten nets, S09
       passed), the open-net check in the ECO script

2  Second review
===============

A second reading of the plan and the requirements, without runs, gave five
cases. Each was turned into a directed test, an assertion or a timing check
and run on the design as built. Table 2 gives the result.

.. list-table:: Table 2  Cases of the second review
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With a two-entry fill intake, two beats of one refill wait behind a
       deferred quad. The first claims in the next quad's first cycle and
       defers it, the second must then wait, and that quad, accepted after
       both beats, reads the second beat's word before it lands.
     - High
     - Already handled. The intake holds one beat and ``fill_ready`` is low
       while a beat waits, which finding P1 of the protocol model had
       required.
     - ``+test=fills``, model ``tex_pipeline``
   * - S2
     - ``fill_slot_busy`` counts only accepted quads. A quad for slot s held at
       the port by ``req_ready`` is not seen, so a refill of slot s may start
       under it, and the quad returns a mix of old and new texels.
     - Medium
     - The refill rule now makes the neighbor stop offering quads for the
       slot and wait until each offered quad is accepted before it samples
       the bit. A beat accepted at the edge after a quad's acceptance already
       broke the rule, since the bit is 1 in the cycle between.
     - ``+test=fills``
   * - S3
     - With ``scan_en`` held at 1 in shift, every clock gate's test enable is
       constant 1 and OpenSTA passes no rising edge through it, so about
       4,500 of the 4,700 scan flops had no clock and their chain links no
       setup or hold check.
     - High
     - The shift mode holds the scan flops' SE pins at 1 and leaves
       ``scan_en`` free at the clock gates. The project's shift clock check
       fails on any scan flop without a rising clock edge, and failed on the
       old constraint with 4,505 of 4,727.
     - shift clock check
   * - S4
     - A stream of quads without bank conflicts meets a stream of fills. Each
       quad is deferred once, and a quad behind two others also waits for
       their deferrals, so it returns after 11 cycles and the reserve of 3
       cycles for physical design is gone.
     - Medium
     - A deferral now blocks fills until the deferred quad and every quad
       accepted up to that edge have left S2, so fills delay any quad by one
       cycle at most, and a clean quad returns within 9 cycles. A quad
       accepted at the same edge as a beat may now read the texels from
       before it, so the refill rule sends no quad for a refilled slot before
       the cycle after its last beat.
     - ``+test=fills``, model ``tex_pipeline``
   * - S5
     - A core reset clears CONTROL and the acknowledge while the ring still
       holds the request of a CONTROL write. A request synchroniser cleared by
       the reset would apply the write a few cycles after the reset, after
       fills had restarted under the reset swizzle.
     - Medium
     - The core's acknowledge is held high through a core reset, so a
       request still raised when the reset ends is withdrawn unapplied and
       never meets the reset swizzle (case L2).
     - ``+test=core_reset``

3  Cases found after sign-off
=============================

Three further cases came up after sign-off runs S10 and S11 had passed, two
from worked examples against the specification and one from reading the RTL
of the first fix. Table 3 gives them.

.. list-table:: Table 3  Cases found after sign-off
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - ``TAP_LANES`` = 12, a clean stream of quads whose sixteen taps lie on
       sixteen banks, accepted every second edge. A beat whose bank row holds
       two of quad Q's upper taps claims in Q's second cycle. Q needs a third
       cycle and returns after 12 cycles, since in such a stream each quad
       already spends the whole reserve.
     - Medium
     - Below 16 lanes a beat never lengthens a quad without bank conflicts.
       It claims only banks that no eligible tap names, or in a quad's first
       cycle the banks of lower taps on unshared lanes, which replay beside
       the upper taps. The fill block of 16 lanes is not used there.
     - ``make bench-lanes``
   * - L2
     - Power-up with ``rst_n`` low from the first edge and ``ring_rst_n``
       high. The ring side starts with its write request raised and 2'b10 in
       the holding register. The core applies it when its reset ends, so
       CONTROL reads 2 and the counters count although nothing was written.
     - High
     - The core's write acknowledge is held high through every core reset
       and falls only once the request is seen low, so a request raised
       before the reset ends is withdrawn unapplied. The ring refuses writes
       while the core is in reset.
     - ``+test=power_up``, ``+test=core_reset``, model ``tex_messages``,
       four-state reset check with the resets released apart
   * - L3
     - The first fix of L1 stopped the quad intake only for a refused beat.
       Quad P arbitrates in cycles e and e+1 with taps on the bank row of
       beat B, the last beat of a refill of slot s, accepted at edge e. B is
       refused in both cycles, quad Q of slot s is accepted at edge e+1, and
       its tap on B's word refuses B again and reads the old texel.
     - High
     - ``req_ready`` falls together with ``fill_ready`` in every cycle in
       which a beat is held and S2 holds a quad, so every quad accepted after
       a beat arbitrates after its claim.
     - ``make bench-lanes``

4  Points left unchanged
========================

Two points were raised and left as the requirements give them:

- Each tap has one address mode for both axes, not one per axis.
- The clock insertion estimate of 320 to 350 ps could not be shown to fail,
  but it leaves little margin against the 350 ps limit. It is watched in the run
  records from the first clock tree on.

The static IR drop was not reviewed, because the grid's strap pitches were set
after the review. It is covered by the sign-off IR analysis.
