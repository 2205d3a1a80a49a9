// ============================================================================
// gemv_data_package.sv
// Test data hash shared by the testbench modules
// ============================================================================

package gemv_data_package;

  // Data kinds
  localparam int NORMAL_DATA   = 0;
  localparam int SPECIAL_DATA  = 1;
  localparam int INFINITY_DATA = 2;
  localparam int CANCEL_DATA   = 3;
  localparam int LANE_DATA     = 4;

  // hash32 mixes (seed, stream, i, j) with odd multipliers and then applies the
  // lowbias32 finalizer, all modulo 2^32. Stream 0 is the vector (i = element,
  // j = 0) and stream 1 the weights (i = row, j = column). Normal data takes
  // the sign from bit 31, the exponent 120 + x[11:8] and the fraction x[6:0].
  // model/gemv_model.py holds the same functions.

  function automatic int unsigned hash32(int unsigned seed, int unsigned stream,
                                         int unsigned i, int unsigned j);
    int unsigned x;
    x = seed * 32'h9E37_79B1 + stream * 32'h7F4A_7C15 + i * 32'h85EB_CA77 + j * 32'hC2B2_AE3D;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] normal_bf16(int unsigned x);
    logic [7:0] exponent;
    exponent = 8'd120 + 8'(x[11:8]);
    return {x[31], exponent, x[6:0]};
  endfunction

  // zero exponent, so zero or a subnormal that the datapath flushes
  function automatic logic [15:0] flushed_bf16(int unsigned x);
    return {x[31], 8'd0, x[6:0]};
  endfunction

  function automatic int unsigned selector(int unsigned x);
    return (x >> 16) & 32'hFFF;
  endfunction

  // normal data moved by offset binades, kept in the normal range
  function automatic logic [15:0] scaled_bf16(int unsigned x, int offset);
    int exponent;
    exponent = 120 + int'(x[11:8]) + offset;
    if (exponent < 1)
      exponent = 1;
    if (exponent > 254)
      exponent = 254;
    return {x[31], 8'(exponent), x[6:0]};
  endfunction

  function automatic int row_offset(int unsigned seed, int unsigned row);
    return int'((hash32(seed, 2, row, 0) >> 8) % 240) - 120;
  endfunction

  function automatic int unsigned rounding_case(int unsigned seed, int unsigned row);
    return ((row >> 3) + seed) & 7;
  endfunction

  // Rows of one non-zero beat whose sum, 2^25 - 1 against activations of
  // significand 128, rounds up into the next binade. The top exponent puts
  // the result at 2^128 (infinity), 2^127, a moderate value, 2^-126 or
  // 2^-127 (flushed).
  function automatic logic [15:0] rounding_weight(int unsigned seed, int unsigned row,
                                                  int unsigned column, int unsigned x);
    int unsigned select;
    int          top;
    int unsigned beat;
    int unsigned lane;
    int          shift;
    logic [6:0]  fraction;

    select = hash32(seed, 2, row, 0);
    case (rounding_case(seed, row))
      0:       top = 252;
      1:       top = 251;
      2:       top = 130 + int'((select >> 8) & 63);
      3:       top = 124;
      default: top = 123;
    endcase
    beat = (rounding_case(seed, row) < 3) ? 0 : 1;
    lane = column & 15;
    if ((column >> 4) != beat || lane >= 8)
      return 16'h0000;
    shift    = (lane < 4) ? 0 : (lane < 6) ? 7 : (lane == 6) ? 14 : 22;
    fraction = (lane == 7) ? x[6:0] : 7'h7F;
    return {select[31], 8'(top - shift), fraction};
  endfunction

  // Rows meet the infinities of columns 3 and 12 in four patterns, taken
  // from row B and from odd rounds: opposite signs, a zero weight in column
  // 3, a zero weight in column 12, and equal signs. All other weights are
  // normal.
  function automatic logic [15:0] infinity_weight(int unsigned seed, int unsigned row,
                                                  int unsigned column);
    int unsigned pattern;
    logic [15:0] magnitude;
    pattern   = (row & 1) + 2 * ((row >> 3) & 1);
    magnitude = normal_bf16(hash32(seed, 1, row, column)) & 16'h7FFF;
    if (column == 3) begin
      case (pattern)
        0, 2:    return magnitude;
        1:       return 16'h0000;
        default: return magnitude | 16'h8000;
      endcase
    end
    if (column == 12) begin
      case (pattern)
        1:       return magnitude;
        2:       return 16'h0000;
        default: return magnitude | 16'h8000;
      endcase
    end
    return normal_bf16(hash32(seed, 1, row, column));
  endfunction

  // Lanes data: an infinity in lane l of beat l
  function automatic bit lane_infinity(int unsigned column);
    return column < 256 && (column & 15) == (column >> 4);
  endfunction

  // Row A meets the sixteen infinities with negative weights, so it is -inf
  // unless a lane makes a NaN. Row B of round n has a negative weight against
  // lane n mod 16 and positive weights against the others, so it is a NaN
  // only while that lane keeps its infinity. All other weights are normal.
  function automatic logic [15:0] lane_weight(int unsigned seed, int unsigned row,
                                              int unsigned column);
    logic [15:0] magnitude;
    magnitude = normal_bf16(hash32(seed, 1, row, column)) & 16'h7FFF;
    if (!lane_infinity(column))
      return normal_bf16(hash32(seed, 1, row, column));
    if ((row & 1) == 0 || (column & 15) == ((row >> 3) & 15))
      return magnitude | 16'h8000;
    return magnitude;
  endfunction

  // Rows of the cancel data take one of three patterns by round, partition
  // and row B, so every partition meets each on both rows over three rounds.
  function automatic int unsigned cancel_pattern(int unsigned row);
    return ((row >> 3) + ((row >> 1) & 3) + (row & 1)) % 3;
  endfunction

  // Pattern 0: beat 2m + 1 negates beat 2m, except that one lane sits 8 to
  // 20 binades below the others and changes its fraction, so the row sum
  // falls to a few low bits at every odd beat up to beat 7.
  // Pattern 1: single products near 2^-10 and 2^-19 in beats 0 and 1 give
  // a row sum with a full mantissa. In beats 2 to 7 lane l + 8 negates lane
  // l, except for one pair whose fractions differ and whose exponent is up
  // to 16 below, so every beat sum is a few low bits of the beat and lies
  // below the row sum or a few binades above it.
  // Pattern 2: single products in beats 0 to 2 at weight exponents e, e + D
  // and e, with D from 129 to 148, and the product of beat 1 negated in beat
  // 3, so each sum is cleared in turn against an operand far above or below
  // it, and the row ends at zero.
  // Other weights are zero.
  function automatic logic [15:0] cancel_weight(int unsigned seed, int unsigned row,
                                                int unsigned column);
    int unsigned beat;
    int unsigned lane;
    int unsigned x;
    int unsigned y;
    int unsigned shift;
    int unsigned target;
    int unsigned base;
    int unsigned distance;
    logic [6:0]  delta;
    logic [7:0]  exponent;

    beat = column >> 4;
    lane = column & 15;
    if (beat >= 8)
      return 16'h0000;

    case (cancel_pattern(row))
      0: begin
        x        = hash32(seed, 1, row, column & ~32'h10);
        y        = hash32(seed, 3, row, beat >> 1);
        target   = y & 15;
        shift    = 8 + (y >> 4) % 13;
        delta    = 7'(1 << ((y >> 8) % 7));
        exponent = (lane == target) ? 8'(127 - shift) : 8'd127;
        if (beat[0] && lane == target)
          return {~x[31], exponent, x[6:0] ^ delta};
        return {x[31] ^ beat[0], exponent, x[6:0]};
      end

      1: begin
        target = hash32(seed, 3, row, beat + 1) & 15;
        if (beat < 2) begin
          x = hash32(seed, 1, row, column);
          return (lane == target) ? {x[31], beat[0] ? 8'd107 : 8'd116, x[6:0]} : 16'h0000;
        end
        target   = target & 7;
        x        = hash32(seed, 1, row, column & ~32'h8);
        y        = hash32(seed, 3, row, 0);
        shift    = (y >> 4) % 17;
        delta    = 7'(1 << ((y >> 8) % 7));
        exponent = ((lane & 7) == target) ? 8'(127 - shift) : 8'd127;
        if (lane >= 8 && (lane & 7) == target)
          return {~x[31], exponent, x[6:0] ^ delta};
        return {x[31] ^ lane[3], exponent, x[6:0]};
      end

      default: begin
        if (beat >= 4)
          return 16'h0000;
        if (lane != (hash32(seed, 3, row, (beat == 3) ? 1 : beat) & 15))
          return 16'h0000;
        x        = hash32(seed, 1, row, (beat == 3) ? column - 32 : column);
        y        = hash32(seed, 3, row, 0);
        base     = 1 + (y >> 4) % 90;
        distance = 129 + (y >> 12) % 20;
        exponent = beat[0] ? 8'(base + distance) : 8'(base);
        return {x[31] ^ (beat == 3), exponent, x[6:0]};
      end
    endcase
  endfunction

  // Vector element
  function automatic logic [15:0] vector_element(int unsigned seed, int unsigned column, int data_kind);
    int unsigned x;
    if (data_kind == NORMAL_DATA)
      return normal_bf16(hash32(seed, 0, column, 0));

    // Positive infinities in lanes 3 and 12 of beat 0
    if (data_kind == INFINITY_DATA)
      return (column == 3 || column == 12) ? 16'h7F80 : normal_bf16(hash32(seed, 0, column, 0));

    // Positive infinities in lane l of beat l
    if (data_kind == LANE_DATA)
      return lane_infinity(column) ? 16'h7F80 : normal_bf16(hash32(seed, 0, column, 0));

    // 1.0 to 2.0 in beats 0 to 7, equal in lanes l and l + 8 and in every beat
    if (data_kind == CANCEL_DATA) begin
      if (column >= 128)
        return normal_bf16(hash32(seed, 0, column, 0));
      x = hash32(seed, 0, column & 7, 0);
      return {1'b0, 8'd127, x[6:0]};
    end

    // Elements c, c^1 and c^2048 are equal, so the cancelling weight rows
    // below cancel exactly. Beat 0 holds 1.0 and beat 1 holds 2^-126.
    if ((column & ~32'h800) < 16)
      return 16'h3F80;
    if ((column & ~32'h800) < 32)
      return 16'h0080;
    x = hash32(seed, 0, column & ~32'h801, 0);
    if (selector(x) < 64)
      return flushed_bf16(x);
    if (selector(x) < 66)
      return {x[31], 8'hFF, 7'd0};
    if (selector(x) < 67)
      return {x[31], 8'hFF, x[6:1], 1'b1};
    return normal_bf16(x);
  endfunction

  // Weight element
  function automatic logic [15:0] weight_element(int unsigned seed, int unsigned row,
                                                 int unsigned column, int data_kind);
    int unsigned kind;
    int unsigned source;
    int unsigned u;
    int unsigned x;
    logic        flip;
    logic        tweak;
    logic [7:0]  exponent;
    logic [15:0] value;

    if (data_kind == NORMAL_DATA)
      return normal_bf16(hash32(seed, 1, row, column));
    if (data_kind == INFINITY_DATA)
      return infinity_weight(seed, row, column);
    if (data_kind == CANCEL_DATA)
      return cancel_weight(seed, row, column);
    if (data_kind == LANE_DATA)
      return lane_weight(seed, row, column);

    // The kind of row moves by three each round and by the seed, so every
    // partition meets every kind on both rows over eight rounds.
    kind   = (row + 3 * (row >> 3) + seed) & 7;
    source = column;
    flip   = 1'b0;
    if (kind == 1 || kind == 4) begin
      source = column & ~32'h1;
      flip   = column[0];
    end
    if (kind == 2) begin
      source = column & ~32'h800;
      flip   = column[11];
    end
    x = hash32(seed, 1, row, source);
    u = selector(x);

    case (kind)
      // positive and large, so the row overflows
      3: begin
        exponent = 8'd239 + 8'(x[11:8]);
        value    = {1'b0, exponent, x[6:0]};
      end

      // Pairs cancel except in lanes 0 and 1, where the fractions differ by
      // one, so each beat leaves a sum near or below 2^-126.
      4: begin
        tweak = (column[3:0] < 2) ? flip : 1'b0;
        value = {1'b0, 8'd1, x[6:0] ^ {6'd0, tweak}};
      end

      5: value = (u < 2) ? {x[31], 8'hFF, 7'd0} : normal_bf16(x);

      6: begin
        if (u < 1)
          value = {x[31], 8'hFF, x[6:1], 1'b1};
        else if (u < 256)
          value = flushed_bf16(x);
        else
          value = normal_bf16(x);
      end

      7: begin
        exponent = x[15:8];
        if (exponent == 8'd0 || exponent == 8'hFF)
          exponent = 8'd127;
        value = {x[31], exponent, x[6:0]};
      end

      default: begin
        if (rounding_case(seed, row) < 5)
          value = rounding_weight(seed, row, column, x);

        // Each row sits at its own scale, so sums and exponents cover most
        // of the FP32 range.
        else if (u < 256)
          value = flushed_bf16(x);
        else
          value = scaled_bf16(x, row_offset(seed, row));
      end
    endcase
    return value ^ {flip, 15'd0};
  endfunction

  // Port beats
  function automatic logic [255:0] activation_beat(int unsigned seed, int unsigned beat, int data_kind);
    logic [255:0] word;
    for (int lane = 0; lane < 16; lane++)
      word[16*lane +: 16] = vector_element(seed, 16 * beat + lane, data_kind);
    return word;
  endfunction

  // bank_data[64*(4p+b) + 16*j +: 16] is row 8n+2p+r, column 16k+4b+j
  function automatic logic [1023:0] bank_beat(int unsigned seed, int unsigned round_number,
                                              logic row_b, int unsigned beat, int data_kind);
    logic [1023:0] word;
    int unsigned   row;
    for (int partition = 0; partition < 4; partition++) begin
      row = 8 * round_number + 2 * partition + 32'(row_b);
      for (int lane = 0; lane < 16; lane++)
        word[256*partition + 16*lane +: 16] = weight_element(seed, row, 16 * beat + lane, data_kind);
    end
    return word;
  endfunction

endpackage
