// ------------------------------------------------------------------
// tex_fill_intake.sv   Fill beat intake, bank claim and write data
// ------------------------------------------------------------------

module tex_fill_intake #(
  parameter int TAP_LANES = 16
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             swizzle,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [9:0]       fill_address,
  input  logic [255:0]     fill_data,

  input  logic             fill_blocked,
  input  logic             fill_blocked_next,

  output logic [15:0]      offered_banks,
  output logic [15:0]      claim_banks,
  output logic             beat_may_wait,
  output logic [7:0]       fill_word,
  output logic [3:0][63:0] write_data
);

  logic         accept;
  logic         claim;
  logic         beat_valid;
  logic         ready_register;
  logic [7:0]   beat_word;
  logic [3:0]   plain_row;
  logic [3:0]   swizzled_row;
  logic [3:0]   claim_row;
  logic         beat_refused;
  logic         beat_held;
  logic         ready_next;
  logic [255:0] beat_data;
  logic         beat_clock;
  logic         write_clock;

  assign accept = fill_valid & fill_ready;
  assign claim = beat_valid & ~fill_blocked;
  assign beat_refused = beat_valid & fill_blocked;
  assign beat_held = accept | beat_refused;
  assign beat_may_wait = beat_held & fill_blocked_next;

  // Handshake
  // Below 16 lanes a beat can be refused in any cycle with a quad in S2,
  // so ready falls while a beat may still be waiting in the next cycle.
  if (TAP_LANES == 16) begin : g_ready_deferral
    assign ready_next = ~fill_blocked_next;
  end else begin : g_ready_beat
    assign ready_next = ~beat_may_wait;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  assign fill_ready = ready_register & ~reset;

  // A beat accepted before a core reset must still land, so beat_valid has
  // no reset. It clears itself during reset because fill_ready is low and the
  // fill block is cleared, which lets a waiting beat claim.
  always_ff @(posedge clock) begin
    beat_valid <= beat_held;
  end

  // Beat register
  // The gate ignores the core reset. An open gate would overwrite a beat
  // that waits through the reset.
  tex_clock_gate u_beat_gate (
    .clock       (clock),
    .reset       (1'b0),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_word <= {fill_address[9:5], fill_address[2:0]};
    plain_row <= 4'b0001 << fill_address[4:3];
    swizzled_row <= 4'b0001 << (fill_address[4:3] ^ fill_address[1:0]);
    beat_data <= fill_data;
  end

  // Bank claim
  // Both bank rows are decoded at acceptance and the swizzle picks one at the
  // claim. This keeps the CONTROL decode out of the arbitration loop.
  assign claim_row = swizzle ? swizzled_row : plain_row;
  assign offered_banks = {16{beat_valid}} & {{4{claim_row[3]}}, {4{claim_row[2]}},
                                             {4{claim_row[1]}}, {4{claim_row[0]}}};
  assign claim_banks = {16{claim}} & offered_banks;
  assign fill_word = beat_word;

  // Write data, texel j for bank column j
  tex_clock_gate u_write_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (claim),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= beat_data;
  end

endmodule
