// ============================================================================
// fp32_accumulator.sv
// Beat normalization and the two interleaved FP32 row sums
// ============================================================================

module fp32_accumulator
  import gemv_package::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,
  input  logic                 sum_valid,
  input  logic [SUM_WIDTH-1:0] sum,
  input  logic [8:0]           sum_exponent,
  input  logic                 sum_nan,
  input  logic                 sum_infinite,
  input  logic                 sum_sign,
  input  logic                 sum_row_b,
  input  logic                 sum_first,
  input  logic                 normal_valid,
  input  logic                 add_valid,
  input  logic                 add_row_b,
  input  logic                 add_last,
  output logic [31:0]          psum_a,
  output logic [31:0]          psum_b
);

  // Exponents below are biased by 512 + 127 (offset form), so that they stay
  // positive over the whole range of a beat. Code 0 is kept for zero, which
  // then always has the smaller exponent.
  localparam logic [9:0] OVERFLOW_EXPONENT  = 10'd767;
  localparam logic [9:0] UNDERFLOW_EXPONENT = 10'd512;

  // Row sum in unpacked form: sign, offset exponent, mantissa with its
  // leading one, and the special flags
  typedef struct packed {
    logic        sign;
    logic [9:0]  exponent;
    logic [23:0] mantissa;
    logic        nan;
    logic        infinite;
  } row_sum_t;

  // Leading zeros of a 32-bit word, as a tree of halves
  function automatic logic [4:0] leading_zeros (input logic [31:0] value);
    logic [4:0] count [32];
    logic       empty [32];

    for (int index = 0; index < 32; index++) begin
      count[index] = '0;
      empty[index] = !value[index];
    end

    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        if (empty[2*node+1]) begin
          count[node] = count[2*node] | 5'(1 << level);
        end else begin
          count[node] = count[2*node+1];
        end
        empty[node] = empty[2*node+1] && empty[2*node];
      end
    end

    return count[0];
  endfunction

  // FP32 encoding of a row sum
  function automatic logic [31:0] encode (input row_sum_t value);
    if (value.nan) begin
      return CANONICAL_NAN;
    end else if (value.infinite) begin
      return {value.sign, 8'hFF, 23'd0};
    end else begin
      return {value.sign, value.exponent[7:0], value.mantissa[22:0]};
    end
  endfunction

  // ==========================================================================
  // Stage 8: beat normalization
  // ==========================================================================

  // The leading zeros are counted on the one's complement, in parallel with
  // the increment that completes the magnitude. Where the increment carries
  // into a new bit (a power of two), the shift overflows by one and the
  // exponent is taken one higher.
  logic                       beat_sign;
  logic [MAGNITUDE_WIDTH-1:0] ones;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [4:0]                 ones_zeros;
  logic [MAGNITUDE_WIDTH:0]   shifted;
  logic                       beat_zero;
  logic [9:0]                 exponent_base;
  logic [9:0]                 exponent_base_next;
  logic [9:0]                 exponent_plain;
  logic [9:0]                 exponent_carried;

  assign beat_sign          = sum[SUM_WIDTH-1];
  assign ones               = sum[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{beat_sign}};
  assign magnitude          = MAGNITUDE_WIDTH'(fast_sum(40'(ones), 40'd0, beat_sign));
  assign ones_zeros         = leading_zeros({ones, 4'hF});
  assign shifted            = {1'b0, magnitude} << ones_zeros;
  assign beat_zero          = (sum == '0);

  // Offset exponent of the beat, E - 276 + 27 - zeros + 639
  assign exponent_base      = 10'(fast_sum(40'(sum_exponent), 40'd390, 1'b0));
  assign exponent_base_next = 10'(fast_sum(40'(sum_exponent), 40'd391, 1'b0));
  assign exponent_plain     = 10'(fast_sum(40'(exponent_base), ~40'(ones_zeros), 1'b1));
  assign exponent_carried   = 10'(fast_sum(40'(exponent_base_next), ~40'(ones_zeros), 1'b1));

  // Registers may start at any value, so the checks below wait until this
  // module's reset has been seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // The beat sum is bounded by 16 * (2^24 - 1), so its magnitude fits in 28 bits
  always_ff @(posedge clock) begin
    if (reset_seen && reset_n && sum_valid) begin
      assert (sum != {1'b1, {MAGNITUDE_WIDTH{1'b0}}})
        else $error("beat sum out of range");
    end
  end

  logic                       normal_sign;
  logic [9:0]                 normal_exponent;
  logic [MAGNITUDE_WIDTH-1:0] normal_mantissa;
  logic                       normal_nan;
  logic                       normal_infinite;
  logic                       normal_infinite_sign;
  logic                       normal_clock;

  clock_gate u_normal_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (scan_enable),
    .gated_clock (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    normal_sign          <= beat_sign;
    normal_nan           <= sum_nan;
    normal_infinite      <= sum_infinite;
    normal_infinite_sign <= sum_sign;
    if (beat_zero) begin
      normal_exponent <= '0;
      normal_mantissa <= '0;
    end else if (shifted[MAGNITUDE_WIDTH]) begin
      normal_exponent <= exponent_carried;
      normal_mantissa <= {1'b1, {(MAGNITUDE_WIDTH-1){1'b0}}};
    end else begin
      normal_exponent <= exponent_plain;
      normal_mantissa <= shifted[MAGNITUDE_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Stage 9: alignment and add
  // ==========================================================================

  // The operand register is loaded with the beat's row sum one cycle ahead,
  // from stage 10 where that row is being written, so that stage 9 starts
  // straight from a register
  row_sum_t operand;

  // Exponent compare and both alignments
  // Each operand is shifted by its own distance before the compare settles,
  // and the smaller one is picked afterwards. The shifters take the low five
  // distance bits, which the subtract delivers first. A distance of 32 or
  // more clears the operand into the sticky at the end.
  logic [MAGNITUDE_WIDTH-1:0] operand_mantissa;
  logic [10:0]                beat_ahead;
  logic [9:0]                 operand_ahead;
  logic                       beat_larger;
  logic                       operand_cleared;
  logic                       beat_cleared;
  logic [61:0]                operand_aligned;
  logic [61:0]                beat_aligned;
  logic [30:0]                operand_field;
  logic [30:0]                beat_field;
  logic                       operand_sticky;
  logic                       beat_sticky;

  assign operand_mantissa = {operand.mantissa, 4'd0};
  assign beat_ahead       = 11'(fast_sum(40'(normal_exponent), 40'({1'b0, ~operand.exponent}), 1'b1));
  assign operand_ahead    = 10'(fast_sum(40'(operand.exponent), ~40'(normal_exponent), 1'b1));
  assign beat_larger      = beat_ahead[10];
  assign operand_cleared      = (beat_ahead[9:5] != 5'd0);
  assign beat_cleared         = (operand_ahead[9:5] != 5'd0);
  assign operand_aligned  = {operand_mantissa, 3'd0, 31'd0} >> beat_ahead[4:0];
  assign beat_aligned     = {normal_mantissa, 3'd0, 31'd0} >> operand_ahead[4:0];
  assign operand_field    = operand_cleared ? 31'd0 : operand_aligned[61:31];
  assign beat_field       = beat_cleared ? 31'd0 : beat_aligned[61:31];
  assign operand_sticky   = operand_cleared ? (operand.mantissa != 24'd0) : (operand_aligned[30:0] != 31'd0);
  assign beat_sticky      = beat_cleared ? (normal_mantissa != '0) : (beat_aligned[30:0] != 31'd0);

  logic                       large_sign;
  logic [9:0]                 large_exponent;
  logic [MAGNITUDE_WIDTH-1:0] large_mantissa;
  logic                       small_sign;
  logic [30:0]                small_field;
  logic                       sticky;

  assign large_sign     = beat_larger ? normal_sign : operand.sign;
  assign large_exponent = beat_larger ? normal_exponent : operand.exponent;
  assign large_mantissa = beat_larger ? normal_mantissa : operand_mantissa;
  assign small_sign     = beat_larger ? operand.sign : normal_sign;
  assign small_field    = beat_larger ? operand_field : beat_field;
  assign sticky         = beat_larger ? operand_sticky : beat_sticky;

  // Add with guard, round and sticky
  // Three bits below the mantissa keep the sticky far enough under the
  // rounding point for exact round-to-nearest-even, even after cancellation.
  // The large operand has zeros there, so the sticky reaches the upper sum
  // only through the late carry into bit 3.
  logic        subtract;
  logic [2:0]  small_low;
  logic [2:0]  low_sum;
  logic        low_carry;
  logic [28:0] small_high;
  logic [29:0] high_sum;
  logic [28:0] high_sum_plain;
  logic        negative;
  logic [31:0] raw_sum;

  assign subtract       = (large_sign != small_sign);
  assign small_low      = {small_field[2:1], small_field[0] | sticky};
  assign low_sum        = subtract ? 3'd0 - small_low : small_low;
  assign low_carry      = subtract && (small_low == 3'd0);
  assign small_high     = subtract ? ~{1'b0, small_field[30:3]} : {1'b0, small_field[30:3]};
  assign high_sum       = 30'(fast_sum(40'(large_mantissa), 40'(small_high), low_carry));
  assign high_sum_plain = 29'(fast_sum(40'(large_mantissa), 40'(small_high), 1'b0));

  // With equal exponents the beat can be the smaller one, and the one's
  // complement of the uncarried sum is then the magnitude
  assign negative = subtract && !high_sum[29];
  assign raw_sum  = negative ? {~high_sum_plain, 3'd0} : {high_sum[28:0], low_sum};

  // Bit 31 of the sum field is one above the larger mantissa
  logic [9:0]  exponent_top;
  logic [9:0]  exponent_top_next;

  assign exponent_top      = 10'(fast_sum(40'(large_exponent), 40'd1, 1'b0));
  assign exponent_top_next = 10'(fast_sum(40'(large_exponent), 40'd2, 1'b0));

  // Specials
  logic add_nan_next;
  logic add_infinite_next;
  logic add_infinite_sign_next;

  assign add_nan_next           = operand.nan || normal_nan
                               || (operand.infinite && normal_infinite && (operand.sign != normal_infinite_sign));
  assign add_infinite_next      = operand.infinite || normal_infinite;
  assign add_infinite_sign_next = operand.infinite ? operand.sign : normal_infinite_sign;

  logic [31:0] add_sum;
  logic [9:0]  add_exponent;
  logic [9:0]  add_exponent_next;
  logic        add_sign;
  logic        add_nan;
  logic        add_infinite;
  logic        add_infinite_sign;
  logic        add_clock;

  clock_gate u_add_gate (
    .clock       (clock),
    .enable      (normal_valid),
    .test_enable (scan_enable),
    .gated_clock (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_sum           <= raw_sum;
    add_exponent      <= exponent_top;
    add_exponent_next <= exponent_top_next;
    add_sign          <= negative ? small_sign : large_sign;
    add_nan           <= add_nan_next;
    add_infinite      <= add_infinite_next;
    add_infinite_sign <= add_infinite_sign_next;
  end

  // ==========================================================================
  // Stage 10: normalize and round to nearest even
  // ==========================================================================

  // A sum whose top six bits are clear comes from a cancelling subtract with
  // the exponents at most one apart, so it has at most 24 significant bits
  // and needs no rounding. Only the other sums are rounded, after a shift of
  // at most five.
  logic [2:0]  short_zeros;
  logic [31:0] short_normalized;
  logic [23:0] short_mantissa;
  logic        round_up;
  logic [24:0] incremented;
  logic        mantissa_carry;
  logic [23:0] rounded_mantissa;
  logic [9:0]  short_exponent;
  logic [9:0]  short_exponent_next;
  logic [9:0]  rounded_exponent;

  always_comb begin
    short_zeros = 3'd5;
    for (int index = 26; index <= 31; index++) begin
      if (add_sum[index]) begin
        short_zeros = 3'(31 - index);
      end
    end
  end

  assign short_normalized    = add_sum << short_zeros;
  assign short_mantissa      = short_normalized[31:8];
  assign round_up            = short_normalized[7] && (short_normalized[8] || (short_normalized[6:0] != 7'd0));
  assign incremented         = 25'(fast_sum(40'(short_mantissa), 40'd0, 1'b1));
  assign mantissa_carry      = round_up && incremented[24];
  assign rounded_mantissa    = mantissa_carry ? 24'h80_0000 : (round_up ? incremented[23:0] : short_mantissa);
  assign short_exponent      = 10'(fast_sum(40'(add_exponent), ~40'(short_zeros), 1'b1));
  assign short_exponent_next = 10'(fast_sum(40'(add_exponent_next), ~40'(short_zeros), 1'b1));
  assign rounded_exponent    = mantissa_carry ? short_exponent_next : short_exponent;

  // Exact sums after cancellation, with the full shift
  logic [4:0]  long_zeros;
  logic [31:0] long_normalized;
  logic [9:0]  long_exponent;
  logic        exact;

  assign long_zeros      = leading_zeros(add_sum);
  assign long_normalized = add_sum << long_zeros;
  assign long_exponent   = 10'(fast_sum(40'(add_exponent), ~40'(long_zeros), 1'b1));
  assign exact           = (add_sum[31:26] == 6'd0);

  // Result
  // Range checks run on each candidate exponent and are then selected, to
  // keep them off the end of the path.
  logic        sum_zero;
  logic        short_overflow;
  logic        short_next_overflow;
  logic        short_underflow;
  logic        short_next_underflow;
  logic        long_underflow;
  logic        overflow;
  logic        underflow;
  logic        result_nan;
  logic        result_infinite;
  logic        result_infinite_sign;
  logic        result_finite;
  logic [9:0]  final_exponent;
  logic [23:0] final_mantissa;
  row_sum_t    result;
  logic [31:0] result_word;

  assign sum_zero             = (add_sum == 32'd0);
  assign short_overflow       = (short_exponent >= OVERFLOW_EXPONENT);
  assign short_next_overflow  = (short_exponent_next >= OVERFLOW_EXPONENT);
  assign short_underflow      = (short_exponent <= UNDERFLOW_EXPONENT);
  assign short_next_underflow = (short_exponent_next <= UNDERFLOW_EXPONENT);
  assign long_underflow       = (long_exponent <= UNDERFLOW_EXPONENT);

  assign overflow  = !exact && (mantissa_carry ? short_next_overflow : short_overflow);
  assign underflow = exact ? long_underflow : (mantissa_carry ? short_next_underflow : short_underflow);

  assign final_exponent = exact ? long_exponent : rounded_exponent;
  assign final_mantissa = exact ? long_normalized[31:8] : rounded_mantissa;

  assign result_nan           = add_nan;
  assign result_infinite      = !add_nan && (add_infinite || (!sum_zero && overflow));
  assign result_infinite_sign = add_infinite ? add_infinite_sign : add_sign;
  assign result_finite        = !add_nan && !add_infinite && !sum_zero && !overflow && !underflow;

  assign result.sign     = (result_infinite && result_infinite_sign) || (result_finite && add_sign);
  assign result.exponent = result_finite ? final_exponent : 10'd0;
  assign result.mantissa = result_finite ? final_mantissa : 24'd0;
  assign result.nan      = result_nan;
  assign result.infinite = result_infinite;

  assign result_word = result_nan ? CANONICAL_NAN
                     : ({result.sign, result.exponent[7:0], result.mantissa[22:0]} | {1'b0, {8{result_infinite}}, 23'd0});

  // Exact sums come from operands at most one binade apart, well below overflow
  always_ff @(posedge clock) begin
    if (reset_seen && reset_n && add_valid && !add_nan && !add_infinite && !sum_zero && exact) begin
      assert (long_exponent < OVERFLOW_EXPONENT)
        else $error("exact sum overflows");
    end
  end

  // Row sums
  row_sum_t accumulator_a;
  row_sum_t accumulator_b;
  logic     accumulator_a_clock;
  logic     accumulator_b_clock;
  logic     operand_clock;

  clock_gate u_accumulator_a_gate (
    .clock       (clock),
    .enable      (add_valid && !add_row_b),
    .test_enable (scan_enable),
    .gated_clock (accumulator_a_clock)
  );

  clock_gate u_accumulator_b_gate (
    .clock       (clock),
    .enable      (add_valid && add_row_b),
    .test_enable (scan_enable),
    .gated_clock (accumulator_b_clock)
  );

  always_ff @(posedge accumulator_a_clock) begin
    accumulator_a <= result;
  end

  always_ff @(posedge accumulator_b_clock) begin
    accumulator_b <= result;
  end

  // Next operand: +0 at column beat 0, else the row sum as of this edge
  clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (sum_first) begin
      operand <= '0;
    end else if (add_valid && (add_row_b == sum_row_b)) begin
      operand <= result;
    end else if (sum_row_b) begin
      operand <= accumulator_b;
    end else begin
      operand <= accumulator_a;
    end
  end

  // Partial sums, loaded as row B of the pair takes its last beat
  logic pair_closing;
  logic psum_clock;

  assign pair_closing = add_valid && add_row_b && add_last;

  clock_gate u_psum_gate (
    .clock       (clock),
    .enable      (pair_closing),
    .test_enable (scan_enable),
    .gated_clock (psum_clock)
  );

  always_ff @(posedge psum_clock) begin
    psum_a <= encode(accumulator_a);
    psum_b <= result_word;
  end

endmodule
