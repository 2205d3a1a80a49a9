// ============================================================================
// result_streamer.sv
// Result ring reads and the result-out stream
// ============================================================================

module result_streamer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_reset_n,
  input  logic         scan_enable,

  input  logic         gemv_start,
  input  logic [9:0]   gemv_rounds,

  input  logic         word_write,
  input  logic [9:0]   write_index,

  output logic [1:0]   memory_chip_enable,
  output logic         memory_write_enable,
  output logic [7:0]   memory_address,
  input  logic [255:0] memory_read_data0,
  input  logic [255:0] memory_read_data1,

  output logic [127:0] result_data,
  output logic         result_last,
  output logic         result_valid,
  input  logic         result_ready,

  output logic         word_freed,
  output logic [1:0]   gemv_outstanding,
  output logic         results_pending
);

  // --------------------------------------------------------------------------
  // Round counts of the outstanding GEMVs
  // --------------------------------------------------------------------------

  logic [8:0] last_word0;
  logic [8:0] last_word1;
  logic       push_slot;
  logic       issue_slot;
  logic [8:0] issue_count;
  logic       issue_last;
  logic       gemv_sent;
  logic       unused_rounds;

  // A count of 512 is 0 in nine bits, which gives the right last word
  assign unused_rounds = gemv_rounds[9];

  always_ff @(posedge core_clk) begin
    if (gemv_start && !push_slot)
      last_word0 <= gemv_rounds[8:0] - 9'd1;
    if (gemv_start && push_slot)
      last_word1 <= gemv_rounds[8:0] - 9'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_slot        <= 1'b0;
      gemv_outstanding <= 2'd0;
    end else begin
      if (gemv_start)
        push_slot <= !push_slot;
      gemv_outstanding <= gemv_outstanding + {1'b0, gemv_start} - {1'b0, gemv_sent};
    end
  end

  assign issue_last = issue_count == (issue_slot ? last_word1 : last_word0);

  // --------------------------------------------------------------------------
  // Ring port
  // --------------------------------------------------------------------------

  // Collector writes take the port. A read waits until the word register is
  // empty, because the macro output is valid for one cycle only.
  logic [9:0] read_pointer;
  logic       read_issue;
  logic       read_pending;
  logic       read_select;
  logic       pending_last;
  logic       word_valid;

  assign read_issue = !word_valid && !read_pending && !word_write && read_pointer != write_index;

  assign memory_chip_enable[0] = (word_write && !write_index[8]) || (read_issue && !read_pointer[8]);
  assign memory_chip_enable[1] = (word_write && write_index[8]) || (read_issue && read_pointer[8]);
  assign memory_write_enable   = word_write;
  assign memory_address        = word_write ? write_index[7:0] : read_pointer[7:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= 10'd0;
      read_pending <= 1'b0;
      issue_slot   <= 1'b0;
      issue_count  <= 9'd0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
        if (issue_last) begin
          issue_count <= 9'd0;
          issue_slot  <= !issue_slot;
        end else begin
          issue_count <= issue_count + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_select  <= read_pointer[8];
      pending_last <= issue_last;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  logic         word_clock;
  logic [255:0] word;
  logic         word_high;
  logic         word_last;
  logic         advance;
  logic         take;

  clock_gate u_word_gate (
    .clock       (core_clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= read_select ? memory_read_data1 : memory_read_data0;
  end

  // The result registers are the port registers, so result_ready acts as
  // their load enable
  assign advance = !result_valid || result_ready;
  assign take    = advance && word_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_high  <= 1'b0;
    end else if (read_pending) begin
      word_valid <= 1'b1;
      word_high  <= 1'b0;
    end else if (take) begin
      word_valid <= !word_high;
      word_high  <= !word_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending)
      word_last <= pending_last;
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  logic result_clock;
  logic result_high;

  clock_gate u_result_gate (
    .clock       (core_clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= word_high ? word[255:128] : word[127:0];
  end

  // The port register leaves reset one edge ahead of the streamer, so that
  // no beat is offered at an edge where the streamer is in reset.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= advance ? word_valid : result_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_last  <= 1'b0;
      result_high  <= 1'b0;
    end else begin
      if (take) begin
        result_last <= word_last && word_high;
        result_high <= word_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sent words
  // --------------------------------------------------------------------------

  logic [9:0] freed_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_freed      <= 1'b0;
      gemv_sent       <= 1'b0;
      freed_count     <= 10'd0;
      results_pending <= 1'b0;
    end else begin
      word_freed      <= result_valid && result_ready && result_high;
      gemv_sent       <= result_valid && result_ready && result_last;
      freed_count     <= freed_count + {9'd0, word_freed};
      results_pending <= write_index != freed_count;
    end
  end

endmodule
