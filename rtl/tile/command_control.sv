// ============================================================================
// command_control.sv
// Command acceptance, start pulses and sticky errors
// ============================================================================

module command_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fabric_reset_n,
  input  logic       tap_reset_n,
  input  logic       fabric_request,
  output logic       fabric_acknowledge,
  input  logic [2:0] fabric_code,
  input  logic [9:0] fabric_rounds,
  input  logic [5:0] fabric_latency,
  input  logic       tap_request,
  output logic       tap_acknowledge,
  output logic       gemv_start,
  output logic [9:0] gemv_rounds,
  output logic [5:0] gemv_latency,
  output logic       bist_start,
  input  logic       vector_ready,
  input  logic       vector_partial,
  input  logic       gemv_busy,
  input  logic [1:0] gemv_outstanding,
  input  logic       results_pending,
  input  logic       bist_busy,
  input  logic       unexpected_beat,
  input  logic       missing_valid,
  input  logic       act_dropped,
  input  logic       act_framing,
  input  logic       psum_late,
  output logic [7:0] error
);

  // --------------------------------------------------------------------------
  // Command codes and error bits
  // --------------------------------------------------------------------------

  localparam int CODE_START_GEMV   = 0;
  localparam int CODE_START_BIST   = 1;
  localparam int CODE_CLEAR_ERRORS = 2;

  localparam int ERROR_START_REFUSED   = 0;
  localparam int ERROR_BIST_REFUSED    = 1;
  localparam int ERROR_UNEXPECTED_BEAT = 2;
  localparam int ERROR_MISSING_VALID   = 3;
  localparam int ERROR_ACT_DROPPED     = 4;
  localparam int ERROR_ACT_FRAMING     = 5;
  localparam int ERROR_PSUM_LATE       = 6;
  localparam int ERROR_COMMAND_ABORTED = 7;

  // Idle cycles after each step of a command. The busy flags must follow a
  // start before the next step is judged, and every effect must reach the
  // status synchronizers ahead of the acknowledge.
  localparam logic [2:0] STEP_GAP = 3'd6;

  // --------------------------------------------------------------------------
  // Receivers
  // --------------------------------------------------------------------------

  logic        fabric_valid;
  logic [18:0] fabric_payload;
  logic        fabric_done;
  logic        fabric_aborted;
  logic        tap_valid;
  logic        tap_payload;
  logic        tap_done;
  logic        tap_aborted;

  handshake_receiver #(
    .WIDTH (19)
  ) u_fabric_receiver (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .remote_reset_n  (fabric_reset_n),
    .request         (fabric_request),
    .request_payload ({fabric_code, fabric_rounds, fabric_latency}),
    .acknowledge     (fabric_acknowledge),
    .command_valid   (fabric_valid),
    .command_payload (fabric_payload),
    .command_done    (fabric_done),
    .aborted         (fabric_aborted)
  );

  // The TAP sends START_BIST only, so its payload is that one constant bit
  handshake_receiver #(
    .WIDTH (1)
  ) u_tap_receiver (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .remote_reset_n  (tap_reset_n),
    .request         (tap_request),
    .request_payload (1'b1),
    .acknowledge     (tap_acknowledge),
    .command_valid   (tap_valid),
    .command_payload (tap_payload),
    .command_done    (tap_done),
    .aborted         (tap_aborted)
  );

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  logic       running;
  logic       prefer_tap;
  logic       select_fabric;
  logic       select_tap;
  logic [2:0] work_code;
  logic       work_from_tap;
  logic [9:0] work_rounds;
  logic [5:0] work_latency;
  logic       work_config_ok;
  logic [2:0] gap;

  assign select_fabric = !running && fabric_valid && !(tap_valid && prefer_tap);
  assign select_tap    = !running && tap_valid && !select_fabric;

  // ROUNDS from 1 to 512, LATENCY from 4 to 63
  logic [9:0] payload_rounds;
  logic [5:0] payload_latency;
  logic       payload_config_ok;

  assign payload_rounds    = fabric_payload[15:6];
  assign payload_latency   = fabric_payload[5:0];
  assign payload_config_ok = payload_rounds != 10'd0
                          && (!payload_rounds[9] || payload_rounds[8:0] == 9'd0)
                          && payload_latency[5:2] != 4'd0;

  // --------------------------------------------------------------------------
  // Command steps
  // --------------------------------------------------------------------------

  logic step_ready;
  logic step_clear;
  logic step_gemv;
  logic step_bist;
  logic step_done;
  logic gemv_allowed;
  logic bist_allowed;

  assign step_ready = running && gap == 3'd0;
  assign step_clear = step_ready && work_code[CODE_CLEAR_ERRORS];
  assign step_gemv  = step_ready && !work_code[CODE_CLEAR_ERRORS] && work_code[CODE_START_GEMV];
  assign step_bist  = step_ready && !work_code[CODE_CLEAR_ERRORS] && !work_code[CODE_START_GEMV]
                   && work_code[CODE_START_BIST];
  assign step_done  = step_ready && work_code == 3'd0;

  assign gemv_allowed = vector_ready
                     && !gemv_busy
                     && !gemv_outstanding[1]
                     && !bist_busy
                     && work_config_ok;

  assign bist_allowed = !gemv_busy
                     && gemv_outstanding == 2'd0
                     && !results_pending
                     && !vector_partial
                     && !vector_ready
                     && !bist_busy;

  assign fabric_done = step_done && !work_from_tap;
  assign tap_done    = step_done && work_from_tap;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running       <= 1'b0;
      prefer_tap    <= 1'b0;
      work_code     <= 3'd0;
      work_from_tap <= 1'b0;
      gap           <= 3'd0;
    end else begin
      if (select_fabric) begin
        running       <= 1'b1;
        prefer_tap    <= 1'b1;
        work_code     <= fabric_payload[18:16];
        work_from_tap <= 1'b0;
      end else if (select_tap) begin
        running       <= 1'b1;
        prefer_tap    <= 1'b0;
        work_code     <= {1'b0, tap_payload, 1'b0};
        work_from_tap <= 1'b1;
      end else if (step_done) begin
        running <= 1'b0;
      end

      if (step_clear)
        work_code[CODE_CLEAR_ERRORS] <= 1'b0;
      if (step_gemv)
        work_code[CODE_START_GEMV] <= 1'b0;
      if (step_bist)
        work_code[CODE_START_BIST] <= 1'b0;

      if (step_clear || step_gemv || step_bist)
        gap <= STEP_GAP;
      else if (gap != 3'd0)
        gap <= gap - 3'd1;
    end
  end

  // Configuration of the selected command
  always_ff @(posedge core_clk) begin
    if (select_fabric) begin
      work_rounds    <= payload_rounds;
      work_latency   <= payload_latency;
      work_config_ok <= payload_config_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Start pulses and configuration copy
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gemv_start   <= 1'b0;
      bist_start   <= 1'b0;
      gemv_rounds  <= 10'd0;
      gemv_latency <= 6'd0;
    end else begin
      gemv_start <= step_gemv && gemv_allowed;
      bist_start <= step_bist && bist_allowed;
      if (step_gemv && gemv_allowed) begin
        gemv_rounds  <= work_rounds;
        gemv_latency <= work_latency;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky errors
  // --------------------------------------------------------------------------

  logic [7:0] error_set;

  always_comb begin
    error_set                        = 8'd0;
    error_set[ERROR_START_REFUSED]   = step_gemv && !gemv_allowed;
    error_set[ERROR_BIST_REFUSED]    = step_bist && !bist_allowed;
    error_set[ERROR_UNEXPECTED_BEAT] = unexpected_beat;
    error_set[ERROR_MISSING_VALID]   = missing_valid;
    error_set[ERROR_ACT_DROPPED]     = act_dropped;
    error_set[ERROR_ACT_FRAMING]     = act_framing;
    error_set[ERROR_PSUM_LATE]       = psum_late;
    error_set[ERROR_COMMAND_ABORTED] = fabric_aborted || tap_aborted;
  end

  // An error raised in the cycle of a clear is kept
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      error <= 8'd0;
    else if (step_clear)
      error <= error_set;
    else
      error <= error | error_set;
  end

endmodule
