==============================
Coxswain-TEX interface
==============================

1  Block and conventions
========================

1.1  Neighbors
---------------

``tex_sampler`` has one neighbor on each edge of the die. The texture address
stage sends quads from the west, and the filter takes the returned taps on the
east. The cache-control neighbor fills the texel store from the north. The
register ring and the scan ports enter from the south. This document defines
every port and register of the block and the behavior seen at them, cycle by
cycle. It describes the base revision with ``TAP_LANES`` = 16 and gives the
timing rules that change with fewer lanes. Section 8 gives what the ECO
revision changes.

1.2  Conventions
----------------

Edge n is a rising edge of the port's clock, and cycle n is the time from edge
n to edge n+1. Core ports count edges of ``clk`` and ring ports count edges of
``ring_clk``. An input is sampled at an edge. A registered output during cycle
n holds the value loaded at edge n.

A transfer on a valid and ready pair happens at an edge at which both are 1.
The block places no rule on the valid signal or the data between transfers,
and it samples the data only at the transfer edge. Every output except
``scan_out`` comes from a register. ``req_ready`` and ``fill_ready`` are their
registers ANDed with the inverted synchronized core reset, which is itself a
register. No input reaches an output in the same cycle.

For a quad, A is its acceptance edge, F its first arbitration cycle and L its
last arbitration cycle (section 3.5). The operator mod gives a result from 0 to
N-1, also for a negative operand.

2  Ports
========

The ports are listed by edge, in the order of the module header. The only
parameter is ``TAP_LANES`` (default 16, legal 12 to 16). Table 1 gives the
west edge.

.. table:: Table 1  West edge

   =====================  ===  ====  ======  =====================================================
   Port                   Dir  Bits  Clock   Description
   =====================  ===  ====  ======  =====================================================
   ``clk``                in   1             core clock, 0.941 ns in mode ``func``
   ``rst_n``              in   1     async   core reset, active low (section 6.1)
   ``req_valid``          in   1     clk     a quad is offered
   ``req_ready``          out  1     clk     the intake can take a quad (section 3.4)
   ``req_u``              in   64    clk     u of pixel p in bits [16p+15:16p], two's complement
   ``req_v``              in   64    clk     v of pixel p in bits [16p+15:16p], two's complement
   ``req_width_log2``     in   4     clk     texture width W = 2^value, value 0 to 14
   ``req_height_log2``    in   4     clk     texture height H = 2^value, value 0 to 14
   ``req_slot``           in   2     clk     resident tile slot of the quad
   ``req_offset_enable``  in   1     clk     0 bilinear footprint, 1 four offsets
   ``req_offset_u``       in   16    clk     u offset of tap k in bits [4k+3:4k], two's complement
   ``req_offset_v``       in   16    clk     v offset of tap k in bits [4k+3:4k], two's complement
   ``req_address_mode``   in   32    clk     address mode of tap t in bits [2t+1:2t]
   ``req_component``      in   2     clk     gather component c
   =====================  ===  ====  ======  =====================================================

The east edge carries the return to the filter, as Table 2 shows.

.. table:: Table 2  East edge

   ==============  ===  ====  =====  =========================================
   Port            Dir  Bits  Clock  Description
   ==============  ===  ====  =====  =========================================
   ``ret_valid``   out  1     clk    a quad is returned in this cycle
   ``ret_data``    out  512   clk    tap t in bits [32t+31:32t]
   ``ret_border``  out  16    clk    bit t is 1 when tap t resolved to border
   ==============  ===  ====  =====  =========================================

The north edge carries the fill port, as Table 3 shows.

.. table:: Table 3  North edge

   ==================  ===  ====  =====  ==============================================================
   Port                Dir  Bits  Clock  Description
   ==================  ===  ====  =====  ==============================================================
   ``fill_valid``      in   1     clk    a beat is offered
   ``fill_ready``      out  1     clk    the fill intake can take a beat (section 4.2)
   ``fill_address``    in   10    clk    [9:8] slot, [7:3] row y[4:0], [2:0] column group x[4:2]
   ``fill_data``       in   256   clk    texel j (x[1:0] = j) in bits [64j+63:64j]
   ``fill_slot_busy``  out  4     clk    bit s is 1 while a quad naming slot s has reads to issue
                                         (section 4.4)
   ==================  ===  ====  =====  ==============================================================

The south edge carries the register ring and the scan ports, as Table 4 shows.

