==========================================
Coxswain-TEX texel sampler specification
==========================================

1  Design
=========

The Coxswain-TEX sampler (``tex_sampler``) is the gather-four and offset-tap
texel sampler of the GPU texture unit. It can accept one quad per cycle from the
texture address stage. A quad carries the texel coordinates of four pixels, the
resident tile slot that holds their footprint, the gather component, and either
the bilinear footprint or four offsets from -8 to +7. Each of the sixteen taps
has its own wrap, mirror, clamp or border mode. The sampler resolves the taps to
reads of a banked texel store, arbitrates bank conflicts with same-texel merge
and replay, and returns the sixteen 32-bit tap values of each quad to the
filter in order, 512 bits per quad. Tags and misses belong to the cache-control
neighbor, which writes the store through a 256-bit fill port from the L1.
Configuration and five event counters sit on the texture unit's daisy-chained
register ring.

The block is built in ASAP7 with a core clock of 1.06 GHz (941 ps) and a ring
clock of 200 MHz. It is hardened once as one flat level with sixteen
``fakeram_256x64`` macros and is placed 96 times on the chip, once per shader
core. The plan put it at about 48,000 placed cells, and section 11.1 gives the
size corrected after the first synthesis and placement. A hierarchy was not
chosen because both crossbars and the arbitration loop span every bank and
every tap lane, so any partition boundary would cut them.

The parameter ``TAP_LANES`` (12 to 16) sets the number of tap lanes. It stays
at 16, its maximum, after the first synthesis (section 11.1). This document
describes the block with 16 lanes, and section 4.5 gives what changes with
fewer.

The base revision issues border taps to the banks like any other tap. A later
functional ECO removes those reads (section 13).

The RTL of the base revision is frozen at commit 2986e38, the last changes
being the fill claims below 16 lanes (section 4.5) and the write acknowledge
held through a core reset (section 7). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit message.

2  Interfaces
=============

The ports are grouped by die edge and follow the data flow from west to east.
Every data port is registered at the block edge, and no port has a
combinational path to another. The two ready outputs are the only outputs with
a gate after the register (section 8). Table 1 gives the groups. The bit-level
definition of every port and register, and all behavior seen at them, is in
the Coxswain-TEX interface document.

.. table:: Table 1  Port groups

   =====  =================  ===================================  ========  ==========================================
   Edge   Group              Ports                                Clock     Use
   =====  =================  ===================================  ========  ==========================================
   West   core clock, reset  ``clk``, ``rst_n``                             core clock and its reset
   West   quad request       ``req_*``                            clk       one quad per cycle, valid and ready
   East   filter return      ``ret_*``                            clk       512 bits per quad, no back-pressure
   North  fill               ``fill_*``                           clk       256-bit beats, valid and ready, slot busy
   South  register ring      ``ring_clk``, ``ring_rst_n``,        ring_clk  ring messages, strapped node address
                             ``ring_node_id``, ``ring_in_*``,
                             ``ring_out_*``
   South  scan               ``scan_en``, ``scan_in``,            both      eight core chains and one ring chain
                             ``scan_out``
   =====  =================  ===================================  ========  ==========================================

The input and output delay budgets of each edge are targets (section 15). They
count from the mean clock arrival at the port registers. The driving cell and
load that the constraints give each port, with the reason for each, are listed
in the Coxswain-TEX interface, section 2.

3  Texel store and bank map
===========================

3.1  Store
----------

The store holds 4,096 texels of 64 bits in four tile slots of 32 x 32 texels,
32 KB in all. It is built from sixteen banks, each one ``fakeram_256x64`` macro
of 256 words of 64 bits. A slot holds any 32 x 32 window of the texture, not
only an aligned one. Texel (x, y) of the window is stored at position
(x mod 32, y mod 32), so a tap is addressed by the low five bits x[4:0] and
y[4:0] of its resolved coordinate. A wrap-mode footprint that crosses a 32-texel
line, such as x = 63 and x = 0 of a 64-wide texture, therefore fits in one
slot. The cache-control neighbor chooses the window so that every tap of a quad
lies in it, and the sampler does not check this.

3.2  Bank map
-------------

Texel (x, y) of slot s is stored in this bank and word:

