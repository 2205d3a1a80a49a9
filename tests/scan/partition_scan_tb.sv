// ============================================================================
// partition_scan_tb.sv
// Shift test of the partition's five scan chains
// ============================================================================

`timescale 1ns/1ps

module partition_scan_tb;

  logic       clock;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  scan_shift_bench #(.CHAINS(5)) u_bench (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  gemv_partition dut (
    .core_clk            (clock),
    .core_rst_n          (1'b1),
    .bank_data           (256'd0),
    .bank_valid          (4'd0),
    .vector_valid        (1'b0),
    .vector_address      (8'd0),
    .vector_data         (256'd0),
    .sequence_valid      (1'b0),
    .sequence_row_b      (1'b0),
    .sequence_beat       (8'd0),
    .sequence_unexpected (),
    .sequence_missing    (),
    .psum_valid          (),
    .psum_a              (),
    .psum_b              (),
    .bist_start          (1'b0),
    .bist_busy           (),
    .bist_fail           (),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_enable         (1'b1),
    .test_mode           (1'b1)
  );

endmodule
