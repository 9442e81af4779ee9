// ------------------------------------------------------------------
// tex_arbiter.sv   Bank arbiter with same-texel merge and replay
// ------------------------------------------------------------------

module tex_arbiter #(
  parameter int TAP_LANES = 16
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         load,

  input  logic [15:0][15:0]            bank_select,
  input  logic [119:0]                 same_texel,
  input  logic [119:0]                 bank_conflict,
  input  logic [15:0]                  border,
  input  logic [15:0]                  offered_banks,
  input  logic [15:0]                  claim_banks,
  input  logic [1:0]                   queued,

  output logic                         hold,
  output logic                         occupied,
  output logic                         last,
  output logic [15:0]                  read_request,
  output logic [15:0][15:0]            bank_grant,
  output logic [TAP_LANES-1:0]         lane_served,
  output logic [TAP_LANES-1:0]         lane_upper,
  output logic [TAP_LANES-1:0][3:0]    lane_bank,
  output logic                         fill_blocked,
  output logic                         fill_blocked_next,

  output logic                         count_replay,
  output logic [4:0]                   count_merged,
  output logic                         count_deferral,
  output logic [4:0]                   count_border
);

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] code;

    code = '0;
    for (int i = 0; i < 16; i++) begin
      code = code | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return code;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;

    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  logic              first;
  logic [15:0]       pending;
  logic [15:0]       skip;
  logic [15:0]       eligible;
  logic [15:0]       remaining;
  logic [15:0]       lane_wait;
  logic [15:0]       tap_claimed;
  logic [15:0]       winner;
  logic [15:0]       served;
  logic [119:0]      same_bank;
  logic [119:0]      conflict_hit;
  logic [15:0][3:0]  tap_bank;
  logic [15:0][15:0] bank_column;
  logic              any_conflict;
  logic              lane_blocked;
  logic              fill_conflict;
  logic [1:0]        fill_wait;
  logic [1:0]        fill_wait_next;
  logic              occupied_next;

  // Lane sharing
  // Tap t rides lane t mod TAP_LANES, and an upper tap waits while the
  // lower tap of its lane is still pending.
  for (genvar t = 0; t < 16; t++) begin : g_eligible
    if (t >= TAP_LANES) begin : g_upper
      assign eligible[t] = pending[t] & ~pending[t-TAP_LANES];
      assign lane_wait[t] = pending[t] & pending[t-TAP_LANES];
    end else begin : g_lower
      assign eligible[t] = pending[t];
      assign lane_wait[t] = 1'b0;
    end
  end

  // Fill claim per tap
  for (genvar t = 0; t < 16; t++) begin : g_claim
    assign tap_claimed[t] = |(bank_select[t] & claim_banks);
  end

  // Lowest eligible tap per bank
  // The pick runs on the registered pair matrices rather than on per-bank
  // request vectors, which keeps it to one AND-OR level inside the loop.
  for (genvar t = 0; t < 16; t++) begin : g_pick
    logic [15:0] blocker;

    for (genvar w = 0; w < 16; w++) begin : g_lower
      if (w < t) begin : g_pair
        assign blocker[w] = eligible[w] & same_bank[t*(t-1)/2 + w];
      end else begin : g_none
        assign blocker[w] = 1'b0;
      end
    end

    assign winner[t] = eligible[t] & ~tap_claimed[t] & ~(|blocker);
  end

  for (genvar t = 1; t < 16; t++) begin : g_row
    for (genvar w = 0; w < t; w++) begin : g_pair
      localparam int PAIR = t * (t - 1) / 2 + w;

      assign same_bank[PAIR] = same_texel[PAIR] | bank_conflict[PAIR];
      assign conflict_hit[PAIR] = pending[t] & pending[w] & bank_conflict[PAIR];
    end
  end

  // Same-texel merge
  for (genvar t = 0; t < 16; t++) begin : g_merge
    logic [15:0] mate;

    for (genvar w = 0; w < 16; w++) begin : g_mate
      if (w < t) begin : g_lower
        assign mate[w] = winner[w] & same_texel[t*(t-1)/2 + w];
      end else if (w == t) begin : g_self
        assign mate[w] = winner[w];
      end else begin : g_upper
        assign mate[w] = 1'b0;
      end
    end

    assign served[t] = eligible[t] & (|mate);
  end

  // Bank requests and grants
  // A bank reads whenever an eligible tap names it and no fill claims it,
  // which is known without waiting for the pick.
  for (genvar b = 0; b < 16; b++) begin : g_bank
    for (genvar t = 0; t < 16; t++) begin : g_tap
      assign bank_column[b][t] = bank_select[t][b];
      assign bank_grant[b][t] = winner[t] & bank_select[t][b];
    end

    assign read_request[b] = ~claim_banks[b] & (|(eligible & bank_column[b]));
  end

  // Quad stays in S2
  // Taken from the registered conflict matrix instead of remaining, so the
  // S1 and intake enables see only a few gates. It is high exactly when
  // remaining is nonzero.
  assign any_conflict = |conflict_hit;
  assign lane_blocked = |lane_wait;
  assign fill_conflict = |(eligible & tap_claimed);
  assign hold = any_conflict | lane_blocked | fill_conflict;

  assign occupied = first | (|pending);
  assign last = occupied & ~hold;

  // Fill deferral
  // A deferral stops fills until every quad accepted by the end of that
  // cycle has left S2, so no quad pays for two deferrals. The quads are the
  // deferred one and those queued in the intake, counted down as they leave.
  assign fill_wait_next = fill_conflict ? 2'd1 + queued
                                        : fill_wait - 2'(last & fill_blocked);
  assign occupied_next = load | (|remaining);

  if (TAP_LANES == 16) begin : g_deferral
    assign fill_blocked = fill_wait != 2'd0;
    assign fill_blocked_next = fill_wait_next != 2'd0;
  end else begin : g_no_deferral
    logic [15:0] tap_offered;
    logic [15:0] free_taps;

    // Below 16 lanes a quad in a stream has no cycles to spare, so a beat
    // never lengthens one. It may take the banks of lower taps on unshared
    // lanes in a first cycle that an upper tap will follow anyway, and
    // otherwise only banks that no eligible tap names.
    for (genvar t = 0; t < 16; t++) begin : g_offered
      assign tap_offered[t] = |(bank_select[t] & offered_banks);
      assign free_taps[t] = first & lane_blocked & (t >= 16 - TAP_LANES) & (t < TAP_LANES);
    end

    assign fill_blocked = |(eligible & tap_offered & ~free_taps);
    assign fill_blocked_next = occupied_next;
  end

  // Pending mask
  // Border taps are read like any other tap in this revision. The ECO sets
  // skip to the border mask of the loading quad, so they never enter the
  // pending set. A quad loads only when remaining is empty, so an OR takes
  // the place of a select.
  assign skip = '0;
  assign remaining = pending & ~served;

  always_ff @(posedge clock) begin
    if (reset) begin
      first <= 1'b0;
      pending <= '0;
      fill_wait <= 2'd0;
    end else begin
      first <= load;
      pending <= remaining | ({16{load}} & ~skip);
      fill_wait <= fill_wait_next;
    end
  end

  // Lanes
  for (genvar t = 0; t < 16; t++) begin : g_code
    assign tap_bank[t] = encode(bank_select[t]);
  end

  for (genvar l = 0; l < TAP_LANES; l++) begin : g_lane
    if (l + TAP_LANES < 16) begin : g_shared
      assign lane_upper[l] = served[l+TAP_LANES];
      assign lane_served[l] = served[l] | served[l+TAP_LANES];
      assign lane_bank[l] = lane_upper[l] ? tap_bank[l+TAP_LANES] : tap_bank[l];
    end else begin : g_single
      assign lane_upper[l] = 1'b0;
      assign lane_served[l] = served[l];
      assign lane_bank[l] = tap_bank[l];
    end
  end

  // Counter events
  assign count_replay = ~first & (|pending);
  assign count_merged = count_ones(served & ~winner);
  assign count_deferral = fill_conflict;
  assign count_border = first ? count_ones(border) : 5'd0;

endmodule
