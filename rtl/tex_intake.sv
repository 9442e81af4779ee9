// ------------------------------------------------------------------
// tex_intake.sv   Two-entry quad skid buffer
// ------------------------------------------------------------------

module tex_intake (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_u,
  input  logic [63:0] req_v,
  input  logic [3:0]  req_width_log2,
  input  logic [3:0]  req_height_log2,
  input  logic [1:0]  req_slot,
  input  logic        req_offset_enable,
  input  logic [15:0] req_offset_u,
  input  logic [15:0] req_offset_v,
  input  logic [31:0] req_address_mode,
  input  logic [1:0]  req_component,

  input  logic        hold,
  input  logic        fill_waiting,
  input  logic [1:0]  s2_slot,

  output logic        head_advance,
  output logic [63:0] head_u,
  output logic [63:0] head_v,
  output logic [3:0]  head_width_log2,
  output logic [3:0]  head_height_log2,
  output logic [1:0]  head_slot,
  output logic [15:0] head_step_u,
  output logic [15:0] head_step_v,
  output logic [31:0] head_address_mode,
  output logic [1:0]  head_component,

  output logic        accept,
  output logic [1:0]  queued,
  output logic [3:0]  fill_slot_busy
);

  localparam int ENTRY_BITS = 204;

  logic [ENTRY_BITS-1:0] request;
  logic [ENTRY_BITS-1:0] main_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic                  main_valid;
  logic                  skid_valid;
  logic                  ready_register;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  load_main;
  logic                  load_skid;
  logic                  main_clock;
  logic                  skid_clock;
  logic [1:0]            skid_slot;
  logic [1:0]            main_slot_next;
  logic [1:0]            skid_slot_next;
  logic [3:0]            busy_next;
  logic [15:0]           step_u;
  logic [15:0]           step_v;

  // Tap steps
  // The entry holds each tap's step (footprint corner or offset) instead of
  // the offsets and offset_enable. This keeps the 32-way fanout of
  // offset_enable out of the S1 address path.
  for (genvar k = 0; k < 4; k++) begin : g_step
    assign step_u[4*k +: 4] = req_offset_enable ? req_offset_u[4*k +: 4] : 4'(k % 2);
    assign step_v[4*k +: 4] = req_offset_enable ? req_offset_v[4*k +: 4] : 4'(k / 2);
  end

  // Slot sits in the low bits so fill_slot_busy can read it directly
  assign request = {req_u, req_v, req_width_log2, req_height_log2, step_u, step_v,
                    req_address_mode, req_component, req_slot};

  assign {head_u, head_v, head_width_log2, head_height_log2, head_step_u, head_step_v,
          head_address_mode, head_component, head_slot} = main_entry;

  assign skid_slot = skid_entry[1:0];

  // Occupancy
  // req_ready is high only while the skid entry is empty, so an accepted
  // quad never meets a full skid entry.
  assign accept = req_valid & req_ready;
  assign head_advance = main_valid & ~hold;
  assign load_main = (~main_valid | head_advance) & (skid_valid | accept);
  assign load_skid = accept & main_valid & ~head_advance;
  assign main_valid_next = skid_valid | accept | (main_valid & ~head_advance);
  assign skid_valid_next = (skid_valid & ~head_advance) | load_skid;

  // Quads in the intake after an edge at which S2 holds. The skid entry is
  // empty whenever a quad is accepted, so the count never exceeds two.
  assign queued = 2'(main_valid) + 2'(skid_valid) + 2'(accept);

  always_ff @(posedge clock) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_register <= ~skid_valid_next & ~fill_waiting;
    end
  end

  // The reset masks ready in its first cycle, because the registers that
  // would take the quad are cleared at the next edge.
  assign req_ready = ready_register & ~reset;

  // Entries
  tex_clock_gate u_main_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clock (main_clock)
  );

  tex_clock_gate u_skid_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_entry <= skid_valid ? skid_entry : request;
  end

  always_ff @(posedge skid_clock) begin
    skid_entry <= request;
  end

  // Slots in the intake or in S2 after the edge
  assign main_slot_next = load_main ? (skid_valid ? skid_slot : req_slot) : head_slot;
  assign skid_slot_next = load_skid ? req_slot : skid_slot;

  assign busy_next = ({4{main_valid_next}} & (4'b0001 << main_slot_next))
                   | ({4{skid_valid_next}} & (4'b0001 << skid_slot_next))
                   | ({4{head_advance}} & (4'b0001 << head_slot))
                   | ({4{hold}} & (4'b0001 << s2_slot));

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_slot_busy <= '0;
    end else begin
      fill_slot_busy <= busy_next;
    end
  end

endmodule
