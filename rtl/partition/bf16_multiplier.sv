// ============================================================================
// bf16_multiplier.sv
// BF16 product, two pipeline stages
// ============================================================================

module bf16_multiplier
  import gemv_package::*;
(
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        input_valid,
  input  logic        middle_valid,
  input  logic [15:0] weight,
  input  logic [15:0] activation,
  output logic        product_sign,
  output logic [8:0]  product_exponent,
  output logic [15:0] product_significand,
  output logic        product_normal,
  output logic        product_infinite,
  output logic        product_nan
);

  logic        weight_zero;
  logic        weight_infinite;
  logic        weight_nan;
  logic        activation_zero;
  logic        activation_infinite;
  logic        activation_nan;
  logic        nan;
  logic        infinite;
  logic        normal;
  logic [7:0]  weight_significand;
  logic [7:0]  activation_significand;
  logic [15:0] partial [8];
  logic [15:0] sum_1;
  logic [15:0] carry_1;
  logic [15:0] sum_2;
  logic [15:0] carry_2;
  logic [15:0] sum_3;
  logic [15:0] carry_3;
  logic [15:0] sum_4;
  logic [15:0] carry_4;
  logic [15:0] sum_5;
  logic [15:0] carry_5;
  logic [15:0] sum_6;
  logic [15:0] carry_6;

  logic        middle_sign;
  logic [8:0]  middle_exponent;
  logic [15:0] middle_sum;
  logic [15:0] middle_carry;
  logic        middle_normal;
  logic        middle_infinite;
  logic        middle_nan;
  logic        input_clock;
  logic        middle_clock;
  logic [15:0] significand_sum;

  // Class decode
  assign weight_zero         = (weight[14:7] == 8'd0);
  assign weight_infinite     = (weight[14:7] == 8'hFF) && (weight[6:0] == 7'd0);
  assign weight_nan          = (weight[14:7] == 8'hFF) && (weight[6:0] != 7'd0);
  assign activation_zero     = (activation[14:7] == 8'd0);
  assign activation_infinite = (activation[14:7] == 8'hFF) && (activation[6:0] == 7'd0);
  assign activation_nan      = (activation[14:7] == 8'hFF) && (activation[6:0] != 7'd0);

  assign nan      = weight_nan || activation_nan
                 || (weight_infinite && activation_zero)
                 || (activation_infinite && weight_zero);
  assign infinite = !nan && (weight_infinite || activation_infinite);
  assign normal   = !weight_zero && !activation_zero && !weight_nan && !activation_nan
                 && !weight_infinite && !activation_infinite;

  // Partial products
  assign weight_significand     = {1'b1, weight[6:0]};
  assign activation_significand = {1'b1, activation[6:0]};

  for (genvar row = 0; row < 8; row++) begin : g_partial
    assign partial[row] = activation_significand[row] ? (16'(weight_significand) << row) : 16'd0;
  end

  // Carry-save reduction, eight rows to two
  assign sum_1   = partial[0] ^ partial[1] ^ partial[2];
  assign carry_1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum_2   = partial[3] ^ partial[4] ^ partial[5];
  assign carry_2 = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign sum_3   = sum_1 ^ carry_1 ^ sum_2;
  assign carry_3 = ((sum_1 & carry_1) | (sum_1 & sum_2) | (carry_1 & sum_2)) << 1;
  assign sum_4   = carry_2 ^ partial[6] ^ partial[7];
  assign carry_4 = ((carry_2 & partial[6]) | (carry_2 & partial[7]) | (partial[6] & partial[7])) << 1;

  assign sum_5   = sum_3 ^ carry_3 ^ sum_4;
  assign carry_5 = ((sum_3 & carry_3) | (sum_3 & sum_4) | (carry_3 & sum_4)) << 1;

  assign sum_6   = sum_5 ^ carry_5 ^ carry_4;
  assign carry_6 = ((sum_5 & carry_5) | (sum_5 & carry_4) | (carry_5 & carry_4)) << 1;

  // First stage registers
  clock_gate u_input_gate (
    .clock       (clock),
    .enable      (input_valid),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    middle_sign     <= weight[15] ^ activation[15];
    middle_exponent <= {1'b0, weight[14:7]} + {1'b0, activation[14:7]};
    middle_sum      <= sum_6;
    middle_carry    <= carry_6;
    middle_normal   <= normal;
    middle_infinite <= infinite;
    middle_nan      <= nan;
  end

  // Second stage, carry-propagate add
  // Zero and special products leave with exponent 0, below every normal
  // exponent sum (2 or more), so they never win the largest-exponent search.
  assign significand_sum = 16'(fast_sum(40'(middle_sum), 40'(middle_carry), 1'b0));

  clock_gate u_middle_gate (
    .clock       (clock),
    .enable      (middle_valid),
    .test_enable (scan_enable),
    .gated_clock (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    product_sign        <= middle_sign;
    product_exponent    <= middle_normal ? middle_exponent : 9'd0;
    product_significand <= significand_sum;
    product_normal      <= middle_normal;
    product_infinite    <= middle_infinite;
    product_nan         <= middle_nan;
  end

endmodule