.. table:: Table 4  South edge

   ====================  ===  ====  ========  ======================================================
   Port                  Dir  Bits  Clock     Description
   ====================  ===  ====  ========  ======================================================
   ``ring_clk``          in   1               ring clock, 5 ns in mode ``func``
   ``ring_rst_n``        in   1     async     ring reset, active low (section 6.2)
   ``ring_node_id``      in   8     static    node address, strapped at integration
   ``ring_in_valid``     in   1     ring_clk  a message is present
   ``ring_in_write``     in   1     ring_clk  1 for a write, 0 for a read
   ``ring_in_done``      in   1     ring_clk  the message has been served by a node
   ``ring_in_address``   in   16    ring_clk  [15:8] node, [7:0] register offset
   ``ring_in_data``      in   32    ring_clk  write data, or the read data of an earlier node
   ``ring_out_valid``    out  1     ring_clk  as ``ring_in_valid``, one ring cycle later
   ``ring_out_write``    out  1     ring_clk  as ``ring_in_write``, one ring cycle later
   ``ring_out_done``     out  1     ring_clk  section 5.1
   ``ring_out_address``  out  16    ring_clk  as ``ring_in_address``, one ring cycle later
   ``ring_out_data``     out  32    ring_clk  section 5.1
   ``scan_en``           in   1     both      scan shift enable, 0 in functional operation
   ``scan_in``           in   9     both      [7:0] core chains on ``clk``, [8] ring chain on
                                              ``ring_clk``
   ``scan_out``          out  9     both      chain outputs, bits as ``scan_in`` (section 7)
   ====================  ===  ====  ========  ======================================================

The timing constraints stand in for each neighbor with a driving cell on every
input and a load on every port. Table 5 gives them by port group, each
with its reason. The cells are of the kit's LVT library.

.. table:: Table 5  Drivers and loads of the ports

   ==================================  =====================  =========  ===============================================
   Ports                               Driving cell           Load (fF)  Reason
   ==================================  =====================  =========  ===============================================
   ``clk``, ``ring_clk``               ``BUFx8_ASAP7_75t_L``  10         last buffer of the chip's clock distribution
   ``req_*`` and ``fill_*`` inputs     ``BUFx4_ASAP7_75t_L``  10         edge buffer of the neighbor, about 50 um away
   ``req_ready``, ``ret_*``,           none, output           10         input of the same neighbor links, about 50 um
   ``fill_ready``, ``fill_slot_busy``                                    away
   ``ring_in_*``                       ``BUFx4_ASAP7_75t_L``  20         neighboring ring node, about 100 um away
   ``ring_out_*``                      none, output           20         neighboring ring node, about 100 um away
   ``ring_node_id``                    ``BUFx2_ASAP7_75t_L``  5          strap tied beside the pin. A tie cell has no
                                                                         timing arc, so a small buffer stands in for it.
   ``rst_n``, ``ring_rst_n``,          ``BUFx4_ASAP7_75t_L``  10         chip reset and test distribution
   ``scan_en``, ``scan_in``
   ``scan_out``                        none, output           10         chip test distribution
   ==================================  =====================  =========  ===============================================

3  Quad request and return
==========================

3.1  Taps
---------

Tap t (0 to 15) belongs to pixel p = t div 4 and is that pixel's tap
k = t mod 4. Let u\ :sub:`p` = ``req_u[16p+15:16p]`` and v\ :sub:`p` =
``req_v[16p+15:16p]``, and let du\ :sub:`k` and dv\ :sub:`k` be
``req_offset_u[4k+3:4k]`` and ``req_offset_v[4k+3:4k]``, sign-extended. The four
offsets are shared by the four pixels. The tap's coordinate is computed on 17
bits, two's complement, and cannot overflow:

.. code-block:: text

   req_offset_enable = 0   (u_p + k mod 2,  v_p + k div 2)
   req_offset_enable = 1   (u_p + du_k,     v_p + dv_k)

The address stage sends coordinates from -16384 to 16383. The rules below hold
for every 16-bit value.

3.2  Address modes
------------------

The mode of tap t is ``req_address_mode[2t+1:2t]`` and applies to both axes.
For one axis with coordinate c and size N = 2^log2 (W for u, H for v), Table 6
gives the resolved coordinate.

.. table:: Table 6  Address modes

   ====  ======  ======================================================  ==================
   Code  Mode    Resolved coordinate                                     Out of range
   ====  ======  ======================================================  ==================
   0     wrap    c mod N                                                 never
   1     mirror  m if m < N, otherwise 2N-1-m, where m = c mod 2N        never
   2     clamp   0 if c < 0, N-1 if c >= N, otherwise c                  never
   3     border  as clamp                                                c < 0 or c >= N
   ====  ======  ======================================================  ==================

A tap is a border tap when either of its axes is out of range. A log2 value of
15 is never sent, and the result for it is not specified. Only x[4:0] and
y[4:0] of the resolved coordinates address the store, in slot ``req_slot``.
The cache-control neighbor keeps every tap of a quad inside the slot's
32 x 32 window. Table 7 gives the edge cases of the largest texture.

.. table:: Table 7  Resolved u at W = 16384

   =====  ======  ======  ======  ==================
   c      wrap    mirror  clamp   border
   =====  ======  ======  ======  ==================
   -1     16383   0       0       0, border tap
   0      0       0       0       0
   16383  16383   16383   16383   16383
   16384  0       16383   16383   16383, border tap
   =====  ======  ======  ======  ==================

3.3  Returned data
------------------

For each tap, the 64-bit texel at its resolved position is read and component
c (``req_component``) is selected. The result is the texel rotated right by 16c
bits, bits [31:0], as Table 8 shows.

.. table:: Table 8  Gather component

   =  ====================================
   c  Returned bits [31:0]
   =  ====================================
   0  texel[31:0]
   1  texel[47:16]
   2  texel[63:32]
   3  {texel[15:0], texel[63:48]}
   =  ====================================

