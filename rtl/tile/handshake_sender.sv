// ============================================================================
// handshake_sender.sv
// Four-phase command request side
// ============================================================================

module handshake_sender #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             remote_reset_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_payload,
  output logic             ready,
  output logic             pending,
  output logic             request,
  output logic [WIDTH-1:0] payload,
  input  logic             acknowledge
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic acknowledge_sync;
  logic remote_reset_sync;

  sync_cell u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_cell u_remote_reset_sync (
    .clock    (clock),
    .data_in  (remote_reset_n),
    .data_out (remote_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RELEASE
  } state_t;

  // After this side's reset, the far side may still answer the request that
  // the reset withdrew. No request goes out until the acknowledge has stayed
  // low for QUIET_CYCLES, so that late answer cannot close a new handshake.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  state_t     state;
  state_t     state_next;
  logic       request_next;
  logic       raise;
  logic [2:0] quiet;
  logic [2:0] quiet_next;

  // No request goes out while the far side is in reset
  assign raise = remote_reset_sync && quiet == QUIET_CYCLES;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:
        if (send)
          state_next = raise ? REQUEST : HOLD;
      HOLD:
        if (raise)
          state_next = REQUEST;
      REQUEST:
        if (acknowledge_sync)
          state_next = RELEASE;
      RELEASE:
        if (!acknowledge_sync)
          state_next = IDLE;
    endcase
  end

  assign request_next = state_next == REQUEST;

  // Counts once after reset, then stays at QUIET_CYCLES
  always_comb begin
    if (quiet == QUIET_CYCLES)
      quiet_next = quiet;
    else if (acknowledge_sync)
      quiet_next = 3'd0;
    else
      quiet_next = quiet + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  if (ASYNC_RESET) begin : g_async_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        state   <= IDLE;
        request <= 1'b0;
        quiet   <= 3'd0;
      end else begin
        state   <= state_next;
        request <= request_next;
        quiet   <= quiet_next;
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        state   <= IDLE;
        request <= 1'b0;
        quiet   <= 3'd0;
      end else begin
        state   <= state_next;
        request <= request_next;
        quiet   <= quiet_next;
      end
    end
  end

  // Payload keeps no reset, so it never moves under a request the far side
  // may still be sampling.
  always_ff @(posedge clock) begin
    if (state == IDLE && send)
      payload <= send_payload;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign ready   = state == IDLE;
  assign pending = state == HOLD || state == REQUEST;

endmodule
