// ============================================================================
// handshake_receiver.sv
// Four-phase command acknowledge side
// ============================================================================

module handshake_receiver #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             remote_reset_n,
  input  logic             request,
  input  logic [WIDTH-1:0] request_payload,
  output logic             acknowledge,
  output logic             command_valid,
  output logic [WIDTH-1:0] command_payload,
  input  logic             command_done,
  output logic             aborted
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic request_sync;
  logic remote_reset_sync;

  sync_cell u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_sync)
  );

  sync_cell u_remote_reset_sync (
    .clock    (clock),
    .data_in  (remote_reset_n),
    .data_out (remote_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SETTLE,
    WAIT_LOW,
    IDLE,
    PENDING,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t state_next;
  logic   settle_count;
  logic   orphan;
  logic   orphan_next;
  logic   withdrawn;
  logic   withdrawn_next;
  logic   abort_next;

  // The request synchronizer has no reset, so its output is trusted only
  // after two cycles out of reset. A request still high then was raised
  // before the reset and is answered without being performed.
  always_comb begin
    state_next = state;
    abort_next = 1'b0;
    unique case (state)
      SETTLE: begin
        if (settle_count) begin
          if (!remote_reset_sync) begin
            state_next = WAIT_LOW;
          end else if (request_sync) begin
            state_next = ACKNOWLEDGE;
            abort_next = 1'b1;
          end else begin
            state_next = IDLE;
          end
        end
      end
      WAIT_LOW: begin
        if (remote_reset_sync && !request_sync)
          state_next = IDLE;
      end
      IDLE: begin
        if (!remote_reset_sync)
          state_next = WAIT_LOW;
        else if (request_sync)
          state_next = PENDING;
      end
      PENDING: begin
        if (command_done) begin
          if (!orphan_next)
            state_next = ACKNOWLEDGE;
          else if (withdrawn_next)
            state_next = IDLE;
          else
            state_next = WAIT_LOW;
        end
      end
      ACKNOWLEDGE: begin
        if (!remote_reset_sync)
          state_next = WAIT_LOW;
        else if (!request_sync)
          state_next = IDLE;
      end
      default: state_next = SETTLE;
    endcase
  end

  // A command whose sender is reset while it waits here is still performed,
  // but it is not acknowledged, because the sender no longer expects it.
  assign orphan_next = state == PENDING && (orphan || !remote_reset_sync);

  // The sender's reset drops its request. Once an orphan's request has been
  // seen low, a high request is a new command, which may be raised while the
  // orphan still runs, so the orphan ends in IDLE and not in WAIT_LOW.
  assign withdrawn_next = orphan_next && (withdrawn || !request_sync);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state        <= SETTLE;
      settle_count <= 1'b0;
      orphan       <= 1'b0;
      withdrawn    <= 1'b0;
      acknowledge  <= 1'b0;
      aborted      <= 1'b0;
    end else begin
      state        <= state_next;
      settle_count <= 1'b1;
      orphan       <= orphan_next;
      withdrawn    <= withdrawn_next;
      acknowledge  <= state_next == ACKNOWLEDGE;
      aborted      <= abort_next;
    end
  end

  // Payload capture, qualified by the synchronized request
  always_ff @(posedge clock) begin
    if (state == IDLE && remote_reset_sync && request_sync)
      command_payload <= request_payload;
  end

  assign command_valid = state == PENDING;

endmodule
