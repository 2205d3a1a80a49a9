// ============================================================================
// gemv_partition.sv
// Sixteen-lane BF16 dot-product partition for one row pair
// ============================================================================

module gemv_partition
  import gemv_package::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] bank_data,
  input  logic [3:0]   bank_valid,
  input  logic         vector_valid,
  input  logic [7:0]   vector_address,
  input  logic [255:0] vector_data,
  input  logic         sequence_valid,
  input  logic         sequence_row_b,
  input  logic [7:0]   sequence_beat,
  output logic         sequence_unexpected,
  output logic         sequence_missing,
  output logic         psum_valid,
  output logic [31:0]  psum_a,
  output logic [31:0]  psum_b,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic [3:0]   bist_fail,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         scan_enable,
  input  logic         test_mode
);

  // Beat framing
  logic         beat_taken;
  logic         beat_row_b;
  logic [7:0]   beat_column;
  logic [9:1]   stage_valid;
  logic         sum_row_b;
  logic         sum_first;
  logic         add_row_b;
  logic         add_last;
  logic [3:0]   bank_valid_registered;

  partition_control u_control (
    .clock               (core_clk),
    .reset_n             (core_rst_n),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .bank_valid          (bank_valid_registered),
    .beat_taken          (beat_taken),
    .beat_row_b          (beat_row_b),
    .beat_column         (beat_column),
    .stage_valid         (stage_valid),
    .sum_row_b           (sum_row_b),
    .sum_first           (sum_first),
    .add_row_b           (add_row_b),
    .add_last            (add_last),
    .sequence_unexpected (sequence_unexpected),
    .sequence_missing    (sequence_missing),
    .psum_valid          (psum_valid)
  );

  // Bank ports
  logic [255:0] weight;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_input u_bank_input (
      .clock            (core_clk),
      .reset_n          (core_rst_n),
      .scan_enable      (scan_enable),
      .bank_data        (bank_data[64*bank +: 64]),
      .bank_valid       (bank_valid[bank]),
      .beat_taken       (beat_taken),
      .valid_registered (bank_valid_registered[bank]),
      .weight           (weight[64*bank +: 64])
    );
  end

  // Vector write port registers
  logic         write_valid;
  logic [7:0]   write_address;
  logic [255:0] write_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= vector_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= vector_address;
    write_data    <= vector_data;
  end

  // Memory BIST
  logic         bist_start_registered;
  logic         bist_select;
  logic         bist_chip_enable;
  logic         bist_write_enable;
  logic [7:0]   bist_address;
  logic         bist_write_data;
  logic [255:0] memory_read_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_start_registered <= 1'b0;
    end else begin
      bist_start_registered <= bist_start;
    end
  end

  memory_bist #(
    .COUNT (4),
    .WIDTH (64)
  ) u_memory_bist (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .start             (bist_start_registered),
    .busy              (bist_busy),
    .fail              (bist_fail),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (memory_read_data)
  );

  // Vector memories
  logic [255:0] vector_word;

  vector_store u_vector_store (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_enable       (scan_enable),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_valid        (beat_taken),
    .read_row_b        (beat_row_b),
    .read_address      (beat_column),
    .vector_word       (vector_word),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (memory_read_data)
  );

  // Products
  logic [LANES-1:0]    product_sign;
  logic [LANES*9-1:0]  product_exponent;
  logic [LANES*16-1:0] product_significand;
  logic [LANES-1:0]    product_normal;
  logic [LANES-1:0]    product_infinite;
  logic [LANES-1:0]    product_nan;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bf16_multiplier u_multiplier (
      .clock               (core_clk),
      .scan_enable         (scan_enable),
      .input_valid         (stage_valid[1]),
      .middle_valid        (stage_valid[2]),
      .weight              (weight[16*lane +: 16]),
      .activation          (vector_word[16*lane +: 16]),
      .product_sign        (product_sign[lane]),
      .product_exponent    (product_exponent[9*lane +: 9]),
      .product_significand (product_significand[16*lane +: 16]),
      .product_normal      (product_normal[lane]),
      .product_infinite    (product_infinite[lane]),
      .product_nan         (product_nan[lane])
    );
  end

  // Alignment
  logic [LANES*ALIGN_WIDTH-1:0] term_value;
  logic [LANES-1:0]             term_negative;
  logic [4:0]                   negative_count;
  logic [8:0]                   beat_exponent;
  logic                         beat_nan;
  logic                         beat_infinite;
  logic                         beat_sign;

  product_align u_align (
    .clock               (core_clk),
    .scan_enable         (scan_enable),
    .input_valid         (stage_valid[3]),
    .middle_valid        (stage_valid[4]),
    .product_sign        (product_sign),
    .product_exponent    (product_exponent),
    .product_significand (product_significand),
    .product_normal      (product_normal),
    .product_infinite    (product_infinite),
    .product_nan         (product_nan),
    .term_value          (term_value),
    .term_negative       (term_negative),
    .negative_count      (negative_count),
    .beat_exponent       (beat_exponent),
    .beat_nan            (beat_nan),
    .beat_infinite       (beat_infinite),
    .beat_sign           (beat_sign)
  );

  // Beat sum
  logic [SUM_WIDTH-1:0] sum;
  logic [8:0]           sum_exponent;
  logic                 sum_nan;
  logic                 sum_infinite;
  logic                 sum_sign;

  adder_tree u_adder_tree (
    .clock          (core_clk),
    .scan_enable    (scan_enable),
    .input_valid    (stage_valid[5]),
    .middle_valid   (stage_valid[6]),
    .term_value     (term_value),
    .term_negative  (term_negative),
    .negative_count (negative_count),
    .beat_exponent  (beat_exponent),
    .beat_nan       (beat_nan),
    .beat_infinite  (beat_infinite),
    .beat_sign      (beat_sign),
    .sum            (sum),
    .sum_exponent   (sum_exponent),
    .sum_nan        (sum_nan),
    .sum_infinite   (sum_infinite),
    .sum_sign       (sum_sign)
  );

  // Row accumulation
  fp32_accumulator u_accumulator (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .scan_enable  (scan_enable),
    .sum_valid    (stage_valid[7]),
    .sum          (sum),
    .sum_exponent (sum_exponent),
    .sum_nan      (sum_nan),
    .sum_infinite (sum_infinite),
    .sum_sign     (sum_sign),
    .sum_row_b    (sum_row_b),
    .sum_first    (sum_first),
    .normal_valid (stage_valid[8]),
    .add_valid    (stage_valid[9]),
    .add_row_b    (add_row_b),
    .add_last     (add_last),
    .psum_a       (psum_a),
    .psum_b       (psum_b)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