``ret_data[32t+31:32t]`` is 0 for a border tap and the selected bits otherwise,
and ``ret_border[t]`` is the tap's border flag. In the base revision a border
tap still reads the texel at its clamped address, and the value is discarded.
Which contents of a texel a read returns is given in section 3.6.

``ret_valid`` is 1 in exactly one cycle for each returned quad, so quads
returned back to back give consecutive cycles. The filter has no ready signal
and takes every quad. ``ret_data`` and ``ret_border`` change only in a cycle in
which ``ret_valid`` is 1 and hold the last quad's values otherwise, except
during a core reset (section 6.1).

3.4  Request handshake
----------------------

A quad is accepted at edge A when ``req_valid`` and ``req_ready`` are both 1 at
A, and all request fields are sampled at A. The intake holds the quads that are
accepted and have not started arbitration, those with A <= n < F after edge n.
``req_ready`` is 1 during cycle n when the core is in reset neither during
cycle n nor during cycle n-1 (section 6.1) and the intake holds fewer than two
quads after edge n. With ``TAP_LANES`` below 16 it is also 0 during every
cycle in which ``fill_ready`` is 0 for a held beat (section 4.2).

3.5  Quad timing
----------------

Quads arbitrate one at a time, in acceptance order. For a quad accepted at
edge A, these rules fix its timing:

- Its first arbitration cycle F is the later of A+1 and the cycle after the
  last arbitration cycle of the quad before it.
- Its last arbitration cycle L follows from the rule of section 3.6. L - F is
  the quad's replay count r, which includes a fill deferral.
- ``ret_valid`` is 1 during cycle L+6, and the filter takes the quad at edge
  L+7.

The latency, from the acceptance edge to the edge at which the filter takes
the quad, is L+7-A. With nothing ahead and no replay it is 8 cycles. In
general it is 8 + r + (F-A-1), where F-A-1 counts the cycles from A+1 on in
which earlier quads still arbitrate. With a back-to-back stream of quads
without replays, a quad is accepted at every edge and ``ret_valid`` is 1 in
every cycle. In such a stream each replay cycle costs one acceptance.

Table 9 shows three quads without conflicts, accepted back to back. In this
table and the next, each row gives the state in the cycle that follows the edge.

.. table:: Table 9  Quads without conflicts

   ====  ========  ===========  ======  ===========  ===========================
   Edge  Accepted  Starts       Output  req_ready    ret_valid
                   arbitration  loaded
   ====  ========  ===========  ======  ===========  ===========================
   0     Q0                             1            0
   1     Q1        Q0                   1            0
   2     Q2        Q1                   1            0
   3               Q2                   1            0
   7                            Q0      1            1, the filter takes Q0 at 8
   8                            Q1      1            1
   9                            Q2      1            1
   10                                   1            0
   ====  ========  ===========  ======  ===========  ===========================

Table 10 shows Q0 with one replay, followed by Q1 to Q4 without conflicts.
``req_valid`` is held at 1 until Q4 is accepted. The intake fills at edge 2, so
no quad is accepted at edge 3. Q0, Q1 and Q2 return after 9 cycles, and Q3 and
Q4 after 8.

.. table:: Table 10  A replay and its effect on later quads

   ====  ========  ===========  ===========  ==========  =========  =========
   Edge  Accepted  Starts       Leaves       Intake      req_ready  ret_valid
                   arbitration  arbitration  after edge             for
   ====  ========  ===========  ===========  ==========  =========  =========
   0     Q0                                  Q0          1
   1     Q1        Q0                        Q1          1
   2     Q2                                  Q1, Q2      0
   3               Q1           Q0           Q2          1
   4     Q3        Q2           Q1           Q3          1
   5     Q4        Q3           Q2           Q4          1
   6               Q4           Q3                       1
   7                            Q4                       1
   8                                                     1          Q0
   9                                                     1          Q1
   10                                                    1          Q2
   11                                                    1          Q3
   12                                                    1          Q4
   ====  ========  ===========  ===========  ==========  =========  =========

With ``TAP_LANES`` below 16 every quad has at least one replay, because each
tap t >= ``TAP_LANES`` waits for the second cycle behind tap t - ``TAP_LANES``
(section 3.6). A quad without bank conflicts then returns after 9 cycles with
nothing ahead. In a back-to-back stream of such quads one quad is accepted every
second cycle and each waits two cycles in the intake, so each returns after 11
cycles.

3.6  Arbitration cycles
-----------------------

In each arbitration cycle n of a quad (F <= n <= L), these steps decide which
taps are served:

1. The pending taps are all sixteen taps when n = F, and otherwise the taps
   left pending by cycle n-1. Every pending tap is eligible, except that with
   ``TAP_LANES`` below 16 an upper tap t (t >= ``TAP_LANES``) is not eligible
   while tap t - ``TAP_LANES`` is pending.
2. The claimed banks are the four banks of the bank row of the fill beat that
   claims in cycle n (section 4.2), or none.
