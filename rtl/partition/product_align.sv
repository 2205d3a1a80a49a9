// ============================================================================
// product_align.sv
// Largest exponent, product shift, truncation and sign
// ============================================================================

module product_align
  import gemv_package::*;
(
  input  logic                         clock,
  input  logic                         scan_enable,
  input  logic                         input_valid,
  input  logic                         middle_valid,
  input  logic [LANES-1:0]             product_sign,
  input  logic [LANES*9-1:0]           product_exponent,
  input  logic [LANES*16-1:0]          product_significand,
  input  logic [LANES-1:0]             product_normal,
  input  logic [LANES-1:0]             product_infinite,
  input  logic [LANES-1:0]             product_nan,
  output logic [LANES*ALIGN_WIDTH-1:0] term_value,
  output logic [LANES-1:0]             term_negative,
  output logic [4:0]                   negative_count,
  output logic [8:0]                   beat_exponent,
  output logic                         beat_nan,
  output logic                         beat_infinite,
  output logic                         beat_sign
);

  // Largest of four values, selected one-hot
  function automatic logic [8:0] largest_of_four (
    input logic [8:0] first,
    input logic [8:0] second,
    input logic [8:0] third,
    input logic [8:0] fourth
  );
    logic       first_second;
    logic       first_third;
    logic       first_fourth;
    logic       second_third;
    logic       second_fourth;
    logic       third_fourth;
    logic [3:0] pick;

    first_second  = !greater(40'(second), 40'(first));
    first_third   = !greater(40'(third), 40'(first));
    first_fourth  = !greater(40'(fourth), 40'(first));
    second_third  = !greater(40'(third), 40'(second));
    second_fourth = !greater(40'(fourth), 40'(second));
    third_fourth  = !greater(40'(fourth), 40'(third));

    pick[0] = first_second && first_third && first_fourth;
    pick[1] = !first_second && second_third && second_fourth;
    pick[2] = !first_third && !second_third && third_fourth;
    pick[3] = !first_fourth && !second_fourth && !third_fourth;

    return ({9{pick[0]}} & first) | ({9{pick[1]}} & second) | ({9{pick[2]}} & third) | ({9{pick[3]}} & fourth);
  endfunction

  logic [8:0]             lane_exponent [LANES];
  logic [8:0]             group_largest [4];
  logic [8:0]             largest;
  logic                   any_nan;
  logic                   any_positive_infinite;
  logic                   any_negative_infinite;

  logic [LANES-1:0]       middle_sign;
  logic [8:0]             middle_exponent [LANES];
  logic [15:0]            middle_significand [LANES];
  logic [LANES-1:0]       middle_normal;
  logic [8:0]             middle_largest;
  logic                   middle_nan;
  logic                   middle_infinite;
  logic                   middle_infinite_sign;

  logic [8:0]             distance [LANES];
  logic [ALIGN_WIDTH-1:0] shifted [LANES];
  logic [LANES-1:0]       negative;
  logic [1:0]             count_1 [8];
  logic [2:0]             count_2 [4];
  logic [3:0]             count_3 [2];
  logic [4:0]             count;

  logic                   input_clock;
  logic                   middle_clock;

  // Largest exponent among the normal products
  // Zero and special lanes arrive with exponent 0.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_exponent
    assign lane_exponent[lane] = product_exponent[9*lane +: 9];
  end

  // Each group of four picks its largest by all six pairwise compares, and
  // the four group winners are compared the same way. Two such rounds are
  // shallower than a four-level tree of compare-and-select.
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_largest[group] = largest_of_four(lane_exponent[4*group], lane_exponent[4*group+1],
                                                  lane_exponent[4*group+2], lane_exponent[4*group+3]);
  end

  assign largest = largest_of_four(group_largest[0], group_largest[1], group_largest[2], group_largest[3]);

  // Special products of the beat
  assign any_nan               = |product_nan;
  assign any_positive_infinite = |(product_infinite & ~product_sign);
  assign any_negative_infinite = |(product_infinite & product_sign);

  // First stage registers
  clock_gate u_input_gate (
    .clock       (clock),
    .enable      (input_valid),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    middle_sign          <= product_sign;
    middle_normal        <= product_normal;
    middle_largest       <= largest;
    middle_nan           <= any_nan || (any_positive_infinite && any_negative_infinite);
    middle_infinite      <= any_positive_infinite || any_negative_infinite;
    middle_infinite_sign <= any_negative_infinite;
    for (int lane = 0; lane < LANES; lane++) begin
      middle_exponent[lane]    <= product_exponent[9*lane +: 9];
      middle_significand[lane] <= product_significand[16*lane +: 16];
    end
  end

  // Shift, truncate and complement
  // Negative terms leave as one's complement. The tree adds their count,
  // which completes the negation.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    assign distance[lane] = 9'(fast_sum(40'(middle_largest), ~40'(middle_exponent[lane]), 1'b1));
    assign shifted[lane]  = (middle_normal[lane] && (distance[lane][8:5] == 4'd0))
                          ? ({middle_significand[lane], 8'd0} >> distance[lane][4:0])
                          : '0;
    assign negative[lane] = middle_normal[lane] && middle_sign[lane];
  end

  // Count of negative terms
  for (genvar node = 0; node < 8; node++) begin : g_count_1
    assign count_1[node] = {1'b0, negative[2*node]} + {1'b0, negative[2*node+1]};
  end

  for (genvar node = 0; node < 4; node++) begin : g_count_2
    assign count_2[node] = {1'b0, count_1[2*node]} + {1'b0, count_1[2*node+1]};
  end

  for (genvar node = 0; node < 2; node++) begin : g_count_3
    assign count_3[node] = {1'b0, count_2[2*node]} + {1'b0, count_2[2*node+1]};
  end

  assign count = {1'b0, count_3[0]} + {1'b0, count_3[1]};

  // Second stage registers
  clock_gate u_middle_gate (
    .clock       (clock),
    .enable      (middle_valid),
    .test_enable (scan_enable),
    .gated_clock (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    term_negative  <= negative;
    negative_count <= count;
    beat_exponent  <= middle_largest;
    beat_nan       <= middle_nan;
    beat_infinite  <= middle_infinite;
    beat_sign      <= middle_infinite_sign;
    for (int lane = 0; lane < LANES; lane++) begin
      term_value[ALIGN_WIDTH*lane +: ALIGN_WIDTH] <= shifted[lane] ^ {ALIGN_WIDTH{negative[lane]}};
    end
  end

endmodule
