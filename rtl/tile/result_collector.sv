// ============================================================================
// result_collector.sv
// Partial sums of a round into one ring word
// ============================================================================

module result_collector (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,

  input  logic         round_closed,
  input  logic [3:0]   psum_valid,
  input  logic [127:0] psum_a,
  input  logic [127:0] psum_b,
  output logic         psum_late,

  output logic         word_write,
  output logic [9:0]   write_index,
  output logic [255:0] word_data
);

  // round_closed is registered two edges ahead of the partitions' last beat
  // edge E, so a count of 13 places the sample at E+13.
  localparam logic [3:0] SAMPLE_COUNT = 4'd13;

  // --------------------------------------------------------------------------
  // Deadline
  // --------------------------------------------------------------------------

  logic       waiting;
  logic [3:0] countdown;
  logic       sample;

  assign sample = waiting && countdown == 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting   <= 1'b0;
      countdown <= 4'd0;
    end else if (round_closed) begin
      waiting   <= 1'b1;
      countdown <= SAMPLE_COUNT;
    end else if (sample) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      countdown <= countdown - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery check
  // --------------------------------------------------------------------------

  logic [3:0] delivered;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delivered   <= 4'd0;
      psum_late   <= 1'b0;
      word_write  <= 1'b0;
      write_index <= 10'd0;
    end else begin
      delivered  <= word_write ? 4'd0 : (delivered | psum_valid);
      psum_late  <= word_write && !(&delivered);
      word_write <= sample;
      if (word_write)
        write_index <= write_index + 10'd1;
    end
  end

  // Registers may start at any value, and the synchronized reset reaches
  // this module only after three edges, so the check waits until its own
  // reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && core_rst_n && word_write)
      assert (&delivered)
      else $error("partial sum missed its collection edge");
  end

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  logic sample_clock;

  clock_gate u_sample_gate (
    .clock       (core_clk),
    .enable      (sample),
    .test_enable (scan_enable),
    .gated_clock (sample_clock)
  );

  // Row 2p of the round in word lane 2p, row 2p+1 in lane 2p+1
  always_ff @(posedge sample_clock) begin
    for (int partition = 0; partition < 4; partition++) begin
      word_data[64*partition      +: 32] <= psum_a[32*partition +: 32];
      word_data[64*partition + 32 +: 32] <= psum_b[32*partition +: 32];
    end
  end

endmodule
