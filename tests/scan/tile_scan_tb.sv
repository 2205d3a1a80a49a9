// ============================================================================
// tile_scan_tb.sv
// Shift test of all 24 tile scan chains
// ============================================================================

`timescale 1ns/1ps

module tile_scan_tb;

  logic        clock;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  scan_shift_bench #(.CHAINS(24)) u_bench (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both scan clocks come from the tester in phase, and the TAP stays in reset.
  gemv_tile dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .fabric_clk   (clock),
    .fabric_rst_n (1'b1),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .bank_data    (1024'd0),
    .bank_valid   (16'd0),
    .act_data     (256'd0),
    .act_first    (1'b0),
    .act_last     (1'b0),
    .act_valid    (1'b0),
    .act_ready    (),
    .result_data  (),
    .result_last  (),
    .result_valid (),
    .result_ready (1'b0),
    .cmd_valid    (),
    .cmd_ready    (1'b0),
    .cmd_round    (),
    .cmd_row_b    (),
    .cmd_beat     (),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (),
    .hrdata       (),
    .hresp        (),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_enable  (1'b1),
    .test_mode    (1'b1)
  );

endmodule
