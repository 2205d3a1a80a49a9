// ============================================================================
// vector_loader.sv
// Activation stream into the next-vector memory
// ============================================================================

module vector_loader (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_reset_n,
  input  logic         scan_enable,

  input  logic [255:0] act_data,
  input  logic         act_first,
  input  logic         act_last,
  input  logic         act_valid,
  output logic         act_ready,

  input  logic         copy_done,
  input  logic         bist_start,
  input  logic         bist_busy,
  output logic         vector_ready,
  output logic         vector_partial,
  output logic         act_dropped,
  output logic         act_framing,

  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [255:0] memory_write_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         valid_q;
  logic         ready_q;
  logic         first_q;
  logic         last_q;
  logic         data_clock;
  logic [255:0] data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= act_valid;
      ready_q <= act_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    first_q <= act_first;
    last_q  <= act_last;
  end

  clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (act_ready),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= act_data;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       in_vector;
  logic       synced;
  logic [7:0] count;

  logic       beat;
  logic       discard;
  logic       last_position;
  logic       start_beat;
  logic       next_beat;
  logic       stray_beat;
  logic       framing_error;
  logic       completing;
  logic       near_end;

  assign beat          = valid_q && ready_q;
  assign discard       = bist_start || bist_busy;
  assign last_position = count == 8'd255;
  assign start_beat    = beat && !discard && first_q;
  assign next_beat     = beat && !discard && !first_q && in_vector;
  assign stray_beat    = beat && !discard && !first_q && !in_vector;
  assign framing_error = (start_beat && last_q) || (next_beat && (last_q != last_position));
  assign completing    = next_beat && last_q && last_position;

  assign memory_write      = (start_beat || next_beat) && !framing_error;
  assign memory_address    = first_q ? 8'd0 : count;
  assign memory_write_data = data_q;

  assign vector_partial = in_vector || start_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_vector    <= 1'b0;
      synced       <= 1'b0;
      count        <= 8'd0;
      vector_ready <= 1'b0;
      act_dropped  <= 1'b0;
      act_framing  <= 1'b0;
    end else begin
      act_dropped <= stray_beat && !synced;
      act_framing <= framing_error || (stray_beat && synced);

      if (discard || framing_error || completing)
        in_vector <= 1'b0;
      else if (start_beat)
        in_vector <= 1'b1;

      if (start_beat)
        synced <= 1'b1;

      if (memory_write)
        count <= memory_address + 8'd1;

      if (bist_start || copy_done)
        vector_ready <= 1'b0;
      else if (completing)
        vector_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is decided one beat ahead. When beat 254 is the newest beat seen,
  // beat 255 may be arriving at this same edge, so ready drops for one cycle
  // and comes back only if that beat did not arrive.
  assign near_end = beat ? (!first_q && in_vector && count == 8'd254)
                         : (in_vector && last_position);

  // Ready leaves reset one edge ahead of the loader, so that no beat is
  // accepted at an edge where the loader is in reset.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n)
      act_ready <= 1'b0;
    else
      act_ready <= !vector_ready
                && !completing
                && !(near_end && act_ready)
                && !discard;
  end

endmodule