3. For each bank that is not claimed and on which an eligible tap lies, the
   lowest-numbered such tap wins. Every eligible tap whose x[4:0] and y[4:0]
   equal the winner's is served in cycle n, the winner included.
4. The pending taps that are not served stay pending. When none stays
   pending, n is the last cycle L.
5. When an eligible tap lies on a claimed bank, the quad is deferred from the
   end of cycle n until it leaves.

The bank of a tap is given by the bank map in the Coxswain-TEX specification,
section 3.2, with the current CONTROL.swizzle. A tap served in cycle n returns
the texel as written by every fill beat that claimed in a cycle before n, and by
no beat that claimed in cycle n or later. With 16 lanes and without fills,
L-F+1 equals the largest number of distinct texels that the quad's taps request
from one bank.

3.7  Taps that meet on one bank
-------------------------------

Taps of different quads never meet, because one quad arbitrates at a time.
Table 11 gives the outcome when taps of one quad meet.

.. table:: Table 11  Taps of one quad on one bank

   ===================================  ==========================================================
   Case                                 Outcome
   ===================================  ==========================================================
   taps on one texel (equal x[4:0] and  They are on one bank and word and are served together
   y[4:0])                              in one cycle with the same texel. Pixel, mode and border
                                        flag do not matter, and a base-revision border tap
                                        merged this way still returns 0.
   taps on one bank with different      One texel is served per cycle, the lowest-numbered
   texels                               eligible tap first, each with the taps on its texel. The
                                        others replay under the same rule.
   ===================================  ==========================================================

For example, taps 0, 5 and 9 on bank 3 with texels a, b and a are served as 0
and 9 in cycle F and 5 in cycle F+1. The quad has one replay, and MERGED grows
by 1 while counting is enabled.

4  Fill port
============

4.1  Beats
----------

A beat writes the texels x = {xh, j}, j = 0 to 3, of row y in slot s, where s,
y and xh are the fields of ``fill_address``. Texel j comes from
``fill_data[64j+63:64j]`` and replaces the stored texel completely. The beat
writes one word in each of the four banks of one bank row, as given in the
Coxswain-TEX specification, section 3.3. The bank row depends on
CONTROL.swizzle in the cycle in which the beat claims.

4.2  Fill handshake and claims
------------------------------

A beat is accepted at edge e when ``fill_valid`` and ``fill_ready`` are both 1
at e, and all fill fields are sampled at e. The fill intake holds one beat. In
each cycle the beat in the intake either claims its four banks or is refused
and waits. A beat that claims in cycle c is written into the banks at edge c+2,
and a beat accepted at edge e that is not refused claims in cycle e. Beats land
in acceptance order. ``fill_ready`` is 0 during cycle n when the core is in
reset during cycle n or n-1, and otherwise follows the rules of the lane count.

With 16 lanes these rules apply:

- The beat claims in cycle n when the fill block is 0 during cycle n.
- The fill block counts quads that must leave arbitration before the next
  claim. When a quad is deferred in cycle n (section 3.6, step 5), the block
  after edge n+1 is 1 plus the number of quads in the intake after that edge,
  which are the deferred quad and every quad accepted up to edge n+1. At the
  end of each other cycle it falls by one if a quad leaves arbitration and is
  not yet 0.
- ``fill_ready`` is 1 during cycle n when the fill block is 0 during cycle n.

A waiting beat claims in the cycle after the last of the counted quads leaves
arbitration. No quad can therefore be deferred twice, and no quad waits behind
the deferral of an earlier quad and is deferred itself. A quad without bank
conflicts is delayed by fills by at most one cycle in all, so it returns within
9 cycles of acceptance also under a continuous stream of beats when no quad
ahead of it has a bank conflict. Without a block the port takes one beat per
cycle.

With ``TAP_LANES`` below 16 the fill block is not used, and these rules apply
instead:

- The beat claims in cycle n unless an eligible tap lies on one of its four
  banks. In the first cycle of a quad, while an upper tap waits behind its
  lower tap, the eligible taps 16 - ``TAP_LANES`` to ``TAP_LANES`` - 1, whose
  lanes carry one tap only, do not stop the claim. Such a tap on a claimed bank
  replays in the second cycle beside the upper taps, and the quad is deferred
  (section 3.6, step 5).
- ``fill_ready`` is 0 during cycle n when the intake holds a beat during cycle
  n and a quad arbitrates in cycle n, and 1 otherwise. While quads arbitrate,
  the port therefore takes a beat at most every second cycle.
- ``req_ready`` is 0 in the same cycles (section 3.4). Every quad accepted
  after the beat's edge therefore arbitrates after its claim, and the quads
  ahead drain, so the beat claims at the latest in the first cycle in which no
  quad arbitrates.

A beat therefore never lengthens a quad without bank conflicts, and such a quad
returns within 11 cycles of acceptance under any stream of beats when no quad
ahead of it has a bank conflict.

4.3  Fills that meet reads
--------------------------

Table 12 gives the outcome wherever a beat and a read meet on one bank or one
texel.

