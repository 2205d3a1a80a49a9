// ============================================================================
// gemv_data_package.sv
// Test data hash shared by the testbench modules
// ============================================================================

package gemv_data_package;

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

  // Vector element
  function automatic logic [15:0] vector_element(int unsigned seed, int unsigned column, bit specials);
    int unsigned x;
    if (!specials)
      return normal_bf16(hash32(seed, 0, column, 0));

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
                                                 int unsigned column, bit specials);
    int unsigned kind;
    int unsigned source;
    int unsigned u;
    int unsigned x;
    logic        flip;
    logic        tweak;
    logic [7:0]  exponent;
    logic [15:0] value;

    if (!specials)
      return normal_bf16(hash32(seed, 1, row, column));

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
  function automatic logic [255:0] activation_beat(int unsigned seed, int unsigned beat, bit specials);
    logic [255:0] word;
    for (int lane = 0; lane < 16; lane++)
      word[16*lane +: 16] = vector_element(seed, 16 * beat + lane, specials);
    return word;
  endfunction

  // bank_data[64*(4p+b) + 16*j +: 16] is row 8n+2p+r, column 16k+4b+j
  function automatic logic [1023:0] bank_beat(int unsigned seed, int unsigned round_number,
                                              logic row_b, int unsigned beat, bit specials);
    logic [1023:0] word;
    int unsigned   row;
    for (int partition = 0; partition < 4; partition++) begin
      row = 8 * round_number + 2 * partition + 32'(row_b);
      for (int lane = 0; lane < 16; lane++)
        word[256*partition + 16*lane +: 16] = weight_element(seed, row, 16 * beat + lane, specials);
    end
    return word;
  endfunction

endpackage
