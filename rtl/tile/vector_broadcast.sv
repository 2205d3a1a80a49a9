// ============================================================================
// vector_broadcast.sv
// Next-vector memory copied to the four partitions
// ============================================================================

module vector_broadcast (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,

  input  logic         gemv_start,
  output logic         copy_done,

  output logic         memory_read,
  output logic [7:0]   memory_address,
  input  logic [255:0] memory_read_data,

  output logic         vector_valid,
  output logic [7:0]   vector_address,
  output logic [255:0] vector_data
);

  // --------------------------------------------------------------------------
  // Read sweep
  // --------------------------------------------------------------------------

  logic last_read;

  assign last_read = memory_read && memory_address == 8'd255;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      memory_read    <= 1'b0;
      memory_address <= 8'd0;
      copy_done      <= 1'b0;
    end else begin
      copy_done <= last_read;

      if (gemv_start)
        memory_read <= 1'b1;
      else if (last_read)
        memory_read <= 1'b0;

      if (gemv_start)
        memory_address <= 8'd0;
      else if (memory_read)
        memory_address <= memory_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline across the band
  // --------------------------------------------------------------------------

  logic         read_issued;
  logic [7:0]   issued_address;
  logic         stage_valid;
  logic [7:0]   stage_address;
  logic         stage_clock;
  logic [255:0] stage_data;
  logic         output_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_issued  <= 1'b0;
      stage_valid  <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      read_issued  <= memory_read;
      stage_valid  <= read_issued;
      vector_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issued_address <= memory_address;
    stage_address  <= issued_address;
    vector_address <= stage_address;
  end

  // Macro output is valid only in the cycle after its read
  clock_gate u_stage_gate (
    .clock       (core_clk),
    .enable      (read_issued),
    .test_enable (scan_enable),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= memory_read_data;
  end

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (stage_valid),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    vector_data <= stage_data;
  end

endmodule
