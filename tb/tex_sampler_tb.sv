// ------------------------------------------------------------------
// tex_sampler_tb.sv   Self-checking top-level testbench of tex_sampler
// ------------------------------------------------------------------

package tex_sampler_tb_pkg;

  class fill_beat;
    bit [9:0]   address;
    bit [255:0] data;
    bit         first;
    bit         last;
    longint     earliest;

    function new(input bit [9:0] beat_address, input bit [255:0] beat_data,
                 input bit first_beat, input bit last_beat, input longint earliest_edge);
      address  = beat_address;
      data     = beat_data;
      first    = first_beat;
      last     = last_beat;
      earliest = earliest_edge;
    endfunction
  endclass

  class ring_message;
    bit        valid;
    bit        write;
    bit        done;
    bit [15:0] address;
    bit [31:0] data;
    bit        completed;
    bit        served;
    bit        out_done;
    bit [31:0] out_data;
    longint    sampled_edge;
    realtime   driven_time;
    int        reset_width;

    function new();
      valid     = 1'b0;
      write     = 1'b0;
      done      = 1'b0;
      address   = '0;
      data      = '0;
      completed = 1'b0;
      served    = 1'b0;
      out_done  = 1'b0;
      out_data  = '0;
      sampled_edge = 0;
      driven_time  = 0.0;
      reset_width  = 0;
    endfunction
  endclass

endpackage

module tex_sampler_tb;

  import tex_sampler_model_pkg::*;
  import tex_sampler_tb_pkg::*;

  // ----------------------------------------------------------------
  // Bench constants
  // ----------------------------------------------------------------

  // Snapshot copy, in ring cycles
  localparam int COPY_AGE_RING_CYCLES       = 9;
  localparam int WRITE_EFFECT_RING_CYCLES   = 10;
  localparam int RING_RESET_ZERO_CYCLES     = 7;
  localparam int RING_RESET_EARLY_ZERO      = 2;

  // Write handshake, in ring cycles
  localparam int PENDING_RING_CYCLES        = 5;

  // The core's acknowledge is held high through a core reset. STATUS shows a write pending
  // once it has passed the ring's synchronizer, and from the sixth ring edge after core edge
  // n+2, n being the first edge out of the reset, nothing is pending.
  localparam int PENDING_AFTER_CORE_RESET   = 6;

  // A STATUS read this long after a write posted against a core reset falls inside the
  // reset, after the acknowledge has crossed
  localparam int HELD_REQUEST_RING_CYCLES   = PENDING_RING_CYCLES + 3;

  // Shortest reset pulses
  localparam int CORE_RESET_MIN_CYCLES      = 16;
  localparam int RING_RESET_MIN_CYCLES      = 3;

  localparam int RING_HALF_PS               = 2500;
  localparam int RING_PHASE_PS              = 1313;
  localparam int STATUS_SETTLE_CYCLES       = 4;
  localparam int WATCHDOG_NS                = 60000;

  localparam int PENDING_LOW     = 0;
  localparam int PENDING_HIGH    = 1;
  localparam int PENDING_UNKNOWN = 2;

  // Tap lanes of the design. Sign-off runs the bench at the laid-out 16 lanes, the only
  // count the cycle model covers. A build that defines TEX_BENCH_TAP_LANES sets another
  // count, and checks the tests that allow it at the pins alone.
`ifdef TEX_BENCH_TAP_LANES
  localparam int TAP_LANES = `TEX_BENCH_TAP_LANES;
`else
  localparam int TAP_LANES = 16;
`endif
  localparam bit MODEL_EXACT = TAP_LANES == 16;

  // Latency bound of a quad without bank conflicts under fills, when no quad ahead of it
  // has a bank conflict
  localparam int CLEAN_LATENCY_BOUND = MODEL_EXACT ? 9 : 11;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

  logic         clk               = 1'b0;
  logic         rst_n             = 1'b0;
  logic         req_valid         = 1'b0;
  logic         req_ready;
  logic [63:0]  req_u             = '0;
  logic [63:0]  req_v             = '0;
  logic [3:0]   req_width_log2    = '0;
  logic [3:0]   req_height_log2   = '0;
  logic [1:0]   req_slot          = '0;
  logic         req_offset_enable = 1'b0;
  logic [15:0]  req_offset_u      = '0;
  logic [15:0]  req_offset_v      = '0;
  logic [31:0]  req_address_mode  = '0;
  logic [1:0]   req_component     = '0;
  logic         ret_valid;
  logic [511:0] ret_data;
  logic [15:0]  ret_border;
  logic         fill_valid        = 1'b0;
  logic         fill_ready;
  logic [9:0]   fill_address      = '0;
  logic [255:0] fill_data         = '0;
  logic [3:0]   fill_slot_busy;
  logic         ring_clk          = 1'b0;
  logic         ring_rst_n        = 1'b0;
  logic [7:0]   ring_node_id      = 8'h3c;
  logic         ring_in_valid     = 1'b0;
  logic         ring_in_write     = 1'b0;
  logic         ring_in_done      = 1'b0;
  logic [15:0]  ring_in_address   = '0;
  logic [31:0]  ring_in_data      = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [15:0]  ring_out_address;
  logic [31:0]  ring_out_data;
  logic         scan_en           = 1'b0;
  logic [8:0]   scan_in           = '0;
  logic [8:0]   scan_out;

  tex_sampler