.. code-block:: text

   bank = { y[1:0] ^ (swizzle ? x[3:2] : 2'b00), x[1:0] }
   word = { s[1:0], y[4:2], x[4:2] }

Bank bits [3:2] are called the bank row and bits [1:0] the bank column. The
swizzle bit is bit 0 of the CONTROL register. The map has these properties:

- Any 2 x 2 footprint and any 4 x 4 region of the window, including one that
  wraps at the window edge, falls into distinct banks with either setting of
  swizzle. Four consecutive x give four different bank columns, and for a
  fixed x four consecutive y give four different bank rows.
- Two taps of one quad are on the same bank and word exactly when their
  x[4:0] and y[4:0] are equal. The word holds x[4:2] and y[4:2], the bank
  column holds x[1:0], and with x[3:2] equal the bank row gives y[1:0].
- Without swizzle, taps four texels apart along x fall into one bank. Swizzle
  moves them into different bank rows. Taps at x, x+4, x+8 and x+12 of one row
  need four cycles without swizzle and one cycle with it.

Swizzle may change only while no slot is resident, because resident texels
stay where the old map put them. This is a software rule and is not checked.

3.3  Fill beats
---------------

A fill beat carries the four texels x[1:0] = 0 to 3 of one row segment. It is
addressed by slot, row y[4:0] and column group xh = x[4:2]. Texel j of the beat
is written to this bank and word:

.. code-block:: text

   bank = { y[1:0] ^ (swizzle ? xh[1:0] : 2'b00), j[1:0] }
   word = { slot[1:0], y[4:2], xh[2:0] }

A beat therefore writes one word in each of the four banks of one bank row, and
bank b always takes texel b[1:0] of the beat. The fill write path needs no data
crossbar.

4  Core pipeline
================

4.1  Stages
-----------

Table 2 gives the stages for a quad without conflicts. Edge 0 is the rising
edge of ``clk`` at which the quad is accepted.

.. table:: Table 2  Pipeline stages

   ==============  ==============  ==========================================================  ===============
   Stage           Loaded at edge  Work                                                        Region
   ==============  ==============  ==========================================================  ===============
   S0 intake       0               two-entry skid buffer, so that ``req_ready`` is             west
                                   registered, tap steps formed on entry
   S1 address      1               sixteen tap address generators (step add, address mode,     west
                                   bank map, border flag), bank one-hots, words, same-texel
                                   matrix, same-bank-different-texel matrix
   S2 arbitrate    2               pending loop, fill bank claim, request crossbar into the    center, channel
                                   bank request registers (read enable, write enable, word),   mouths
                                   fill write register
   S3 access       3               SRAM samples the bank request registers                     macros
   S4 read         4               ``rd_out``, component select from 64 to 32 bits, bank       channel mouths
                                   read register
   S5 return       5               return crossbar from 16 banks to 16 lanes, lane registers   center
   S6 reassembly   6               lanes served in one arbitration cycle are written into the  east
                                   reassembly slot
   S7 output       7               output register copies the slot, zeroes border taps and     east
                                   drives ``ret_*``
   ==============  ==============  ==========================================================  ===============

The intake has no bypass. The quad whose address results sit in the S1
registers is said to be in S2, and its first arbitration cycle is the cycle
right after those registers load. It leaves S2 at the end of the cycle in which
none of its taps stays pending. While it stays, the intake and everything
behind it hold. The S1 registers load the next quad at the edge where the
current one leaves, or at any edge while S2 is empty.

An intake entry holds 204 bits. In place of the four offset pairs and
``req_offset_enable`` it stores each tap's step, which is the footprint corner
(k mod 2, k div 2) of a bilinear quad or the offset pair of an offset quad. The
choice is made once, on entry, so that the 32-way fanout of
``req_offset_enable`` stays out of the S1 address path, the longest path of the
block (section 12.2).

4.2  Latency and the scoreboard reserve
---------------------------------------

The filter samples ``ret_valid`` at edge 8, so a quad without conflicts returns
8 cycles after it is accepted. The shader scoreboard assumes at most 11 cycles
from an accepted quad to its return when nothing conflicts, which leaves a
reserve of 3 cycles. Only with 16 lanes can a fill delay a quad without
conflicts, by one cycle at most (section 6), which leaves 2 cycles of the
reserve. The reserve belongs to physical design. It may pay for an added
register stage on a long path, such as the return crossbar, but only together
with the same change in the reference model, because the filter and the model
fix the timing cycle for cycle.

A quad also waits while quads ahead of it replay, and it adds its own replay
and fill-deferral cycles. The exact rule is given in the Coxswain-TEX
interface, section 3.5.

4.3  Throughput
---------------

With a back-to-back stream of quads without conflicts and without fills, one
quad is accepted and one is returned in every cycle. Each replay cycle holds S2
for one more cycle and costs one acceptance. The two-entry intake exists so
that ``req_ready`` can come from a register. It adds no throughput.

4.4  Fields that travel with a quad
-----------------------------------

Later stages need fields of a quad while the following quads already occupy
S0 to S2. Table 3 lists the fields that travel with the grants. Each
stage also carries a valid bit that enables the clock gate of its field
registers.

.. table:: Table 3  Fields carried with the grants

   ==========================  ====  ===========
   Field                       Bits  Used in
   ==========================  ====  ===========
   served lanes                16    S5, S6
   bank of each lane           64    S5
   upper-tap bit of each lane  16    S6
   last-cycle marker           1     S6, S7
   gather component            2     S4
   border mask                 16    S7
   ==========================  ====  ===========

With 16 lanes the upper-tap bits are always 0, and synthesis removes them.

The reassembly stage is one slot of sixteen 32-bit tap registers followed by
the output register. Each tap register has its own clock gate and is written
when its lane is served. The lanes served in a quad's last arbitration cycle L
land in the slot at edge L+5, together with the quad's last-cycle marker, so
the slot holds the whole quad after that edge. The output register copies the
slot at edge L+6, zeroes the border taps and raises ``ret_valid`` for one
cycle. The next quad arbitrates from cycle L+1 at the earliest, so its first
lanes land in the slot at edge L+6 at the earliest. That is the edge at which
the output register copies the slot, and the copy takes the old contents. The
slot and the output register therefore hold two quads between them, and the
second slot of the plan is not built, which saves 512 flops (Coxswain-TEX
design review, section 1, finding P2). Because S2 serves one quad at a time and
the return path has a fixed depth, quads reach S6 in order and never
interleave.

In the base revision a border tap is issued, conflicts and merges like any
other tap, and reads the texel at its clamped address. It is returned as zero
with its ``ret_border`` bit set.

4.5  Fewer tap lanes
--------------------

With ``TAP_LANES`` below 16 the pending mask, grant and merge stay per tap.
Tap t rides lane t mod ``TAP_LANES``, a lane carries its lower tap first, and
one upper-tap bit per lane travels to S6. A quad without conflicts then takes
two arbitration cycles, so the clean latency grows to 9 cycles and a clean
stream runs at one quad every two cycles. In such a stream each quad also waits
two cycles in the intake and returns after 11 cycles, which spends the whole
reserve of section 4.2. At these lane counts a fill beat must therefore never
lengthen a quad without bank conflicts.

The fill block of section 6 is not used below 16 lanes. A beat claims only when
no eligible tap lies on its bank row. In a quad's first cycle, while an upper
tap waits for its lane, the beat may also take the banks of lower taps on lanes
that carry one tap only, and those taps replay in the second cycle beside the
upper taps. Otherwise the beat is refused and waits. ``fill_ready`` and
``req_ready`` are registered and are both low in every cycle in which a beat is
held and S2 holds a quad. No quad accepted after a beat can then arbitrate
before the beat's claim, S2 drains and the beat lands within a few cycles.
While quads are in S2 the port takes a beat at most every second cycle. A quad
without bank conflicts thus returns within 11 cycles under any stream of beats
when no quad ahead of it has a bank conflict.

The throughput target of section 15 holds only at 16 lanes. The testbench also
runs a clean stream with fill beats at 12 lanes (``make bench-lanes``). A change
of lane count needs a new review.

5  Arbitration
==============

5.1  Rule
---------

S2 decides in each cycle which taps of its quad read which bank. In the quad's
first cycle every tap is eligible except those in the skip mask, and in later
cycles the taps in the pending register are eligible. For each bank that no
fill claims in that cycle, the lowest-numbered eligible tap on the bank wins,
and every eligible tap on the same texel is served with it. The pending
register then loads the eligible taps that were not served. The quad leaves S2
at the end of the cycle in which no eligible tap stays unserved. Without fills
a quad therefore spends as many cycles in S2 as the largest number of distinct
texels that its taps request from one bank.

The skip mask is 0 in the base revision. It is kept as a separate term so that
the ECO can set it to the border mask. The filter and the reference model fix
the grant order, so any restructuring of this logic must stay cycle-exact
against the model's trace. The cycle-exact statement, fills included, is in the
Coxswain-TEX interface, section 3.6.

5.2  Loop
---------

The loop runs from the pending register through the pick and the merge back to
the pending register and must close in one cycle. No address compare lies in
it, because S1 registers what the loop needs. These are the bank one-hot of
every tap and two bits for each of the 120 pairs of taps. The same-texel bit is
set when the two taps have equal x[4:0] and y[4:0], and the
same-bank-different-texel bit when they share a bank but not a texel.

When a quad enters the S1 registers, the pending register loads every tap that
is not in the skip mask, ORed with the taps still left over. A quad enters only
when nothing of the previous quad is left, so the OR takes the place of a
select, and in every cycle the eligible taps are the pending taps. With fewer
than 16 lanes an upper tap is eligible only while the lower tap of its lane is
not pending.

The pick is formed from the pair bits. Tap t wins when it is eligible, its bank
is not claimed by a fill, and no lower eligible tap shares its bank, which is
the OR of the pair's two bits. This is the per-bank lowest-tap pick in one
AND-OR level on registered bits, without a priority encoder or a bank-to-tap
select. Tap t is served when it wins or when a lower winning tap is on the same
texel.

Three groups of signals leave the loop:

- Bank read requests. A bank reads when an eligible tap names it and no fill
  claims it. This follows from the eligible mask and the bank one-hots without
  waiting for the pick.
- The request crossbar. For each bank the grant of its winning tap selects
  that tap's word by an AND-OR, and a claimed bank takes the fill's word
  instead. The word and the two enables enter the bank's request register at
  the channel mouth.
- The leave signal. The quad stays in S2 while two pending taps lie on one bank
  with different texels, while an eligible tap lies on a claimed bank, or, with
  fewer than 16 lanes, while an upper tap waits for its lane. This holds exactly
  when a pending tap stays unserved, but it is taken from the registered pair
  bits instead of the merge result, so it is only a few gates deep. It loads the
  next quad into S1, pops the intake, drives the enables of the intake and S1
  clock gates and counts down the fill block (section 6).

Section 12.2 gives the slack of these paths after placement.

6  Fills
========

A fill beat passes through a one-entry fill intake at the top center of the
logic band. The beat in the intake claims the four banks of its bank row for
one arbitration cycle. At the end of that cycle its word and the write enable
enter the request registers of the four banks, and its 256 bits of data enter
the fill write register. This one register of 4 x 64 bits is shared by the
bank columns, and its texel j feeds the write data of bank column j in both
macro rows. A beat accepted at edge e that does not wait claims during cycle e,
loads the request registers at edge e+1 and is written into the SRAMs at edge
e+2. A claimed bank serves no read in that cycle.

The intake decodes both possible bank rows of a beat, with and without swizzle,
when it accepts the beat, and CONTROL.swizzle picks one of them in the claim
cycle. This keeps the CONTROL decode out of the arbitration loop.

A fill wins its banks over reads. When a claimed bank is requested by an
eligible tap of the quad in S2, the denied taps stay pending and the quad is
deferred. The deferral sets the fill block, a two-bit count of the quads that
must leave S2 before the next claim: the deferred quad and every quad accepted
up to the end of that cycle, which are those in the intake after the edge. The
count falls by one each time a quad leaves S2. While it is not zero, a beat in
the intake does not claim and ``fill_ready`` is low. ``fill_ready`` is
registered and is already low in the first cycle in which a beat waits, so at
most one beat can ever wait. A waiting beat claims in the first cycle after the
last counted quad leaves. Two properties follow:

- A quad is deferred at most once, and a quad that has waited behind a
  deferral is not deferred itself. A quad without bank conflicts is therefore
  delayed by fills by one cycle at most and returns within 9 cycles when no
  quad ahead of it has a bank conflict, also under a continuous stream of
  fills.
- A quad accepted after the acceptance edge of a beat reads that beat's data,
  or that of a later beat to the same texel. Every read it makes of the beat's
  banks is granted after the beat's claim cycle. A quad accepted at the same
  edge as a beat reads the beat's four texels either all before or all after
  it lands.

A block that covered only the deferred quad, as first planned, let each quad
in a stream be deferred in turn. Every quad then took two cycles in S2, and a
quad accepted behind two others waited for their deferrals as well as its own,
which gave 11 cycles of latency without a single bank conflict. Counting the
queued quads into the block keeps the delay at one cycle. It costs fill
bandwidth only while quads and beats compete for the same banks. Below 16
lanes a beat claims as section 4.5 gives.

The intake holds one beat rather than two. With two entries, two beats could
wait behind a deferred quad. The first then claimed in the next quad's first
cycle and deferred it, and the second waited until that quad left. The quad's
replays could read the second beat's word before it landed, so the quad
returned stale data although it had been accepted after the beat.

The cache-control neighbor must know when a slot may be refilled.
``fill_slot_busy[s]`` is high while any quad naming slot s is in the intake or
in S2, which is until the quad has issued its last read. The bit sees only
accepted quads, so the neighbor first stops offering quads for slot s and
waits until every quad it has offered is accepted. It then starts the refill
of slot s only after ``fill_slot_busy[s]`` has been low for a cycle, and sends
no quad naming slot s until the cycle after the last beat of the refill has
been accepted. The sampler does not check this rule.

A core reset clears neither the beat in the fill intake nor the write enables
of the bank request registers, so that a beat accepted before the reset still
lands. The beat's valid bit has no reset, and the clock gate of the beat
register ignores the reset, so a beat that waits through a reset is not
overwritten. The
exact timing, and every case in which a fill meets a read, is given in the
Coxswain-TEX interface, section 4.

7  Ring node and counters
=========================

The ring node is one register stage on ``ring_clk``. At every ring edge it
loads ``ring_out_*`` from ``ring_in_*``. A message that is valid, not yet done
and addressed to ``ring_node_id`` is served while the ring domain is out of
reset, and any other message passes unchanged. The node address comes from a
static strap because one netlist is placed 96 times. The message stage has no
reset, so that the ring keeps flowing while the node is in reset.

The node holds ID, CONTROL (swizzle and counter enable), COUNTER_CLEAR, STATUS
(core in reset, write pending) and five 32-bit counters. The counters count
quads accepted, replay cycles, taps served by merge, quads deferred by a fill,
and border taps. The register map is given in the Coxswain-TEX interface,
section 5. The arbiter forms the count events in the cycle in which they
happen, and the core registers them once before the adders, because they
arrive late in the cycle. The counter enable and COUNTER_CLEAR act on that
event register, and a clear wins over a count in the same cycle.

CONTROL and the counters belong to the core domain, where they are used and
counted. A ring write of CONTROL or COUNTER_CLEAR is posted into a ring-side
holding register and carried to the core by a four-phase request and
acknowledge handshake through two-flop synchronizers. The core applies the
write when it sees the synchronized request high with its acknowledge low, and
its acknowledge then follows the synchronized request. A core reset holds the
acknowledge high, and it falls only once the core sees the request low, so a
request raised before the core reset ends is withdrawn unapplied. This is
needed at power-up, where a request left by the ring side's power-up state
cannot be told from a posted write. The high acknowledge also keeps
STATUS.write_pending at 1 during a core reset, so the ring refuses writes then.
A reset on either side can only withdraw a request and never raise one, so
neither reset can change CONTROL through the handshake. A write that arrives
while an earlier one is still pending is not marked done, and the ring master
sends it again.

The holding register has no reset, and its clock gate stays closed during a
ring reset, because the core may be reading it when a ring reset arrives. A
ring reset can drop a request whose acknowledge is still on its way, and the
synchronized acknowledge is then stale for two ring cycles. The ring side
therefore raises a request only after it has been low for three ring edges,
kept in a two-bit history without reset. STATUS.write_pending is the request,
its history or the synchronized acknowledge.

A free-running snapshot handshake copies CONTROL and the five counters
together from a core-side snapshot register into a ring-side copy, and ring
reads of these registers return the copy. The ring raises its request, and the
core captures CONTROL and the counters when it sees the request and then
acknowledges. The ring loads its copy at the edge after it sees the
acknowledge, drops the request, and raises it again once the acknowledge has
fallen and the request has been low for three ring edges. The loop takes 6
ring cycles at the block's two clock periods. The snapshot handshake and the
core snapshot register ignore the core reset, because the ring may be copying
the register while the core is in reset, and the register must change only
when a new request is seen. A one-stage node cannot wait for a fresh snapshot,
so the copy has an age. Its greatest age, and the distance from a clear to a
read that shows it, are derived in ring cycles in the Coxswain-TEX interface,
section 5.5.

Both handshakes rely on a ring cycle being longer than the time the core takes
to see a level through its synchronizer and answer, which is at most three core
cycles (5 ns against 2.8 ns). Every level of request and acknowledge is then
seen by the other side before it changes again, also across a reset of either
side.

8  Resets
=========

Each domain has its own active-low reset input (``rst_n``, ``ring_rst_n``),
asynchronous to both clocks. A two-flop synchronizer in each domain turns it
into a synchronous reset, because the ASAP7 scan flop has no asynchronous
reset. The synchronizer is two plain flops, and no logic takes its first
stage, which can be metastable for a cycle after the input changes (Coxswain-TEX
design review, section 1, finding P5). Each ready output is its register ANDed
with the inverted synchronized reset. The ready outputs are therefore low from
the first cycle of the reset, one edge before the reset values load, so no
transfer is accepted that the reset would then clear. Table 4 gives what
each reset clears and what it keeps.

.. table:: Table 4  Effect of each reset

   ======  =======================================================  =====================================================
           Core reset                                               Ring reset
   ======  =======================================================  =====================================================
   Clears  intake, S2 with pending mask and fill block, served       write request, snapshot request, snapshot copy
           lanes, valid bits and markers from S2 to S7,
           ``ret_valid``, ``fill_slot_busy``, CONTROL, counters
   Sets    write acknowledge                                        nothing
   Keeps   beat in the fill intake, write enables of the bank       message stage, holding register, request
           request registers, SRAM contents, snapshot handshake     histories, CONTROL, counters, all core traffic
           and core snapshot register, data registers
   ======  =======================================================  =====================================================

A core reset drops the quads in flight. The SRAM contents are kept, but they
are addressed with the reset CONTROL afterwards. The cache-control neighbor
shares the core reset and treats every slot as empty after it. The ring keeps
serving during a core reset, and STATUS shows it.

A core reset withdraws a write that the core has not yet applied, and a
CONTROL write that the core has already applied is lost, since the reset clears
CONTROL. Writes of CONTROL and COUNTER_CLEAR are refused while the core is in
reset. Software therefore writes CONTROL again after every core reset, once
STATUS.write_pending reads 0 (Coxswain-TEX design review, section 1,
finding P4).

A ring reset alone leaves the core untouched. Messages keep passing, unserved,
while the node is in reset, and snapshots resume when it ends.

Each reset input must stay low for a minimum time. ``rst_n`` must be low for at
least 16 ``clk`` cycles, which is three ``ring_clk`` periods. In the messages
model (section 14), where the core reset also clears the snapshot acknowledge,
a core reset of fewer than 10 ``clk`` edges tears a snapshot. The core
acknowledges a snapshot request, the reset clears the acknowledge, and the core
captures again while the ring still acts on the old acknowledge, so each ring
copy answers the previous capture. The model shows no error from 10 edges on.
The RTL goes further and keeps the core reset off the snapshot handshake and
the core snapshot register (section 7), and the minimum stays as the condition
under which the protocol was checked. The 10 edges are rounded up to whole
ring periods, so that every core reset is also sampled at three ring edges or
more.
``ring_rst_n`` must be low for at least 3 ``ring_clk`` cycles. The model checks
ring resets of every width, and 3 cycles is the shortest ring reset that the
testbench applies to the RTL. The testbench applies no core reset shorter than
16 cycles either.

The clock-gate wrapper latches its enable ORed with the domain's reset and the
test enable while the clock is low, as the ICG cell does. A gate therefore
opens whenever its domain's reset is asserted, so that every gated register
sees the reset. The output register, for example, is enabled only when a quad
completes, and without this a random ``ret_valid`` from power-up could survive
the reset. Three gates ignore a reset on purpose. The gates of the fill beat
register and of the core snapshot register ignore the core reset, for the
reasons given in sections 6 and 7, and the gate of the ring holding register
ignores the ring reset.

The cycle-level behavior of each reset at the ports is given in the
Coxswain-TEX interface, section 6.

9  Clocks and scan
==================

9.1  Clocks
-----------

The two clocks are asynchronous to each other. Table 5 gives their periods,
pins and sinks.

.. table:: Table 5  Clocks

   ============  ========  =======  ==================  =============================================
   Clock         func      shift    Pin                 Sinks
   ============  ========  =======  ==================  =============================================
   ``clk``       0.941 ns  10 ns    west edge, center   4,493 flops, 16 SRAM clock pins,
                                                        82 clock gates
   ``ring_clk``  5.0 ns    10 ns    south edge, center  230 flops, 2 clock gates
   ============  ========  =======  ==================  =============================================

No path between the two clocks is timed as a synchronous path. Every crossing
either ends in a two-flop synchronizer or carries a word that a handshake holds
steady while the synchronized request or acknowledge that qualifies it passes
through its synchronizer. Table 6 lists the crossings. Each crossing
path is held to a maximum delay of one period of the faster clock (941 ps in
``func``, 10 ns in ``shift``), without clock latency and without a hold check.
For the held words this bound makes the data settle before the qualifier is
seen.

.. table:: Table 6  Clock crossings

   ==========================================  =============  ====================================================
   Signal                                      Direction      Crossing
   ==========================================  =============  ====================================================
   ``write_request``, ``snapshot_request``     ring to core   two-flop synchronizer
   ``write_acknowledge``,                      core to ring   two-flop synchronizer
   ``snapshot_acknowledge``
   synchronized core reset, for STATUS         core to ring   two-flop synchronizer
   ``write_is_clear``, ``write_data[1:0]``     ring to core   held word, qualified by the synchronized write
                                                              request
   ``snapshot_control[1:0]``,                  core to ring   held word, qualified by the synchronized snapshot
   ``snapshot_counters[159:0]``                               acknowledge
   ``rst_n``, ``ring_rst_n``                   pin to domain  reset synchronizer
   ==========================================  =============  ====================================================

9.2  Register count
-------------------

The register count sets the clock sinks and the scan chain lengths. Table 7
counts the register bits of the RTL by group.

.. table:: Table 7  Registers by group

   ======================================================================  =========
   Group                                                                   Bits
   ======================================================================  =========
   intake, two entries of 204 bits with valid and ready bits               411
   S1 address registers                                                    612
   arbitration state and ``fill_slot_busy``                                22
   fields carried with the grants, S2 to S5                                395
   bank request registers, 16 x 10                                         160
   fill write register, 4 x 64                                             256
   bank read registers with their valid bits, 16 x 33                      528
   lane registers, 16 x 32                                                 512
   reassembly slot with border mask and marker                             529
   output register                                                         529
   fill intake                                                             274
   core reset synchronizer                                                 2
   **Core pipeline**                                                       **4,230**
   CONTROL, event registers, counters, core snapshot register, core side   343
   of both handshakes
   **Core domain**                                                         **4,573**
   ring message stage, ring-side copy, holding register, handshakes and    230
   synchronizers
   ======================================================================  =========

The synthesized netlist holds 4,723 flops. Synthesis keeps 4,150 of the core
pipeline's bits. It removes the 64 upper-tap bits, which are constant with 16
lanes, and 16 further bits that it finds constant, duplicate or unloaded. The
register block keeps all of its 343 bits on ``clk`` and 230 on ``ring_clk``.
The flops take 1,380 um2 of library area, 30% of the synthesized
standard-cell area.

9.3  Clock gating
-----------------

Every register group with an enable sits behind the clock-gate wrapper, which
synthesis maps to ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.
The plan expected about 60 gates and aimed at 90% of the flops gated. The
synthesized netlist has 84 gates, 75 of them in the core pipeline, and 95.6%
of all flops sit behind one (96.7% of the core pipeline). The large groups
(intake entries, S1 registers, bank request, bank read and lane registers,
fill write register, reassembly slot and output register) load only when a
quad or a beat passes.

9.4  Clock tree
---------------

The core tree is built by the flow's clock tree synthesis below the project's
own trunk. A ``BUFx24`` beside the ``clk`` pin on the west edge drives the trunk
wire to the root buffer at the center of the logic band. Clock nets are routed
on M4 to M7, and the trunk nets keep double spacing. Double width was tried
and dropped, because the router left markers at the trunk's M4 and M5 vias
that no iteration removed. The tree then fans out over the band to the
regions, the clock gates and the leaves. Every clock gate is sized up to
``ICGx4`` before the tree is built, and the trunk and tree buffers are SLVT.
With LVT buffers the fill registers, three buffer levels below their clock
gate, arrived 358 ps after the pin, and the few hundred clock cells hardly
change the SLVT share. Table 8 gives the insertion budget.

.. table:: Table 8  Core insertion delay budget

   ======================================  ====================================  ===========
   Segment                                 Length                                Budget (ps)
   ======================================  ====================================  ===========
   trunk, west pin to band center          about 87 um                           70
   distribution, band center to regions    up to 90 um across, 104 um up or      120
                                           down to the far SRAM clock pins
   clock gate, ``ICGx1``                                                         50
   leaf buffers and leaf nets                                                    110
   **Total**                                                                     **350**
   ======================================  ====================================  ===========

The insertion limit is 350 ps, because the address stage and the filter talk
to the block over unretimed links that are balanced to the same figure. The
early estimate of 320 to 350 ps leaves little margin, so the insertion is
watched from the first clock tree on.

The skew limit of 80 ps covers all sinks, the SRAM clock pins included. The
SRAM clock pins are taken off the clock net before the tree is built, because
the tree builder would put them on a macro tree of their own, and are hung on
the register tree afterwards. Each pin gets a buffer on the ungated tree net
whose predicted arrival comes nearest to its target, and measured delay
stages where it is still early. The target is 40 ps ahead of the pin's bank
request registers, to ease the SRAMs' 50 ps hold time, but never more than
40 ps ahead of the latest register, so that the pins stay inside the skew
limit. On the routed design the pins came out up to 30 ps earlier than the
tree stage's estimate, because their wires are the longest single clock
wires. Once the routed design is extracted, sinks more than 70 ps below the
latest are therefore trimmed by threshold swaps of the clock cells that drive
them (SLVT to LVT to RVT), and an SRAM pin that is the latest sink is made
faster the same way. A swap keeps the footprint, so no wire changes, and a
swap that would take the worst slack below zero is undone. The trim also
moves drivers of data pins over 280 ps to a faster threshold. Each
extraction runs in a session of its own, since extraction drops the
router's patches from the database it is run on.

A repair step between routing and the trim works on the extracted wires. It
steps each fanout buffer whose loads see more than 280 ps of slew up one size
at a time until none does, runs the design repair, and repairs hold with a
10 ps margin on top of the 20 ps of extra hold uncertainty that the SRAM clock
pins carry during repair. Only new and resized cells may move. Every net is
then routed again, because on a routed database the router stopped on pins that
no change had touched. The step clones no clock drivers and buffers no scan
inputs, since the clock tree step splits the slow clock leaves and the chain
stitching buffers the scan inputs. The flow runs it by default, and
``BACKEND_ROUTE_ECO`` = 0 passes the routed design to the trim unchanged. The
port registers are balanced to the mean arrival, because the port budgets count
from it.

The ring tree has 230 flops behind two clock gates at 5 ns and needs no budget
of its own beyond its port budgets.

9.5  Scan
---------

Every flop is a scan flop (``SDFHx1``). It has only a QN output, so the scan
data inverts at every flop of a chain. The project's own odb script swaps the
flops after floorplan and stitches the chains by location after global
placement. ``scan_in`` and ``scan_out`` carry eight core chains on bits 7 to 0
(``clk``) and one ring chain on bit 8 (``ring_clk``). No chain mixes clocks, and
no chain ends on the first stage of a synchronizer. A core chain holds about
560 flops and the ring chain 230, so one load at 100 MHz takes about 5.6 us.

The modes are ``func`` and ``shift``. A clock gate with its test enable held
at 1 passes no rising clock edge in OpenSTA, so a constant 1 on ``scan_en``
would leave about 4,500 of the 4,700 scan flops without a clock, and their
chain links without setup and hold checks. The ``func`` mode therefore holds
``scan_en`` at 0 by case analysis, and the ``shift`` mode holds the SE pins of
the scan flops at 1 and leaves ``scan_en`` free at the port and at the clock
gates. The flow's own SDC leaves ``scan_en`` free, so that shift hold is
repaired. The project's shift clock check fails when any scan flop has no
rising clock edge under the ``shift`` constraints. About 1,400 hold buffers
are budgeted for the chains, on top of the cells placed before the clock tree
(section 11.1).

10  Power
=========

10.1  Threshold voltages
------------------------

LVT is the main threshold. SLVT is used by timing repair, by the clock gates
and by the clock tree's buffers, and is held to at most 25% of cells. RVT
serves the hold buffers and the slower steps of the skew trim. After
placement, before timing repair, all cells but the 84 RVT clock gates are LVT.

10.2  Grid
----------

The grid is written from the floorplan, and Table 9 gives its layers. Signals
use M1 to M7, with M1 inside the cells. The macros obstruct M1 to M4, so
signals cross the macro rows on M5 and M7.

.. table:: Table 9  Power grid layers

   =====  ==========  ===================================================================
   Layer  Direction   Use
   =====  ==========  ===================================================================
   M1     horizontal  followpins on every row boundary
   M2     horizontal  followpins, in parallel with M1
   M5     vertical    straps over the band, continued across the macros, where they
                      meet the macros' M4 supply rails
   M8     horizontal  mesh
   M9     vertical    mesh, and the block's supply pins
   =====  ==========  ===================================================================

The M5 straps reach the M8 mesh through via stacks of four cut rows. A stack
as tall as the 1.6 um M8 strap left M6 pads 1.57 um tall, over the rule
deck's 640 nm limit on the height of an M6 shape, which sign-off's DRC
found at 131 places.

10.3  Drop budget
-----------------

The static drop limit is 3% of 0.7 V, that is 21 mV per rail (VDD and VSS
each) at the typical corner, counted from the M9 supply pins. Each bank is
modeled at 3 mW, which is 4.3 mA at 0.7 V and 68.6 mA for the sixteen banks.
The standard-cell power is taken from the activity of the workload run. Table
10 shares the limit between the parts of the grid.

.. table:: Table 10  Static drop budget per rail

   ================================================================  ===========
   Part                                                              Share (mV)
   ================================================================  ===========
   M9 and M8 mesh, via stacks down to M5                             5
   M5 straps, vias to the followpins and to the macro rails          8
   M1 and M2 followpins between two M5 straps                        8
   **Total**                                                         **21**
   ================================================================  ===========

The followpin share sets the M5 strap pitch p. A rail fed from straps at both
ends and loaded evenly with current i per um drops i r p\ :sup:`2` / 8 at its
middle. M1 and M2 in parallel give r of about 28 ohm per um, from the kit's
layer resistance. The band holds about 79,000 um of rows, and each rail
carries the current of one row, so i = P / (0.7 V x 79,000 um) for P of
standard-cell power. The 8 mV share then needs

.. code-block:: text

   p  <=  357 um / sqrt(P in mW)

which is 50 um at 50 mW and 36 um at 100 mW. The straps are set well inside
this bound, at one pitch over the band and the macros alike, so that every
macro is crossed by several straps of each net. The sign-off IR analysis at the
typical corner, with the banks at 3 mW and the workload activity, decides.

11  Floorplan
=============

11.1  Outline
-------------

The core is W wide and 1.2 W tall, and the die adds an inset of 1.08 um on
each side. The core area follows from the standard-cell area A\ :sub:`cells`,
the macro area and the starting utilization of 48%:

.. code-block:: text

   A_core = (A_cells + 11,236 um2) / 0.48
   W      = sqrt(A_core / 1.2)
   H      = 1.2 W

The macro area is 16 x 16.72 um x 42.00 um = 11,236 um2. For the planned
6,000 um2 of cells, A\ :sub:`core` is 35,908 um2, W is 173.0 um and H is
207.6 um. The figures in sections 11.2 to 11.5 are given at this planned size.

The floorplan applies the same formula to the synthesized netlist. It rounds W
to the site pitch of 0.108 um and H to 2.16 um, the common period of the rows
and the M4 tracks, so that both macro rows sit on rows and tracks. It measures
the cells by their layout outlines, which gives 4,791 um2 for the 4,562 um2 of
library area that synthesis reports, so A\ :sub:`core` is 33,389 um2. Table
11 sets the first synthesis and placement beside the plan.

.. table:: Table 11  Sizes planned and at the first synthesis and placement

   ==================================================  ===================  ===================================
   Item                                                Plan                 First synthesis and placement
   ==================================================  ===================  ===================================
   cells after synthesis                                                    40,493
   area after synthesis, macros included                                    15,798 um2
   standard-cell area after synthesis                  6,000 um2            4,562 um2
   core, W x H                                         173.0 x 207.6 um     166.75 x 200.88 um
   die                                                                      168.9 x 203.0 um (aspect 1.202)
   channel width                                       9.8 um               8.25 um
   cells placed, before clock tree and hold buffers    about 48,000 in all  40,719, besides 2,091 tap cells
   standard-cell area after placement                                       5,314 um2
   utilization after placement                         48%                  49.4%
   ==================================================  ===================  ===================================

``TAP_LANES`` was to be fixed after the first synthesis, and it stays at 16,
its maximum. With 16 lanes the block places about 41,000 cells before the
clock tree and the hold buffers, below the planned 48,000, so there is no area
reason to give up lanes, and fewer lanes would cost latency and throughput
(section 4.5). The planned size is corrected to this figure, and the final
count, with the clock tree and hold buffers, is recorded at routing. No
function is added to fill the difference, and none is removed.

11.2  Macro rows
----------------

A ``fakeram_256x64`` macro has all its signal pins on one 42 um edge, on M4.
``rd_out`` takes the 18.4 um nearest the macro's origin, ``wd_in`` the next
18 um, and address, enables and clock the far end. The macros stand in two rows
of eight, one against the north edge and one against the south edge. Each row
is four facing pairs, and in each pair the pin edges face a shared channel. The
pairs abut one another back to back, and the outer macros abut the west and
east edges.

The north row is placed MY and R0, so that the pins of a pair face each other
and ``rd_out`` lies at the bottom, next to the logic. The south row is placed
R180 and MX, flipped so that ``rd_out`` again faces the logic. The south row
holds banks 0 to 7 (bank rows 0 and 1) and the north row banks 8 to 15. Pair k
of a row holds banks 2k and 2k+1 of that row, the even bank west of the
channel. A fill beat therefore writes only one of the two rows. Table 12 gives
the positions at the planned size.

.. table:: Table 12  Macro and channel positions at W = 173.0 um

   ====  =====================  ================  =======================  ===============
   Pair  West macro, x (um)     Channel center    East macro, x (um)       Banks, south
                                x (um)                                     and north
   ====  =====================  ================  =======================  ===============
   0     0.00                   21.62             26.52                    0, 1 and 8, 9
   1     43.25                  64.87             69.77                    2, 3 and 10, 11
   2     86.49                  108.11            113.01                   4, 5 and 12, 13
   3     129.74                 151.36            156.26                   6, 7 and 14, 15
   ====  =====================  ================  =======================  ===============

11.3  Channels
--------------

Each channel is (W - 133.76 um) / 4 wide, which is 9.8 um at the planned size.
It carries the pins of two macros, 2 x 139 = 278 signals, all of which leave
through its mouth at the band edge. Each macro has 64 ``rd_out``, 64
``wd_in``, 8 address bits, ``we_in``, ``ce_in`` and ``clk``. The vertical
layers M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64.2 tracks per um, so a
9.8 um channel has 630 tracks and is 44% used at its mouth. Keeping that use
at or below 60%, which leaves room for the M5 straps and pin access, needs at
least 7.2 um. That holds for A\ :sub:`cells` of about 4,000 um2 or more. Below
that the channels set the width (W = 162.6 um) and the utilization falls under
48%. The macros' halos keep cells out of the channels.

At the first floorplan the formula gives 8.25 um, with 530 tracks of which 52%
are used at the mouth. The macros are rounded to the site grid and leave
8.23 um between the two of a pair.

11.4  Logic band
----------------

Between the macro rows lies the logic band, H - 84 um tall, which is 123.6 um
or 457 rows at the planned size. Its area is W x (H - 84 um) = 21,380 um2, so
the planned cells fill 28% of it. At the first placement the band is about
117 um tall, and the placed cells fill 27% of it. The remainder takes the hold
buffers, timing repair and the ECO. The band carries the data path from west
to east, and Table 13 gives its regions.

.. table:: Table 13  Regions of the logic band

   ===========================  ===========================================================
   Region                       Contents
   ===========================  ===========================================================
   west                         intake, sixteen tap address generators, S1 registers
   center                       arbiter, request crossbar, return crossbar, lane registers
   channel mouths (eight, on    bank request registers, SRAM hold buffers, bank read
   the band's top and bottom    registers and component select, two banks each
   edges)
   east                         reassembly slot, output register
   top center                   fill intake
   bottom center                ring node, counters, handshakes
   ===========================  ===========================================================

11.5  Pins
----------

The west and east pins sit on the band's span of those edges (y from 42.0 to
165.6 um) on M4 and M6. The north and south pins run along the whole edge on
M5 and M7, crossing the macro rows above their M1 to M4 obstructions. Table 14
gives the pin count of each edge against the track slots.

.. table:: Table 14  Pins by edge

   =====  ====  ======  ====================  ======
   Edge   Pins  Layers  Track slots           Used
   =====  ====  ======  ====================  ======
   West   209   M4, M6  123.6 um x 36.5/um    5%
   East   529   M4, M6  123.6 um x 36.5/um    12%
   North  272   M5, M7  173.0 um x 36.5/um    4%
   South  131   M5, M7  173.0 um x 36.5/um    2%
   =====  ====  ======  ====================  ======

12  Timing budget
=================

12.1  Cycle budget
------------------

Every core path is budgeted at the SS corner (0.63 V, 100 C) against the same
cycle. The skew is charged in full and the clock derate without credit for the
common path, so the budget is conservative. Table 15 derives it.

.. table:: Table 15  Core cycle budget at SS

   =======================================================================  ==========
   Item                                                                     ps
   =======================================================================  ==========
   clock period                                                             941
   setup uncertainty                                                        -28
   clock skew, charged in full                                              -80
   clock path derate, 5% of launch and capture insertion (2 x 0.05 x 350)   -35
   **Left for launch delay, logic, wire and setup**                         **798**
   **Same at nominal SS delays, before the 5% data derate (798 / 1.05)**    **760**
   =======================================================================  ==========

The path estimates use these planning figures:

- ``SDFHx1`` (LVT) at SS has a clock-to-QN delay of about 90 ps at 40 ps clock
  slew and 6 fF, and a setup time of about 30 ps, from the kit's library.
- A loaded LVT gate at SS takes about 28 ps. ``NAND2xp5`` gives 22 to 33 ps at
  20 ps input slew and 1.4 to 2.9 fF.
- Buffered wire on M5 to M7 takes about 0.5 ps per um, from the kit's layer RC.
- The SRAM's clock-to-``rd_out`` delay of 218 ps and its setup and hold times
  of 50 ps come from the kit's abstract, which has only a typical corner. These
  figures are estimates.
- The enable setup time of ``ICGx1`` at SS is about 55 ps.

12.2  Stage paths
-----------------

Table 16 gives the plan's estimate of the longest path of each stage against
the 760 ps budget. The return crossbar runs across the die, from a bank read
register at the westmost or eastmost channel mouth to the far side of the lane
registers in the center, about 150 um.

.. table:: Table 16  Stage paths at SS

   ==================================================  ======  ====  ==========  ==========
   Path                                                Logic   Wire  Estimate    Margin
                                                       levels  (um)  (ps)        (ps)
   ==================================================  ======  ====  ==========  ==========
   S1 address (intake head select 2, step add 6,       19      40    672         88
   address mode 7, bank map and compares 4)
   S2 loop (eligible 1, grant 5, merge 3, clear 1,     12      40    476         284
   fanout 2)
   S2 request crossbar to the bank request registers   12      130   521         239
   S3 bank request registers to the SRAM pins, SRAM    1       42    229         531
   clock 40 ps early
   S4 SRAM read and component select, SRAM clock       2       20    274         486
   40 ps early
   S5 return crossbar (fanout 2, one-hot 16-to-1       6       150   363         397
   select 4)
   S6 lanes to the reassembly slot                     2       60    206         554
   S7 border zero to the output register, with the     3       20    214         546
   plan's slot select
   ==================================================  ======  ====  ==========  ==========

The plan also estimated the leave signal at 109 ps of margin, taken from the
merge result through a 16-input NOR. The RTL takes it from the registered pair
bits instead (section 5.2), so it no longer counts among the long paths.

Table 17 gives the worst paths after the first placement, at SS with
ideal clocks, on the netlist of the flow's own synthesis.

.. table:: Table 17  Worst paths after placement at SS, ideal clocks

   ============================================================================  ===========
   Path                                                                          Slack (ps)
   ============================================================================  ===========
   S1 address (intake head, 17-bit add, address mode, bank code, pair compare)   6.6
   MERGED count event into its event register                                    about 12
   ``fill_slot_busy`` register                                                   67
   bank request register, word                                                   70
   arbitration loop                                                              133
   clock-gate enables, the leave signal among them                               184 or more
   ============================================================================  ===========

The address stage has the least margin, as planned. It stays in the west
region, where the skew between launch and capture is expected well below the
80 ps charged in Table 15, and the clock tree and timing repair must keep it
closed. The SRAM paths keep a large margin, which also covers the difference
between the typical-only SRAM abstract and a real SS figure.

12.3  Port paths
----------------

A port budget leaves the rest of the cycle to the block. The port registers are
balanced to the mean arrival, so no skew is charged. The clock derate is 5% of
350 ps (18 ps). Table 18 gives the time left inside the block at nominal SS
delays.

.. table:: Table 18  Port paths at SS

   ====================================  ========  =========  ===============================================
   Ports                                 Budget    Left (ps)  Path
   ====================================  ========  =========  ===============================================
   ``req_*`` inputs                      375 ps    467        west pins to the intake, about 40 um
   ``req_ready``                         375 ps    410        ready register to the west pin
   ``ret_*``                             375 ps    410        output register to the east pins, about 30 um
   ``fill_*`` inputs                     470 ps    376        north pins over the macro row to the fill
                                                              intake, up to about 130 um
   ``fill_ready``, ``fill_slot_busy``    470 ps    319        registers at the top center to the north pins
   ``ring_in_*``                         2.25 ns   2,547      south pins to the ring node
   ``ring_out_*``                        2.25 ns   2,490      ring node to the south pins
   ====================================  ========  =========  ===============================================

The fill inputs have the longest wires, about 130 um, which with their buffers
take about 150 ps of the 376 ps left.

12.4  Hold
----------

The SRAM's 50 ps hold time is eased by the 40 ps early SRAM clock, which leaves
about 10 ps plus the 8 ps hold uncertainty at the SRAM pins. Other hold paths
are repaired at FF with RVT buffers. The chain links are repaired in shift,
because the flow's SDC leaves ``scan_en`` free (section 9.5).

13  ECO
=======

The filter substitutes the border color, so border taps need no bank read.
Dropping their reads awaits the filter team's approval, and the base revision
tapes out as described above. The ECO then changes one load. The skip mask
becomes the border flags of the quad that enters the S1 registers, taken from
the nets that feed the S1 border register, so the pending register never loads
a border tap. Border taps are then never eligible, never pending and never
read. The reassembly needs no change, because the output register returns a
border tap as zero whatever its slot register holds.

A quad whose taps are all border taps still spends exactly one cycle in S2 and
returns all lanes zero with every ``ret_border`` bit set. What changes at the
ports is given in the Coxswain-TEX interface, section 8.

13.1  RTL patch
---------------

The base RTL keeps the skip term separate at the pending load, so the patch
(``eco/rtl.patch``) brings the S1 address stage's border flags out as
``border_next`` and sets ``skip`` to them. It adds no flop. ``make eco-source``
copies the base sources and applies ``eco/rtl.patch`` and ``eco/bench.patch``
to the copy, so that the base database still rebuilds from the frozen RTL. The
bench patch gives the reference model the ECO's arbitration and adds the
directed cases of the revision.

13.2  Layout change
-------------------

The ECO is a script (``eco/eco.tcl``) on a copy of the routed base database.
Synthesis builds each pending bit's next state as an AO21 of the remaining term
and the load term (not in reset and loading). The script finds the load term at
the D pin of the first-cycle register, and on each pending bit's AO21 the one
input that carries the loading side, which is either the load term or, where
resizing swapped like pins, the loading net itself. That input is replaced by
the NOR of its inverse and the tap's border flag, taken at the D pin of the S1
border register. The change is one inverter for each distinct loading net and
sixteen NOR gates, 18 cells on the bases of runs R02, R06 and R07. No
flop is added, so the clock tree and the scan chains are untouched.

The new cells are placed beside the gates they drive. Every other cell is
locked during legalisation, so that only the new cells move, and the script
fails if a base cell moves. Incremental global routing starts before the first
edit, because it routes only the nets that change after its start, and the
script fails if a changed net ends without a global route. The detailed router
works out pin access afresh, and on a routed database it stopped on pins that
no change had touched, finding none of their access points inside the region
it was repairing (DRT-1231). Every net therefore loses its wires and is routed
again along its global route, the clock nets included, while the cells, their
placement and the clock tree's cells stay as they are. The router skips a net
without a global route and reports no violation for it, so after routing the
script fails on any signal net of two or more pins that has no wire. Fill is
then placed again around the new cells.

The border flags come from the S1 address logic and the load term from the
intake and the ring's CONTROL register, so the added gates are timed against
those paths. The patched RTL is synthesised with the base settings, and the
ECO's layout is proved equivalent to that netlist. The ECO revision has its
own sign-off configuration, ``tex_sampler_eco``, with the same limits, a frozen
table against the base database (clock tree, placement, pins and outline) and
goals of at most 200 cells added and none moved.

14  Protocol models
===================

14.1  Models
------------

Two Murphi models in ``model/murphi`` check the protocols of the block that
simulation reaches only by chance. ``make model`` translates each run with
rumur, compiles it (``-O3 -mcx16``) and explores the whole state space. The
runs take about five minutes together on two threads and are run by hand,
outside the continuous integration, which runs the testbench only. A run that must pass
uses four threads and fails on any error. A run that must find a
counterexample fails unless the model stops on the assertion named for it.
Those runs use one thread, so that the trace is the shortest one and the same
every time.

- ``tex_pipeline`` covers S2 to S6: arbitration with merge and replay, fill
  claims, deferrals and the fill block, the order in which beats land, and
  the return of every tap. It has 3 taps, 2 banks that form the one fill row,
  2 slots of 3 words each, and up to 3 quads in the intake and S2 together.
  Besides the data and order of every return, it checks that fills cost a
  quad without bank conflicts at most one cycle from its acceptance until it
  leaves S2. It leaves out swizzle, the address modes, the gather component,
  border taps and the ECO's skip term, fewer than 16 lanes, the ring and the
  counters. S3 to S7 are a fixed delay.
- ``tex_messages`` covers the messages between the block, its neighbors and the
  two resets. The pixel side (quad source, cache-control neighbor and filter)
  has 2 slots, 3 quads in flight and one fill beat. The ring side has the ring
  master and the write and snapshot handshakes. The two sides share only the
  core reset, so each run checks one side under every sequence of core resets.
  A power-up start puts the core in reset while the ring side is out of reset
  with every value of its write request, request history, synchronizers and
  holding register, and the ring reset may follow after the core reset has
  ended. It checks that the core never applies a write that no ring write
  posted. The model leaves out the cycle timing of S0 to S7, the counters and their
  snapshot values (COUNTER_CLEAR stays a write target), the ID register,
  swizzle's effect on addressing and the age of the snapshot copy.

14.2  Decisions in the models
-----------------------------

Writing the models required the decisions in Table 19, where the block's
description left a choice open or a property had to be made precise.

.. table:: Table 19  Decisions made in the models

   ==================================  ==========================================================================
   Point                               Decision
   ==================================  ==========================================================================
   data                                Only word 0 of slot 0 carries data, and a beat writes the same value to
                                       it in both banks. Banks, words and slots are interchangeable in the
                                       design, so bank 0 alone shows any stale or misrouted read. A quad that
                                       may read either side of a beat is checked on both banks, which shows a
                                       beat read partly before and partly after it lands.
   current at its grant                A read returns the data of every beat that claimed in an earlier cycle.
                                       It is checked when the SRAM is read.
   reads that beat's data              A quad must return the latest beat accepted at or before its own
                                       acceptance edge. When a deferral in the cycle before that edge set the
                                       fill block, it may instead return the data from before the beat of that
                                       edge, but then on both banks.
   delayed by fills                    A claim takes every bank of the model, so a cycle in which it defers the
                                       quad in S2 is lost to that quad and to every quad in the intake. A quad
                                       without bank conflicts may lose one such cycle at most.
   refill rule                         The cache-control neighbor follows the rule beat by beat, except that a
                                       quad of a beat's slot may be accepted at the beat's own edge.
   older plan's fill intake            ``fill_ready`` is high while fewer than two beats are held.
   first plan's fill block             A deferral sets the fill block to 1, which covers the deferred quad
                                       alone.
   first cycle of a core reset         The quad in S2 still arbitrates, and its grants are dropped.
   no deadlock                         A weighted count of the work left must fall at every idle ``clk``
                                       edge.
   clock ratio                         Five or six ``clk`` edges fall between two ``ring_clk`` edges.
   torn value                          A value is torn when it changed in the capturing domain's last cycle
                                       before the capturing edge.
   ==================================  ==========================================================================

14.3  Results
-------------

Table 20 gives the runs of ``make model`` on two threads (``MODEL_THREADS=2``).
The runs that must fail
keep one rule of the block at an older or weaker form, and each must stop on a
counterexample.

.. table:: Table 20  Protocol model runs

   ====================  ===================================================  =========  ======  ==============================
   Run                   Settings                                             States     Time    Result
   ====================  ===================================================  =========  ======  ==============================
   messages_pixel        pixel side, defaults                                 15,236     3 s     no error
   messages_ring         ring side, core reset of at least 10 ``clk`` edges   3,889,650  52 s    no error
   pipeline_contract     defaults                                             4,924,524  233 s   no error
   pipeline_plan         two-entry fill intake, no core reset, no quad of a   447,434    21 s    counterexample, as required
                         beat's slot at the beat's own edge
   pipeline_flag         fill block of the deferred quad alone                143,424    6 s     counterexample, as required
   messages_refill       refill rule off                                      1,160      < 1 s   counterexample, as required
   messages_toggle       two-phase (toggle) write handshake                   5,152      < 1 s   counterexample, as required
   messages_short_reset  core reset of any width                              878,547    9 s     counterexample, as required
   messages_pending      acknowledge cleared by a core reset, no power-up     5,084      < 1 s   counterexample, as required
                         start
   messages_power_up     acknowledge cleared by a core reset                  21,939     < 1 s   counterexample, as required
   ====================  ===================================================  =========  ======  ==============================

Table 21 gives each counterexample and the rule of the block that
it fixed. Each is also run as a testbench case. The case of pipeline_flag is
covered in ``+test=fills`` by the consecutive-deferral test and by the 9-cycle
latency check under a fill stream, with the timing that the design must
show.

.. table:: Table 21  Counterexamples and the rules they fixed

   ====================  ======================================================================  ======================================
   Run                   Counterexample                                                          Rule fixed
   ====================  ======================================================================  ======================================
   pipeline_plan         Q0 (slot 1, three words of bank 0) is accepted at edge 0. Beat B1       one-entry fill intake, ``fill_ready``
                         (slot 0), accepted at 1, defers Q0. B2, accepted at 2, and B3,          low while the fill block is set
                         accepted at 3, wait. Q1 (slot 0, every tap on B3's texel) is accepted   (section 6, finding P1)
                         at 4. At 5 Q1 enters S2, B2 claims and defers Q1, and B3 keeps
                         waiting. Q1 replays and reads B2's data, not B3's. With the one-entry
                         intake ``fill_ready`` is already low in cycle 2, so B3 cannot be
                         accepted.
   pipeline_flag         Q0 is accepted at edge 0, and Q1 and beat B1 at edge 1. Every tap of    the fill block counts the deferred
                         both quads is on one texel of slot 0, and B1 and B2 write that texel's  quad and every quad in the intake
                         bank row in slot 1. B1 claims in cycle 1 and defers Q0. B2, accepted    (section 6, case S4)
                         at 2, waits. Q0 leaves S2 after cycle 2, and B2 claims in cycle 3, the
                         first cycle of Q1, and defers Q1 as well. Q1 has no bank conflict but
                         loses cycles 1 and 3, so ``ret_valid`` for Q1 is 1 in cycle 10, a
                         latency of 10. With the fill block at 2 after edge 2, ``fill_ready``
                         is 0 in cycles 2 and 3, B2 claims in cycle 4, and ``ret_valid`` for Q1
                         is 1 in cycle 9.
   messages_short_reset  ``rst_n`` is low for fewer than 10 ``clk`` edges. The core              minimum reset widths (section 8,
                         acknowledges a snapshot request, the reset clears the acknowledge, and  finding P3)
                         the core captures again while the ring acts on the stale acknowledge.
                         Each ring copy then answers the previous capture.
   messages_pending      A CONTROL write is posted while the core is in reset. The reset has     acknowledge held high through a core
                         cleared the acknowledge, so the core applies the write when the reset   reset (section 7, cases S5 and L2)
                         ends.
   messages_power_up     The ring side starts out of reset with its write request raised. The    acknowledge held high through a core
                         core leaves its reset two edges later and applies the write, which no   reset (section 7, case L2)
                         ring write posted.
   messages_refill       A beat for slot 0 is accepted while a quad naming slot 0 waits in the   refill rule with ``fill_slot_busy``
                         intake. The beat lands before the quad reads, so the quad returns data  (section 6, finding R7)
                         newer than its acceptance.
   messages_toggle       A one-cycle ring reset right after a CONTROL write clears the toggle.   four-phase write handshake
                         The core sees a change and applies CONTROL = 0, which nobody posted.    (section 7, finding R2)
   ====================  ======================================================================  ======================================

The findings and cases are those of the Coxswain-TEX design review, sections 1
to 3.

15  Targets
===========

The targets hold at sign-off for both revisions, and Table 22 lists them.

.. table:: Table 22  Targets

   ===========================  ================================================================
   Item                         Target
   ===========================  ================================================================
   core clock ``clk``           941 ps (1.06 GHz) at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   clock uncertainty            28 ps setup, 8 ps hold
   ring clock ``ring_clk``      5 ns (200 MHz), asynchronous to ``clk``
   modes                        ``func``, and ``shift`` at 10 ns (100 MHz) on both clocks
   core insertion delay         at most 350 ps
   core skew                    at most 80 ps, SRAM clock pins included
   west, ``req_*``              375 ps input and output delay
   east, ``ret_*``              375 ps output delay
   north, ``fill_*``            470 ps input and output delay
   south, ``ring_in_*``,        2.25 ns each way
   ``ring_out_*``
   port budget reference        mean clock arrival, mode ``func``
   threshold voltages           SLVT at most 25% of cells, LVT free
   outline                      1.2 tall to 1 wide, 48% starting utilization
   routing layers               M1 to M7 for signals, M8 and M9 for power
   static IR drop               at most 3% per rail (21 mV at 0.7 V, typical corner), each bank
                                modeled at 3 mW
   test                         full scan, eight core chains and one ring chain, clock gating
                                throughout
   throughput                   100% of cycles accepted over a back-to-back stream of quads
                                without conflicts
   latency without conflicts    at most 11 cycles from acceptance to return
   ECO                          clock tree frozen, at most 200 cells added or moved
   DRC and LVS                  no class of error beyond a stock block's
   ===========================  ================================================================
