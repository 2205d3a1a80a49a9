// ============================================================================
// bank_input.sv
// Bank port registers and weight delay
// ============================================================================

module bank_input (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [63:0] bank_data,
  input  logic        bank_valid,
  input  logic        beat_taken,
  output logic        valid_registered,
  output logic [63:0] weight
);

  logic [63:0] data_registered;
  logic        weight_clock;

  // Port registers
  always_ff @(posedge clock) begin
    data_registered <= bank_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_registered <= 1'b0;
    end else begin
      valid_registered <= bank_valid;
    end
  end

  // Weight delay to meet the vector word
  clock_gate u_weight_gate (
    .clock       (clock),
    .enable      (beat_taken),
    .test_enable (scan_enable),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight <= data_registered;
  end

endmodule