.. table:: Table 12  Fills against reads

   ====================================  ==========================================================
   Case                                  Outcome
   ====================================  ==========================================================
   a claim and an eligible tap on one    The claim wins. The tap stays pending and is served in a
   bank, different words, same cycle     later cycle with its own word, unchanged. The quad is
                                         deferred.
   a claim and an eligible tap on one    The claim wins. The tap is served in a later cycle and
   word, same cycle                      returns the beat's texel.
   a beat accepted while the fill block  The beat waits and ``fill_ready`` is 0. The beat claims in
   is set                                the cycle after the last counted quad leaves, which is the
                                         first cycle of the next quad if one is waiting. That
                                         quad's taps on the claimed banks lose in that cycle and
                                         replay.
   a quad accepted after the beat's      The quad returns the beat's texels.
   acceptance edge
   a beat and a quad accepted at the     The quad returns either the texels before the beat or the
   same edge                             beat's texels, the same for all four. It returns the old
                                         ones only when a deferral in the cycle before that edge
                                         set the fill block. Below 16 lanes each tap returns the
                                         beat's texel exactly when it is served after the beat's
                                         claim cycle (section 3.6).
   a beat accepted after a quad          Each tap returns the beat's texel exactly when it is
                                         served after the beat's claim cycle (section 3.6). The
                                         refill rule keeps such beats off the quad's slot.
   two beats to one word                 They land in acceptance order. A quad returns the latest
                                         beat accepted before its own acceptance edge, or a later
                                         one.
   ====================================  ==========================================================

Table 13 shows a beat B1 that claims the bank of a pending read in the same
cycle. Q0 is accepted at edge 0, and its tap 5 reads a texel of B1's word. B1
is accepted at edge 1 and B2 at edge 2. Q0 returns B1's texel on tap 5, with a
latency of 9 cycles.

