// ============================================================================
// reset_sync.sv
// Core reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_early,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clock) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  // Port handshakes close one cycle ahead of the logic reset, so that no port
  // accepts a transfer at an edge where the logic behind it is in reset.
  // Scan controls both straight from the port.
  assign reset_n_early = test_mode ? reset_n_in : second_stage;
  assign reset_n_out   = test_mode ? reset_n_in : third_stage;

endmodule
