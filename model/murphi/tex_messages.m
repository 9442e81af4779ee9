-- ------------------------------------------------------------------
-- tex_messages.m   Sampler messages with its neighbours and resets
-- ------------------------------------------------------------------

-- A clk rule step is one clk edge and a ring rule step one ring_clk edge, with
-- five or six clk edges between two ring_clk edges (0.941 ns against 5 ns).
-- The pixel side (quad source, cache-control neighbour, filter) and the ring
-- side (ring master, write and snapshot handshakes) share only the core reset,
-- so each run checks one side under every core reset sequence. A reset is
-- asserted only while the other domain is out of reset. At power-up both
-- domains start in reset, or the core starts in reset while the ring side has
-- left its own with any value in its write handshake flops and holding
-- register. The pixel side has two slots, three quads in flight and one fill
-- beat. S2 reads a quad's slot in one step, after every beat accepted at or
-- before the quad has landed, as the pipeline model shows. Left out: the cycle
-- timing of S0 to S7, the five counters and their snapshot (COUNTER_CLEAR stays
-- as a write target), the ID register, swizzle's effect on addressing, the age
-- of the snapshot copy, and the power-up state of the snapshot handshake.

const
  -- 1 checks that side, 0 leaves it out
  PIXEL_SIDE:        1;
  RING_SIDE:         0;

  SLOTS:             2;
  QUADS:             3;

  -- 1 when the cache-control neighbour refills a slot only while its
  -- fill_slot_busy bit is low, 0 to show why the bit is needed
  REFILL_RULE:       1;

  -- 4 for the contract's four-phase write handshake, 2 for the older plan's
  -- toggle, which a ring reset turns into a write
  WRITE_PHASES:      4;

  -- clk edges between two ring_clk edges
  CORE_EDGES_MIN:    5;
  CORE_EDGES_MAX:    6;

  -- Fewest clk edges at which a core reset samples rst_n low. The contract
  -- sets no minimum, and below 10 the ring can copy a changing snapshot.
  CORE_RESET_EDGES:  1;

  -- Value of the core's write acknowledge during a core reset. At 0, as in
  -- the older core, a request left raised by the ring side's power-up state
  -- is applied when the core reset ends.
  ACK_RESET:         1;

  -- true adds the power-up in which the ring side leaves its reset first
  RING_FIRST:        true;

type
  Slot:      0 .. SLOTS - 1;
  Control:   0 .. 3;
  Target:    enum { TO_CONTROL, TO_CLEAR };
  Register:  enum { REG_CONTROL, REG_CLEAR, REG_STATUS, REG_OTHER };

  Quad: record
    slot:    Slot;
    expect:  boolean;
    behind:  boolean;
  end;

  Beat: record
    valid:  boolean;
    slot:   Slot;
    data:   boolean;
  end;

  Message: record
    valid:     boolean;
    write:     boolean;
    done:      boolean;
    mine:      boolean;
    register:  Register;
    data:      0 .. 3;
  end;

  Posted: record
    valid:       boolean;
    target:      Target;
    data:        Control;
    applied:     boolean;
    epoch:       boolean;
    withdrawn:   boolean;
    reset_seen:  boolean;
  end;

var
  ticks:         0 .. CORE_EDGES_MAX;

  -- core domain
  core_meta:     boolean;
  core_sync:     boolean;
  core_low:      0 .. CORE_RESET_EDGES;
  req_ready:     boolean;
  fill_ready:    boolean;
  front:         array [0 .. QUADS - 1] of Quad;
  front_count:   0 .. QUADS;
  back:          array [0 .. QUADS - 1] of Quad;
  back_count:    0 .. QUADS;
  beat:          Beat;
  texels:        array [Slot] of boolean;
  req_meta:      boolean;
  req_sync:      boolean;
  ack:           boolean;
  ack_by_reset:  boolean;
  sreq_meta:     boolean;
  sreq_sync:     boolean;
  sack:          boolean;
  snapshot:      Control;
  control:       Control;

  -- ring domain
  ring_meta:     boolean;
  ring_sync:     boolean;
  ring_in:       Message;
  ring_out:      Message;
  req:           boolean;
  req_history:   array [0 .. 1] of boolean;
  hold_target:   Target;
  hold_data:     Control;
  ack_meta:      boolean;
  ack_sync:      boolean;
  sreq:          boolean;
  sack_meta:     boolean;
  sack_sync:     boolean;
  copy:          Control;
  status_meta:   boolean;
  status_sync:   boolean;

  -- neighbours (the filter's list of quads it waits for, the ring master's
  -- message in flight and the message it must send again)
  latest:        array [Slot] of boolean;
  filter:        array [0 .. QUADS - 1] of Quad;
  filter_count:  0 .. QUADS;
  sent:          0 .. 7;
  retry:         0 .. 7;

  -- write handshake bookkeeping
  posted:        Posted;
  recover:       boolean;

  -- a value moved in the other domain's cycle just before its capture edge
  hold_moved:    boolean;
  snap_moved:    boolean;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function core_idle(): boolean;
