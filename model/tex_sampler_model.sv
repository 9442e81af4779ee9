// ------------------------------------------------------------------
// tex_sampler_model.sv   Cycle-level reference model of the sampler
// ------------------------------------------------------------------

package tex_sampler_model_pkg;

  // ----------------------------------------------------------------
  // Counter indices
  // ----------------------------------------------------------------

  localparam int COUNT_QUADS     = 0;
  localparam int COUNT_REPLAYS   = 1;
  localparam int COUNT_MERGED    = 2;
  localparam int COUNT_DEFERRALS = 3;
  localparam int COUNT_BORDER    = 4;

  // ----------------------------------------------------------------
  // Address arithmetic
  // ----------------------------------------------------------------

  function automatic int resolve_axis(input int coordinate, input int size_log2, input int mode,
                                      output bit outside);
    int size;
    int folded;
    size = 1 << size_log2;
    outside = (coordinate < 0) || (coordinate >= size);
    case (mode)
      0: return coordinate & (size - 1);
      1: begin
        folded = coordinate & (2 * size - 1);
        return (folded < size) ? folded : 2 * size - 1 - folded;
      end
      default: return (coordinate < 0) ? 0 : ((coordinate >= size) ? size - 1 : coordinate);
    endcase
  endfunction

  function automatic bit [3:0] texel_bank(input bit [4:0] x, input bit [4:0] y, input bit swizzle);
    bit [1:0] row;
    row = y[1:0] ^ (swizzle ? x[3:2] : 2'b00);
    return {row, x[1:0]};
  endfunction

  function automatic bit [7:0] texel_word(input bit [4:0] x, input bit [4:0] y, input bit [1:0] slot);
    return {slot, y[4:2], x[4:2]};
  endfunction

  function automatic bit [31:0] gather(input bit [63:0] texel, input bit [1:0] component);
    bit [127:0] doubled;
    doubled = {texel, texel} >> (16 * component);
    return doubled[31:0];
  endfunction

  // ----------------------------------------------------------------
  // Quad request as offered at the port
  // ----------------------------------------------------------------

  class tex_request;
    bit [63:0] u;
    bit [63:0] v;
    bit [3:0]  width_log2;
    bit [3:0]  height_log2;
    bit [1:0]  slot;
    bit        offset_enable;
    bit [15:0] offset_u;
    bit [15:0] offset_v;
    bit [31:0] address_mode;
    bit [1:0]  component;

    function new();
      u             = '0;
      v             = '0;
      width_log2    = '0;
      height_log2   = '0;
      slot          = '0;
      offset_enable = 1'b0;
      offset_u      = '0;
      offset_v      = '0;
      address_mode  = '0;
      component     = '0;
    endfunction

    function void set_pixel(input int pixel, input int u_value, input int v_value);
      u[16 * pixel +: 16] = u_value[15:0];
      v[16 * pixel +: 16] = v_value[15:0];
    endfunction

    function void set_offset(input int tap, input int u_offset, input int v_offset);
      offset_u[4 * tap +: 4] = u_offset[3:0];
      offset_v[4 * tap +: 4] = v_offset[3:0];
    endfunction

    function void set_all_modes(input bit [1:0] mode);
      for (int t = 0; t < 16; t++)
        address_mode[2 * t +: 2] = mode;
    endfunction

    // Unresolved tap coordinate on 17 bits, returned as int
    function int tap_u(input int tap);
      int base;
      int delta;
      base = int'($signed(u[16 * (tap / 4) +: 16]));
      delta = offset_enable ? int'($signed(offset_u[4 * (tap % 4) +: 4])) : (tap % 4) % 2;
      return base + delta;
    endfunction

    function int tap_v(input int tap);
      int base;
      int delta;
      base = int'($signed(v[16 * (tap / 4) +: 16]));
      delta = offset_enable ? int'($signed(offset_v[4 * (tap % 4) +: 4])) : (tap % 4) / 2;
      return base + delta;
    endfunction

    function tex_request copy();
      tex_request other;
      other = new();
      other.u             = u;
      other.v             = v;
      other.width_log2    = width_log2;
      other.height_log2   = height_log2;
      other.slot          = slot;
      other.offset_enable = offset_enable;
      other.offset_u      = offset_u;
      other.offset_v      = offset_v;
      other.address_mode  = address_mode;
      other.component     = component;
      return other;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Quad as tracked through the pipeline
  // ----------------------------------------------------------------

  class tex_quad;
    tex_request request;
    int         index;
    bit [4:0]   x [16];
    bit [4:0]   y [16];
    bit [3:0]   bank [16];
    bit [7:0]   word [16];
    bit [15:0]  border;
    bit [31:0]  data [16];
    bit [15:0]  unwritten_read;
    longint     accept_edge;
    longint     enter_edge;
    longint     return_cycle;
    int         stage2_cycles;
    bit         deferred;
    bit         same_word_denied;
    bit         bank_conflict;

    function new(input tex_request source, input int number);
      bit outside_u;
      bit outside_v;
      int mode;
      int resolved_u;
      int resolved_v;
      request          = source.copy();
      index            = number;
      border           = '0;
      unwritten_read   = '0;
      accept_edge      = 0;
      enter_edge       = 0;
      return_cycle     = 0;
      stage2_cycles    = 0;
      deferred         = 1'b0;
      same_word_denied = 1'b0;
      bank_conflict    = 1'b0;
      for (int t = 0; t < 16; t++) begin
        mode = int'(request.address_mode[2 * t +: 2]);
        resolved_u = resolve_axis(request.tap_u(t), int'(request.width_log2), mode, outside_u);
        resolved_v = resolve_axis(request.tap_v(t), int'(request.height_log2), mode, outside_v);
        x[t] = resolved_u[4:0];
        y[t] = resolved_v[4:0];
        border[t] = (mode == 3) && (outside_u || outside_v);
        bank[t] = '0;
        word[t] = '0;
        data[t] = '0;
      end
    endfunction

    function void map_banks(input bit swizzle);
      for (int t = 0; t < 16; t++) begin
        bank[t] = texel_bank(x[t], y[t], swizzle);
        word[t] = texel_word(x[t], y[t], request.slot);
      end
    endfunction

    // Two taps of one bank on different texels
    function bit conflicts(input bit [15:0] taps);
      for (int a = 0; a < 16; a++)
        for (int b = a + 1; b < 16; b++)
          if (taps[a] && taps[b] && bank[a] == bank[b] && word[a] != word[b])
            return 1'b1;
      return 1'b0;
    endfunction

    function bit [511:0] return_data();
      bit [511:0] value;
      value = '0;
      for (int t = 0; t < 16; t++)
        if (!border[t])
          value[32 * t +: 32] = data[t];
      return value;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Sampler model
  // ----------------------------------------------------------------

  // The cycle timing is that of 16 tap lanes. With fewer lanes the bench steps the model
  // without transfers, so that it keeps only the resets and CONTROL.

  class tex_sampler_model;

    // Set in the later revision, where border taps are never pending and never read
    bit         border_skip;

    // Texel store image, by bank and word
    bit [63:0]  memory  [16][256];
    bit         written [16][256];

    // CONTROL and counters
    bit         swizzle;
    bit         counter_enable;
    bit [31:0]  counter [5];
    bit         control_write_waiting;
    bit [1:0]   control_write_value;
    longint     control_write_edge;
    bit         clear_waiting;
    longint     clear_edge;

    // Reset synchroniser stages, high once released
    bit         reset_first;
    bit         reset_second;
    bit         in_reset;

    // Intake and arbitration stage
    tex_quad    intake [$];
    tex_quad    stage2;
    bit [15:0]  pending;
    bit         first_cycle;
    int         fill_wait;

    // Fill intake
    bit         fill_held;
    bit [9:0]   fill_address;
    bit [255:0] fill_data;

    // Quads between arbitration and the output register
    tex_quad    returning [$];

    // Outputs during the current cycle
    bit         req_ready;
    bit         fill_ready;
    bit [3:0]   fill_slot_busy;
    bit         ret_valid;
    bit [511:0] ret_data;
    bit [15:0]  ret_border;
    bit         ret_known;

    // Events of the latest edge
    longint     edge_count;
    tex_quad    accepted_quad;
    tex_quad    returned_quad;
    bit         fill_accepted;
    int         quad_count;
    bit         inconsistent;

    // Scenario statistics
    int         stat_deferrals;
    int         stat_same_word_denials;
    int         stat_fill_waits;
    int         stat_fill_reset_claims;
    int         stat_replays;
    int         stat_merges;
    int         stat_border_taps;
    int         stat_dropped;
    int         stat_withdrawn;

    function new(input bit skip_border = 1'b0);
      border_skip = skip_border;
      for (int b = 0; b < 16; b++)
        for (int w = 0; w < 256; w++) begin
          memory[b][w]  = '0;
          written[b][w] = 1'b0;
        end
      swizzle               = 1'b0;
      counter_enable        = 1'b0;
      for (int c = 0; c < 5; c++)
        counter[c] = '0;
      control_write_waiting = 1'b0;
      control_write_value   = '0;
      control_write_edge    = 0;
      clear_waiting         = 1'b0;
      clear_edge            = 0;
      reset_first           = 1'b0;
      reset_second          = 1'b0;
      in_reset              = 1'b1;
      stage2                = null;
      pending               = '0;
      first_cycle           = 1'b0;
      fill_wait             = 0;
      fill_held             = 1'b0;
      fill_address          = '0;
      fill_data             = '0;
      req_ready             = 1'b0;
      fill_ready            = 1'b0;
      fill_slot_busy        = '0;
      ret_valid             = 1'b0;
      ret_data              = '0;
      ret_border            = '0;
      ret_known             = 1'b0;
      edge_count            = 0;
      accepted_quad         = null;
      returned_quad         = null;
      fill_accepted         = 1'b0;
      quad_count            = 0;
      inconsistent          = 1'b0;
      stat_deferrals         = 0;
      stat_same_word_denials = 0;
      stat_fill_waits        = 0;
      stat_fill_reset_claims = 0;
      stat_replays           = 0;
      stat_merges            = 0;
      stat_border_taps       = 0;
      stat_dropped           = 0;
      stat_withdrawn         = 0;
    endfunction

    // A ring write takes effect at the given edge. A core reset between the posting and that
    // edge withdraws it, because the core's acknowledge stays high through the reset.
    function void write_control(input bit [1:0] value, input longint apply_edge);
      control_write_waiting = 1'b1;
      control_write_value   = value;
      control_write_edge    = apply_edge;
    endfunction

    function void clear_counters(input longint apply_edge);
      clear_waiting = 1'b1;
      clear_edge    = apply_edge;
    endfunction

    // Handle tests stay out of compound conditions, which this simulator can misjudge
    function bit idle();
      bit stage2_empty;
      stage2_empty = (stage2 == null);
      if (!stage2_empty)
        return 1'b0;
      return intake.size() == 0 && returning.size() == 0 && !fill_held;
    endfunction

    function void count(input int which, input int amount);
      if (counter_enable)
        counter[which] += amount;
    endfunction

    // Texel store image, as written by one fill beat
    function void write_beat(input bit [9:0] address, input bit [255:0] data, input bit swizzle_now);
      bit [1:0] slot;
      bit [4:0] row_y;
      bit [2:0] column;
      bit [1:0] bank_row;
      bit [7:0] target;
      slot     = address[9:8];
      row_y    = address[7:3];
      column   = address[2:0];
      bank_row = row_y[1:0] ^ (swizzle_now ? column[1:0] : 2'b00);
      target   = {slot, row_y[4:2], column};
      for (int j = 0; j < 4; j++) begin
        memory[{bank_row, j[1:0]}][target]  = data[64 * j +: 64];
        written[{bank_row, j[1:0]}][target] = 1'b1;
      end
    endfunction

    // --------------------------------------------------------------
    // One rising clk edge: inputs as sampled at the edge
    // --------------------------------------------------------------
    function void step(input bit rst_n, input bit req_valid, input tex_request request,
                       input bit fill_valid, input bit [9:0] fill_address_in,
                       input bit [255:0] fill_data_in);
      bit         quad_accept;
      bit         fill_accept;
      bit         claim;
      bit [15:0]  claimed_banks;
      bit [15:0]  eligible;
      bit [15:0]  served;
      bit [15:0]  denied;
      bit [15:0]  remaining;
      bit [15:0]  skip;
      bit [1:0]   claim_row;
      bit [7:0]   claim_word;
      bit         leave;
      bit         load_next;
      bit         ready_allowed;
      bit         same_word;
      int         winners;
      int         winner;
      tex_quad    quad;

      edge_count++;
      accepted_quad = null;
      returned_quad = null;

      quad_accept = req_valid && req_ready;
      fill_accept = fill_valid && fill_ready;
      fill_accepted = fill_accept;

      // Fill claim
      claim = fill_held && fill_wait == 0;
      claimed_banks = '0;
      claim_row  = fill_address[4:3] ^ (swizzle ? fill_address[1:0] : 2'b00);
      claim_word = {fill_address[9:8], fill_address[7:5], fill_address[2:0]};
      if (claim)
        for (int j = 0; j < 4; j++)
          claimed_banks[{claim_row, j[1:0]}] = 1'b1;
      if (fill_held && !claim)
        stat_fill_waits++;

      // Arbitration cycle of the quad in S2
      leave = 1'b0;
      remaining = '0;
      if (stage2 != null) begin
        skip = border_skip ? stage2.border : 16'h0000;
        eligible = first_cycle ? (16'hffff & ~skip) : pending;
        if (first_cycle)
          stage2.bank_conflict = stage2.conflicts(eligible);
        served = '0;
        denied = '0;
        same_word = 1'b0;
        winners = 0;
        for (int b = 0; b < 16; b++) begin
          winner = -1;
          for (int t = 0; t < 16; t++)
            if (eligible[t] && stage2.bank[t] == b[3:0]) begin
              if (claimed_banks[b]) begin
                denied[t] = 1'b1;
                if (stage2.word[t] == claim_word)
                  same_word = 1'b1;
              end else if (winner < 0) begin
                winner = t;
              end
            end
          if (winner >= 0) begin
            winners++;
            for (int t = 0; t < 16; t++)
              if (eligible[t] && stage2.x[t] == stage2.x[winner] && stage2.y[t] == stage2.y[winner])
                served[t] = 1'b1;
          end
        end

        for (int t = 0; t < 16; t++)
          if (served[t]) begin
            stage2.data[t] = gather(memory[stage2.bank[t]][stage2.word[t]], stage2.request.component);
            if (!written[stage2.bank[t]][stage2.word[t]])
              stage2.unwritten_read[t] = 1'b1;
          end

        // A deferral stops fills until the deferred quad and every quad
        // accepted up to this edge have left S2
        if (denied != 0) begin
          fill_wait = 1 + intake.size() + int'(quad_accept);
          stage2.deferred = 1'b1;
          count(COUNT_DEFERRALS, 1);
          stat_deferrals++;
        end
        if (same_word) begin
          stage2.same_word_denied = 1'b1;
          stat_same_word_denials++;
        end
        if (!first_cycle) begin
          count(COUNT_REPLAYS, 1);
          stat_replays++;
        end
        count(COUNT_MERGED, $countones(served) - winners);
        stat_merges += $countones(served) - winners;
        if (first_cycle) begin
          count(COUNT_BORDER, $countones(stage2.border));
          stat_border_taps += $countones(stage2.border);
        end

        stage2.stage2_cycles++;
        remaining = eligible & ~served;
        if (remaining == 0) begin
          leave = 1'b1;
          stage2.return_cycle = edge_count + 5;
          returning.push_back(stage2);
        end
      end

      // Claimed beat lands before any later read
      if (claim) begin
        write_beat(fill_address, fill_data, swizzle);
        fill_held = 1'b0;
        if (in_reset)
          stat_fill_reset_claims++;
      end
      // A second waiting beat has no place in the one-entry intake
      if (fill_accept) begin
        if (fill_held)
          inconsistent = 1'b1;
        fill_held    = 1'b1;
        fill_address = fill_address_in;
        fill_data    = fill_data_in;
      end

      // S1 and S2 registers
      load_next = (stage2 == null);
      if (leave)
        load_next = 1'b1;
      if (load_next) begin
        stage2 = null;
        pending = '0;
        first_cycle = 1'b0;
        if (leave && fill_wait > 0)
          fill_wait--;
        if (intake.size() > 0) begin
          stage2 = intake.pop_front();
          stage2.map_banks(swizzle);
          stage2.enter_edge = edge_count;
          first_cycle = 1'b1;
        end
      end else begin
        first_cycle = 1'b0;
        pending = remaining;
      end

      // Intake
      if (quad_accept) begin
        quad = new(request, quad_count);
        quad_count++;
        quad.accept_edge = edge_count;
        intake.push_back(quad);
        accepted_quad = quad;
        count(COUNT_QUADS, 1);
      end

      // Output register
      ret_valid = 1'b0;
      if (returning.size() > 0)
        if (returning[0].return_cycle == edge_count) begin
          returned_quad = returning.pop_front();
          ret_valid  = 1'b1;
          ret_data   = returned_quad.return_data();
          ret_border = returned_quad.border;
          ret_known  = 1'b1;
        end

      // Core reset
      if (in_reset) begin
        stat_dropped += intake.size() + returning.size();
        if (stage2 != null)
          stat_dropped++;
        intake.delete();
        stage2 = null;
        pending = '0;
        first_cycle = 1'b0;
        fill_wait = 0;
        returning.delete();
        if (control_write_waiting || clear_waiting)
          stat_withdrawn++;
        control_write_waiting = 1'b0;
        clear_waiting = 1'b0;
        ret_valid = 1'b0;
        ret_known = 1'b0;
        returned_quad = null;
        swizzle = 1'b0;
        counter_enable = 1'b0;
        for (int c = 0; c < 5; c++)
          counter[c] = '0;
      end else begin
        if (control_write_waiting && edge_count >= control_write_edge) begin
          swizzle        = control_write_value[0];
          counter_enable = control_write_value[1];
          control_write_waiting = 1'b0;
        end
        if (clear_waiting && edge_count >= clear_edge) begin
          for (int c = 0; c < 5; c++)
            counter[c] = '0;
          clear_waiting = 1'b0;
        end
      end

      // Reset synchroniser and registered ready outputs
      ready_allowed = reset_first && reset_second;
      reset_second = reset_first;
      reset_first  = rst_n;
      in_reset     = !reset_second;

      req_ready  = ready_allowed && intake.size() < 2;
      fill_ready = ready_allowed && fill_wait == 0;
      fill_slot_busy = '0;
      foreach (intake[i])
        fill_slot_busy[intake[i].request.slot] = 1'b1;
      if (stage2 != null)
        fill_slot_busy[stage2.request.slot] = 1'b1;
    endfunction

  endclass

endpackage
