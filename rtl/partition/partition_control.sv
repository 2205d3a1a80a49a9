// ============================================================================
// partition_control.sv
// Row-pair framing, beat errors and pipeline valids
// ============================================================================

module partition_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       sequence_valid,
  input  logic       sequence_row_b,
  input  logic [7:0] sequence_beat,
  input  logic [3:0] bank_valid,
  output logic       beat_taken,
  output logic       beat_row_b,
  output logic [7:0] beat_column,
  output logic [9:1] stage_valid,
  output logic       sum_row_b,
  output logic       sum_first,
  output logic       add_row_b,
  output logic       add_last,
  output logic       sequence_unexpected,
  output logic       sequence_missing,
  output logic       psum_valid
);

  logic [9:1] stage_row_b;
  logic [7:1] stage_first;
  logic [9:1] stage_last;

  // Strobe registers, sampled at the edge that takes the bank beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= sequence_valid;
    end
  end

  always_ff @(posedge clock) begin
    beat_row_b  <= sequence_row_b;
    beat_column <= sequence_beat;
  end

  // Beat errors
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sequence_unexpected <= 1'b0;
      sequence_missing    <= 1'b0;
    end else begin
      sequence_unexpected <= !beat_taken && (bank_valid != 4'd0);
      sequence_missing    <= beat_taken && (bank_valid != 4'hF);
    end
  end

  // Pipeline valids and row tags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], beat_taken};
    end
  end

  always_ff @(posedge clock) begin
    stage_row_b <= {stage_row_b[8:1], beat_row_b};
    stage_first <= {stage_first[6:1], beat_column == 8'd0};
    stage_last  <= {stage_last[8:1], beat_row_b && (beat_column == 8'd255)};
  end

  // Registers may start at any value, so the checks below wait until this
  // module's reset has been seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // The two-cycle accumulator loop needs rows A and B to alternate
  always_ff @(posedge clock) begin
    if (reset_seen && reset_n && beat_taken && stage_valid[1]) begin
      assert (beat_row_b != stage_row_b[1])
        else $error("consecutive strobes for the same row");
    end
  end

  // Pair close: row B takes column beat 255 and the partial sums load
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= stage_valid[9] && stage_row_b[9] && stage_last[9];
    end
  end

  assign sum_row_b = stage_row_b[7];
  assign sum_first = stage_first[7];
  assign add_row_b = stage_row_b[9];
  assign add_last  = stage_last[9];

endmodule