begin
  return core_meta & core_sync;
end;

function ring_idle(): boolean;
begin
  return ring_meta & ring_sync;
end;

function pending(): boolean;
begin
  if WRITE_PHASES = 2 then
    return req != ack_sync;
  end;
  return req | req_history[0] | req_history[1] | ack_sync;
end;

function busy(slot: Slot): boolean;
begin
  for i: 0 .. QUADS - 1 do
    if i < front_count & front[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

procedure clear_message(var message: Message);
begin
  undefine message;
  message.valid := false;
end;

-- Ring master choices: 1 and 2 write CONTROL, 3 writes COUNTER_CLEAR, 4 reads
-- CONTROL, 5 reads STATUS, 6 is another node's message, 7 one already done.
function master_message(choice: 1 .. 7): Message;
var message: Message;
begin
  message.valid := true;
  message.done := choice = 7;
  message.mine := choice != 6;
  message.write := choice <= 3 | choice = 6;
  message.data := 0;
  switch choice
  case 1, 2:
    message.register := REG_CONTROL;
    message.data := choice;
  case 3:
    message.register := REG_CLEAR;
  case 4:
    message.register := REG_CONTROL;
  case 5, 7:
    message.register := REG_STATUS;
  case 6:
    message.register := REG_CONTROL;
    message.data := 3;
  end;
  return message;
end;

-- Pixel-side neighbour rules. Each fill beat is taken as a refill of its own.
-- A longer refill sends no quad of its slot while it lasts, so the slot stays
-- idle and every later beat meets the same rule. Fill choice 0 is no beat,
-- the others give slot and data.
function pixel_allowed(offer: 0 .. SLOTS; fill: 0 .. 2 * SLOTS; read, land, give: boolean): boolean;
begin
  if fill > 0 then
    if !fill_ready | (REFILL_RULE = 1 & busy((fill - 1) / 2)) then
      return false;
    end;
  end;
  if offer > 0 then
    if !req_ready | front_count + back_count = QUADS then
      return false;
    end;
    if fill > 0 then
      if (fill - 1) / 2 = offer - 1 then
        return false;
      end;
    end;
  end;
  if read then
    if front_count = 0 | !core_sync then
      return false;
    end;
    if front[0].behind & beat.valid & !land then
      return false;
    end;
  end;
  return (!land | beat.valid) & (!give | back_count > 0);
end;

-- ------------------------------------------------------------------
-- Power-up
-- ------------------------------------------------------------------

function bit(value: 0 .. 31; index: 0 .. 4): boolean;
begin
  return (value >> index) % 2 = 1;
end;

procedure power_up(data: 0 .. (1 << SLOTS) - 1);
begin
  ticks := 0;
  core_meta := false;
  core_sync := false;
  core_low := CORE_RESET_EDGES;
  req_ready := false;
  fill_ready := false;
  undefine front;
  front_count := 0;
  undefine back;
  back_count := 0;
  undefine beat;
  beat.valid := false;
  for s: Slot do
    texels[s] := (data >> s) % 2 = 1;
  end;
  req_meta := false;
  req_sync := false;
  ack := false;
  ack_by_reset := false;
  sreq_meta := false;
  sreq_sync := false;
  sack := false;
  snapshot := 0;
  control := 0;

  ring_meta := false;
  ring_sync := false;
  clear_message(ring_in);
  clear_message(ring_out);
  req := false;
  req_history[0] := false;
  req_history[1] := false;
  hold_target := TO_CONTROL;
  hold_data := 0;
  ack_meta := false;
  ack_sync := false;
  sreq := false;
  sack_meta := false;
  sack_sync := false;
  copy := 0;
  status_meta := true;
  status_sync := true;

  latest := texels;
  undefine filter;
  filter_count := 0;
  sent := 0;
  retry := 0;
  undefine posted;
  posted.valid := false;
  recover := false;
  hold_moved := false;
  snap_moved := false;
end;

ruleset data: 0 .. PIXEL_SIDE * ((1 << SLOTS) - 1) do
startstate "power up with both domains in reset"
  power_up(data);
end;
end;

-- The ring reset may follow once the core has left its reset. Ring flop bits
-- are the request, its history and the acknowledge synchroniser, core flop
-- bits the request synchroniser and the acknowledge. Held value 4 is a
-- COUNTER_CLEAR.
ruleset phase: 0 .. CORE_EDGES_MAX; ring_flops: 0 .. 31; core_flops: 0 .. 7; held: 0 .. 4 do
startstate "power up with the ring side out of reset"
  power_up(0);
  if RING_SIDE = 1 & RING_FIRST then
    ticks := phase;
    ring_meta := true;
    ring_sync := true;
    req := bit(ring_flops, 0);
    req_history[0] := bit(ring_flops, 1);
    req_history[1] := bit(ring_flops, 2);
    ack_meta := bit(ring_flops, 3);
    ack_sync := bit(ring_flops, 4);
    req_meta := bit(core_flops, 0);
    req_sync := bit(core_flops, 1);
    ack := bit(core_flops, 2);
    if held = 4 then
      hold_target := TO_CLEAR;
      hold_data := 0;
    else
      hold_target := TO_CONTROL;
      hold_data := held;
    end;
    recover := true;
  end;
end;
end;

-- ------------------------------------------------------------------
-- Core domain clk edge
-- ------------------------------------------------------------------

ruleset reset: boolean; offer: 0 .. SLOTS * PIXEL_SIDE; fill: 0 .. 2 * SLOTS * PIXEL_SIDE;
        read: 0 .. PIXEL_SIDE; land: 0 .. PIXEL_SIDE; give: 0 .. PIXEL_SIDE do
rule "clk edge"
  (RING_SIDE = 0 | ticks < CORE_EDGES_MAX)
  & (!reset | RING_SIDE = 0 | ring_idle())
  & (!reset -> core_low = 0 | core_low = CORE_RESET_EDGES)
  & pixel_allowed(offer, fill, read = 1, land = 1, give = 1)
==>
var
  in_reset:  boolean;
  before:    Control;
begin
  in_reset := !core_sync;
  before := control;

  -- Return to the filter
  if give = 1 then
    assert filter_count > 0 "filter receives a quad it did not send";
    assert back[0].slot = filter[0].slot "filter receives quads out of order";
    assert back[0].expect = filter[0].expect "filter receives other data than the slot held";
    for i: 0 .. QUADS - 2 do
      back[i] := back[i + 1];
      filter[i] := filter[i + 1];
    end;
    back_count := back_count - 1;
    filter_count := filter_count - 1;
    undefine back[QUADS - 1];
    undefine filter[QUADS - 1];
  end;

  -- Fill beat lands and may change only what later quads expect
  if land = 1 then
    for i: 0 .. QUADS - 1 do
      if i < front_count then
        if front[i].slot = beat.slot then
          assert front[i].expect = beat.data
            "beat overwrites a slot that a queued quad still reads";
        end;
        front[i].behind := false;
      end;
    end;
    texels[beat.slot] := beat.data;
    undefine beat;
    beat.valid := false;
  end;

  -- Quad at the head of S2 reads its slot
  if read = 1 then
    back[back_count].slot := front[0].slot;
    back[back_count].expect := texels[front[0].slot];
    undefine back[back_count].behind;
    back_count := back_count + 1;
    for i: 0 .. QUADS - 2 do
      front[i] := front[i + 1];
    end;
    front_count := front_count - 1;
    undefine front[QUADS - 1];
  end;

  -- Fill and quad acceptance
  if fill > 0 then
    assert !beat.valid "fill beat accepted while one waits";
    beat.valid := true;
    beat.slot := (fill - 1) / 2;
    beat.data := (fill - 1) % 2 = 1;
    latest[beat.slot] := beat.data;
  end;
  if offer > 0 then
    assert !in_reset "quad accepted during reset";
    front[front_count].slot := offer - 1;
    front[front_count].expect := latest[offer - 1];
    front[front_count].behind := beat.valid;
    filter[filter_count] := front[front_count];
    undefine filter[filter_count].behind;
    front_count := front_count + 1;
    filter_count := filter_count + 1;
  end;

  -- Register write handshake. The acknowledge that a core reset raised may
  -- still be high when a request rises after the reset.
  if req_meta & !req_sync & !in_reset & WRITE_PHASES = 4 then
    assert !ack | ack_by_reset
      "core sees a new write request while it still acknowledges the last";
  end;
  if req_sync & ack_by_reset & posted.valid & !posted.applied then
    posted.withdrawn := true;
  end;
  if in_reset then
    -- Only the four-phase handshake withdraws a request seen in reset. The
    -- older plan's toggle applies it once the reset ends.
    if req_sync & posted.valid & WRITE_PHASES = 4 then
      posted.reset_seen := true;
    end;
  elsif (req_sync != ack) & (req_sync | WRITE_PHASES = 2) then
    assert posted.valid "core applies a write that no ring write posted";
    assert !posted.withdrawn "core applies a withdrawn write";
    assert !posted.reset_seen "core applies a write whose request it saw in reset";
    assert hold_target = posted.target & hold_data = posted.data
      "core applies other data than posted";
    assert !posted.applied "core applies one write twice";
    assert !hold_moved "holding register changes as the core reads it";
    if hold_target = TO_CONTROL then
      control := hold_data;
    end;
    posted.applied := true;
    posted.epoch := true;
    ack := req_sync;
    ack_by_reset := false;
  elsif !req_sync & ack then
    ack := false;
    ack_by_reset := false;
  end;

  -- Snapshot handshake
  if sreq_sync & !sack & !in_reset then
    snap_moved := snap_moved | snapshot != before;
    snapshot := before;
    sack := true;
  elsif !sreq_sync & sack & !in_reset then
    sack := false;
  end;

  req_sync := req_meta;
  req_meta := req;
  sreq_sync := sreq_meta;
  sreq_meta := sreq;

  -- Core reset keeps the fill beat, SRAM contents and snapshot register
  if in_reset then
    undefine front;
    front_count := 0;
    undefine back;
    back_count := 0;
    undefine filter;
    filter_count := 0;
    control := 0;
    if req | ack | ack_meta | ack_sync | ACK_RESET = 1 then
      recover := true;
    end;
    ack := WRITE_PHASES = 4 & ACK_RESET = 1;
    ack_by_reset := ack;
    sack := false;
    sreq_meta := false;
    sreq_sync := false;
    if posted.valid then
      posted.epoch := false;
    end;
  end;

  req_ready := core_meta & core_sync;
  fill_ready := core_meta & core_sync & !beat.valid;

  hold_moved := false;
  core_sync := core_meta;
  core_meta := !reset;
  if !reset then
    core_low := 0;
  elsif core_low < CORE_RESET_EDGES then
    core_low := core_low + 1;
  end;
  if RING_SIDE = 1 then
    ticks := ticks + 1;
  end;
end;
end;

-- ------------------------------------------------------------------
-- Ring domain ring_clk edge
-- ------------------------------------------------------------------

ruleset reset: boolean; choice: 0 .. 7 do
rule "ring_clk edge"
  RING_SIDE = 1 & ticks >= CORE_EDGES_MIN & (!reset | core_idle())
  & (choice = 0 | (sent = 0 & (retry = 0 | choice = retry)))
==>
var
  in_reset:  boolean;
  request:   boolean;
  served:    boolean;
  reply:     Message;
  message:   Message;
begin
  in_reset := !ring_sync;
  request := req;

  -- Master takes back its message and sends it again if not done
  if ring_out.valid then
    assert sent > 0 "message returns that the master did not send";
    message := master_message(sent);
    assert ring_out.write = message.write & ring_out.mine = message.mine
         & ring_out.register = message.register "message fields change on the ring";
    retry := 0;
    if !message.mine | message.done then
      assert ring_out = message "message for another node is altered";
    elsif message.write then
      assert ring_out.data = message.data "write data changes on the ring";
      if !ring_out.done then
        retry := sent;
      end;
    elsif !ring_out.done then
      retry := sent;
    elsif message.register = REG_STATUS & ring_out.data / 2 = 0 & posted.valid then
      assert posted.applied | posted.withdrawn "STATUS shows no write pending before it is applied";
    end;
    sent := 0;
  end;

  -- Message stage
  reply := ring_in;
  served := ring_in.valid & !ring_in.done & ring_in.mine & !in_reset;
  if served then
    if ring_in.write then
      if ring_in.register = REG_OTHER | ring_in.register = REG_STATUS then
        reply.done := true;
      elsif !pending() then
        assert !posted.valid | posted.applied | posted.withdrawn
          "write posted before the last one completed";
        reply.done := true;
        req := WRITE_PHASES = 4 | !req;
        if ring_in.register = REG_CONTROL then
          hold_target := TO_CONTROL;
          hold_data := ring_in.data;
        else
          hold_target := TO_CLEAR;
          hold_data := 0;
        end;
        hold_moved := true;
        posted.valid := true;
        posted.target := hold_target;
        posted.data := hold_data;
        posted.applied := false;
        posted.epoch := false;
        posted.withdrawn := false;
        posted.reset_seen := false;
      end;
    else
      reply.done := true;
      switch ring_in.register
      case REG_CONTROL:
        reply.data := copy;
      case REG_STATUS:
        reply.data := 0;
        if status_sync then
          reply.data := 1;
        end;
        if pending() then
          reply.data := reply.data + 2;
        end;
      else
        reply.data := 0;
      end;
    end;
  end;
  ring_out := reply;

  -- Write handshake, ring side
  if ack_meta & !ack_sync & !req & !in_reset & WRITE_PHASES = 4 then
    assert recover "ring sees an acknowledge it did not request";
  end;
  if WRITE_PHASES = 2 then
    recover := false;
  elsif req & ack_sync & !in_reset then
    req := false;
  elsif !req & !ack_sync & !ack_meta & !ack then
    recover := false;
  end;

  -- Snapshot handshake, ring side
  if sreq & sack_sync & !in_reset then
    assert !snap_moved "snapshot register changes as the ring copies it";
    copy := snapshot;
    sreq := false;
  elsif !sreq & !sack_sync & !in_reset then
    sreq := true;
  end;

  req_history[1] := req_history[0];
  req_history[0] := request;
  ack_sync := ack_meta;
  ack_meta := ack;
  sack_sync := sack_meta;
  sack_meta := sack;
  status_sync := status_meta;
  status_meta := !core_sync;

  -- Ring reset withdraws the request and keeps the message stage running.
  -- The request history and the acknowledge synchroniser have no reset.
  if in_reset then
    if req then
      hold_moved := true;
      if posted.valid & !posted.applied then
        posted.withdrawn := true;
      end;
    end;
    if ack | ack_meta | ack_sync then
      recover := true;
    end;
    req := false;
    hold_target := TO_CONTROL;
    hold_data := 0;
    sreq := false;
    sack_meta := false;
    sack_sync := false;
    copy := 0;
    status_meta := false;
    status_sync := false;
  end;

  -- Master sends its next message
  clear_message(ring_in);
  if choice > 0 then
    ring_in := master_message(choice);
    sent := choice;
  end;

  snap_moved := false;
  ring_sync := ring_meta;
  ring_meta := !reset;
  ticks := 0;
end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "CONTROL holds the write applied since the last core reset"
  posted.valid & posted.epoch & posted.target = TO_CONTROL -> control = posted.data;

invariant "no reset raises a write"
  !posted.valid -> control = 0;

cover "ring reset while the core acknowledges a write"
  RING_SIDE = 0 | !ring_sync & ack;

cover "request still raised after a core reset that followed its write"
  RING_SIDE = 0 | posted.valid & posted.applied & !posted.epoch & req & core_idle();

cover "request from the ring side's power-up state raised after the core reset"
  RING_SIDE = 0 | !RING_FIRST | !posted.valid & req & core_idle();

cover "core withdraws a write whose request it saw in reset"
  RING_SIDE = 0 | posted.valid & posted.withdrawn & posted.reset_seen & !req;

cover "master sends a write again"
  RING_SIDE = 0 | retry = 1;

cover "quad waits behind a beat of its slot"
  PIXEL_SIDE = 0 | front_count > 0 & front[0].behind & beat.valid & front[0].slot = beat.slot;

cover "beat waits across a core reset"
  PIXEL_SIDE = 0 | beat.valid & !core_sync;

liveness "neighbours fall idle"
  front_count = 0 & back_count = 0 & !beat.valid
  & !req & !ack & !ack_sync & sent = 0 & retry = 0;
