// ============================================================================
// gemv_tile.sv
// BF16 matrix-vector tile, four partitions
// ============================================================================

module gemv_tile (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          tck,
  input  logic          trst_n,

  input  logic [1023:0] bank_data,
  input  logic [15:0]   bank_valid,

  input  logic [255:0]  act_data,
  input  logic          act_first,
  input  logic          act_last,
  input  logic          act_valid,
  output logic          act_ready,

  output logic [127:0]  result_data,
  output logic          result_last,
  output logic          result_valid,
  input  logic          result_ready,

  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic [8:0]    cmd_round,
  output logic          cmd_row_b,
  output logic [7:0]    cmd_beat,

  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,
  input  logic          scan_enable,
  input  logic          test_mode
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic port_reset_n;

  reset_sync u_core_reset (
    .clock         (core_clk),
    .reset_n_in    (core_rst_n),
    .test_mode     (test_mode),
    .reset_n_early (port_reset_n),
    .reset_n_out   (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Control plane
  // --------------------------------------------------------------------------

  logic        fabric_reset_n;
  logic        fabric_request;
  logic        fabric_acknowledge;
  logic [2:0]  fabric_code;
  logic [9:0]  fabric_rounds;
  logic [5:0]  fabric_latency;
  logic        tap_request;
  logic        tap_acknowledge;

  logic        gemv_start;
  logic [9:0]  gemv_rounds;
  logic [5:0]  gemv_latency;
  logic        bist_start;
  logic [7:0]  error;

  logic        vector_ready;
  logic        vector_partial;
  logic        gemv_busy;
  logic [1:0]  gemv_outstanding;
  logic        results_pending;
  logic        bist_busy;
  logic        bist_done;
  logic [18:0] bist_fail;
  logic        bist_fail_any;

  logic        unexpected_beat;
  logic        missing_valid;
  logic        act_dropped;
  logic        act_framing;
  logic        psum_late;

  logic [6:0]  core_status;

  // Bit 6 is the fabric side's own command_pending
  assign core_status = {1'b0, bist_fail_any, bist_done, bist_busy, vector_ready, results_pending, gemv_busy};

  ahb_registers u_ahb_registers (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .command_request     (fabric_request),
    .command_acknowledge (fabric_acknowledge),
    .command_code        (fabric_code),
    .command_rounds      (fabric_rounds),
    .command_latency     (fabric_latency),
    .core_reset_n        (core_reset_n),
    .core_status         (core_status),
    .core_error          (error),
    .core_bist_fail      (bist_fail),
    .fabric_reset_n_out  (fabric_reset_n)
  );

  jtag_tap u_jtag_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .command_request     (tap_request),
    .command_acknowledge (tap_acknowledge),
    .core_reset_n        (core_reset_n),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_refused        (error[1]),
    .bist_fail           (bist_fail)
  );

  command_control u_command_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .tap_reset_n         (trst_n),
    .fabric_request      (fabric_request),
    .fabric_acknowledge  (fabric_acknowledge),
    .fabric_code         (fabric_code),
    .fabric_rounds       (fabric_rounds),
    .fabric_latency      (fabric_latency),
    .tap_request         (tap_request),
    .tap_acknowledge     (tap_acknowledge),
    .gemv_start          (gemv_start),
    .gemv_rounds         (gemv_rounds),
    .gemv_latency        (gemv_latency),
    .bist_start          (bist_start),
    .vector_ready        (vector_ready),
    .vector_partial      (vector_partial),
    .gemv_busy           (gemv_busy),
    .gemv_outstanding    (gemv_outstanding),
    .results_pending     (results_pending),
    .bist_busy           (bist_busy),
    .unexpected_beat     (unexpected_beat),
    .missing_valid       (missing_valid),
    .act_dropped         (act_dropped),
    .act_framing         (act_framing),
    .psum_late           (psum_late),
    .error               (error)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic         partition_bist_start;
  logic [3:0]   partition_bist_busy;
  logic [15:0]  partition_bist_fail;
  logic         bist_select;
  logic         bist_chip_enable;
  logic         bist_write_enable;
  logic [7:0]   bist_address;
  logic         bist_write_data;
  logic [255:0] next_vector_read_data;
  logic [255:0] result_read_data0;
  logic [255:0] result_read_data1;

  bist_controller u_bist_controller (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_any        (bist_fail_any),
    .partition_bist_start (partition_bist_start),
    .partition_bist_busy  (partition_bist_busy),
    .partition_bist_fail  (partition_bist_fail),
    .bist_select          (bist_select),
    .bist_chip_enable     (bist_chip_enable),
    .bist_write_enable    (bist_write_enable),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .memory_read_data     ({result_read_data1, result_read_data0, next_vector_read_data})
  );

  // --------------------------------------------------------------------------
  // Next vector
  // --------------------------------------------------------------------------

  logic         loader_write;
  logic [7:0]   loader_address;
  logic [255:0] loader_write_data;
  logic         broadcast_read;
  logic [7:0]   broadcast_address;
  logic         copy_done;
  logic         vector_valid;
  logic [7:0]   vector_address;
  logic [255:0] vector_data;

  vector_loader u_vector_loader (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .port_reset_n      (port_reset_n),
    .scan_enable       (scan_enable),
    .act_data          (act_data),
    .act_first         (act_first),
    .act_last          (act_last),
    .act_valid         (act_valid),
    .act_ready         (act_ready),
    .copy_done         (copy_done),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .vector_ready      (vector_ready),
    .vector_partial    (vector_partial),
    .act_dropped       (act_dropped),
    .act_framing       (act_framing),
    .memory_write      (loader_write),
    .memory_address    (loader_address),
    .memory_write_data (loader_write_data)
  );

  vector_broadcast u_vector_broadcast (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_enable      (scan_enable),
    .gemv_start       (gemv_start),
    .copy_done        (copy_done),
    .memory_read      (broadcast_read),
    .memory_address   (broadcast_address),
    .memory_read_data (next_vector_read_data),
    .vector_valid     (vector_valid),
    .vector_address   (vector_address),
    .vector_data      (vector_data)
  );

  logic       next_vector_chip_enable;
  logic [7:0] next_vector_address;

  // Loads and the copy never overlap, because act_ready is low during a copy
  assign next_vector_chip_enable = loader_write || broadcast_read;
  assign next_vector_address     = loader_write ? loader_address : broadcast_address;

  sram_256x256 u_next_vector_memory (
    .clock             (core_clk),
    .chip_enable       (next_vector_chip_enable),
    .write_enable      (loader_write),
    .address           (next_vector_address),
    .write_data        (loader_write_data),
    .read_data         (next_vector_read_data),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  logic       word_freed;
  logic       word_write;
  logic       round_closed;
  logic       sequence_valid;
  logic       sequence_row_b;
  logic [7:0] sequence_beat;
  logic [3:0] sequence_unexpected;
  logic [3:0] sequence_missing;

  row_sequencer u_row_sequencer (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .port_reset_n        (port_reset_n),
    .gemv_start          (gemv_start),
    .gemv_rounds         (gemv_rounds),
    .gemv_latency        (gemv_latency),
    .copy_done           (copy_done),
    .gemv_busy           (gemv_busy),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_round           (cmd_round),
    .cmd_row_b           (cmd_row_b),
    .cmd_beat            (cmd_beat),
    .word_freed          (word_freed),
    .word_write          (word_write),
    .round_closed        (round_closed),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .sequence_unexpected (sequence_unexpected),
    .sequence_missing    (sequence_missing),
    .unexpected_beat     (unexpected_beat),
    .missing_valid       (missing_valid)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [3:0]   psum_valid;
  logic [127:0] psum_a;
  logic [127:0] psum_b;
  logic [9:0]   write_index;
  logic [255:0] word_data;
  logic [1:0]   result_chip_enable;
  logic         result_write_enable;
  logic [7:0]   result_address;

  result_collector u_result_collector (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_enable  (scan_enable),
    .round_closed (round_closed),
    .psum_valid   (psum_valid),
    .psum_a       (psum_a),
    .psum_b       (psum_b),
    .psum_late    (psum_late),
    .word_write   (word_write),
    .write_index  (write_index),
    .word_data    (word_data)
  );

  result_streamer u_result_streamer (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .port_reset_n        (port_reset_n),
    .scan_enable         (scan_enable),
    .gemv_start          (gemv_start),
    .gemv_rounds         (gemv_rounds),
    .word_write          (word_write),
    .write_index         (write_index),
    .memory_chip_enable  (result_chip_enable),
    .memory_write_enable (result_write_enable),
    .memory_address      (result_address),
    .memory_read_data0   (result_read_data0),
    .memory_read_data1   (result_read_data1),
    .result_data         (result_data),
    .result_last         (result_last),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .word_freed          (word_freed),
    .gemv_outstanding    (gemv_outstanding),
    .results_pending     (results_pending)
  );

  sram_256x256 u_result_memory0 (
    .clock             (core_clk),
    .chip_enable       (result_chip_enable[0]),
    .write_enable      (result_write_enable),
    .address           (result_address),
    .write_data        (word_data),
    .read_data         (result_read_data0),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_256x256 u_result_memory1 (
    .clock             (core_clk),
    .chip_enable       (result_chip_enable[1]),
    .write_enable      (result_write_enable),
    .address           (result_address),
    .write_data        (word_data),
    .read_data         (result_read_data1),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // --------------------------------------------------------------------------
  // Partitions, west to east
  // --------------------------------------------------------------------------

  gemv_partition u_partition0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .bank_data           (bank_data[255:0]),
    .bank_valid          (bank_valid[3:0]),
    .vector_valid        (vector_valid),
    .vector_address      (vector_address),
    .vector_data         (vector_data),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .sequence_unexpected (sequence_unexpected[0]),
    .sequence_missing    (sequence_missing[0]),
    .psum_valid          (psum_valid[0]),
    .psum_a              (psum_a[31:0]),
    .psum_b              (psum_b[31:0]),
    .bist_start          (partition_bist_start),
    .bist_busy           (partition_bist_busy[0]),
    .bist_fail           (partition_bist_fail[3:0]),
    .scan_in             (scan_in[4:0]),
    .scan_out            (scan_out[4:0]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode)
  );

  gemv_partition u_partition1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .bank_data           (bank_data[511:256]),
    .bank_valid          (bank_valid[7:4]),
    .vector_valid        (vector_valid),
    .vector_address      (vector_address),
    .vector_data         (vector_data),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .sequence_unexpected (sequence_unexpected[1]),
    .sequence_missing    (sequence_missing[1]),
    .psum_valid          (psum_valid[1]),
    .psum_a              (psum_a[63:32]),
    .psum_b              (psum_b[63:32]),
    .bist_start          (partition_bist_start),
    .bist_busy           (partition_bist_busy[1]),
    .bist_fail           (partition_bist_fail[7:4]),
    .scan_in             (scan_in[9:5]),
    .scan_out            (scan_out[9:5]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode)
  );

  gemv_partition u_partition2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .bank_data           (bank_data[767:512]),
    .bank_valid          (bank_valid[11:8]),
    .vector_valid        (vector_valid),
    .vector_address      (vector_address),
    .vector_data         (vector_data),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .sequence_unexpected (sequence_unexpected[2]),
    .sequence_missing    (sequence_missing[2]),
    .psum_valid          (psum_valid[2]),
    .psum_a              (psum_a[95:64]),
    .psum_b              (psum_b[95:64]),
    .bist_start          (partition_bist_start),
    .bist_busy           (partition_bist_busy[2]),
    .bist_fail           (partition_bist_fail[11:8]),
    .scan_in             (scan_in[14:10]),
    .scan_out            (scan_out[14:10]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode)
  );

  gemv_partition u_partition3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .bank_data           (bank_data[1023:768]),
    .bank_valid          (bank_valid[15:12]),
    .vector_valid        (vector_valid),
    .vector_address      (vector_address),
    .vector_data         (vector_data),
    .sequence_valid      (sequence_valid),
    .sequence_row_b      (sequence_row_b),
    .sequence_beat       (sequence_beat),
    .sequence_unexpected (sequence_unexpected[3]),
    .sequence_missing    (sequence_missing[3]),
    .psum_valid          (psum_valid[3]),
    .psum_a              (psum_a[127:96]),
    .psum_b              (psum_b[127:96]),
    .bist_start          (partition_bist_start),
    .bist_busy           (partition_bist_busy[3]),
    .bist_fail           (partition_bist_fail[15:12]),
    .scan_in             (scan_in[19:15]),
    .scan_out            (scan_out[19:15]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // Chains 20 to 23 are stitched in the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[23:20];
  assign scan_out[23:20] = 4'd0;

endmodule
