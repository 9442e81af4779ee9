// ------------------------------------------------------------------
// tex_core_registers.sv   CONTROL, event counters and core handshakes
// ------------------------------------------------------------------

module tex_core_registers (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             write_request,
  input  logic             write_is_clear,
  input  logic [1:0]       write_data,
  output logic             write_acknowledge,

  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic [1:0]       snapshot_control,
  output logic [4:0][31:0] snapshot_counters,

  input  logic             count_quad,
  input  logic             count_replay,
  input  logic [4:0]       count_merged,
  input  logic             count_deferral,
  input  logic [4:0]       count_border,
  output logic             swizzle
);

  // ------------------------------------------------------------------
  // Request synchronisers
  // ------------------------------------------------------------------

  logic write_request_sync;
  logic snapshot_request_sync;

  tex_synchronizer #(.WIDTH(1)) u_write_request_sync (
    .clock    (clk),
    .data_in  (write_request),
    .data_out (write_request_sync)
  );

  tex_synchronizer #(.WIDTH(1)) u_snapshot_request_sync (
    .clock    (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  // ------------------------------------------------------------------
  // Write handshake
  // ------------------------------------------------------------------

  logic write_apply;
  logic control_load;
  logic counter_clear;

  // The acknowledge is held high through a core reset and falls only
  // once the request is seen low. A request raised before the reset ends
  // is withdrawn unapplied, because after power-up it cannot be told from
  // the ring side's power-up state, and the ring refuses writes meanwhile.
  always_ff @(posedge clk) begin
    if (core_reset)
      write_acknowledge <= 1'b1;
    else
      write_acknowledge <= write_request_sync;
  end

  assign write_apply   = write_request_sync && !write_acknowledge && !core_reset;
  assign control_load  = write_apply && !write_is_clear;
  assign counter_clear = write_apply && write_is_clear;

  // ------------------------------------------------------------------
  // CONTROL
  // ------------------------------------------------------------------

  logic       control_clock;
  logic [1:0] control;

  tex_clock_gate u_control_gate (
    .clock       (clk),
    .reset       (core_reset),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (core_reset)
      control <= 2'b00;
    else
      control <= write_data;
  end

  assign swizzle = control[0];

  // ------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------

  logic             event_quad;
  logic             event_replay;
  logic [4:0]       event_merged;
  logic             event_deferral;
  logic [4:0]       event_border;
  logic [4:0][4:0]  increment;
  logic [4:0]       counter_load;
  logic [4:0]       counter_clock;
  logic [4:0][31:0] counter;

  // Events are registered before the adders because they arrive late
  // from arbitration. The counter enable and the clear act here, so an
  // event is counted exactly as if it were added at its own edge.
  always_ff @(posedge clk) begin
    if (core_reset || counter_clear || !control[1]) begin
      event_quad     <= 1'b0;
      event_replay   <= 1'b0;
      event_merged   <= 5'd0;
      event_deferral <= 1'b0;
      event_border   <= 5'd0;
    end else begin
      event_quad     <= count_quad;
      event_replay   <= count_replay;
      event_merged   <= count_merged;
      event_deferral <= count_deferral;
      event_border   <= count_border;
    end
  end

  assign increment[0] = {4'b0000, event_quad};
  assign increment[1] = {4'b0000, event_replay};
  assign increment[2] = event_merged;
  assign increment[3] = {4'b0000, event_deferral};
  assign increment[4] = event_border;

  for (genvar index = 0; index < 5; index++) begin : g_counter
    assign counter_load[index] = counter_clear || (increment[index] != 5'd0);

    tex_clock_gate u_counter_gate (
      .clock       (clk),
      .reset       (core_reset),
      .enable      (counter_load[index]),
      .test_enable (scan_en),
      .gated_clock (counter_clock[index])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clock[index]) begin
      if (core_reset || counter_clear)
        count <= 32'd0;
      else
        count <= count + {27'd0, increment[index]};
    end

    assign counter[index] = count;
  end

  // ------------------------------------------------------------------
  // Snapshot handshake
  // ------------------------------------------------------------------

  logic snapshot_capture;
  logic snapshot_clock;

  // No core reset on this handshake or on the snapshot register. The
  // ring side may be copying the register while a core reset is
  // asserted, so it must change only when a new request is seen.
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  assign snapshot_capture = snapshot_request_sync && !snapshot_acknowledge;

  tex_clock_gate u_snapshot_gate (
    .clock       (clk),
    .reset       (1'b0),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_control  <= control;
    snapshot_counters <= counter;
  end

endmodule