`ifdef TEX_BENCH_TAP_LANES
    #(.TAP_LANES (TAP_LANES))
`endif
  dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_u             (req_u),
    .req_v             (req_v),
    .req_width_log2    (req_width_log2),
    .req_height_log2   (req_height_log2),
    .req_slot          (req_slot),
    .req_offset_enable (req_offset_enable),
    .req_offset_u      (req_offset_u),
    .req_offset_v      (req_offset_v),
    .req_address_mode  (req_address_mode),
    .req_component     (req_component),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_border        (ret_border),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .fill_slot_busy    (fill_slot_busy),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_done      (ring_in_done),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_done     (ring_out_done),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string        test_name      = "workload";
  int           seed           = 1;
  int           error_limit    = 1;
  int           border_skip    = 0;
  real          period_ns      = 0.941;
  int           clk_high_ps    = 470;
  int           clk_low_ps     = 471;
  realtime      ring_period    = 0.0;
  realtime      copy_age_time  = 0.0;
  realtime      clk_low_time   = 0.0;
  realtime      clk_period     = 0.0;

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  bit [31:0] core_state = 32'h1234_5679;
  bit [31:0] ring_state = 32'h8765_4323;

  function automatic bit [31:0] core_random();
    core_state ^= core_state << 13;
    core_state ^= core_state >> 17;
    core_state ^= core_state << 5;
    return core_state;
  endfunction

  function automatic bit [31:0] ring_random();
    ring_state ^= ring_state << 13;
    ring_state ^= ring_state >> 17;
    ring_state ^= ring_state << 5;
    return ring_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(core_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (core_random() % 100) < 32'(percent);
  endfunction

  function automatic bit [255:0] random_beat_data();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = core_random();
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------

  int error_count = 0;

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic mismatch(input string message);
    error_count++;
    $display("MISMATCH %s", message);
    if (error_count >= error_limit)
      finish_fail(message);
  endtask

  // ----------------------------------------------------------------
  // Reference model and its register history
  // ----------------------------------------------------------------

  tex_sampler_model model;

  typedef struct {
    realtime        stamp;
    bit [5:0][31:0] value;
  } history_entry_t;

  history_entry_t history [$];
  bit [5:0][31:0] history_last;

  // Core reset transitions, as seen by the ring domain
  realtime core_reset_start_time = 0.0;
  realtime core_reset_end_time   = 0.0;
  realtime core_reset_change     = 0.0;
  bit      core_reset_seen       = 1'b1;

  // The write acknowledge around core resets: the edge m+2 at which the latest reset holds
  // it high, and for the latest reset that has ended, that edge and the edge n+2 from which
  // it may fall. The power-up reset is ongoing from time zero.
  bit      reset_ongoing         = 1'b1;
  realtime reset_ack_time        = 0.0;
  bit      reset_released        = 1'b0;
  realtime released_ack_time     = 0.0;
  realtime released_time         = 0.0;

  function automatic bit [5:0][31:0] register_image();
    bit [5:0][31:0] value;
    value[0] = {30'b0, model.counter_enable, model.swizzle};
    for (int c = 0; c < 5; c++)
      value[c + 1] = model.counter[c];
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Stimulus queues and their driver state
  // ----------------------------------------------------------------

  tex_request quad_queue    [$];
  longint     quad_earliest [$];
  fill_beat   fill_queue    [$];
  tex_request offered_quad  = null;
  fill_beat   offered_beat  = null;
  bit [3:0]   refill_active = '0;
  bit         core_reset_request = 1'b1;
  bit         junk_when_idle     = 1'b1;
  bit         read_at_last_beat  = 1'b0;

  // Driver of the lanes test, which offers its own quads and beats in place of the queues
  bit         lanes_active       = 1'b0;
  int         lanes_quads_left   = 0;
  longint     lanes_next_beat    = 0;
  bit         lanes_reader_due   = 1'b0;
  bit [9:0]   lanes_beat_address = '0;
  int         lanes_readers      = 0;
  longint     lanes_offer_edges  [$];

  // Power-up run, with the ring side left in its power-up state until a ring reset
  bit         power_up_run       = 1'b0;
  bit         power_up_deposited = 1'b0;

  // Per-quad records and run statistics
  tex_quad    quad_by_index [int];
  longint     last_beat_edge [4];
  bit [9:0]   fill_before_reset   = '0;
  bit         fill_before_valid   = 1'b0;
  int         clean_count         = 0;
  int         clean_latency_max   = 0;
  int         returned_count      = 0;
  longint     release_edge        = -1;
  longint     first_quad_after    = -1;
  longint     first_fill_after    = -1;

  // Latest fill block, from the model's deferrals
  int         block_owner         = -1;
  int         block_last_quad     = -1;
  longint     block_edge          = -1;

  // Last arbitration cycle of the latest returned quad
  longint     arbitration_last    = -1;

  // Port traces of directed tests
  bit         trace_on            = 1'b0;
  bit         fill_ready_trace [longint];
  bit [511:0] returned_data    [int];
  bit [3:0]   busy_at_start    [4];
  longint     first_beat_cycle [4];

  // Pin record of directed tests, taken from the ports alone
  bit         pins_on             = 1'b0;
  bit         pin_req_ready       = 1'b0;
  bit         pin_fill_ready      = 1'b0;
  bit         pin_rst_n           = 1'b0;
  longint     pin_release_edge    = -1;
  longint     pin_offer_edges     [$];
  longint     pin_quad_edges      [$];
  longint     pin_beat_edges      [$];
  bit [9:0]   pin_beat_addresses  [$];
  longint     pin_return_cycles   [$];
  bit [511:0] pin_return_data     [$];
  bit         pin_req_valid_at    [longint];
  bit         pin_fill_valid_at   [longint];
  bit         pin_fill_ready_in   [longint];
  bit         pin_req_ready_in    [longint];
  bit [3:0]   pin_busy_in         [longint];

  // Throughput window
  int         stream_first        = -1;
  int         stream_count        = 0;
  longint     stream_first_edge   = -1;
  longint     stream_last_edge    = -1;
  int         stream_seen         = 0;

  // Transfers at the latest edge, from the pins
  bit         pin_quad_taken      = 1'b0;
  bit         pin_beat_taken      = 1'b0;

  // Pin-level scoreboard. The image holds the texels as the beats accepted so far write
  // them, and each accepted quad expects the texels of the beats accepted before its own
  // edge, which the refill rule makes exact. Without the cycle model it checks every
  // returned quad, and with it only where a test turns it on.
  tex_sampler_model image;
  bit         scoreboard_on       = !MODEL_EXACT;
  longint     expected_edge       [$];
  bit [511:0] expected_data       [$];
  bit [15:0]  expected_border     [$];
  int         scoreboard_checked  = 0;
  int         beat_quiet          = 0;

  // ----------------------------------------------------------------
  // Core-side comparison, once per clk cycle
  // ----------------------------------------------------------------

  task automatic compare_outputs();
    longint cycle;
    string  lanes;
    string  quad_name;
    cycle = model.edge_count;
    if (req_ready !== model.req_ready)
      mismatch($sformatf("cycle %0d: req_ready %b, model %b", cycle, req_ready, model.req_ready));
    if (fill_ready !== model.fill_ready)
      mismatch($sformatf("cycle %0d: fill_ready %b, model %b", cycle, fill_ready, model.fill_ready));
    if (fill_slot_busy !== model.fill_slot_busy)
      mismatch($sformatf("cycle %0d: fill_slot_busy %b, model %b", cycle, fill_slot_busy,
                         model.fill_slot_busy));
    quad_name = " (held)";
    if (model.returned_quad != null)
      quad_name = $sformatf(" (quad %0d)", model.returned_quad.index);
    if (ret_valid !== model.ret_valid)
      mismatch($sformatf("cycle %0d: ret_valid %b, model %b%s", cycle, ret_valid, model.ret_valid, quad_name));
    if (model.ret_known) begin
      if (ret_border !== model.ret_border)
        mismatch($sformatf("cycle %0d: ret_border %h, model %h%s", cycle, ret_border, model.ret_border, quad_name));
      if (ret_data !== model.ret_data) begin
        lanes = "";
        for (int t = 0; t < 16; t++)
          if (ret_data[32 * t +: 32] !== model.ret_data[32 * t +: 32])
            lanes = {lanes, $sformatf(" tap %0d %h/%h", t, ret_data[32 * t +: 32], model.ret_data[32 * t +: 32])};
        mismatch($sformatf("cycle %0d: ret_data%s (dut/model)%s", cycle, lanes, quad_name));
      end
    end
  endtask

  // Latency figures from returned quads
  task automatic note_return(input longint cycle);
    tex_quad quad;
    int      latency;
    longint  first;
    longint  last;
    quad = model.returned_quad;
    returned_count++;
    latency = int'(cycle + 1 - quad.accept_edge);
    if (quad.unwritten_read != 0)
      finish_fail($sformatf("bench fault: quad %0d reads a word that was never filled", quad.index));
    if (quad.stage2_cycles == 1 && quad.enter_edge == quad.accept_edge + 1) begin
      clean_count++;
      if (latency > clean_latency_max)
        clean_latency_max = latency;
    end
    if (!quad.bank_conflict && quad.enter_edge == quad.accept_edge + 1 && latency > 9)
      mismatch($sformatf("cycle %0d: quad %0d without bank conflicts took %0d cycles", cycle, quad.index, latency));

    // Arbitration cycles from the port timing. Without bank conflicts, a replay can only
    // come from a deferral.
    last = cycle - 6;
    first = quad.accept_edge + 1;
    if (arbitration_last + 1 > first)
      first = arbitration_last + 1;
    arbitration_last = last;
    if (!quad.bank_conflict && last - first != longint'(quad.deferred))
      mismatch($sformatf("cycle %0d: quad %0d without bank conflicts, %s, arbitrates in cycles %0d to %0d",
                         cycle, quad.index, quad.deferred ? "deferred" : "never deferred", first, last));
  endtask

  // Quads accepted up to the edge that ends a deferral cycle are counted into the fill
  // block, so none of them may be deferred
  task automatic note_deferral(input tex_quad quad, input longint cycle);
    if (quad.index <= block_last_quad)
      mismatch($sformatf("cycle %0d: quad %0d, accepted at edge %0d, deferred inside the fill block of quad %0d, deferred in cycle %0d",
                         cycle, quad.index, quad.accept_edge, block_owner, block_edge - 1));
    block_owner     = quad.index;
    block_edge      = cycle + 1;
    block_last_quad = model.quad_count - 1;
  endtask

  task automatic drive_request();
    if (offered_quad != null) begin
      req_valid         = 1'b1;
      req_u             = offered_quad.u;
      req_v             = offered_quad.v;
      req_width_log2    = offered_quad.width_log2;
      req_height_log2   = offered_quad.height_log2;
      req_slot          = offered_quad.slot;
      req_offset_enable = offered_quad.offset_enable;
      req_offset_u      = offered_quad.offset_u;
      req_offset_v      = offered_quad.offset_v;
      req_address_mode  = offered_quad.address_mode;
      req_component     = offered_quad.component;
    end else begin
      req_valid = 1'b0;
      if (junk_when_idle) begin
        req_u             = {core_random(), core_random()};
        req_v             = {core_random(), core_random()};
        req_width_log2    = 4'(core_random());
        req_height_log2   = 4'(core_random());
        req_slot          = 2'(core_random());
        req_offset_enable = 1'(core_random());
        req_offset_u      = 16'(core_random());
        req_offset_v      = 16'(core_random());
        req_address_mode  = 32'(core_random());
        req_component     = 2'(core_random());
      end
    end
    if (offered_beat != null) begin
      fill_valid   = 1'b1;
      fill_address = offered_beat.address;
      fill_data    = offered_beat.data;
    end else begin
      fill_valid = 1'b0;
      if (junk_when_idle) begin
        fill_address = 10'(core_random());
        fill_data    = random_beat_data();
      end
    end
  endtask

  // Inputs still hold the values sampled at the last edge, and the outputs are those of
  // the cycle after it
  task automatic record_pins(input longint cycle);
    if (rst_n === 1'b1 && !pin_rst_n)
      pin_release_edge = cycle;
    pin_quad_taken = req_valid && pin_req_ready;
    pin_beat_taken = fill_valid && pin_fill_ready;
    if (pins_on) begin
      pin_req_valid_at[cycle]  = req_valid;
      pin_fill_valid_at[cycle] = fill_valid;
      pin_fill_ready_in[cycle] = fill_ready === 1'b1;
      pin_req_ready_in[cycle]  = req_ready === 1'b1;
      pin_busy_in[cycle]       = fill_slot_busy;
      if (req_valid && pin_req_ready)
        pin_quad_edges.push_back(cycle);
      if (fill_valid && pin_fill_ready) begin
        pin_beat_edges.push_back(cycle);
        pin_beat_addresses.push_back(fill_address);
      end
      if (ret_valid === 1'b1) begin
        pin_return_cycles.push_back(cycle);
        pin_return_data.push_back(ret_data);
      end
    end
    pin_rst_n      = rst_n === 1'b1;
    pin_req_ready  = req_ready === 1'b1;
    pin_fill_ready = fill_ready === 1'b1;
  endtask

  // Quads and beats accepted at the latest edge, and the quad returned in this cycle. The
  // inputs still hold their values of that edge.
  task automatic scoreboard_cycle(input longint cycle, input bit quad_taken, input bit beat_taken);
    tex_quad    quad;
    bit [511:0] expected;
    string      lanes;
    if (model.in_reset) begin
      expected_edge.delete();
      expected_data.delete();
      expected_border.delete();
    end else if (scoreboard_on) begin
      if (quad_taken) begin
        quad = new(offered_quad, 0);
        quad.map_banks(model.swizzle);
        for (int t = 0; t < 16; t++) begin
          quad.data[t] = gather(image.memory[quad.bank[t]][quad.word[t]], quad.request.component);
          if (!quad.border[t] && !image.written[quad.bank[t]][quad.word[t]])
            finish_fail($sformatf("bench fault: quad accepted at edge %0d reads a word that was never filled", cycle));
        end
        expected_edge.push_back(cycle);
        expected_data.push_back(quad.return_data());
        expected_border.push_back(quad.border);
      end
      if (ret_valid === 1'b1) begin
        if (expected_edge.size() == 0) begin
          mismatch($sformatf("cycle %0d: ret_valid with no quad outstanding", cycle));
        end else begin
          expected = expected_data.pop_front();
          if (ret_border !== expected_border[0])
            mismatch($sformatf("cycle %0d: ret_border %h of the quad accepted at edge %0d, expected %h", cycle,
                               ret_border, expected_edge[0], expected_border[0]));
          if (ret_data !== expected) begin
            lanes = "";
            for (int t = 0; t < 16; t++)
              if (ret_data[32 * t +: 32] !== expected[32 * t +: 32])
                lanes = {lanes, $sformatf(" tap %0d %h/%h", t, ret_data[32 * t +: 32], expected[32 * t +: 32])};
            mismatch($sformatf("cycle %0d: quad accepted at edge %0d returns%s (dut/beats accepted before it)", cycle,
                               expected_edge[0], lanes));
          end
          void'(expected_edge.pop_front());
          void'(expected_border.pop_front());
          scoreboard_checked++;
        end
      end
    end
    if (beat_taken) begin
      image.write_beat(fill_address, fill_data, model.swizzle);
      beat_quiet = 0;
    end else begin
      beat_quiet++;
    end
  endtask

  task automatic core_cycle();
    longint   cycle;
    bit [3:0] open_slots;
    bit [1:0] slot;
    bit       held_slot;
    fill_beat beat;
    tex_quad  arbitrating;
    bit       was_deferred;
    bit       quad_taken;
    bit       beat_taken;
    bit [3:0] busy;
    bit       ready;
    realtime  next_edge;
    bit [5:0][31:0] registers;

    cycle = model.edge_count;
    next_edge = $realtime + clk_low_time;
    record_pins(cycle);

    // Without the cycle model, transfers and the refill rule follow the pins
    quad_taken = pin_quad_taken;
    beat_taken = pin_beat_taken;
    busy       = fill_slot_busy;
    ready      = fill_ready === 1'b1;
    if (MODEL_EXACT) begin
      quad_taken = model.accepted_quad != null;
      beat_taken = model.fill_accepted;
      busy       = model.fill_slot_busy;
      ready      = model.fill_ready;
    end

    if (cycle >= 3 && MODEL_EXACT)
      compare_outputs();
    if (model.ret_valid) begin
      note_return(cycle);
      returned_data[model.returned_quad.index] = ret_data;
    end
    if (trace_on)
      fill_ready_trace[cycle] = fill_ready;

    // Transfers accepted at the last edge
    scoreboard_cycle(cycle, quad_taken, beat_taken);
    if (beat_taken) begin
      if (offered_beat.last) begin
        refill_active[offered_beat.address[9:8]] = 1'b0;
        last_beat_edge[offered_beat.address[9:8]] = cycle;
      end
      if (release_edge >= 0 && first_fill_after < 0)
        first_fill_after = cycle;
      offered_beat = null;
    end
    if (model.accepted_quad != null) begin
      quad_by_index[model.accepted_quad.index] = model.accepted_quad;
      if (release_edge >= 0 && first_quad_after < 0)
        first_quad_after = cycle;
      if (stream_first >= 0 && model.accepted_quad.index >= stream_first &&
          model.accepted_quad.index < stream_first + stream_count) begin
        if (stream_seen == 0)
          stream_first_edge = cycle;
        stream_last_edge = cycle;
        stream_seen++;
      end
    end
    if (quad_taken)
      offered_quad = null;

    rst_n = !core_reset_request;

    if (lanes_active) begin
      lanes_stimulus(cycle, beat_taken, busy);
    end else begin
      // Fill channel, holding the refill rule
      beat = null;
      if (offered_beat == null)
        if (fill_queue.size() > 0)
          beat = fill_queue[0];
      if (beat != null) begin
        slot = beat.address[9:8];
        held_slot = 1'b0;
        if (offered_quad != null)
          held_slot = offered_quad.slot == slot;
        if (beat.earliest <= cycle + 1 && (!beat.first || (!busy[slot] && !held_slot))) begin
          void'(fill_queue.pop_front());
          offered_beat = beat;
          if (beat.first) begin
            refill_active[slot]    = 1'b1;
            busy_at_start[slot]    = fill_slot_busy;
            first_beat_cycle[slot] = cycle;
          end
        end
      end
      // Readers join the last beat of a refill at its edge only while read_at_last_beat is set
      open_slots = refill_active;
      if (offered_beat != null)
        if (offered_beat.last && ready && read_at_last_beat)
          open_slots[offered_beat.address[9:8]] = 1'b0;

      // Quad channel
      if (offered_quad == null)
        if (quad_queue.size() > 0)
          if (quad_earliest[0] <= cycle + 1 && !open_slots[quad_queue[0].slot]) begin
            offered_quad = quad_queue.pop_front();
            void'(quad_earliest.pop_front());
            if (pins_on)
              pin_offer_edges.push_back(cycle + 1);
          end
    end

    drive_request();
    arbitrating = model.stage2;
    was_deferred = 1'b1;
    if (arbitrating != null)
      was_deferred = arbitrating.deferred;
    if (MODEL_EXACT)
      model.step(rst_n, req_valid, offered_quad, fill_valid, fill_address, fill_data);
    else
      model.step(rst_n, 1'b0, null, 1'b0, '0, '0);
    if (model.inconsistent)
      finish_fail($sformatf("model fault: second fill beat accepted at edge %0d while one waits", cycle + 1));
    if (!was_deferred)
      if (arbitrating.deferred)
        note_deferral(arbitrating, cycle);

    // Register history and reset transitions
    registers = register_image();
    if (registers != history_last) begin
      history.push_back('{stamp: next_edge, value: registers});
      history_last = registers;
    end
    if (model.in_reset != core_reset_seen) begin
      core_reset_seen = model.in_reset;
      core_reset_change = next_edge;
      if (model.in_reset) begin
        core_reset_start_time = next_edge;
        reset_ongoing = 1'b1;
        reset_ack_time = next_edge + clk_period;
        if (model.fill_accepted) begin
          fill_before_reset = model.fill_address;
          fill_before_valid = 1'b1;
        end
      end else begin
        core_reset_end_time = next_edge;
        reset_ongoing = 1'b0;
        reset_released = 1'b1;
        released_ack_time = reset_ack_time;
        released_time = next_edge + clk_period;
      end
    end
  endtask

  always @(negedge clk)
    core_cycle();

  // ----------------------------------------------------------------
  // Ring master and checker
  // ----------------------------------------------------------------

  ring_message ring_queue [$];
  ring_message ring_after_reset [$];
  ring_message ring_flight        = null;
  longint      ring_edge          = 0;
  bit          ring_sync_first    = 1'b0;
  bit          ring_sync_second   = 1'b0;
  bit          ring_in_reset      = 1'b1;
  bit          ring_reset_request = 1'b1;
  int          ring_reset_left    = 0;
  bit          ring_background    = 1'b1;
  int          pending_knowledge  = PENDING_LOW;
  longint      ring_reset_end     = -1000;
  realtime     ring_reset_end_time = 0.0;
  int          ring_served_count  = 0;
  realtime     copy_age_max       = 0.0;

  // Latest accepted write to CONTROL or COUNTER_CLEAR
  bit          write_open         = 1'b0;
  longint      write_edge         = -1000;
  longint      control_write_edge = -1000;
  realtime     control_write_time = 0.0;
  bit [1:0]    control_written    = '0;

  // First non-zero copy read after the latest ring reset, and the register value at that reset
  longint      copy_first_edge    = -1;
  bit          copy_expect_value  = 1'b0;
  int          ring_reset_count   = 0;
  int          copy_first_max     = 0;

  // Measured write handshake
  int          pending_high_max   = 0;
  int          status_reads_high  = 0;
  int          status_reads_open  = 0;
  int          refused_writes     = 0;

  // Value of one register copy field at or before a time
  function automatic bit copy_value_allowed(input int which, input bit [31:0] value,
                                            input realtime read_time, output realtime age);
    realtime window_start;
    realtime superseded;
    window_start = read_time - copy_age_time;

    // From the third to the seventh edge after a ring reset, only values captured after it
    if (ring_edge > ring_reset_end + RING_RESET_EARLY_ZERO && ring_edge <= ring_reset_end + RING_RESET_ZERO_CYCLES &&
        ring_reset_end_time > window_start)
      window_start = ring_reset_end_time;

    age = 0.0;
    superseded = -1.0;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].stamp > read_time) begin
        superseded = history[i].stamp;
        continue;
      end
      if (history[i].value[which] == value) begin
        age = (superseded < 0.0) ? 0.0 : read_time - superseded;
        return 1'b1;
      end
      if (history[i].stamp < window_start)
        break;
      superseded = history[i].stamp;
    end
    // The ring-side copy reads zero until the first snapshot after a ring reset
    if (value == 0 && ring_edge <= ring_reset_end + RING_RESET_ZERO_CYCLES)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_reset_at(input realtime stamp);
    if (core_reset_change > stamp)
      return !model.in_reset;
    return model.in_reset;
  endfunction

  // Ring edges at or before a time, or strictly before it. Edge k is at RING_PHASE_PS plus
  // k-1 ring periods, and its response is checked with ring_edge equal to k.
  function automatic longint ring_edges_until(input realtime stamp, input bit inclusive);
    longint offset_ps;
    longint count;
    offset_ps = longint'(stamp / 1ps) - RING_PHASE_PS;
    if (offset_ps < 0)
      return 0;
    count = offset_ps / (2 * RING_HALF_PS) + 1;
    if (!inclusive && offset_ps % (2 * RING_HALF_PS) == 0)
      count--;
    return count;
  endfunction

  // STATUS.write_pending from core resets alone, for the current ring edge. The acknowledge
  // is high from core edge m+2, and reads show it from the third ring edge after that edge.
  // From edge n+2 on it may fall, so reads show it up to the second ring edge from n+2 and
  // show nothing pending from the sixth ring edge after n+2.
  function automatic int reset_pending(input realtime read_time);
    if (reset_ongoing && read_time > core_reset_start_time) begin
      if (ring_edge < ring_edges_until(reset_ack_time, 1'b1) + 3)
        return PENDING_UNKNOWN;
      return PENDING_HIGH;
    end
    if (!reset_released)
      return PENDING_LOW;
    if (ring_edge < ring_edges_until(released_ack_time, 1'b1) + 3)
      return PENDING_UNKNOWN;
    if (ring_edge <= ring_edges_until(released_time, 1'b0) + 2)
      return PENDING_HIGH;
    if (ring_edge < ring_edges_until(released_time, 1'b1) + PENDING_AFTER_CORE_RESET)
      return PENDING_UNKNOWN;
    return PENDING_LOW;
  endfunction

  // STATUS.pending as the response of the current ring edge must show it. A posted write
  // pends for five ring edges, and a core reset holds the handshake as reset_pending gives.
  function automatic int pending_expected(input realtime read_time);
    if (write_open && ring_edge <= write_edge + PENDING_RING_CYCLES)
      return PENDING_HIGH;
    write_open = 1'b0;
    return reset_pending(read_time);
  endfunction

  task automatic ring_expect(input string what, input bit [31:0] got, input bit [31:0] expected);
    if (got !== expected)
      mismatch($sformatf("ring edge %0d: %s %h, expected %h", ring_edge, what, got, expected));
  endtask

  task automatic check_copy(input bit [7:0] offset, input bit [31:0] value, input realtime read_time);
    realtime age;
    longint  since_reset;
    since_reset = ring_edge - ring_reset_end;

    // Without the cycle model the bench does not follow the counters, and the tests that run
    // there read them themselves
    if (!MODEL_EXACT && offset != 8'h01)
      return;

    // No snapshot can reach the copy by the second edge after a ring reset
    if (since_reset <= RING_RESET_EARLY_ZERO)
      ring_expect($sformatf("register %h at ring edge %0d after a ring reset", offset, since_reset), value, 32'h0);
    if (value != 0 && copy_first_edge < 0)
      copy_first_edge = ring_edge;

    if (!copy_value_allowed(offset == 8'h01 ? 0 : int'(offset) - 3, value, read_time, age))
      mismatch($sformatf("ring edge %0d: register %h reads %h, no value allowed at this edge (age limit %0d ring cycles, ring reset end %0d, last write %0d)",
                         ring_edge, offset, value, COPY_AGE_RING_CYCLES, ring_reset_end, write_edge));
    else if (age > copy_age_max)
      copy_age_max = age;

    // A CONTROL write shows in every read from the effect distance on
    if (offset == 8'h01 && ring_edge >= control_write_edge + WRITE_EFFECT_RING_CYCLES &&
        core_reset_change < control_write_time && !model.in_reset &&
        ring_edge > ring_reset_end + RING_RESET_ZERO_CYCLES && value != {30'b0, control_written})
      mismatch($sformatf("ring edge %0d: CONTROL reads %h, %0d ring cycles after %h was written",
                         ring_edge, value, ring_edge - control_write_edge, control_written));
  endtask

  task automatic check_ring(input ring_message message, input bit in_reset_before, input realtime read_time);
    bit        served;
    bit [7:0]  offset;
    bit [31:0] status;
    bit        post;
    offset = message.address[7:0];
    served = message.valid && !message.done && message.address[15:8] == ring_node_id && !in_reset_before;
    message.served   = served;
    message.out_done = ring_out_done;
    message.out_data = ring_out_data;
    post = 1'b0;
    pending_knowledge = pending_expected(read_time);

    ring_expect("out_valid", 32'(ring_out_valid), 32'(message.valid));
    ring_expect("out_write", 32'(ring_out_write), 32'(message.write));
    ring_expect("out_address", 32'(ring_out_address), 32'(message.address));

    if (!served) begin
      ring_expect($sformatf("unserved out_done (address %h)", message.address), 32'(ring_out_done), 32'(message.done));
      ring_expect($sformatf("unserved out_data (address %h)", message.address), ring_out_data, message.data);
    end else if (!message.write) begin
      ring_served_count++;
      ring_expect($sformatf("read done (offset %h)", offset), 32'(ring_out_done), 32'h1);
      case (offset)
        8'h00: ring_expect("ID", ring_out_data, {16'h0001, 8'h00, ring_node_id});
        8'h01, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08: check_copy(offset, ring_out_data, read_time);
        8'h03: begin
          status = ring_out_data;
          ring_expect("STATUS reserved bits", {status[31:2], 2'b00}, 32'h0);
          if (read_time - core_reset_change >= STATUS_SETTLE_CYCLES * ring_period)
            ring_expect("STATUS core_in_reset", 32'(status[0]), 32'(core_reset_at(read_time)));
          if (pending_knowledge == PENDING_LOW && status[1])
            mismatch($sformatf("ring edge %0d: STATUS shows a write pending %0d ring cycles after the write at %0d",
                               ring_edge, ring_edge - write_edge, write_edge));
          if (pending_knowledge == PENDING_HIGH && !status[1])
            mismatch($sformatf("ring edge %0d: STATUS shows no write pending %0d ring cycles after the write at %0d",
                               ring_edge, ring_edge - write_edge, write_edge));
          if (status[1]) begin
            status_reads_high++;
            if (ring_edge - write_edge > pending_high_max)
              pending_high_max = int'(ring_edge - write_edge);
          end
          if (pending_knowledge == PENDING_UNKNOWN)
            status_reads_open++;
          if (!status[1] && pending_knowledge == PENDING_UNKNOWN)
            write_open = 1'b0;
        end
        default: ring_expect($sformatf("read of offset %h", offset), ring_out_data, 32'h0);
      endcase
    end else begin
      ring_served_count++;
      ring_expect($sformatf("write data (offset %h)", offset), ring_out_data, message.data);
      if (offset == 8'h01 || offset == 8'h02) begin
        if (pending_knowledge == PENDING_LOW) begin
          ring_expect($sformatf("write done %0d ring cycles after the write at %0d", ring_edge - write_edge, write_edge),
                      32'(ring_out_done), 32'h1);
          post = 1'b1;
        end else if (pending_knowledge == PENDING_HIGH) begin
          ring_expect($sformatf("write done %0d ring cycles after the write at %0d", ring_edge - write_edge, write_edge),
                      32'(ring_out_done), 32'h0);
          refused_writes++;
        end else begin
          post = ring_out_done;
        end
      end else begin
        ring_expect($sformatf("write done (offset %h)", offset), 32'(ring_out_done), 32'h1);
      end
    end

    if (post) begin
      if (offset == 8'h01) begin
        control_write_edge = ring_edge;
        control_write_time = read_time;
        control_written    = message.data[1:0];
      end
      write_open      = 1'b1;
      write_edge      = ring_edge;
    end
  endtask

  // A write marked done reaches the model at the edge the core applies it: the two
  // synchroniser flops sample the request at the first clk edge after the ring edge and the
  // next one, and the register loads at the edge after that.
  longint  clk_posedges     = 0;
  realtime last_clk_posedge = 0.0;

  always @(posedge clk) begin
    clk_posedges++;
    last_clk_posedge = $realtime;
  end

  task automatic post_to_model();
    ring_message message;
    longint      first_edge;
    bit [7:0]    offset;
    message = ring_flight;
    if (message == null)
      return;
    offset = message.address[7:0];
    if (!(message.valid && message.write && !message.done && message.address[15:8] == ring_node_id &&
          ring_sync_second && (offset == 8'h01 || offset == 8'h02) && ring_out_done))
      return;
    first_edge = clk_posedges + 1;
    if (last_clk_posedge > $realtime - 1ps)
      first_edge = clk_posedges;
    if (offset == 8'h01) begin
      if (!model.idle() && message.data[0] != model.swizzle)
        finish_fail("bench fault: swizzle written with quads or fills in flight");
      model.write_control(message.data[1:0], first_edge + 2);
    end else begin
      model.clear_counters(first_edge + 2);
    end
  endtask

  always @(posedge ring_clk) begin
    #1ps;
    post_to_model();
  end

  function automatic ring_message ring_filler();
    ring_message message;
    int          choice;
    int          offsets [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    message = new();
    choice = int'(ring_random() % 100);
    message.address = 16'(ring_random());
    message.data    = ring_random();
    if (!ring_background || choice < 25) begin
      message.valid = 1'b0;
      message.write = 1'(ring_random());
      message.done  = 1'(ring_random());
    end else if (choice < 40) begin
      message.valid = 1'b1;
      message.write = 1'(ring_random());
      message.done  = 1'(ring_random());
      if (ring_random() % 2 == 0)
        message.address[15:8] = ring_node_id ^ (8'h01 << (ring_random() % 8));
      else if (message.address[15:8] == ring_node_id)
        message.address[15:8] = ~ring_node_id;
    end else if (choice < 50) begin
      message.valid = 1'b1;
      message.write = 1'(ring_random());
      message.done  = 1'b1;
      message.address[15:8] = ring_node_id;
    end else if (choice < 92) begin
      message.valid = 1'b1;
      message.write = 1'b0;
      message.address[15:8] = ring_node_id;
      if (ring_random() % 4 != 0)
        message.address[7:0] = 8'(offsets[ring_random() % 10]);
    end else begin
      message.valid = 1'b1;
      message.write = 1'b1;
      message.address[15:8] = ring_node_id;
      if (message.address[7:0] == 8'h01 || message.address[7:0] == 8'h02)
        message.address[7:0] = 8'(3 + ring_random() % 6);
    end
    return message;
  endfunction

  task automatic ring_cycle();
    bit          in_reset_before;
    realtime     read_time;
    ring_message message;

    ring_edge++;
    read_time = $realtime - RING_HALF_PS * 1ps;
    in_reset_before = !ring_sync_second;

    if (ring_flight != null) begin
      if (ring_edge >= 3)
        check_ring(ring_flight, in_reset_before, read_time);
      ring_flight.sampled_edge = ring_edge;
      ring_flight.completed = 1'b1;
      if (ring_flight.reset_width > 0)
        ring_reset_left = ring_flight.reset_width;
    end

    // A ring reset withdraws any write request
    ring_sync_second = ring_sync_first;
    ring_sync_first  = ring_rst_n;
    if (ring_in_reset && ring_sync_second) begin
      ring_reset_end    = ring_edge;
      ring_reset_end_time = read_time;
      write_open        = 1'b0;
      copy_first_edge   = -1;
      copy_expect_value = history_last[0] != 0 || history_last[1] != 0;
      ring_reset_count++;
      while (ring_after_reset.size() > 0)
        ring_queue.push_front(ring_after_reset.pop_back());
    end
    ring_in_reset = !ring_sync_second;

    // Snapshot arrival after the latest ring reset
    if (ring_reset_count > 1 && ring_edge == ring_reset_end + RING_RESET_ZERO_CYCLES + 4 && copy_expect_value) begin
      if (copy_first_edge < 0)
        $display("INFO ring reset at edge %0d: no non-zero copy read yet", ring_reset_end);
      else begin
        $display("INFO ring reset at edge %0d: first non-zero copy read at +%0d", ring_reset_end,
                 copy_first_edge - ring_reset_end);
        if (copy_first_edge - ring_reset_end > copy_first_max)
          copy_first_max = int'(copy_first_edge - ring_reset_end);
      end
    end

    ring_rst_n = !ring_reset_request && ring_reset_left == 0;
    if (ring_reset_left > 0)
      ring_reset_left--;
    if (ring_queue.size() > 0)
      message = ring_queue.pop_front();
    else
      message = ring_filler();
    message.driven_time = $realtime;
    ring_flight     = message;
    ring_in_valid   = message.valid;
    ring_in_write   = message.write;
    ring_in_done    = message.done;
    ring_in_address = message.address;
    ring_in_data    = message.data;
  endtask

  // Reset pulse widths of the stimulus
  int core_reset_low      = 0;
  int ring_reset_low      = 0;
  int core_reset_pulses   = 0;
  int ring_reset_pulses   = 0;
  int core_reset_shortest = 1000;
  int ring_reset_shortest = 1000;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_low++;
    else if (core_reset_low > 0) begin
      if (core_reset_low < CORE_RESET_MIN_CYCLES)
        finish_fail($sformatf("bench fault: core reset held for %0d clk cycles", core_reset_low));
      core_reset_pulses++;
      if (core_reset_low < core_reset_shortest)
        core_reset_shortest = core_reset_low;
      core_reset_low = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_low++;
    else if (ring_reset_low > 0) begin
      if (ring_reset_low < RING_RESET_MIN_CYCLES)
        finish_fail($sformatf("bench fault: ring reset held for %0d ring_clk cycles", ring_reset_low));
      ring_reset_pulses++;
      if (ring_reset_low < ring_reset_shortest)
        ring_reset_shortest = ring_reset_low;
      ring_reset_low = 0;
    end
  end

  always @(negedge ring_clk)
    ring_cycle();

  // ----------------------------------------------------------------
  // Ring access tasks
  // ----------------------------------------------------------------

  task automatic ring_post(input bit write, input bit [7:0] offset, input bit [31:0] data,
                           output ring_message message);
    message = new();
    message.valid   = 1'b1;
    message.write   = write;
    message.address = {ring_node_id, offset};
    message.data    = data;
    ring_queue.push_back(message);
  endtask

  task automatic ring_wait(input ring_message message);
    int waited;
    waited = 0;
    while (!message.completed) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 1000)
        finish_fail("watchdog: ring message never returned");
    end
  endtask

  task automatic ring_read(input bit [7:0] offset, output bit [31:0] value);
    ring_message message;
    ring_post(1'b0, offset, 32'h0, message);
    ring_wait(message);
    value = message.out_data;
  endtask

  task automatic ring_wait_idle_handshake();
    bit [31:0] status;
    for (int attempt = 0; attempt < 4 * WRITE_EFFECT_RING_CYCLES; attempt++) begin
      ring_read(8'h03, status);
      if (!status[1] && pending_knowledge == PENDING_LOW)
        return;
    end
    finish_fail("ring write still pending after the bound");
  endtask

  task automatic ring_write(input bit [7:0] offset, input bit [31:0] data);
    ring_message message;
    ring_wait_idle_handshake();
    ring_post(1'b1, offset, data, message);
    ring_wait(message);
    if (!message.out_done)
      mismatch($sformatf("ring write to %h was not done with no write pending", offset));
    ring_wait_idle_handshake();
  endtask

  task automatic ring_wait_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring reset of a given width; queued messages go out from the first edge after it ends
  task automatic ring_reset_pulse(input int width);
    ring_reset_left = width;
    do
      @(posedge ring_clk);
    while (ring_reset_left > 0 || !ring_in_reset);
    while (ring_in_reset)
      @(posedge ring_clk);
  endtask

  function automatic ring_message ring_message_after_reset(input bit write, input bit [7:0] offset,
                                                           input bit [31:0] data);
    ring_message message;
    message = new();
    message.valid   = 1'b1;
    message.write   = write;
    message.address = {ring_node_id, offset};
    message.data    = data;
    ring_after_reset.push_back(message);
    return message;
  endfunction

  // ----------------------------------------------------------------
  // Core stimulus tasks
  // ----------------------------------------------------------------

  task automatic push_quad(input tex_request request, input longint earliest = 0);
    quad_queue.push_back(request);
    quad_earliest.push_back(earliest);
  endtask

  task automatic push_beat(input bit [9:0] address, input bit [255:0] data, input bit first,
                           input bit last, input longint earliest = 0);
    fill_beat beat;
    beat = new(address, data, first, last, earliest);
    fill_queue.push_back(beat);
  endtask

  // Whole rows of one slot, eight beats each
  task automatic push_refill(input int slot, input int first_row, input int rows, input longint earliest = 0);
    int count;
    count = 0;
    for (int r = 0; r < rows; r++)
      for (int column = 0; column < 8; column++) begin
        push_beat({slot[1:0], 5'((first_row + r) % 32), column[2:0]}, random_beat_data(),
                  count == 0, count == rows * 8 - 1, earliest);
        count++;
      end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stimulus_done();
    bit nothing_offered;
    nothing_offered = 1'b1;
    if (offered_quad != null)
      nothing_offered = 1'b0;
    if (offered_beat != null)
      nothing_offered = 1'b0;
    return quad_queue.size() == 0 && fill_queue.size() == 0 && nothing_offered;
  endfunction

  // Without the cycle model the core is idle once every accepted quad has returned and the
  // latest beat had time to land
  function automatic bit core_idle();
    if (MODEL_EXACT)
      return model.idle() && !model.ret_valid;
    return expected_edge.size() == 0 && beat_quiet >= 4 && ret_valid !== 1'b1;
  endfunction

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!(stimulus_done() && core_idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        finish_fail($sformatf("watchdog: core not idle after %0d cycles (queue %0d, fills %0d)",
                              limit, quad_queue.size(), fill_queue.size()));
    end
  endtask

  task automatic wait_stream(input int limit = 20000);
    int waited;
    waited = 0;
    while (!stimulus_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        finish_fail("watchdog: stimulus not taken");
    end
  endtask

  task automatic set_control(input bit [1:0] value);
    wait_idle();
    ring_write(8'h01, {30'h3fff_fffc ^ 30'(core_random()), value});
    wait_edges(4);
  endtask

  task automatic clear_counters();
    wait_idle();
    ring_write(8'h02, core_random());
    wait_edges(4);
  endtask

  task automatic preload();
    for (int s = 0; s < 4; s++)
      push_refill(s, 0, 32);
    wait_idle();
  endtask

  // ----------------------------------------------------------------
  // Quad generators
  // ----------------------------------------------------------------

  function automatic int clip(input int value);
    if (value < -16384)
      return -16384;
    if (value > 16382)
      return 16382;
    return value;
  endfunction

  function automatic int edge_coordinate(input int size);
    case (pick(0, 5))
      0: return clip(pick(-4, 3));
      1: return clip(size + pick(-4, 3));
      2: return clip(2 * size + pick(-4, 3));
      3: return clip(-size + pick(-4, 3));
      4: return clip(pick(0, size - 1));
      default: return pick(-16384, 16382);
    endcase
  endfunction

  function automatic bit [15:0] eligible_taps(input tex_quad quad);
    return (border_skip != 0) ? ~quad.border : 16'hffff;
  endfunction

  function automatic bit request_conflicts(input tex_request request);
    tex_quad quad;
    quad = new(request, 0);
    quad.map_banks(model.swizzle);
    return quad.conflicts(eligible_taps(quad));
  endfunction

  function automatic tex_request simple_quad(input int slot, input int component);
    tex_request request;
    request = new();
    request.slot          = 2'(slot);
    request.component     = 2'(component);
    request.width_log2    = 5;
    request.height_log2   = 5;
    request.offset_enable = 1'b1;
    return request;
  endfunction

  // Bilinear or near-bilinear quad with every bank on one texel
  function automatic tex_request clean_quad(input int slot, input int component);
    tex_request request;
    int         u0;
    int         v0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      request = new();
      request.slot        = 2'(slot);
      request.component   = 2'(component);
      request.width_log2  = 4'(chance(70) ? pick(5, 14) : pick(0, 4));
      request.height_log2 = 4'(chance(70) ? pick(5, 14) : pick(0, 4));
      u0 = chance(50) ? edge_coordinate(1 << request.width_log2) : pick(-16384, 16382);
      v0 = chance(50) ? edge_coordinate(1 << request.height_log2) : pick(-16384, 16382);
      for (int p = 0; p < 4; p++)
        request.set_pixel(p, clip(u0 + p % 2), clip(v0 + p / 2));
      request.offset_enable = chance(25);
      for (int k = 0; k < 4; k++)
        request.set_offset(k, pick(-1, 1), pick(-1, 1));
      if (chance(50))
        request.set_all_modes(2'(pick(0, 3)));
      else
        request.address_mode = core_random();
      if (!request_conflicts(request))
        return request;
    end
    request = simple_quad(slot, component);
    request.offset_enable = 1'b0;
    return request;
  endfunction

  function automatic tex_request random_quad(input int slot, input int component);
    tex_request request;
    int         u0;
    int         v0;
    request = new();
    request.slot          = 2'(slot);
    request.component     = 2'(component);
    request.width_log2    = 4'(pick(0, 14));
    request.height_log2   = 4'(pick(0, 14));
    request.offset_enable = chance(50);
    request.offset_u      = 16'(core_random());
    request.offset_v      = 16'(core_random());
    u0 = edge_coordinate(1 << request.width_log2);
    v0 = edge_coordinate(1 << request.height_log2);
    for (int p = 0; p < 4; p++) begin
      if (chance(50))
        request.set_pixel(p, clip(u0 + p % 2), clip(v0 + p / 2));
      else
        request.set_pixel(p, edge_coordinate(1 << request.width_log2),
                          edge_coordinate(1 << request.height_log2));
    end
    if (chance(40))
      request.set_all_modes(2'(pick(0, 3)));
    else
      request.address_mode = core_random();
    return request;
  endfunction

  // Sixteen words of one bank with swizzle off
  function automatic tex_request one_bank_quad(input int slot, input int component, input int bank);
    tex_request request;
    request = simple_quad(slot, component);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, 8 * p + bank % 4, bank / 4);
    request.set_offset(0, 0, 0);
    request.set_offset(1, 4, 0);
    request.set_offset(2, 0, 4);
    request.set_offset(3, 4, 4);
    return request;
  endfunction

  function automatic tex_request same_texel_quad(input int slot, input int component, input int x,
                                                 input int y);
    tex_request request;
    request = simple_quad(slot, component);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, x, y);
    return request;
  endfunction

  function automatic tex_request border_quad(input int slot, input int component);
    tex_request request;
    int         size_u;
    int         size_v;
    request = new();
    request.slot        = 2'(slot);
    request.component   = 2'(component);
    request.width_log2  = 4'(pick(0, 6));
    request.height_log2 = 4'(pick(0, 6));
    size_u = 1 << request.width_log2;
    size_v = 1 << request.height_log2;
    request.set_all_modes(2'd3);
    for (int p = 0; p < 4; p++) begin
      if (chance(50))
        request.set_pixel(p, chance(50) ? size_u + pick(0, 5) : -2 - pick(0, 5), pick(-2, size_v + 1));
      else
        request.set_pixel(p, pick(-2, size_u + 1), chance(50) ? size_v + pick(0, 5) : -2 - pick(0, 5));
    end
    return request;
  endfunction

  // Aligned 4 x 4 block, one tap on each of the sixteen banks
  // Pixels two texels apart from (x, y), wrapped into the 32 x 32 window
  function automatic void set_spread_pixels(tex_request request, input int x, input int y);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, (x + 2 * (p % 2)) % 32, (y + 2 * (p / 2)) % 32);
  endfunction

  function automatic tex_request block_quad(input int slot, input int component);
    tex_request request;
    int         x;
    int         y;
    request = simple_quad(slot, component);
    request.offset_enable = 1'b0;
    x = 4 * pick(0, 7);
    y = 4 * pick(0, 7);
    set_spread_pixels(request, x, y);
    return request;
  endfunction

  // Bilinear quad of a 32 x 32 texture whose four pixels lie two texels apart, so that its
  // sixteen taps cover the 4 x 4 block from (x, y), one tap on each bank with swizzle off
  function automatic tex_request spread_quad(input int slot, input int x, input int y);
    tex_request request;
    request = simple_quad(slot, pick(0, 3));
    request.offset_enable = 1'b0;
    set_spread_pixels(request, x, y);
    return request;
  endfunction

  // Four texels of one fill beat, one pixel each
  function automatic tex_request beat_reader(input bit [9:0] address, input int component);
    tex_request request;
    request = simple_quad(int'(address[9:8]), component);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, 4 * int'(address[2:0]) + p, int'(address[7:3]));
    return request;
  endfunction

  function automatic tex_request mixed_quad(input bit [3:0] slot_mask);
    int slot;
    int component;
    int choice;
    do
      slot = pick(0, 3);
    while (!slot_mask[slot]);
    component = pick(0, 3);
    choice = pick(0, 99);
    if (choice < 55)
      return clean_quad(slot, component);
    if (choice < 75)
      return random_quad(slot, component);
    if (choice < 83)
      return one_bank_quad(slot, component, pick(0, 15));
    if (choice < 90)
      return same_texel_quad(slot, component, pick(0, 31), pick(0, 31));
    if (choice < 95)
      return border_quad(slot, component);
    return beat_reader({slot[1:0], 8'(core_random())}, component);
  endfunction

  // ----------------------------------------------------------------
  // Run checks
  // ----------------------------------------------------------------

  task automatic check_registers_settled();
    bit [31:0] value;
    wait_idle();
    ring_wait_cycles(WRITE_EFFECT_RING_CYCLES + 1);
    ring_read(8'h01, value);
    if (value !== {30'b0, model.counter_enable, model.swizzle})
      mismatch($sformatf("CONTROL reads %h after the bound, expected %h", value,
                         {30'b0, model.counter_enable, model.swizzle}));
    if (!MODEL_EXACT)
      return;
    for (int c = 0; c < 5; c++) begin
      ring_read(8'(4 + c), value);
      if (value !== model.counter[c])
        mismatch($sformatf("counter %h reads %0d after the bound, expected %0d", 4 + c, value, model.counter[c]));
    end
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition)
      finish_fail($sformatf("bench fault: scenario not reached: %s", what));
  endtask

  task automatic verify(input bit condition, input string what);
    if (!condition)
      mismatch(what);
  endtask

  // Power-up reset widths differ from run to run
  task automatic start_run();
    int core_width;
    int ring_width;
    int spread;
    spread = seed;
    foreach (test_name[i])
      spread += int'(test_name[i]) * (i + 1);
    core_width = CORE_RESET_MIN_CYCLES + spread % 9;
    ring_width = RING_RESET_MIN_CYCLES + spread % 4;
    fork
      begin
        wait_edges(core_width);
        core_reset_request = 1'b0;
      end
      begin
        ring_wait_cycles(ring_width);
        ring_reset_request = 1'b0;
      end
    join
    while (ring_in_reset)
      @(posedge ring_clk);
    while (!model.req_ready)
      @(posedge clk);
    ring_wait_cycles(2);
  endtask

  task automatic core_reset_pulse(input int edges);
    core_reset_request = 1'b1;
    wait (rst_n == 1'b0);
    wait_edges(edges);
    core_reset_request = 1'b0;
    release_edge = -1;
    while (model.in_reset)
      @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Pin-level directed tests
  // ----------------------------------------------------------------

  task automatic start_pins();
    pin_offer_edges.delete();
    pin_quad_edges.delete();
    pin_beat_edges.delete();
    pin_beat_addresses.delete();
    pin_return_cycles.delete();
    pin_return_data.delete();
    pin_req_valid_at.delete();
    pin_fill_valid_at.delete();
    pin_fill_ready_in.delete();
    pin_busy_in.delete();
    pins_on = 1'b1;
  endtask

  // Quads return in acceptance order, so quad j of a record that starts idle is return j.
  // Its last arbitration cycle is 6 cycles before its ret_valid.
  function automatic longint pin_last_cycle(input int quad);
    return pin_return_cycles[quad] - 6;
  endfunction

  function automatic longint pin_first_cycle(input int quad);
    longint first;
    first = pin_quad_edges[quad] + 1;
    if (quad > 0)
      if (pin_last_cycle(quad - 1) + 1 > first)
        first = pin_last_cycle(quad - 1) + 1;
    return first;
  endfunction

  function automatic int pin_replays(input int quad);
    return int'(pin_last_cycle(quad) - pin_first_cycle(quad));
  endfunction

  function automatic bit pin_fill_ready_low(input longint first, input longint last);
    for (longint n = first; n <= last; n++)
      if (!pin_fill_ready_in.exists(n) || pin_fill_ready_in[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every tap of a beat_reader quad against the texels of one beat
  task automatic check_beat_read(input string test, input int quad, input bit [255:0] data,
                                 input bit [1:0] component, input string source);
    bit [511:0] returned;
    bit [31:0]  expected;
    if (quad >= pin_return_data.size()) begin
      mismatch($sformatf("%s: quad %0d of the test never returned", test, quad));
      return;
    end
    returned = pin_return_data[quad];
    for (int t = 0; t < 16; t++) begin
      expected = gather(data[64 * (t / 4) +: 64], component);
      if (returned[32 * t +: 32] !== expected)
        mismatch($sformatf("%s: quad %0d (accepted at edge %0d, ret_valid in cycle %0d) tap %0d returns %h, %s holds %h",
                           test, quad, pin_quad_edges[quad], pin_return_cycles[quad], t,
                           returned[32 * t +: 32], source, expected));
    end
  endtask

  // Texels of one beat as a quad accepted at the beat's own edge returns them
  task automatic check_same_edge_read(input string test, input int quad, input bit [255:0] old_data,
                                      input bit [255:0] new_data, input bit [1:0] component,
                                      input longint edge_accepted, output string outcome);
    bit [511:0] returned;
    bit         all_old;
    bit         all_new;
    bit         deferral_before;
    returned = pin_return_data[quad];
    all_old = 1'b1;
    all_new = 1'b1;
    for (int t = 0; t < 16; t++) begin
      if (returned[32 * t +: 32] !== gather(old_data[64 * (t / 4) +: 64], component))
        all_old = 1'b0;
      if (returned[32 * t +: 32] !== gather(new_data[64 * (t / 4) +: 64], component))
        all_new = 1'b0;
    end
    // fill_ready high in the cycle before the edge and low after it shows a block set at
    // that edge, which only a deferral in the cycle before can do
    deferral_before = !pin_fill_ready_in[edge_accepted];
    outcome = all_new ? "the new texels" : (all_old ? "the old texels" : "a mix");
    verify(all_old || all_new,
           $sformatf("%s: quad %0d, accepted with the beat at edge %0d, returns %h, neither all old nor all new",
                     test, quad, edge_accepted, returned));
    verify(all_new || !all_old || deferral_before,
           $sformatf("%s: quad %0d, accepted with the beat at edge %0d, returns the old texels, with fill_ready high in cycle %0d",
                     test, quad, edge_accepted, edge_accepted));
  endtask

  // Replays of a record of quads without bank conflicts, each one a deferral in the quad's
  // first cycle. The quads accepted up to the edge after it are counted into the fill
  // block, and fill_ready stays low until the last of them has left.
  task automatic check_fill_block(input string test, output int deferred, output int counted,
                                  output int replays);
    longint block_from;
    int     last_counted;
    int     replay;
    deferred = 0;
    counted  = 0;
    replays  = 0;
    for (int j = 0; j < pin_return_cycles.size(); j++) begin
      replay = pin_replays(j);
      replays += replay;
      verify(replay <= 1,
             $sformatf("%s: quad %0d, accepted at edge %0d, arbitrates in cycles %0d to %0d without a bank conflict",
                       test, j, pin_quad_edges[j], pin_first_cycle(j), pin_last_cycle(j)));
      if (replay == 1) begin
        deferred++;
        block_from = pin_first_cycle(j) + 1;
        last_counted = j;
        for (int k = j + 1; k < pin_return_cycles.size(); k++)
          if (pin_quad_edges[k] <= block_from) begin
            counted++;
            last_counted = k;
            verify(pin_replays(k) == 0,
                   $sformatf("%s: quad %0d, accepted at edge %0d, deferred although quad %0d was deferred in cycle %0d",
                             test, k, pin_quad_edges[k], j, block_from - 1));
          end
        verify(pin_fill_ready_low(block_from, pin_last_cycle(last_counted)),
               $sformatf("%s: fill_ready high in cycles %0d to %0d, the fill block of quad %0d up to quad %0d",
                         test, block_from, pin_last_cycle(last_counted), j, last_counted));
        verify(pin_fill_ready_in[pin_last_cycle(last_counted) + 1],
               $sformatf("%s: fill_ready low in cycle %0d, after quad %0d, the last of the fill block, has left",
                         test, pin_last_cycle(last_counted) + 1, last_counted));
      end
    end
  endtask

  task automatic settled_counter(input int which, output bit [31:0] value);
    wait_idle();
    ring_wait_cycles(WRITE_EFFECT_RING_CYCLES + 1);
    ring_read(8'(4 + which), value);
  endtask

  // Refill of slot 1 (row 31, columns 5 to 7) against Q1, a slot 0 quad on sixteen words
  // of bank 12. The first beat defers Q1, F1 waits in the fill intake and F2 at the port,
  // and Q2 reads F2's texels from the edge after F2's. With quad_behind, F1 also defers a
  // second slot 0 quad P, and F2 claims in Q2's first cycle.
  task automatic test_stale_read_with_waiting_beats(input bit quad_behind);
    string      test;
    longint     start;
    bit [9:0]   address [3];
    bit [255:0] data [3];
    int         first_index;
    int         behind;
    int         reader;
    longint     beat_edge [3];
    longint     long_last;
    longint     behind_last;

    test = quad_behind ? "beats behind two deferred quads" : "beats behind a deferred quad";
    wait_idle();
    require(!model.swizzle, "swizzle off for the bank-row choice");
    start_pins();
    start = model.edge_count + 3;
    first_index = model.quad_count;
    behind = quad_behind ? 1 : -1;
    reader = quad_behind ? 2 : 1;

    push_quad(one_bank_quad(0, 1, 12), start);
    if (quad_behind)
      push_quad(one_bank_quad(0, 2, 13), start + 7);
    for (int i = 0; i < 3; i++) begin
      address[i] = {2'd1, 5'd31, 3'(5 + i)};
      data[i]    = random_beat_data();
      push_beat(address[i], data[i], i == 0, i == 2, start + 4);
    end
    push_quad(beat_reader(address[2], 3), start + 4);
    push_quad(beat_reader(address[1], 0), start + 4);
    push_quad(beat_reader(address[0], 2), start + 4);
    wait_idle();
    pins_on = 1'b0;

    // Scenario
    require(pin_quad_edges.size() == reader + 3 && pin_return_cycles.size() == reader + 3 &&
            pin_beat_edges.size() == 3, "every quad and beat of the test transferred");
    for (int i = 0; i < 3; i++) begin
      beat_edge[i] = pin_beat_edges[i];
      require(pin_beat_addresses[i] == address[i], "beats accepted in order");
    end
    long_last = pin_last_cycle(0);
    require(pin_quad_edges[0] == start && beat_edge[0] == start + 4 && beat_edge[1] == beat_edge[0] + 1,
            "first beat inside Q1's replays and F1 right behind it");
    require(quad_by_index[first_index].deferred && long_last > beat_edge[1] + 1, "Q1 deferred and replaying");
    require(pin_offer_edges[reader] == beat_edge[2] + 1, "Q2 offered in the cycle after F2's edge");
    if (quad_behind) begin
      behind_last = pin_last_cycle(behind);
      require(pin_quad_edges[behind] > beat_edge[1] && quad_by_index[first_index + 1].deferred &&
              quad_by_index[first_index + reader].deferred, "P and Q2 deferred by F1 and F2");
    end

    // F1 waits until Q1 has left, and only then may the port take F2
    verify(pin_fill_ready_low(beat_edge[1], long_last),
           $sformatf("%s: fill_ready high while F1 (accepted at edge %0d) waits for Q1, which leaves in cycle %0d",
                     test, beat_edge[1], long_last));
    verify(beat_edge[2] == long_last + 2,
           $sformatf("%s: F2 accepted at edge %0d, expected %0d, the edge after F1 claims", test, beat_edge[2],
                     long_last + 2));
    if (quad_behind)
      verify(pin_fill_ready_low(beat_edge[2], behind_last),
             $sformatf("%s: fill_ready high while F2 (accepted at edge %0d) waits for P, which leaves in cycle %0d",
                       test, beat_edge[2], behind_last));

    // Q2 and the readers of F1 and the first beat
    verify(pin_quad_edges[reader] == beat_edge[2] + 1,
           $sformatf("%s: Q2 offered to an empty intake at edge %0d but accepted at %0d", test, beat_edge[2] + 1,
                     pin_quad_edges[reader]));
    check_beat_read(test, reader, data[2], 2'd3, "F2");
    check_beat_read(test, reader + 1, data[1], 2'd0, "F1");
    check_beat_read(test, reader + 2, data[0], 2'd2, "the first beat");
    $display("INFO %s: beats at edges %0d %0d %0d, Q1 leaves in cycle %0d%s, Q2 accepted at %0d and returned in cycle %0d",
             test, beat_edge[0], beat_edge[1], beat_edge[2], long_last,
             quad_behind ? $sformatf(", P leaves in cycle %0d", behind_last) : "", pin_quad_edges[reader],
             pin_return_cycles[reader]);
  endtask

  // Q names slot 1 and waits at the port while a slot 0 quad replays and two slot 2 quads
  // fill the intake. The refill of Q's texels waits for Q's acceptance and then for a
  // cycle with fill_slot_busy[1] low.
  task automatic test_quad_held_at_port();
    string      test;
    bit [9:0]   address;
    bit [255:0] old_data;
    bit [255:0] new_data;
    longint     start;
    longint     offer;
    longint     accept;
    longint     last;
    longint     beat;

    test = "slot 1 quad held at the port";
    wait_idle();
    require(!model.swizzle, "swizzle off for the replaying quad");
    address  = {2'd1, 5'd9, 3'd2};
    old_data = random_beat_data();
    new_data = random_beat_data();
    push_beat(address, old_data, 1'b1, 1'b1);
    wait_idle();

    start_pins();
    start = model.edge_count + 3;
    push_quad(one_bank_quad(0, 1, 5), start);
    push_quad(block_quad(2, 0), start);
    push_quad(block_quad(2, 3), start);
    push_quad(beat_reader(address, 2), start);
    push_beat(address, new_data, 1'b1, 1'b1, start + 6);
    while (last_beat_edge[1] < start)
      @(posedge clk);
    push_quad(beat_reader(address, 1));
    wait_idle();
    pins_on = 1'b0;

    // Scenario and the neighbor's side of the refill rule
    require(pin_quad_edges.size() == 5 && pin_return_cycles.size() == 5 && pin_beat_edges.size() == 1,
            "every quad and beat of the test transferred");
    offer  = pin_offer_edges[3];
    accept = pin_quad_edges[3];
    last   = pin_last_cycle(3);
    beat   = pin_beat_edges[0];
    require(accept >= offer + 2, "Q refused at least once at the port");
    for (longint n = offer; n <= accept; n++)
      require(pin_req_valid_at[n], "Q offered at every edge until it is accepted");
    require(beat > accept && !pin_busy_in[beat - 1][1], "refill started after Q's acceptance, with the busy bit low before it");
    require(beat == last + 2, "refill started at the first edge the refill rule allows");

    // The busy bit sees Q only from its acceptance edge
    verify(pin_busy_in[accept][1],
           $sformatf("%s: fill_slot_busy[1] low in cycle %0d, right after Q's acceptance edge", test, accept));
    for (longint n = offer - 1; n < accept; n++)
      verify(!pin_busy_in[n][1],
             $sformatf("%s: fill_slot_busy[1] high in cycle %0d while Q waits at the port (offered from edge %0d, accepted at %0d)",
                       test, n, offer, accept));
    for (longint n = accept; n <= last; n++)
      verify(pin_busy_in[n][1],
             $sformatf("%s: fill_slot_busy[1] low in cycle %0d, Q accepted at edge %0d and arbitrating until cycle %0d",
                       test, n, accept, last));
    verify(!pin_busy_in[last + 1][1],
           $sformatf("%s: fill_slot_busy[1] still high in cycle %0d after Q's last arbitration cycle", test, last + 1));

    check_beat_read(test, 3, old_data, 2'd2, "the beat before the refill");
    check_beat_read(test, 4, new_data, 2'd1, "the refill beat");
    $display("INFO %s: offered from edge %0d, accepted at %0d, busy in cycles %0d to %0d, refill beat at edge %0d",
             test, offer, accept, accept, last, beat);
  endtask

  // Back-to-back aligned blocks on slots 0 to 2 against beats of slot 3 offered at every
  // edge. Every quad reads all four bank rows, so each claim defers the quad in S2.
  task automatic test_clean_latency_under_fills();
    string  test;
    int     count;
    longint start;
    longint first;
    longint last;
    longint previous;
    int     latency;
    int     latency_max;
    int     beats;
    int     gap;
    int     gap_max;

    test = "clean quads under a fill stream";
    count = 64;
    wait_idle();
    start_pins();
    start = model.edge_count + 3;
    for (int i = 0; i < count; i++)
      push_quad(block_quad(pick(0, 2), pick(0, 3)), start);
    push_refill(3, pick(0, 24), 8, start);
    wait_idle();
    pins_on = 1'b0;

    require(pin_quad_edges.size() == count && pin_return_cycles.size() == count, "every quad of the stream returned");
    first = pin_quad_edges[0];
    last  = pin_quad_edges[count - 1];
    require(first == start, "stream started on time");
    for (longint n = first; n <= last; n++)
      require(pin_req_valid_at[n] && pin_fill_valid_at[n], "a quad and a beat offered at every edge of the stream");

    latency_max = 0;
    for (int j = 0; j < count; j++) begin
      latency = int'(pin_return_cycles[j] + 1 - pin_quad_edges[j]);
      if (latency > latency_max)
        latency_max = latency;
      verify(latency <= 9,
             $sformatf("%s: quad %0d accepted at edge %0d returns after %0d cycles", test, j, pin_quad_edges[j], latency));
    end

    // A waiting beat claims once the deferred quad and at most two quads queued behind it
    // have left, which takes four cycles, so the port takes a beat at least every fourth edge
    beats = 0;
    gap_max = 0;
    previous = first - 1;
    foreach (pin_beat_edges[i])
      if (pin_beat_edges[i] >= first && pin_beat_edges[i] <= last) begin
        beats++;
        gap = int'(pin_beat_edges[i] - previous);
        if (gap > gap_max)
          gap_max = gap;
        previous = pin_beat_edges[i];
      end
    if (last - previous > gap_max)
      gap_max = int'(last - previous);
    verify(beats > 0, $sformatf("%s: no beat accepted in edges %0d to %0d", test, first, last));
    verify(gap_max <= 4, $sformatf("%s: %0d edges without a beat accepted in edges %0d to %0d", test, gap_max, first, last));
    $display("INFO %s: %0d quads in edges %0d to %0d, largest latency %0d cycles, %0d beats accepted, longest gap %0d edges",
             test, count, first, last, latency_max, beats, gap_max);
  endtask

  // Core reset started so that the first low sample of rst_n falls on clk edge
  // e1 + offset, e1 being the first clk edge after the write was marked done
  task automatic reset_against_write(input ring_message write, input int offset,
                                     output realtime answer_time, output realtime period);
    int index;

    while (write.driven_time == 0.0)
      @(posedge clk);
    answer_time = write.driven_time + RING_HALF_PS * 1ps;
    period = (clk_high_ps + clk_low_ps) * 1ps;
    index = int'($ceil(($realtime - answer_time) / period)) - 1;
    while (index < offset - 1) begin
      @(posedge clk);
      index = int'($ceil(($realtime - answer_time) / period)) - 1;
    end
    require(index == offset - 1, "core reset placed against the write");
    core_reset_request = 1'b1;
  endtask

  // Core reset against a CONTROL write of swizzle = 1, with rst_n first sampled low at clk
  // edge e1 + offset as in control_write_against_reset. At offset 0 the reset comes before
  // the core applies the write and withdraws it. At offsets 1 to 3 the core applies it just
  // before the reset, which clears CONTROL again. A slot 0 quad and a refill of slot 2 wait
  // at the ports through the reset, and the refill is read back twice, right after its last
  // beat and again once CONTROL has settled.
  task automatic control_write_then_traffic(input int offset);
    string       test;
    ring_message write;
    realtime     answer_time;
    realtime     period;
    bit [31:0]   status;
    bit [31:0]   control;
    bit          pending_in_reset;
    bit [9:0]    address [8];
    bit [255:0]  data [8];
    longint      reset_end;
    longint      first_transfer;
    longint      last_beat;
    string       outcome;

    test = $sformatf("CONTROL write and core reset at e1 + %0d", offset);
    wait_idle();
    ring_wait_idle_handshake();
    require(model.swizzle == 1'b0, "swizzle off before the write");
    ring_post(1'b1, 8'h01, {30'(ring_random()), 2'b01}, write);
    reset_against_write(write, offset, answer_time, period);
    while (!model.in_reset)
      @(posedge clk);
    wait_edges(2);

    // Traffic waits at the ports through the reset
    start_pins();
    push_quad(same_texel_quad(0, 1, 1, 4));
    for (int i = 0; i < 8; i++) begin
      address[i] = {2'd2, 5'd6, 3'(i)};
      data[i]    = random_beat_data();
      push_beat(address[i], data[i], i == 0, i == 7);
    end
    for (int i = 0; i < 8; i++)
      push_quad(beat_reader(address[i], i % 4));

    // The acknowledge that the reset holds high has crossed by now, so STATUS shows a write
    // pending whether the write was applied or not
    ring_wait(write);
    while (ring_edge < write.sampled_edge + HELD_REQUEST_RING_CYCLES - 1)
      @(posedge ring_clk);
    ring_read(8'h03, status);
    require(model.in_reset && write.out_done, "write posted and STATUS read inside the core reset");
    pending_in_reset = status[1];
    verify(pending_in_reset, $sformatf("%s: STATUS shows no write pending late in the core reset", test));
    core_reset_request = 1'b0;
    while (model.in_reset)
      @(posedge clk);
    wait_idle();
    reset_end = pin_release_edge;
    first_transfer = pin_quad_edges[0];

    // First transfers and the readers
    require(pin_quad_edges.size() == 9 && pin_return_cycles.size() == 9 && pin_beat_edges.size() == 8,
            "every quad and beat of the test transferred");
    last_beat = pin_beat_edges[7];
    require(pin_offer_edges[1] == last_beat + 1, "readers offered from the edge after the refill's last beat");
    verify(pin_quad_edges[0] == reset_end + 3 && pin_beat_edges[0] == reset_end + 3,
           $sformatf("%s: rst_n high from edge %0d, first quad at edge %0d and first beat at %0d, expected %0d",
                     test, reset_end, pin_quad_edges[0], pin_beat_edges[0], reset_end + 3));
    verify(pin_return_cycles[0] == pin_quad_edges[0] + 7,
           $sformatf("%s: first quad after the reset returns in cycle %0d, 8 cycles after edge %0d expected",
                     test, pin_return_cycles[0], pin_quad_edges[0]));
    for (int i = 0; i < 8; i++)
      check_beat_read(test, i + 1, data[i], 2'(i % 4), $sformatf("beat %0d, accepted at edge %0d", i, pin_beat_edges[i]));

    // CONTROL once the handshake has closed, withdrawn or cleared by the reset
    ring_wait_idle_handshake();
    ring_wait_cycles(WRITE_EFFECT_RING_CYCLES);
    ring_read(8'h01, control);
    outcome = (offset <= 0) ? "withdrawn by the reset" : "applied, then cleared by the reset";
    verify(control[1:0] == 2'b00,
           $sformatf("%s: CONTROL reads %b after the reset, with the write %s", test, control[1:0], outcome));

    // Late readers see the beats under the settled swizzle
    start_pins();
    for (int i = 0; i < 8; i++)
      push_quad(beat_reader(address[i], 3 - i % 4));
    wait_idle();
    pins_on = 1'b0;
    for (int i = 0; i < 8; i++)
      check_beat_read({test, ", settled"}, i, data[i], 2'(3 - i % 4), $sformatf("beat %0d", i));

    $display("INFO %s: write %s, STATUS.write_pending %b late in the reset, CONTROL %b after it, rst_n high from edge %0d, first transfers at %0d, beats stored and read under swizzle %0d",
             test, outcome, pending_in_reset, control[1:0], reset_end, first_transfer, control[0]);
    set_control(2'b10);
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  task automatic run_workload();
    junk_when_idle = 1'b0;
    set_control(2'b11);
    preload();

    // Back-to-back stream without conflicts
    stream_first = model.quad_count;
    stream_count = 400;
    for (int i = 0; i < stream_count; i++)
      push_quad(clean_quad(pick(0, 3), pick(0, 3)));
    wait_idle();
    if (stream_seen != stream_count)
      finish_fail("bench fault: throughput stream incomplete");
    $display("FIGURE throughput_pct %0d", (100 * stream_count) / int'(stream_last_edge - stream_first_edge + 1));

    // Conflicts, merges and refills
    for (int block = 0; block < 12; block++) begin
      push_refill(pick(0, 3), pick(0, 31), pick(1, 4));
      for (int i = 0; i < 100; i++)
        push_quad(mixed_quad(4'hf));
    end
    wait_idle();
  endtask

  task automatic run_conflicts();
    set_control(2'b10);
    preload();

    for (int b = 0; b < 16; b++)
      push_quad(one_bank_quad(b % 4, b % 4, b));
    for (int i = 0; i < 4; i++)
      push_quad(clean_quad(i, i));
    wait_idle();

    for (int i = 0; i < 16; i++)
      push_quad(same_texel_quad(pick(0, 3), pick(0, 3), pick(0, 31), pick(0, 31)));
    for (int i = 0; i < 32; i++)
      push_quad(border_quad(pick(0, 3), pick(0, 3)));
    wait_idle();

    for (int i = 0; i < 40; i++) begin
      push_quad(one_bank_quad(pick(0, 3), pick(0, 3), pick(0, 15)));
      push_quad(same_texel_quad(pick(0, 3), pick(0, 3), pick(0, 31), pick(0, 31)));
      push_quad(clean_quad(pick(0, 3), pick(0, 3)), model.edge_count + longint'(pick(0, 20)));
    end
    wait_idle();

    for (int i = 0; i < 300; i++) begin
      tex_request request;
      request = random_quad(pick(0, 3), pick(0, 3));
      request.offset_enable = 1'b1;
      push_quad(request);
    end
    wait_idle();
    require(model.stat_replays > 1000 && model.stat_merges > 200 && model.stat_border_taps > 200,
            "replays, merges and border taps");
  endtask

  // Two beats behind a deferred quad. With a two-entry fill intake the second beat could
  // wait inside and land after a later quad of its slot had read the old word, so the
  // intake must refuse it while the quad is deferred.
  task automatic test_beats_behind_deferred_quad();
    tex_request request;
    tex_quad    deferred_quad;
    tex_quad    reader;
    longint     start;
    int         first_index;
    bit [9:0]   address [3];
    bit [255:0] data [3];
    bit         expected_ready [6] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
    bit [511:0] returned;

    wait_idle();
    require(!model.swizzle, "swizzle off for the bank-row choice");
    start = model.edge_count + 3;
    first_index = model.quad_count;

    // Slot 1 quad with every tap on bank 0, three words
    request = simple_quad(1, 0);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, 0, 0);
    request.set_offset(0, 0, 0);
    request.set_offset(1, 4, 0);
    request.set_offset(2, 0, 4);
    request.set_offset(3, 0, 0);
    push_quad(request, start);

    // Slot 0 refill of bank row 0, then a slot 0 quad on the last beat's word
    for (int i = 0; i < 3; i++) begin
      address[i] = {2'd0, 5'd0, 3'(i)};
      data[i]    = random_beat_data();
      push_beat(address[i], data[i], i == 0, i == 2, i == 0 ? start + 1 : start + 2);
    end
    push_quad(beat_reader(address[2], 2));

    trace_on = 1'b1;
    fill_ready_trace.delete();
    wait_idle();
    trace_on = 1'b0;

    deferred_quad = quad_by_index[first_index];
    reader        = quad_by_index[first_index + 1];
    require(deferred_quad.accept_edge == start && deferred_quad.deferred && deferred_quad.stage2_cycles == 4,
            "quad deferred by the first beat, then three words of one bank");
    for (int i = 0; i < 6; i++)
      if (!fill_ready_trace.exists(start + i) || fill_ready_trace[start + i] !== expected_ready[i])
        mismatch($sformatf("cycle %0d: fill_ready %b with a quad deferred from cycle %0d, expected %b",
                           start + i, fill_ready_trace.exists(start + i) ? fill_ready_trace[start + i] : 1'bx,
                           start + 2, expected_ready[i]));
    if (last_beat_edge[0] != start + 6 || reader.accept_edge != start + 7)
      mismatch($sformatf("third beat accepted at edge %0d and its reader at %0d, expected %0d and %0d",
                         last_beat_edge[0], reader.accept_edge, start + 6, start + 7));
    returned = returned_data[reader.index];
    for (int t = 0; t < 16; t++)
      if (returned[32 * t +: 32] !== gather(data[2][64 * (t / 4) +: 64], 2'd2))
        mismatch($sformatf("quad %0d tap %0d returns %h, not the third beat's texel", reader.index, t,
                           returned[32 * t +: 32]));
  endtask

  // Refill of an idle slot while quads of the other slots replay, then quads of the slot
  task automatic test_refill_beside_replays(input int slot);
    bit [9:0]   address [16];
    bit [255:0] data [16];
    int         first_reader;
    int         first_other;
    int         replayed;
    bit [511:0] returned;
    tex_quad    quad;
    int         row;

    wait_idle();
    row = 2 * pick(0, 15);
    push_quad(beat_reader({slot[1:0], 8'(core_random())}, 0));
    first_other = model.quad_count + 1;
    for (int i = 0; i < 40; i++)
      if (i % 4 == 3)
        push_quad(one_bank_quad((slot + 1 + i % 3) % 4, pick(0, 3), pick(0, 15)));
      else
        push_quad(random_quad((slot + 1 + i % 3) % 4, pick(0, 3)));
    for (int i = 0; i < 16; i++) begin
      address[i] = {slot[1:0], 5'(row + i / 8), 3'(i % 8)};
      data[i]    = random_beat_data();
      push_beat(address[i], data[i], i == 0, i == 15, model.edge_count + 2);
    end
    first_reader = model.quad_count + 41;
    for (int i = 0; i < 16; i++)
      push_quad(beat_reader(address[i], i % 4));
    wait_idle();

    require(busy_at_start[slot][slot] == 1'b0 && first_beat_cycle[slot] > quad_by_index[first_other - 1].accept_edge,
            "refill started after the slot's own quad, with its busy bit low");
    replayed = 0;
    for (int i = first_other; i < first_reader; i++) begin
      quad = quad_by_index[i];
      if (quad.stage2_cycles > 1 && quad.enter_edge <= last_beat_edge[slot] &&
          quad.enter_edge + quad.stage2_cycles > first_beat_cycle[slot])
        replayed++;
    end
    require(replayed > 1, "quads of other slots replaying during the refill");
    for (int i = 0; i < 16; i++) begin
      quad = quad_by_index[first_reader + i];
      if (quad.accept_edge <= last_beat_edge[slot])
        mismatch($sformatf("quad %0d of slot %0d accepted at edge %0d, not after the refill's last beat at %0d",
                           quad.index, slot, quad.accept_edge, last_beat_edge[slot]));
      returned = returned_data[quad.index];
      for (int t = 0; t < 16; t++)
        if (returned[32 * t +: 32] !== gather(data[i][64 * (t / 4) +: 64], 2'(i % 4)))
          mismatch($sformatf("quad %0d tap %0d returns %h, not the refilled texel", quad.index, t,
                             returned[32 * t +: 32]));
    end
  endtask

  // Q0 of slot 0 and Q1 to Q6 of slot 1 all read bank row 2, against a refill of row 2 of
  // slot 3 from the edge after Q0's. Q1 is held back until the edge after the one that
  // ends Q0's deferral cycle, so it is not counted into Q0's fill block.
  task automatic test_consecutive_deferrals();
    string     test;
    longint    start;
    int        first_index;
    bit [31:0] deferrals_before;
    bit [31:0] deferrals_after;
    bit [31:0] replays_before;
    bit [31:0] replays_after;
    int        deferred;
    int        counted;
    int        replays;
    tex_quad   quad;

    test = "deferral of consecutive quads";
    require(!model.swizzle && model.counter_enable, "swizzle off and counting on");
    settled_counter(COUNT_DEFERRALS, deferrals_before);
    settled_counter(COUNT_REPLAYS, replays_before);
    start_pins();
    start = model.edge_count + 3;
    first_index = model.quad_count;
    push_quad(beat_reader({2'd0, 5'd2, 3'd0}, 0), start);
    for (int i = 0; i < 6; i++)
      push_quad(beat_reader({2'd1, 5'd6, 3'(i)}, i % 4), start + 3);
    push_refill(3, 2, 1, start + 1);
    wait_idle();
    pins_on = 1'b0;
    settled_counter(COUNT_DEFERRALS, deferrals_after);
    settled_counter(COUNT_REPLAYS, replays_after);

    // Scenario
    require(pin_quad_edges.size() == 7 && pin_return_cycles.size() == 7 && pin_beat_edges.size() == 8,
            "every quad and beat of the test transferred");
    require(pin_quad_edges[0] == start && pin_beat_edges[0] == start + 1, "first beat in Q0's first cycle");
    for (int i = 0; i < 7; i++) begin
      quad = quad_by_index[first_index + i];
      if (quad.stage2_cycles > 2)
        mismatch($sformatf("quad %0d deferred more than once", quad.index));
    end
    require(quad_by_index[first_index].deferred && quad_by_index[first_index + 1].deferred &&
            pin_replays(0) == 1 && pin_replays(1) == 1 && pin_quad_edges[1] > pin_first_cycle(0) + 1,
            "deferral of consecutive quads");

    // Deferrals from the port timing against the fill block and FILL_DEFERRALS
    check_fill_block(test, deferred, counted, replays);
    require(counted > 0, "quads accepted up to the end of a deferral cycle");
    verify(deferrals_after - deferrals_before == 32'(deferred),
           $sformatf("%s: FILL_DEFERRALS grew by %0d, the quad timing shows %0d deferrals", test,
                     deferrals_after - deferrals_before, deferred));
    verify(replays_after - replays_before == 32'(replays),
           $sformatf("%s: REPLAYS grew by %0d, the quad timing shows %0d replays", test,
                     replays_after - replays_before, replays));
    $display("INFO %s: Q0 accepted at edge %0d and Q1 at %0d, %0d quads deferred, %0d counted into a fill block",
             test, pin_quad_edges[0], pin_quad_edges[1], deferred, counted);
  endtask

  // Q0 has all sixteen taps on bank row 1, four words each. A beat of slot 3 defers it in
  // its first cycle, and B, a one-beat refill of slot 2, waits behind it. R1 and R2 read
  // B's word and are accepted after the edge that ends Q0's deferral cycle, so R1 starts
  // arbitration in B's claim cycle.
  task automatic test_same_word_race();
    string      test;
    tex_request request;
    longint     start;
    int         first_index;
    bit [9:0]   address;
    bit [255:0] data;
    longint     beat_edge;
    longint     long_last;
    tex_quad    quad;

    test = "same-word race with a waiting beat";
    wait_idle();
    require(!model.swizzle, "swizzle off for the bank-row choice");
    start_pins();
    start = model.edge_count + 3;
    first_index = model.quad_count;
    request = simple_quad(0, 2);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, 0, 1 + 4 * p);
    for (int k = 0; k < 4; k++)
      request.set_offset(k, k, 0);
    push_quad(request, start);
    push_beat({2'd3, 5'd17, 3'd3}, random_beat_data(), 1'b1, 1'b1, start + 1);
    address = {2'd2, 5'd6, 3'd1};
    data = random_beat_data();
    push_beat(address, data, 1'b1, 1'b1, start + 2);
    push_quad(beat_reader(address, 3), start + 3);
    push_quad(beat_reader(address, 1), start + 3);
    push_beat({2'd3, 5'd2, 3'd0}, random_beat_data(), 1'b1, 1'b1, start + 3);
    wait_idle();
    pins_on = 1'b0;

    // Scenario
    require(pin_quad_edges.size() == 3 && pin_return_cycles.size() == 3 && pin_beat_edges.size() == 3 &&
            pin_beat_addresses[1] == address, "every quad and beat of the test transferred");
    beat_edge = pin_beat_edges[1];
    long_last = pin_last_cycle(0);
    require(pin_quad_edges[0] == start && pin_beat_edges[0] == start + 1 && beat_edge == start + 2 &&
            quad_by_index[first_index].deferred && long_last > start + 3, "Q0 deferred and replaying with B behind it");
    require(pin_quad_edges[1] == start + 3 && pin_first_cycle(1) == long_last + 1,
            "R1 accepted after Q0's deferral cycle and waiting for Q0");
    quad = quad_by_index[first_index + 1];
    require(quad.same_word_denied && quad.deferred && quad.accept_edge == start + 3 && quad.stage2_cycles == 2,
            "same-word race with a waiting beat");
    require(model.stat_fill_waits > 0, "beat waiting on a deferred quad");

    // B waits for Q0 alone and claims in R1's first cycle
    verify(pin_fill_ready_low(beat_edge, long_last),
           $sformatf("%s: fill_ready high while B (accepted at edge %0d) waits for Q0, which leaves in cycle %0d",
                     test, beat_edge, long_last));
    verify(pin_beat_edges[2] == long_last + 2,
           $sformatf("%s: third beat accepted at edge %0d, expected %0d, the edge after Q0 leaves", test,
                     pin_beat_edges[2], long_last + 2));
    verify(pin_replays(1) == 1,
           $sformatf("%s: R1 arbitrates in cycles %0d to %0d, one replay expected after B's claim", test,
                     pin_first_cycle(1), pin_last_cycle(1)));
    verify(pin_replays(2) == 0,
           $sformatf("%s: R2, accepted at edge %0d inside R1's fill block, arbitrates in cycles %0d to %0d", test,
                     pin_quad_edges[2], pin_first_cycle(2), pin_last_cycle(2)));
    check_beat_read(test, 1, data, 2'd3, "B");
    check_beat_read(test, 2, data, 2'd1, "B");
    $display("INFO %s: B accepted at edge %0d, Q0 leaves in cycle %0d, R1 accepted at %0d and returned in cycle %0d",
             test, beat_edge, long_last, pin_quad_edges[1], pin_return_cycles[1]);
  endtask

  // Refill of rows 8 to 11 of slot 1 with two readers of the slot queued behind it, which
  // the neighbor offers from the edge after the last beat
  task automatic test_reads_after_last_beat();
    string      test;
    longint     start;
    longint     last;
    bit [9:0]   address [32];
    bit [255:0] data [32];

    test = "reads after the last beat of a refill";
    wait_idle();
    start_pins();
    start = model.edge_count + 3;
    for (int i = 0; i < 32; i++) begin
      address[i] = {2'd1, 5'(8 + i / 8), 3'(i % 8)};
      data[i]    = random_beat_data();
      push_beat(address[i], data[i], i == 0, i == 31, start);
    end
    push_quad(beat_reader(address[31], 2), start);
    push_quad(beat_reader(address[0], 0), start);
    wait_idle();
    pins_on = 1'b0;

    require(pin_beat_edges.size() == 32 && pin_quad_edges.size() == 2 && pin_return_cycles.size() == 2,
            "every quad and beat of the test transferred");
    last = pin_beat_edges[31];
    require(pin_offer_edges[0] == last + 1, "readers offered from the edge after the refill's last beat");
    verify(pin_quad_edges[0] == last + 1,
           $sformatf("%s: reader offered to an empty intake at edge %0d but accepted at %0d", test, last + 1,
                     pin_quad_edges[0]));
    check_beat_read(test, 0, data[31], 2'd2, "the last beat");
    check_beat_read(test, 1, data[0], 2'd0, "the first beat");
  endtask

  // A one-beat refill B of slot 1 and a reader R of B's word accepted at one edge, which
  // the refill rule forbids. With deferral_before, a slot 0 quad is deferred by a beat of
  // slot 3 in the cycle before that edge.
  task automatic test_read_at_last_beat(input bit deferral_before);
    string      test;
    longint     start;
    bit [9:0]   address;
    bit [255:0] old_data;
    bit [255:0] new_data;
    int         beat;
    longint     edge_accepted;
    string      outcome;

    test = deferral_before ? "read at the last beat, after a deferral" : "read at the last beat";
    wait_idle();
    require(!model.swizzle, "swizzle off for the bank-row choice");
    address  = {2'd1, 5'd11, 3'd7};
    old_data = random_beat_data();
    new_data = random_beat_data();
    push_beat(address, old_data, 1'b1, 1'b1);
    wait_idle();

    start_pins();
    read_at_last_beat = 1'b1;
    start = model.edge_count + 3;
    if (deferral_before) begin
      push_quad(beat_reader({2'd0, 5'd2, 3'd0}, 1), start);
      push_beat({2'd3, 5'd2, 3'd5}, random_beat_data(), 1'b1, 1'b1, start + 1);
    end
    push_beat(address, new_data, 1'b1, 1'b1, start + 2);
    push_quad(beat_reader(address, 2), start + 2);
    wait_idle();
    pins_on = 1'b0;
    read_at_last_beat = 1'b0;

    beat = deferral_before ? 1 : 0;
    require(pin_quad_edges.size() == beat + 1 && pin_return_cycles.size() == beat + 1 &&
            pin_beat_edges.size() == beat + 1, "every quad and beat of the test transferred");
    edge_accepted = pin_beat_edges[beat];
    require(edge_accepted == start + 2 && pin_quad_edges[beat] == edge_accepted, "R accepted at the edge of B");
    if (deferral_before)
      require(pin_replays(0) == 1 && pin_first_cycle(0) == edge_accepted - 1, "deferral in the cycle before B's edge");
    check_same_edge_read(test, beat, old_data, new_data, 2'd2, edge_accepted, outcome);
    $display("INFO %s: B and R accepted at edge %0d, fill_ready %b in the next cycle, R returns %s",
             test, edge_accepted, pin_fill_ready_in[edge_accepted], outcome);
  endtask

  task automatic run_fills();
    longint     start;
    int         first_index;
    tex_quad    quad;

    set_control(2'b10);
    preload();

    // Waiting beats, a quad held at the port and clean latency under fills
    test_stale_read_with_waiting_beats(1'b0);
    test_stale_read_with_waiting_beats(1'b1);
    test_quad_held_at_port();
    test_clean_latency_under_fills();

    // Beat of another slot on the banks of a quad in its first cycle
    wait_edges(2);
    start = model.edge_count + 2;
    first_index = model.quad_count;
    push_quad(beat_reader({2'd0, 5'd5, 3'd1}, 1), start);
    push_beat({2'd3, 5'd9, 3'd2}, random_beat_data(), 1'b1, 1'b1, start + 1);
    wait_idle();
    quad = quad_by_index[first_index];
    require(quad.deferred && quad.stage2_cycles == 2 && quad.accept_edge == start, "first-cycle deferral");

    // Eight beats on one bank row against a stream of clean quads
    test_consecutive_deferrals();

    // A waiting beat meets a read of its own word in the same cycle
    test_same_word_race();

    // Reads from the edge after the last beat of a refill, then at its edge
    test_reads_after_last_beat();
    test_read_at_last_beat(1'b0);
    test_read_at_last_beat(1'b1);

    // Refill of a whole slot under a stream of quads
    push_refill(3, 0, 32);
    for (int i = 0; i < 400; i++)
      push_quad(chance(80) ? clean_quad(pick(0, 2), pick(0, 3)) : mixed_quad(4'b0111));
    for (int i = 0; i < 16; i++)
      push_quad(beat_reader({2'd3, 8'(core_random())}, pick(0, 3)));
    wait_idle();

    test_beats_behind_deferred_quad();
    test_refill_beside_replays(2);
    test_refill_beside_replays(0);

    // Random refills of free slots
    for (int block = 0; block < 16; block++) begin
      push_refill(pick(0, 3), pick(0, 31), pick(1, 3), model.edge_count + longint'(pick(0, 30)));
      for (int i = 0; i < 40; i++)
        push_quad(chance(70) ? clean_quad(pick(0, 3), pick(0, 3)) : mixed_quad(4'hf));
    end
    wait_idle();
    require(model.stat_deferrals > 50 && model.stat_same_word_denials > 0, "fill deferrals");
  endtask

  // Resolution spot checks against hand-worked values
  task automatic check_resolution();
    int  expected [0:19][0:4] = '{
      '{-1, 6, 0, 63, 1}, '{64, 6, 0, 0, 1}, '{-1, 6, 1, 0, 1}, '{64, 6, 1, 63, 1}, '{127, 6, 1, 0, 1},
      '{128, 6, 1, 0, 1}, '{-129, 6, 1, 0, 1}, '{-1, 6, 2, 0, 1}, '{64, 6, 2, 63, 1}, '{-1, 6, 3, 0, 1},
      '{63, 6, 3, 63, 0}, '{16384, 14, 0, 0, 1}, '{-1, 14, 0, 16383, 1}, '{16384, 14, 1, 16383, 1},
      '{-16385, 14, 1, 16383, 1}, '{3, 1, 1, 0, 1}, '{-2, 1, 1, 1, 1}, '{5, 0, 0, 0, 1},
      '{-1, 0, 1, 0, 1}, '{1, 1, 2, 1, 0}};
    int  result;
    bit  outside;
    for (int i = 0; i < 20; i++) begin
      result = resolve_axis(expected[i][0], expected[i][1], expected[i][2], outside);
      if (result != expected[i][3] || outside != expected[i][4][0])
        finish_fail($sformatf("model fault: coordinate %0d size 2^%0d mode %0d gives %0d", expected[i][0],
                              expected[i][1], expected[i][2], result));
    end
  endtask

  task automatic run_modes();
    int          size_logs [4] = '{0, 1, 6, 14};
    int          bases_u [8];
    int          bases_v [8];
    int          size_u;
    int          size_v;
    tex_request  request;

    check_resolution();
    set_control(2'b10);
    preload();

    foreach (size_logs[i])
      foreach (size_logs[j]) begin
        size_u  = 1 << size_logs[i];
        size_v  = 1 << size_logs[j];
        bases_u = '{0, size_u - 1, 2 * size_u - 1, -size_u, 31, 63, -2 * size_u, size_u / 2};
        bases_v = '{0, size_v - 1, 2 * size_v - 1, -size_v, 31, 63, -2 * size_v, size_v / 2};

        // Each mode on taps at c-1 .. c+2 around every base
        for (int mode = 0; mode < 4; mode++)
          for (int group = 0; group < 2; group++) begin
            request = simple_quad(pick(0, 3), pick(0, 3));
            request.width_log2  = 4'(size_logs[i]);
            request.height_log2 = 4'(size_logs[j]);
            for (int k = 0; k < 4; k++)
              request.set_offset(k, k - 1, 2 - k);
            for (int p = 0; p < 4; p++)
              request.set_pixel(p, clip(bases_u[4 * group + p]), clip(bases_v[4 * group + (p + 1) % 4]));
            request.set_all_modes(2'(mode));
            push_quad(request);
          end

        // Bilinear footprints at -1 and W-1 with mixed modes
        for (int rotation = 0; rotation < 4; rotation++) begin
          request = simple_quad(rotation, rotation);
          request.offset_enable = 1'b0;
          request.width_log2    = 4'(size_logs[i]);
          request.height_log2   = 4'(size_logs[j]);
          request.set_pixel(0, -1, -1);
          request.set_pixel(1, clip(size_u - 1), clip(size_v - 1));
          request.set_pixel(2, clip(2 * size_u - 1), -1);
          request.set_pixel(3, clip(-size_u - 1), clip(size_v - 1));
          for (int t = 0; t < 16; t++)
            request.address_mode[2 * t +: 2] = 2'((t + rotation) % 4);
          push_quad(request);
        end
      end
    wait_idle();

    // Quads across a 32-texel line inside the slot window
    for (int i = 0; i < 64; i++) begin
      request = clean_quad(pick(0, 3), pick(0, 3));
      request.width_log2  = 4'(pick(6, 14));
      request.height_log2 = 4'(pick(6, 14));
      for (int p = 0; p < 4; p++)
        request.set_pixel(p, 32 * pick(0, 8) - 1 + p % 2, 32 * pick(0, 8) - 1 + p / 2);
      push_quad(request);
    end
    for (int i = 0; i < 200; i++)
      push_quad(random_quad(pick(0, 3), pick(0, 3)));
    wait_idle();
  endtask

  // CONTROL write against a core reset whose first low sample of rst_n is clk edge
  // e1 + offset, e1 being the first clk edge after the write was marked done. The core
  // applies the write at e1 + 2, so from offset 1 on the reset clears it, and below that the
  // reset withdraws it. CONTROL reads 0 after the reset either way.
  task automatic control_write_against_reset(input int offset, input bit [1:0] value, input int width);
    ring_message write;
    ring_message message;
    realtime     answer_time;
    realtime     period;
    bit [31:0]   status;
    bit [31:0]   control;
    wait_idle();
    ring_wait_idle_handshake();
    require(model.swizzle == 1'b0 && model.counter_enable == 1'b0, "CONTROL clear before the write");
    ring_post(1'b1, 8'h01, {30'(ring_random()), value}, write);
    for (int i = 0; i <= PENDING_RING_CYCLES; i++)
      ring_post(1'b0, 8'h03, 32'h0, message);
    reset_against_write(write, offset, answer_time, period);
    wait (rst_n == 1'b0);
    wait_edges(width);
    ring_read(8'h03, status);
    core_reset_request = 1'b0;
    while (model.in_reset)
      @(posedge clk);
    ring_wait_idle_handshake();
    ring_wait_cycles(WRITE_EFFECT_RING_CYCLES);
    ring_read(8'h01, control);
    $display("INFO CONTROL write %b done at ring edge %0d (%0.3f ns), rst_n low from clk edge e1 + %0d, e1 = clk edge %0d at %0.3f ns: STATUS %b in the reset, CONTROL %b after it",
             value, write.sampled_edge, answer_time, offset, longint'($ceil((answer_time - clk_low_time) / period)) + 1,
             clk_low_time + period * $ceil((answer_time - clk_low_time) / period), status[1:0], control[1:0]);
    if (control !== {30'b0, model.counter_enable, model.swizzle})
      mismatch($sformatf("CONTROL reads %h after a core reset from clk edge e1 + %0d, expected %h", control, offset,
                         {30'b0, model.counter_enable, model.swizzle}));
    set_control(2'b00);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    tex_request request;

    set_control(2'b10);
    preload();

    // Traffic at the first edges after a reset that meets a CONTROL write
    for (int offset = 0; offset <= 3; offset++)
      control_write_then_traffic(offset);

    // Mid-traffic resets with a refill running
    push_refill(3, 0, 32);
    for (int i = 0; i < 900; i++)
      push_quad(mixed_quad(4'b0111));
    for (int attempt = 0; attempt < 4 && !fill_before_valid; attempt++) begin
      wait_edges(pick(60, 120));
      require(!stimulus_done(), "traffic at the reset");
      first_quad_after = -1;
      first_fill_after = -1;
      core_reset_request = 1'b1;
      wait (rst_n == 1'b0);
      wait_edges(attempt == 0 ? CORE_RESET_MIN_CYCLES : pick(CORE_RESET_MIN_CYCLES, CORE_RESET_MIN_CYCLES + 24));
      core_reset_request = 1'b0;
      release_edge = model.edge_count + 1;
      while (first_quad_after < 0 || first_fill_after < 0)
        @(posedge clk);
      if (first_quad_after != release_edge + 3 || first_fill_after != release_edge + 3)
        mismatch($sformatf("first transfers after the reset at edges %0d and %0d, expected %0d",
                           first_quad_after, first_fill_after, release_edge + 3));
      release_edge = -1;
    end
    require(fill_before_valid, "fill accepted at the last edge before the reset");
    require(model.stat_dropped > 0, "quads in flight at the reset");
    push_quad(beat_reader(fill_before_reset, 1));
    wait_idle();
    check_registers_settled();

    // Reset while a beat waits on a deferred quad
    set_control(2'b10);
    fill_before_valid = 1'b0;
    request = simple_quad(0, 2);
    for (int p = 0; p < 4; p++)
      request.set_pixel(p, 0, 1 + 4 * p);
    for (int k = 0; k < 4; k++)
      request.set_offset(k, k, 0);
    push_quad(request, model.edge_count + 2);
    push_beat({2'd3, 5'd17, 3'd3}, random_beat_data(), 1'b1, 1'b1, model.edge_count + 3);
    push_beat({2'd2, 5'd6, 3'd1}, random_beat_data(), 1'b1, 1'b1, model.edge_count + 4);
    for (int i = 0; i < 20 && !(model.fill_held && (model.fill_wait != 0)); i++)
      @(posedge clk);
    require(model.fill_held && (model.fill_wait != 0), "beat waiting at the reset");
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    require(model.stat_fill_reset_claims > 0, "beat claimed during the reset");
    wait_idle();
    push_quad(beat_reader({2'd2, 5'd6, 3'd1}, 0));
    push_quad(beat_reader({2'd3, 5'd17, 3'd3}, 3));
    wait_idle();

    // A write in a core reset, once the held acknowledge has crossed, is refused
    core_reset_request = 1'b1;
    ring_wait_cycles(8);
    ring_read(8'h03, value);
    if (!value[0])
      mismatch("STATUS does not show the core in reset");
    if (!value[1])
      mismatch("STATUS shows no write pending while the core is in reset");
    begin
      ring_message message;
      ring_post(1'b1, 8'h01, 32'h2, message);
      ring_wait(message);
      if (message.out_done)
        mismatch("CONTROL write during a core reset marked done");
    end
    ring_wait_cycles(12);
    ring_read(8'h03, value);
    if (!value[1])
      mismatch("STATUS shows no write pending while the core is in reset");
    core_reset_request = 1'b0;
    while (model.in_reset)
      @(posedge clk);

    // Writes offered at every ring edge after the reset: refused while STATUS shows a write
    // pending, taken by the sixth ring edge after core edge n+2, and applied
    begin
      ring_message train [$];
      ring_message message;
      int          taken;
      for (int i = 0; i < PENDING_AFTER_CORE_RESET + 6; i++) begin
        ring_post(1'b1, 8'h01, {30'(ring_random()), 2'b10}, message);
        train.push_back(message);
      end
      ring_wait(message);
      taken = -1;
      foreach (train[i])
        if (train[i].out_done && taken < 0)
          taken = i;
      if (taken < 0)
        mismatch("no CONTROL write taken in the ring edges after a core reset");
      else
        $display("INFO CONTROL writes at every ring edge after a core reset: first taken at ring edge %0d, edge %0d after core edge n+2",
                 train[taken].sampled_edge, train[taken].sampled_edge - ring_edges_until(released_time, 1'b1));
    end
    ring_wait_idle_handshake();
    for (int i = 0; i < 200; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    check_registers_settled();
    require(model.counter_enable && model.counter[COUNT_QUADS] != 0, "CONTROL written after the reset and quads counted");

    // Writes applied before a core reset and writes withdrawn by it
    set_control(2'b00);
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -1; offset <= 7; offset++)
        control_write_against_reset(offset, 2'(1 + (offset + pass + 1) % 3), CORE_RESET_MIN_CYCLES + (offset + 1) % 4 + 4 * pass);
    require(model.stat_withdrawn > 0, "writes withdrawn by a core reset");
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
  endtask

  // Copy reads at every ring edge after a ring reset
  task automatic ring_reset_with_reads(input int width, input bit [7:0] offset);
    ring_message first;
    ring_message last;
    require(history_last[0] != 0 && history_last[1] != 0, "CONTROL and QUADS non-zero at the ring reset");
    first = ring_message_after_reset(1'b0, offset, 32'h0);
    for (int i = 1; i < RING_RESET_ZERO_CYCLES + 4; i++)
      last = ring_message_after_reset(1'b0, offset == 8'h00 ? 8'(i % 2 ? 1 : 4 + i % 5) : offset, 32'h0);
    ring_reset_pulse(width);
    ring_wait(last);
    require(first.sampled_edge == ring_reset_end + 1, "first read after the ring reset answered at its first edge");
  endtask

  // Ring reset right after a CONTROL or COUNTER_CLEAR write was marked done. The core keeps
  // the write, and no other write may follow once the ring side comes out of reset.
  task automatic ring_reset_after_write(input bit [7:0] offset, input bit [1:0] value, input int delay,
                                        input int width);
    ring_message write;
    ring_message message;
    ring_message last;
    wait_idle();
    ring_wait_idle_handshake();
    ring_post(1'b1, offset, {30'(ring_random()), value}, write);
    message = write;
    for (int i = 0; i < delay; i++)
      ring_post(1'b0, 8'h03, 32'h0, message);
    message.reset_width = width;
    void'(ring_message_after_reset(1'b0, 8'h03, 32'h0));
    for (int i = 0; i < WRITE_EFFECT_RING_CYCLES; i++)
      last = ring_message_after_reset(1'b0, 8'h01, 32'h0);
    ring_wait(write);
    if (!write.out_done)
      mismatch($sformatf("write to %h before the ring reset not done", offset));
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    ring_wait(last);
    wait_idle();
    check_registers_settled();
  endtask

  task automatic run_ring_reset();
    ring_message message;

    set_control(2'b11);
    preload();
    for (int i = 0; i < 900; i++)
      push_quad(mixed_quad(4'b0111));
    push_refill(3, 4, 8);
    wait_edges(150);

    // Resets of several widths under traffic
    ring_reset_with_reads(RING_RESET_MIN_CYCLES, 8'h01);
    ring_reset_with_reads(pick(RING_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES + 4), 8'h04);
    ring_reset_with_reads(pick(RING_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES + 4), 8'h00);
    ring_reset_with_reads(RING_RESET_MIN_CYCLES + 5, 8'h07);

    // Write at the first edge after a reset, with the value CONTROL already holds
    message = ring_message_after_reset(1'b1, 8'h01, 32'h3);
    void'(ring_message_after_reset(1'b0, 8'h03, 32'h0));
    ring_reset_pulse(pick(RING_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES + 2));
    ring_wait(message);
    require(message.sampled_edge == ring_reset_end + 1, "write answered at the first edge after the ring reset");
    if (!message.out_done)
      mismatch("CONTROL write at the first edge after a ring reset not done");
    ring_wait_idle_handshake();
    require(!stimulus_done(), "core traffic across the ring resets");
    wait_idle();
    check_registers_settled();

    // Writes cut short by a ring reset
    ring_reset_after_write(8'h01, 2'b01, 0, RING_RESET_MIN_CYCLES);
    ring_reset_after_write(8'h01, 2'b11, 0, RING_RESET_MIN_CYCLES + 2);
    ring_reset_after_write(8'h02, 2'b00, 0, RING_RESET_MIN_CYCLES);
    ring_reset_after_write(8'h01, 2'b01, 1, RING_RESET_MIN_CYCLES + 1);
    ring_reset_after_write(8'h01, 2'b11, 2, RING_RESET_MIN_CYCLES);
    ring_reset_after_write(8'h02, 2'b00, 3, RING_RESET_MIN_CYCLES + 3);
  endtask

  // Writes offered at every ring edge: exactly every sixth is taken
  task automatic write_train(input int length, input bit status_between);
    ring_message train [$];
    ring_message message;
    longint      accepted;
    bit [7:0]    offset;
    wait_idle();
    ring_wait_idle_handshake();
    for (int i = 0; i < length; i++) begin
      offset = (i % 7 == 3) ? 8'h02 : 8'h01;
      if (status_between && i % 2 == 1)
        ring_post(1'b0, 8'h03, 32'h0, message);
      else
        ring_post(1'b1, offset, ring_random(), message);
      train.push_back(message);
    end
    ring_wait(message);
    accepted = train[0].sampled_edge;
    foreach (train[i])
      if (train[i].write) begin
        if (train[i].sampled_edge - accepted == PENDING_RING_CYCLES + 1 || i == 0) begin
          if (!train[i].out_done)
            mismatch($sformatf("write at ring edge %0d, %0d after the last accepted one, was refused",
                               train[i].sampled_edge, train[i].sampled_edge - accepted));
          accepted = train[i].sampled_edge;
        end else if (train[i].out_done) begin
          mismatch($sformatf("write at ring edge %0d, %0d after the last accepted one, was taken",
                             train[i].sampled_edge, train[i].sampled_edge - accepted));
          accepted = train[i].sampled_edge;
        end
      end else if (train[i].out_data[1] !== 1'b1) begin
        mismatch($sformatf("STATUS at ring edge %0d, %0d after the last accepted write, shows nothing pending",
                           train[i].sampled_edge, train[i].sampled_edge - accepted));
      end
  endtask

  // Reads at every ring edge after a write, until its effect shows
  task automatic write_then_reads(input bit [7:0] offset, input bit [31:0] data, input bit [7:0] read_offset,
                                  input bit [31:0] effect);
    ring_message write;
    ring_message reads [$];
    ring_message message;
    longint      first_seen;
    wait_idle();
    ring_wait_idle_handshake();
    ring_post(1'b1, offset, data, write);
    for (int i = 0; i < WRITE_EFFECT_RING_CYCLES + 2; i++) begin
      ring_post(1'b0, read_offset, 32'h0, message);
      reads.push_back(message);
    end
    ring_wait(message);
    first_seen = -1;
    foreach (reads[i])
      if (reads[i].out_data == effect) begin
        if (first_seen < 0)
          first_seen = reads[i].sampled_edge - write.sampled_edge;
      end else if (first_seen >= 0) begin
        mismatch($sformatf("register %h lost the write's effect at ring edge %0d", read_offset, reads[i].sampled_edge));
      end
    $display("INFO write to %h seen in register %h from %0d ring cycles", offset, read_offset, first_seen);
    if (first_seen < 0 || first_seen > WRITE_EFFECT_RING_CYCLES)
      mismatch($sformatf("write to %h at ring edge %0d not seen within %0d ring cycles", offset,
                         write.sampled_edge, WRITE_EFFECT_RING_CYCLES));
  endtask

  task automatic run_registers();
    bit [31:0]   value;
    ring_message first;
    ring_message second;

    // Every offset, read and written
    for (int offset = 0; offset < 16; offset++) begin
      ring_read(8'(offset), value);
      if (offset != 1 && offset != 2)
        ring_post(1'b1, 8'(offset), core_random(), first);
    end
    for (int i = 0; i < 16; i++)
      ring_read(8'(pick(9, 255)), value);
    ring_wait(first);

    // Second write while the first is pending
    ring_wait_idle_handshake();
    ring_post(1'b1, 8'h01, 32'hffff_fffe, first);
    ring_post(1'b1, 8'h01, 32'h0000_0003, second);
    ring_wait(second);
    if (!first.out_done || second.out_done)
      mismatch("write behind a pending write must pass undone");
    write_then_reads(8'h01, 32'h0000_0001, 8'h01, 32'h1);
    write_then_reads(8'h01, 32'hffff_fffe, 8'h01, 32'h2);
    ring_wait_idle_handshake();
    ring_post(1'b1, 8'h01, 32'h3, first);
    ring_wait(first);
    ring_post(1'b1, 8'h02, 32'h0, second);
    ring_wait(second);
    if (!first.out_done || second.out_done)
      mismatch("clear behind a pending CONTROL write must pass undone");
    ring_wait_idle_handshake();
    ring_read(8'h02, value);

    // Counted traffic
    preload();
    for (int i = 0; i < 300; i++)
      push_quad(mixed_quad(4'hf));
    push_refill(pick(0, 3), 0, 2);
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    check_registers_settled();

    // Clear at idle, read at every ring edge after it
    require(model.counter[COUNT_QUADS] != 0 && model.counter[COUNT_MERGED] != 0, "counters before the clear");
    write_then_reads(8'h02, core_random(), 8'h04, 32'h0);
    check_registers_settled();

    // Writes offered at every ring edge
    write_train(4 * (PENDING_RING_CYCLES + 1) + 2, 1'b0);
    write_train(3 * (PENDING_RING_CYCLES + 1) + 1, 1'b1);
    check_registers_settled();
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    write_then_reads(8'h02, core_random(), 8'h06, 32'h0);

    // Counting disabled, then enabled again
    set_control(2'b01);
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    check_registers_settled();
    set_control(2'b10);
    for (int i = 0; i < 200; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();

    // Counter enable and clears written under a quad stream, so the counters show the
    // clk edge at which each write takes effect
    for (int i = 0; i < 700; i++)
      push_quad(mixed_quad(4'hf));
    for (int i = 0; i < 9; i++) begin
      ring_wait_cycles(pick(1, 12));
      require(!stimulus_done(), "quads flowing at the write");
      if (i % 3 == 2)
        ring_write(8'h02, ring_random());
      else
        ring_write(8'h01, {30'(ring_random()), i[0], 1'b0});
    end
    wait_idle();
    check_registers_settled();
  endtask

  task automatic run_swizzle();
    set_control(2'b10);
    preload();
    for (int i = 0; i < 150; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();

    // Swizzle on with the old texels still resident
    set_control(2'b11);
    for (int i = 0; i < 100; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    preload();
    for (int i = 0; i < 200; i++)
      push_quad(mixed_quad(4'hf));
    for (int b = 0; b < 16; b++)
      push_quad(one_bank_quad(b % 4, b % 4, b));
    wait_idle();

    set_control(2'b10);
    push_refill(0, 0, 32);
    for (int i = 0; i < 200; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
  endtask

  task automatic run_gather();
    tex_request request;
    set_control(2'b10);
    preload();
    for (int i = 0; i < 400; i++) begin
      case (i % 5)
        0: request = clean_quad(pick(0, 3), i % 4);
        1: request = one_bank_quad(pick(0, 3), i % 4, pick(0, 15));
        2: request = same_texel_quad(pick(0, 3), i % 4, pick(0, 31), pick(0, 31));
        3: request = random_quad(pick(0, 3), i % 4);
        default: request = clean_quad(pick(0, 3), i % 4);
      endcase
      push_quad(request);
    end
    wait_idle();
    for (int i = 0; i < 64; i++) begin
      request = same_texel_quad(1, i % 4, 7, 9);
      push_quad(request);
    end
    wait_idle();
  endtask

  task automatic run_random();
    int gap;
    set_control({1'b1, seed[0]});
    preload();
    for (int block = 0; block < 30; block++) begin
      if (chance(60))
        push_refill(pick(0, 3), pick(0, 31), pick(1, 3), model.edge_count + longint'(pick(0, 40)));
      gap = 0;
      for (int i = 0; i < 60; i++) begin
        if (chance(15))
          gap += pick(1, 6);
        push_quad(mixed_quad(4'hf), model.edge_count + longint'(gap));
      end
      wait_stream();
    end
    wait_idle();
  endtask

  // ----------------------------------------------------------------
  // Tap lanes
  // ----------------------------------------------------------------

  // One cycle of the lanes driver. req_valid stays 1 while quads are left. A one-beat refill
  // of slot 3 is offered every 20 to 40 cycles, once no quad of slot 3 is offered or
  // arbitrating, and the first quad offered after the beat's edge reads its four texels.
  task automatic lanes_stimulus(input longint cycle, input bit beat_taken, input bit [3:0] busy);
    bit [9:0] address;
    bit       beat_offered;
    bit       slot_3_offered;
    if (beat_taken) begin
      lanes_reader_due   = 1'b1;
      lanes_beat_address = fill_address;
      lanes_next_beat    = cycle + pick(20, 40);
    end
    beat_offered = offered_beat != null;
    slot_3_offered = 1'b0;
    if (offered_quad != null)
      slot_3_offered = offered_quad.slot == 2'd3;
    if (!beat_offered && !lanes_reader_due && lanes_quads_left > 0 && cycle >= lanes_next_beat && !busy[3] &&
        !slot_3_offered) begin
      address = {2'd3, 5'(pick(0, 31)), 3'(pick(0, 7))};
      offered_beat = new(address, random_beat_data(), 1'b1, 1'b1, 0);
      beat_offered = 1'b1;
      lanes_offer_edges.push_back(cycle + 1);
    end
    if (offered_quad == null)
      if (lanes_quads_left > 0) begin
        if (lanes_reader_due && !beat_offered) begin
          offered_quad = spread_quad(3, 4 * int'(lanes_beat_address[2:0]),
                                     int'(lanes_beat_address[7:3]) + 32 - pick(0, 3));
          lanes_reader_due = 1'b0;
          lanes_readers++;
        end else begin
          offered_quad = spread_quad(pick(0, 2), pick(0, 31), pick(0, 31));
        end
        lanes_quads_left--;
        if (pins_on)
          pin_offer_edges.push_back(cycle + 1);
      end
  endtask

  // A clean stream against sparse fills, at the lane count of the build. The sixteen taps
  // of a spread quad sit on sixteen banks, so no quad has a bank conflict, and every beat's
  // bank row is one that every quad reads. Each quad must return within
  // CLEAN_LATENCY_BOUND cycles of its acceptance, with the texels of the beats accepted
  // before it, which the scoreboard checks. Every beat must be taken and land. Below 16 lanes
  // fill_ready is 0 in each cycle with a beat held while a quad arbitrates, and req_ready
  // must be 0 in those cycles too. A spread quad has eligible taps on the beat's bank row in
  // one of its two arbitration cycles only, so a beat is refused in two cycles at most, the
  // last of one quad and the first of the next, and fill_ready is 1 again by the third
  // cycle after the beat's edge.
  task automatic run_lanes();
    string      test;
    int         count;
    longint     start;
    bit [9:0]   address;
    bit [255:0] data;
    longint     first;
    longint     last;
    longint     accepted;
    int         latency;
    int         latency_min;
    int         latency_max;
    int         beats;
    int         low;
    int         low_max;
    int         refused;
    int         wait_max;
    bit [15:0]  banks;
    tex_request request;
    tex_quad    quad;
    string      timing;

    test = $sformatf("lanes at %0d", TAP_LANES);
    if (MODEL_EXACT)
      set_control(2'b10);
    require(!model.swizzle, "swizzle off for the spread quads");
    request = spread_quad(0, pick(0, 31), pick(0, 31));
    quad = new(request, 0);
    quad.map_banks(1'b0);
    banks = '0;
    for (int t = 0; t < 16; t++)
      banks[quad.bank[t]] = 1'b1;
    require(banks == 16'hffff, "one tap on each bank in a spread quad");
    preload();

    count = 320;
    start_pins();
    scoreboard_on = 1'b1;
    lanes_offer_edges.delete();
    lanes_readers    = 0;
    lanes_reader_due = 1'b0;
    lanes_next_beat  = model.edge_count + pick(10, 30);
    lanes_quads_left = count;
    lanes_active     = 1'b1;
    for (int waited = 0; lanes_quads_left > 0; waited++) begin
      @(posedge clk);
      if (waited > 20000)
        finish_fail("watchdog: lanes stream not taken");
    end
    lanes_active = 1'b0;
    wait_idle();
    pins_on = 1'b0;
    scoreboard_on = !MODEL_EXACT;

    // Scenario
    require(pin_quad_edges.size() == count && pin_return_cycles.size() == count, "every quad of the stream returned");
    first = pin_quad_edges[0];
    last  = pin_quad_edges[count - 1];
    for (longint n = first; n <= last; n++)
      require(pin_req_valid_at[n], "req_valid held at 1 through the stream");
    require(MODEL_EXACT || last - first >= 2 * (count - 4), "two cycles a quad below 16 lanes");
    beats = pin_beat_edges.size();
    require(beats >= 8 && lanes_readers >= beats - 1, "beats and their readers inside the stream");

    // Latency
    latency_min = 1000;
    latency_max = 0;
    for (int j = 0; j < count; j++) begin
      latency = int'(pin_return_cycles[j] + 1 - pin_quad_edges[j]);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      verify(latency <= CLEAN_LATENCY_BOUND,
             $sformatf("%s: quad %0d of the stream, accepted at edge %0d, returns after %0d cycles, more than %0d",
                       test, j, pin_quad_edges[j], latency, CLEAN_LATENCY_BOUND));
    end
    // The cycle model counts the quads that it finds clean itself
    if (!MODEL_EXACT)
      clean_count += count;
    if (latency_max > clean_latency_max)
      clean_latency_max = latency_max;

    // Fill progress
    verify(beats == lanes_offer_edges.size(),
           $sformatf("%s: %0d beats offered, %0d accepted", test, lanes_offer_edges.size(), beats));
    wait_max = 0;
    low_max  = 0;
    refused  = 0;
    for (int i = 0; i < beats && i < lanes_offer_edges.size(); i++) begin
      accepted = pin_beat_edges[i];
      if (accepted - lanes_offer_edges[i] > wait_max)
        wait_max = int'(accepted - lanes_offer_edges[i]);
      verify(accepted - lanes_offer_edges[i] <= 4,
             $sformatf("%s: beat offered from edge %0d accepted only at edge %0d", test, lanes_offer_edges[i], accepted));
      if (MODEL_EXACT)
        continue;
      low = 0;
      while (pin_fill_ready_in.exists(accepted + low) && !pin_fill_ready_in[accepted + low] && low < 64)
        low++;
      if (low > low_max)
        low_max = low;
      if (low > 1)
        refused += low - 1;
      for (int k = 0; k < low; k++)
        verify(!pin_req_ready_in[accepted + k],
               $sformatf("%s: req_ready 1 in cycle %0d with fill_ready 0 for the beat accepted at edge %0d", test,
                         accepted + k, accepted));
      verify(low <= 3,
             $sformatf("%s: fill_ready low in cycles %0d to %0d after the beat accepted at edge %0d, which spread quads refuse in two cycles at most",
                       test, accepted, accepted + low - 1, accepted));
    end
    timing = "";
    if (MODEL_EXACT)
      timing = ", timing compared with the cycle model";
    $display("INFO %s: %0d quads accepted in edges %0d to %0d with req_valid held, latency %0d to %0d cycles (bound %0d), %0d beats taken at most %0d edges after their offer and read back by %0d quads, %0d refused beat cycles, fill_ready low for at most %0d cycles after a beat, %0d returns checked against the beats%s",
             test, count, first, last, latency_min, latency_max, CLEAN_LATENCY_BOUND, beats, wait_max, lanes_readers,
             refused, low_max, scoreboard_checked, timing);

    // A beat accepted while a quad with all sixteen taps on one bank of the beat's bank row
    // replays, and a reader of the beat offered from the edge after the beat's, which
    // reaches arbitration right behind that quad. Below 16 lanes the beat waits until the
    // quad leaves, and the reader must still return its texels.
    test = $sformatf("lanes at %0d, reader behind a waiting beat", TAP_LANES);
    wait_idle();
    scoreboard_on = 1'b1;
    start_pins();
    start = model.edge_count + 3;
    address = {2'd3, 5'(4 * pick(0, 7) + 1), 3'(pick(0, 7))};
    data = random_beat_data();
    push_quad(one_bank_quad(0, pick(0, 3), 4 + pick(0, 3)), start);
    push_beat(address, data, 1'b1, 1'b1, start + 3);
    push_quad(beat_reader(address, 2), start + 4);
    wait_idle();
    pins_on = 1'b0;
    scoreboard_on = !MODEL_EXACT;
    require(pin_quad_edges.size() == 2 && pin_return_cycles.size() == 2 && pin_beat_edges.size() == 1,
            "every quad and beat of the test transferred");
    require(pin_quad_edges[0] == start && pin_beat_edges[0] == start + 3 && pin_offer_edges[1] == start + 4 &&
            pin_return_cycles[0] > start + 16, "beat accepted while the quad replays and its reader offered from the edge after it");
    check_beat_read(test, 1, data, 2'd2, "the beat");
    $display("INFO %s: beat accepted at edge %0d, reader offered from edge %0d, accepted at %0d, returned in cycle %0d",
             test, pin_beat_edges[0], pin_offer_edges[1], pin_quad_edges[1], pin_return_cycles[1]);
  endtask

  // ----------------------------------------------------------------
  // Power-up
  // ----------------------------------------------------------------

`ifdef TEX_BENCH_DEPOSIT
  // Ring side out of reset, with a write request raised and CONTROL 2'b10 in the holding
  // register, as a power-up state may leave it. Only builds of the RTL define
  // TEX_BENCH_DEPOSIT, because a netlist has none of these names.
  task automatic deposit_ring_power_up(output bit done);
    dut.u_registers.u_ring_node.u_reset_sync.first_stage  = 1'b1;
    dut.u_registers.u_ring_node.u_reset_sync.second_stage = 1'b1;
    dut.u_registers.u_ring_node.write_request             = 1'b1;
    dut.u_registers.u_ring_node.write_is_clear            = 1'b0;
    dut.u_registers.u_ring_node.write_data                = 2'b10;
    done = 1'b1;
  endtask
`else
  task automatic deposit_ring_power_up(output bit done);
    done = 1'b0;
  endtask
`endif

  // Power-up with rst_n low from time zero and ring_rst_n high, so that the ring side keeps
  // its power-up state until a ring reset, which comes only some cycles after the core has
  // left its reset. No ring write is sent, so CONTROL must read 0 and nothing may be
  // counted until software writes CONTROL, whatever request the ring side raised at
  // power-up. The ring master sends no message to the node until the ring reset, because
  // the ring side's outputs are not judged before a reset has acted.
  task automatic run_power_up();
    string     names [5] = '{"QUADS", "REPLAYS", "MERGED", "FILL_DEFERRALS", "BORDER_TAPS"};
    int        spread;
    int        core_width;
    longint    core_release;
    longint    ring_reset_from;
    bit [31:0] control;
    bit [31:0] status;
    bit [31:0] value;
    int        sent;

    spread = seed;
    foreach (test_name[i])
      spread += int'(test_name[i]) * (i + 1);
    core_width = CORE_RESET_MIN_CYCLES + 1 + spread % 8;
    if (power_up_deposited)
      $display("INFO power_up: ring side set at time zero out of reset, with a write request raised and CONTROL 2'b10 in the holding register");
    else
      $display("NOTE power_up: this build does not set the ring side's power-up state, which only RTL builds that define TEX_BENCH_DEPOSIT do; the ring side starts from the simulator's start state, which need not raise a request");
    wait_edges(core_width);
    core_reset_request = 1'b0;
    while (model.in_reset)
      @(posedge clk);
    core_release = model.edge_count;
    wait_edges(pick(4, 24));
    ring_reset_from = ring_edge + 1;
    ring_reset_pulse(RING_RESET_MIN_CYCLES);

    // CONTROL and STATUS about 12 ring cycles after the ring reset
    while (ring_edge < ring_reset_end + 11)
      @(posedge ring_clk);
    ring_read(8'h01, control);
    verify(control == 32'h0,
           $sformatf("power_up: CONTROL reads %h %0d ring edges after the ring reset, with no ring write posted",
                     control, ring_edge - ring_reset_end));
    ring_read(8'h03, status);
    verify(status == 32'h0,
           $sformatf("power_up: STATUS reads %h %0d ring edges after the ring reset, with neither domain in reset and no write posted",
                     status, ring_edge - ring_reset_end));
    ring_background = 1'b1;
    while (!model.req_ready)
      @(posedge clk);

    // Quads before CONTROL is written are not counted
    preload();
    sent = 32;
    for (int i = 0; i < sent; i++)
      push_quad(mixed_quad(4'hf));
    wait_idle();
    for (int c = 0; c < 5; c++) begin
      settled_counter(c, value);
      verify(value == 32'h0,
             $sformatf("power_up: %s reads %0d after %0d quads, with CONTROL never written", names[c], value, sent));
    end

    // Counting once software has written CONTROL
    set_control(2'b10);
    sent = 40;
    for (int i = 0; i < sent; i++)
      push_quad(mixed_quad(4'hf));
    settled_counter(COUNT_QUADS, value);
    verify(value == 32'(sent),
           $sformatf("power_up: QUADS reads %0d after %0d quads counted once CONTROL was written", value, sent));
    $display("INFO power_up: core out of reset at edge %0d, ring reset from ring edge %0d to %0d, CONTROL %h and STATUS %h after it, QUADS %0d after %0d quads counted",
             core_release, ring_reset_from, ring_reset_end, control, status, value, sent);
  endtask

  // ----------------------------------------------------------------
  // Clocks, watchdog and run selection
  // ----------------------------------------------------------------

  initial begin
    int period_ps;
    int node;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("border_skip=%d", border_skip));
    if ($value$plusargs("node_id=%h", node))
      ring_node_id = node[7:0];
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = int'(period_ns * 1000.0);
    clk_high_ps   = period_ps / 2;
    clk_low_ps    = period_ps - clk_high_ps;
    ring_period   = 2 * RING_HALF_PS * 1ps;
    copy_age_time = COPY_AGE_RING_CYCLES * ring_period;
    clk_low_time  = clk_low_ps * 1ps;
    clk_period    = period_ps * 1ps;
    // The power-up reset acts by the second clk edge, from any start, and holds the
    // acknowledge high from the third
    reset_ack_time = 3 * clk_period;
    core_state    = 32'h1234_5679 ^ (32'(seed) * 32'h9e37_79b9);
    ring_state    = 32'h8765_4323 ^ (32'(seed) * 32'h85eb_ca6b);
    if (core_state == 0)
      core_state = 1;
    if (ring_state == 0)
      ring_state = 1;
    for (int s = 0; s < 4; s++)
      last_beat_edge[s] = -1;

    model = new(border_skip != 0);
    image = new();
    history_last = register_image();
    history.push_back('{stamp: 0.0, value: history_last});

    // A power-up run holds ring_rst_n high from time zero
    power_up_run = test_name == "power_up" || $test$plusargs("power_up");
    if (power_up_run) begin
      ring_reset_request = 1'b0;
      ring_rst_n         = 1'b1;
      ring_background    = 1'b0;
      deposit_ring_power_up(power_up_deposited);
    end

    // First edge sees the reset inputs of time zero
    model.step(1'b0, 1'b0, null, 1'b0, '0, '0);

    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(RING_PHASE_PS * 1ps);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF_PS * 1ps) ring_clk = 1'b0;
          #(RING_HALF_PS * 1ps);
        end
      end
      begin
        #(WATCHDOG_NS * 1ns);
        finish_fail($sformatf("watchdog: run %s not finished after %0d ns", test_name, WATCHDOG_NS));
      end
    join_none

    if (!MODEL_EXACT && test_name != "lanes" && test_name != "power_up")
      finish_fail($sformatf("test %s needs the cycle model, which covers 16 tap lanes, and this build has %0d",
                            test_name, TAP_LANES));
    if (power_up_run)
      run_power_up();
    else
      start_run();
    case (test_name)
      "workload":   run_workload();
      "conflicts":  run_conflicts();
      "fills":      run_fills();
      "modes":      run_modes();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "registers":  run_registers();
      "swizzle":    run_swizzle();
      "gather":     run_gather();
      "random":     run_random();
      "lanes":      run_lanes();
      "power_up":   ;
      default:      finish_fail($sformatf("unknown test %s", test_name));
    endcase
    check_registers_settled();

    if (clean_count > 0)
      $display("FIGURE clean_latency_cycles %0d", clean_latency_max);
    $display("INFO quads %0d returned %0d clean %0d replays %0d merges %0d deferrals %0d cycles %0d",
             model.quad_count, returned_count, clean_count, model.stat_replays, model.stat_merges,
             model.stat_deferrals, model.edge_count);
    $display("INFO copy_age_ring_cycles %0.2f ring_reads %0d", copy_age_max / ring_period, ring_served_count);
    $display("INFO core_resets %0d shortest %0d ring_resets %0d shortest %0d", core_reset_pulses, core_reset_shortest,
             ring_reset_pulses, ring_reset_shortest);
    $display("INFO status_pending_reads %0d latest_after_write %0d refused_writes %0d first_copy_after_reset %0d status_reads_unjudged %0d",
             status_reads_high, pending_high_max, refused_writes, copy_first_max, status_reads_open);
    if (error_count != 0)
      finish_fail($sformatf("%0d mismatches", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
