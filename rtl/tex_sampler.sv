// ------------------------------------------------------------------
// tex_sampler.sv   Gather and offset-tap texel sampler
// ------------------------------------------------------------------

module tex_sampler #(
  parameter int TAP_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_u,
  input  logic [63:0]  req_v,
  input  logic [3:0]   req_width_log2,
  input  logic [3:0]   req_height_log2,
  input  logic [1:0]   req_slot,
  input  logic         req_offset_enable,
  input  logic [15:0]  req_offset_u,
  input  logic [15:0]  req_offset_v,
  input  logic [31:0]  req_address_mode,
  input  logic [1:0]   req_component,
  output logic         ret_valid,
  output logic [511:0] ret_data,
  output logic [15:0]  ret_border,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [9:0]   fill_address,
  input  logic [255:0] fill_data,
  output logic [3:0]   fill_slot_busy,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [15:0]  ring_in_address,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [15:0]  ring_out_address,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  // Scan chains are stitched in the flow, so scan_in has no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic                        core_reset;
  logic                        swizzle;

  logic                        head_advance;
  logic [63:0]                 head_u;
  logic [63:0]                 head_v;
  logic [3:0]                  head_width_log2;
  logic [3:0]                  head_height_log2;
  logic [1:0]                  head_slot;
  logic [15:0]                 head_step_u;
  logic [15:0]                 head_step_v;
  logic [31:0]                 head_address_mode;
  logic [1:0]                  head_component;
  logic                        count_quad;

  logic [15:0][15:0]           bank_select;
  logic [15:0][5:0]            tap_word;
  logic [15:0]                 border;
  logic [119:0]                same_texel;
  logic [119:0]                bank_conflict;
  logic [1:0]                  quad_slot;
  logic [1:0]                  quad_component;

  logic                        hold;
  logic                        occupied;
  logic                        last;
  logic [15:0][15:0]           bank_grant;
  logic [TAP_LANES-1:0]        lane_served;
  logic [TAP_LANES-1:0]        lane_upper;
  logic [TAP_LANES-1:0][3:0]   lane_bank;
  logic [1:0]                  queued;
  logic                        fill_blocked;
  logic                        fill_blocked_next;
  logic                        count_replay;
  logic [4:0]                  count_merged;
  logic                        count_deferral;
  logic [4:0]                  count_border;

  logic [15:0]                 offered_banks;
  logic [15:0]                 claim_banks;
  logic                        beat_may_wait;
  logic                        fill_waiting;
  logic [7:0]                  fill_word;
  logic [3:0][63:0]            write_data;

  logic [15:0]                 read_request;
  logic [15:0][7:0]            request_address;
  logic [15:0][31:0]           bank_data;

  logic [1:0]                  component_s3;
  logic [TAP_LANES-1:0]        lane_served_s4;
  logic [TAP_LANES-1:0][3:0]   lane_bank_s4;
  logic [TAP_LANES-1:0]        lane_served_s5;
  logic [TAP_LANES-1:0]        lane_upper_s5;
  logic                        last_s5;
  logic [15:0]                 border_s5;
  logic [TAP_LANES-1:0][31:0]  lane_data;

  assign scan_out = '0;

  // Core reset
  tex_reset_sync u_reset_sync (
    .clock      (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  // Below 16 lanes a beat can wait behind quads accepted before it. No
  // quad is accepted while a held beat may wait, so that every quad
  // accepted after a beat arbitrates after its claim.
  assign fill_waiting = (TAP_LANES < 16) & beat_may_wait;

  // S0 intake
  tex_intake u_intake (
    .clock              (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_u              (req_u),
    .req_v              (req_v),
    .req_width_log2     (req_width_log2),
    .req_height_log2    (req_height_log2),
    .req_slot           (req_slot),
    .req_offset_enable  (req_offset_enable),
    .req_offset_u       (req_offset_u),
    .req_offset_v       (req_offset_v),
    .req_address_mode   (req_address_mode),
    .req_component      (req_component),
    .hold               (hold),
    .fill_waiting       (fill_waiting),
    .s2_slot            (quad_slot),
    .head_advance       (head_advance),
    .head_u             (head_u),
    .head_v             (head_v),
    .head_width_log2    (head_width_log2),
    .head_height_log2   (head_height_log2),
    .head_slot          (head_slot),
    .head_step_u        (head_step_u),
    .head_step_v        (head_step_v),
    .head_address_mode  (head_address_mode),
    .head_component     (head_component),
    .accept             (count_quad),
    .queued             (queued),
    .fill_slot_busy     (fill_slot_busy)
  );

  // S1 address
  tex_address_stage u_address (
    .clock          (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .load           (head_advance),
    .swizzle        (swizzle),
    .u              (head_u),
    .v              (head_v),
    .width_log2     (head_width_log2),
    .height_log2    (head_height_log2),
    .slot           (head_slot),
    .step_u         (head_step_u),
    .step_v         (head_step_v),
    .address_mode   (head_address_mode),
    .component      (head_component),
    .bank_select    (bank_select),
    .tap_word       (tap_word),
    .border         (border),
    .same_texel     (same_texel),
    .bank_conflict  (bank_conflict),
    .quad_slot      (quad_slot),
    .quad_component (quad_component)
  );

  // S2 arbitration
  tex_arbiter #(
    .TAP_LANES (TAP_LANES)
  ) u_arbiter (
    .clock          (clk),
    .reset          (core_reset),
    .load           (head_advance),
    .bank_select    (bank_select),
    .same_texel     (same_texel),
    .bank_conflict  (bank_conflict),
    .border         (border),
    .offered_banks  (offered_banks),
    .claim_banks    (claim_banks),
    .queued         (queued),
    .hold           (hold),
    .occupied       (occupied),
    .last           (last),
    .read_request   (read_request),
    .bank_grant     (bank_grant),
    .lane_served    (lane_served),
    .lane_upper     (lane_upper),
    .lane_bank      (lane_bank),
    .fill_blocked      (fill_blocked),
    .fill_blocked_next (fill_blocked_next),
    .count_replay   (count_replay),
    .count_merged   (count_merged),
    .count_deferral (count_deferral),
    .count_border   (count_border)
  );

  tex_fill_intake #(
    .TAP_LANES (TAP_LANES)
  ) u_fill (
    .clock         (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .swizzle       (swizzle),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_address  (fill_address),
    .fill_data     (fill_data),
    .fill_blocked      (fill_blocked),
    .fill_blocked_next (fill_blocked_next),
    .offered_banks (offered_banks),
    .claim_banks   (claim_banks),
    .beat_may_wait (beat_may_wait),
    .fill_word     (fill_word),
    .write_data    (write_data)
  );

  tex_request_crossbar u_request (
    .bank_grant      (bank_grant),
    .tap_word        (tap_word),
    .quad_slot       (quad_slot),
    .claim_banks     (claim_banks),
    .fill_word       (fill_word),
    .request_address (request_address)
  );

  tex_grant_pipeline #(
    .TAP_LANES (TAP_LANES)
  ) u_grant (
    .clock          (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .occupied       (occupied),
    .last           (last),
    .lane_served    (lane_served),
    .lane_upper     (lane_upper),
    .lane_bank      (lane_bank),
    .border         (border),
    .component      (quad_component),
    .component_s3   (component_s3),
    .lane_served_s4 (lane_served_s4),
    .lane_bank_s4   (lane_bank_s4),
    .lane_served_s5 (lane_served_s5),
    .lane_upper_s5  (lane_upper_s5),
    .last_s5        (last_s5),
    .border_s5      (border_s5)
  );

  // S2 to S4 banks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    tex_bank_slice u_bank (
      .clock           (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .read_request    (read_request[b]),
      .write_request   (claim_banks[b]),
      .request_address (request_address[b]),
      .write_data      (write_data[b%4]),
      .component       (component_s3),
      .read_data       (bank_data[b])
    );
  end

  // S5 return
  tex_return_crossbar #(
    .TAP_LANES (TAP_LANES)
  ) u_return (
    .clock       (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .bank_data   (bank_data),
    .lane_served (lane_served_s4),
    .lane_bank   (lane_bank_s4),
    .lane_data   (lane_data)
  );

  // S6 reassembly and S7 output
  tex_reassembly #(
    .TAP_LANES (TAP_LANES)
  ) u_reassembly (
    .clock       (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .lane_data   (lane_data),
    .lane_served (lane_served_s5),
    .lane_upper  (lane_upper_s5),
    .last        (last_s5),
    .border      (border_s5),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_border  (ret_border)
  );

  // Ring node, registers and counters
  tex_register_block u_registers (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_done    (ring_out_done),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .count_quad       (count_quad),
    .count_replay     (count_replay),
    .count_merged     (count_merged),
    .count_deferral   (count_deferral),
    .count_border     (count_border),
    .swizzle          (swizzle)
  );

endmodule