.. table:: Table 13  A fill meets a read of the same word

   ====  ==============================  ==============================  ========  ==============
   Edge  At the edge                     In the following cycle          Fill      ``fill_ready``
                                                                         block
   ====  ==============================  ==============================  ========  ==============
   0     Q0 accepted                                                     0         1
   1     B1 accepted, Q0 starts          B1 claims, tap 5 denied, the    0         1
         arbitration                     other taps served
   2     B2 accepted, B1 in the bank     Q0 replays, tap 5 served, B2    1         0
         request registers               waits
   3     B1 written, Q0 has left         B2 claims                       0         1
   4     SRAM reads tap 5 (B1's texel)                                   0         1
   5     B2 written                                                      0         1
   8     Q0 in the output register       ``ret_valid`` for Q0            0         1
   ====  ==============================  ==============================  ========  ==============

4.4  Slot busy and the refill rule
----------------------------------

``fill_slot_busy[s]`` is 1 during cycle n when some quad naming slot s has
A <= n <= L. The bit is 1 from cycle A, which follows the acceptance edge, and
falls in cycle L+1 of the last such quad. For Q0 of Table 10, naming slot 2,
bit 2 is 1 in cycles 0 to 2.

The bit counts only accepted quads. A quad that waits at the port with
``req_ready`` at 0 is not yet seen, and the bit rises only in the cycle after
its acceptance edge.

The cache-control neighbor follows the refill rule, which the block does not
check. Before a refill of slot s, the neighbor stops offering quads for slot
s and waits until every quad for slot s that it has offered is accepted. The
first beat of the refill may then be accepted at edge e only if
``fill_slot_busy[s]`` was 0 during cycle e-1. A beat accepted at the edge right
after a quad's acceptance edge therefore breaks the rule, because the bit is
already 1 in the cycle between them. No quad naming slot s may be
accepted at or before the edge at which the refill's last beat is accepted.
Under this rule a quad of slot s returns the old texels when it was accepted
before the refill started, and the new texels when it was accepted after the
last beat's edge. When the rule is broken, each tap still returns the texel that
section 3.6 gives, so one quad can mix old and new texels. Other slots are not
affected.

5  Register ring
================

5.1  Messages
-------------

The node loads ``ring_out_*`` at every ring edge from the message on
``ring_in_*`` sampled at that edge, so every message takes one ring cycle
through the node. A message sampled at edge k is served when
``ring_in_valid`` is 1, ``ring_in_done`` is 0, ``ring_in_address[15:8]`` equals
``ring_node_id``, and the ring domain is out of reset during cycle k-1. Table 14
gives the outputs. ``ring_out_valid``, ``ring_out_write`` and
``ring_out_address`` are always copied.

.. table:: Table 14  Node outputs

   =========================================  =================  ===========================
   Message sampled at edge k                  ``ring_out_done``  ``ring_out_data``
   =========================================  =================  ===========================
   not served                                 ``ring_in_done``   ``ring_in_data``
   read                                       1                  register value in cycle k-1
   write of CONTROL or COUNTER_CLEAR, no      1, posted          ``ring_in_data``
   write pending in cycle k-1
   write of CONTROL or COUNTER_CLEAR, write   0, refused         ``ring_in_data``
   pending in cycle k-1
   write of any other offset                  1, ignored         ``ring_in_data``
   =========================================  =================  ===========================

5.2  Register map
-----------------

Table 15 gives the registers by offset, ``ring_in_address[7:0]``. Every
register is 32 bits, and bits not listed read 0.

.. table:: Table 15  Registers

   ===========  ==================  ======  ==================  ================================================
   Offset       Name                Access  Reset value         Fields
   ===========  ==================  ======  ==================  ================================================
   0x00         ID                  RO      0x000100NN          [31:16] block code 0x0001, [15:8] 0,
                                                                [7:0] ``ring_node_id`` (NN)
   0x01         CONTROL             RW      0x00000000          [0] swizzle, [1] counter_enable. Reset by the
                                                                core reset only. Reads return the snapshot.
   0x02         COUNTER_CLEAR       WO      0x00000000          any write clears all five counters, reads 0
   0x03         STATUS              RO      bit 0 as the core,  [0] core_in_reset, [1] write_pending
                                            bit 1 0 (6.2) or 1
                                            (6.1)
   0x04         QUADS               RO      0x00000000          [31:0] quads accepted
   0x05         REPLAYS             RO      0x00000000          [31:0] arbitration cycles after a quad's first
   0x06         MERGED              RO      0x00000000          [31:0] taps served by merge
   0x07         FILL_DEFERRALS      RO      0x00000000          [31:0] quads deferred by a fill
   0x08         BORDER_TAPS         RO      0x00000000          [31:0] border taps of quads that arbitrated
   0x09 - 0xFF  reserved            none    0x00000000          reads 0, writes ignored, both done
   ===========  ==================  ======  ==================  ================================================

CONTROL and the counters live in the core domain and are reset by the core
reset. Their reads return the ring-side snapshot (section 5.5), which the ring
reset clears. STATUS is read directly on the ring side. Its bit 0 is the core's
in-reset state passed through a two-flop synchronizer, so it follows the core
two to three ring cycles late. Its bit 1 is 1 while a write is pending
(section 5.3) and while the core is in reset (section 6.1).

5.3  Writes of CONTROL and COUNTER_CLEAR
----------------------------------------

A posted write is carried to the core, applied there once, and acknowledged.
A core reset withdraws a write that the core has not yet applied (section 6.1).
A write of CONTROL sets swizzle and counter_enable from ``ring_in_data[1:0]``
and ignores the other bits. A write of COUNTER_CLEAR clears all five counters
whatever its data.

Let w be the ring edge at which a write is posted, so that the message sampled
at w leaves with done = 1. Reads of STATUS served at edges w+1 to w+5 return
write_pending = 1, and from w+6 on they return 0 until the next write is
posted. A write of CONTROL or COUNTER_CLEAR sampled at w+1 to w+5 is therefore
refused, and one sampled at w+6 is posted. These figures are exact at the
block's two clock periods (0.941 ns and 5 ns) while neither domain is reset.
The block needs a ring period longer than three core periods, and at other
periods these figures are not exact. When a read served after the posting edge
returns write_pending = 0, the write has been applied in the core, unless a
reset came in between.

The core edge at which a write takes effect is free within its pending time.
Software changes swizzle only while no slot is resident and no quad or beat is
in flight, and reads the counters after the traffic it measures, so the exact
edge is not visible to it. Section 5.5 gives the first read that shows the
write. Table 16 shows a write refused while another is pending.

.. table:: Table 16  Ring writes while one is pending

   =========  ===========================  =================  ===========================
   Ring edge  Message sampled at the edge  ``ring_out_done``  STATUS.write_pending
                                           after the edge     in the cycle after the edge
   =========  ===========================  =================  ===========================
   w          W1, write CONTROL            1, posted          1
   w+1        W2, write COUNTER_CLEAR      0, refused         1
   w+2        R1, read STATUS              1, bit 1 = 1       1
   w+5        R2, read STATUS              1, bit 1 = 1       0
   w+6        W2 again                     1, posted          1
   =========  ===========================  =================  ===========================

5.4  Counters
-------------

The five counters are 32 bits wide and wrap. They count in the core domain
while CONTROL.counter_enable is 1. Table 17 gives what each counter adds.

.. table:: Table 17  Counter events

   ==================  ===========================================================================
   Counter             Adds
   ==================  ===========================================================================
   QUADS               1 for every quad accepted, counted in the cycle before its acceptance edge
   REPLAYS             1 for every arbitration cycle after a quad's first (F < n <= L)
   MERGED              in every arbitration cycle, the taps served minus the banks that served a
                       read
   FILL_DEFERRALS      1 for every quad deferred by a fill, at most once per quad
   BORDER_TAPS         the border taps of a quad, in its first arbitration cycle
   ==================  ===========================================================================

A core reset and a COUNTER_CLEAR write set all five counters to 0. When a clear
takes effect in the same core cycle as a counted event, the counter becomes 0,
and events from the next cycle on are counted. Around a write that changes
counter_enable, the core edge at which counting starts or stops is free within
the write's pending time.

5.5  Snapshot
-------------

CONTROL and the five counters are captured together at one core edge and copied
to the ring side, and reads of these six registers return the latest copy. The
snapshot handshake repeats every 6 ring cycles (Coxswain-TEX specification,
section 7). With R the ring period of 5 ns and T the core period of 0.941 ns,
three figures bound the copy, and the testbench checks against them:

- Greatest age. A read served at ring edge k returns, for CONTROL and for each
  counter, a value that was current in the core less than 9 ring cycles before
  edge k. The CONTROL copy is at most 9R - 2T = 43.1 ns old and a counter at
  most 9R - T = 44.1 ns, because a counted event waits one core cycle in the
  event register before the counter adds it. The testbench measured at most
  43.118 ns and 44.059 ns.
- Clear-to-read distance. For a CONTROL or COUNTER_CLEAR write posted at ring
  edge w, every read served at w+10 or later returns values captured after the
  write was applied, as long as neither domain was reset in between. The
  testbench finds the first such read at w+10 in every case.
- Ring reset. Let x be the last ring edge at which the ring registers load
  their reset values (edge n+1 of section 6.2), so that messages are served
  from x+1. No snapshot can reach the copy before the third ring edge after x,
  so reads of CONTROL and the counters served at x+1 and x+2 return 0. Reads
  served at x+3 to x+7 return 0 or values captured after the reset, and from
  x+8 on the greatest age applies again. The copy thus reads 0 for at most 7
  ring cycles after a ring reset.

The snapshot handshake and the core snapshot register ignore the core reset,
so snapshots go on through a core reset of at least the minimum width
(section 6.3). They capture the reset values of CONTROL and the counters while
the core is in reset, and the greatest age holds throughout.

5.6  Ring requests that meet
----------------------------

Table 18 gives the outcome wherever two ring requests, or a ring request and
core activity, meet on one register.

.. table:: Table 18  Ring requests that meet

   ======================================  ========================================================
   Case                                    Outcome
   ======================================  ========================================================
   write of CONTROL or COUNTER_CLEAR       Refused. The message passes unchanged with done 0, and
   while a write is pending                the ring master sends it again.
   write of another offset while a write   Ignored and marked done.
   is pending
   read while a write is pending           Served. The snapshot may not show the write yet.
   message for this node with done = 1     Passes unchanged.
   counter clear and a counted event in    The counter becomes 0.
   one core cycle
   write of counter_enable against         Counting starts or stops at a core edge within the
   traffic                                 write's pending time, which is free.
   write of swizzle                        Takes effect at a core edge within the write's pending
                                           time. Software writes it only with no slot resident.
   ======================================  ========================================================

6  Resets
=========

6.1  Core reset alone
---------------------

Let m be the first ``clk`` edge at which ``rst_n`` is sampled 0, and n the
first edge after it at which ``rst_n`` is sampled 1, with ``rst_n`` still 1 at
edges n+1 and n+2. The core is in reset during cycles m+1 to n, and its
registers take their reset values at edges m+2 to n+1. ``rst_n`` must be
sampled 0 at 16 edges or more, m to n-1 (section 6.3).

- ``req_ready`` and ``fill_ready`` are 0 during cycles m+1 to n+1 and are 1
  again from cycle n+2. The last transfers can be accepted at edge m+1 and the
  first new ones at edge n+3.
- A quad whose ``ret_valid`` falls in cycle m+1 or earlier is returned
  normally. Every other quad accepted at or before edge m+1 is dropped and
  never returned. ``ret_valid`` is 0 from cycle m+2 until a quad accepted after
  the reset returns. ``ret_data`` and ``ret_border`` may change from cycle m+2
  on and are not specified until a quad accepted after the reset returns.
- ``fill_slot_busy`` is 0 from cycle m+2 until a quad is accepted after the
  reset.
- A beat accepted at edge m+1 or earlier lands, also when it was waiting, and
  it is written before any quad accepted after the reset reads. Whether it uses
  the old or the reset swizzle is free. The cache-control neighbor shares the
  core reset and treats every slot as empty afterwards.
- The SRAM contents are kept. CONTROL is 0, so swizzle is off and the counters
  are stopped and cleared.
- The ring keeps serving. STATUS.core_in_reset shows the reset, and the snapshot
  behaves as section 5.5 gives.
- A write of CONTROL or COUNTER_CLEAR that the core has not applied by edge
  m+1 is withdrawn and never applied. STATUS.write_pending reads 1 from a few
  ring cycles after edge m, once the core's acknowledge has passed the ring's
  synchronizer. Writes of CONTROL and COUNTER_CLEAR are refused while it reads
  1, and the ring master sends them again. Reads of STATUS served from the
  sixth ring edge after edge n+2 on return write_pending = 0 until the next
  write is posted.
- A CONTROL write that the core applied at edge m+1 or earlier is lost, because
  the reset clears CONTROL. Software therefore writes CONTROL again after every
  core reset, once STATUS.write_pending reads 0 as the bullet above gives.

Table 19 shows a reset with ``rst_n`` sampled 0 at edges 10 to 25, the
shortest allowed (m = 10, n = 26). A quad accepted at edge 29, the first
possible, returns after 8 cycles with ``ret_valid`` in cycle 36.

.. table:: Table 19  Core reset

   ========  =========  ================  ================  ====================================
   Edge      ``rst_n``  Core in the next  Ready outputs in  Note
             sampled    cycle             the next cycle
   ========  =========  ================  ================  ====================================
   9         1          running           as usual
   10        0          running           as usual          m
   11        0          in reset          0                 last transfer possible at this edge
   12        0          in reset          0                 reset values loaded, ``ret_valid`` 0
   13 to 25  0          in reset          0
   26        1          in reset          0                 n
   27        1          running           0                 first cycle out of reset
   28        1          running           1
   29        1          running           1                 first transfer possible
   ========  =========  ================  ================  ====================================

6.2  Ring reset alone
---------------------

Let m be the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled 0, and
n the first edge after it at which it is sampled 1. The ring domain is in reset
during ring cycles m+1 to n, and its registers take their reset values at edges
m+2 to n+1.

- Messages sampled at edges m+2 to n+1 pass unchanged. The message sampled at
  edge n+2, presented in the first cycle out of reset, is served.
- Reads of CONTROL and the counters return 0 until the first snapshot after the
  reset (section 5.5).
- A write posted before the reset may be applied or withdrawn, which is free. It
  is never applied twice.
- Reads of STATUS served from edge n+2 on return write_pending = 0 until the
  next write is posted, except while a core reset holds it at 1 (section 6.1).
- The core is not affected. CONTROL and the counters keep their values and the
  counters keep counting. Quads and beats flow as usual.

Table 20 shows a ring reset with ``ring_rst_n`` sampled 0 at edges 20 to 22,
the shortest allowed (m = 20, n = 23). Edge 24 is the edge x of section 5.5,
so reads of CONTROL and the counters served at edges 25 and 26 return 0.

.. table:: Table 20  Ring reset

   ====  ==============  ================  ======================
   Edge  ``ring_rst_n``  Node in the next  Message sampled at the
         sampled         cycle             edge
   ====  ==============  ================  ======================
   20    0               serving           served
   21    0               in reset          served
   22    0               in reset          passes unchanged
   23    1               in reset          passes unchanged
   24    1               serving           passes unchanged
   25    1               serving           served
   ====  ==============  ================  ======================

6.3  Reset pulse widths
-----------------------

Each reset input must stay low for the minimum time that Table 21 gives,
counted in edges of its own clock at which it is sampled 0. After a shorter
reset the behavior of the block is not specified. The reasons for both figures
are given in the Coxswain-TEX specification, section 8.

.. table:: Table 21  Minimum reset pulse widths

   ==============  =============================================
   Input           Held low for at least
   ==============  =============================================
   ``rst_n``       16 ``clk`` cycles, three ``ring_clk`` periods
   ``ring_rst_n``  3 ``ring_clk`` cycles
   ==============  =============================================

6.4  Both resets and power-up
-----------------------------

The two resets are independent and may overlap in any order. Each domain
behaves as sections 6.1 and 6.2 give, and while both are in reset the block
accepts no transfer and serves no message.

At power-up every register is unknown, and each reset must be applied for its
minimum width (section 6.3). From cycle m+1 of the first core reset
``req_ready`` and ``fill_ready`` are 0, and from cycle m+2 ``ret_valid`` and
``fill_slot_busy`` are 0. ``ring_out_*`` follow ``ring_in_*`` one ring edge
later whether or not the node is in reset. Whatever the order of the two
resets, no CONTROL value or counter clear reaches the core that no ring write
posted.

7  Scan ports
=============

``scan_en`` must be 0 in functional operation, and ``scan_in`` is ignored while
it is 0. ``scan_out`` has no function then. It is 0 in the RTL and follows the
last flop of each chain after scan insertion. In mode ``shift`` both clocks
run at 10 ns and ``scan_en`` is 1. The core chains shift on ``clk`` and the
ring chain on ``ring_clk``. Every scan flop has only an inverting output, so
the data inverts at every flop along a chain.

8  Revision with border taps skipped
====================================

The ECO revision stops border taps from reading the banks. It changes only
these points, and everything else in this document holds for it too:

- Border taps are never eligible. They take no bank, never conflict, are never
  merged and never defer a quad. Step 1 of section 3.6 starts from the taps
  that are not border taps.
- A quad whose taps are all border taps has L = F and returns all lanes 0 with
  every ``ret_border`` bit set.
- ``ret_data`` and ``ret_border`` carry the same values as in the base
  revision. Only the timing and the counts differ.
- BORDER_TAPS counts as before. MERGED, REPLAYS and FILL_DEFERRALS count only
  what the taps that are not border taps do.
- Without fills, a quad spends L - F + 1 cycles in S2, the largest number of
  distinct texels that its taps that are not border taps name in one bank, and
  at least one cycle.
- The same-texel rule of section 3.7 holds among the taps that are not border
  taps. A border tap on a served texel is not served and not counted as
  merged, and a border tap never wins a bank over a higher-numbered tap.
- A quad of border taps only still counts for ``fill_slot_busy`` from A to L,
  and for the fill block of section 4.2 as a quad that must leave S2, although
  it reads nothing.
- With fewer than 16 lanes, the upper tap of a lane whose lower tap is a border
  tap is eligible from the first cycle. This case is not simulated.
