// ============================================================================
// row_sequencer.sv
// Column commands, beat strobes and ring credits
// ============================================================================

module row_sequencer (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       port_reset_n,

  input  logic       gemv_start,
  input  logic [9:0] gemv_rounds,
  input  logic [5:0] gemv_latency,
  input  logic       copy_done,
  output logic       gemv_busy,

  output logic       cmd_valid,
  input  logic       cmd_ready,
  output logic [8:0] cmd_round,
  output logic       cmd_row_b,
  output logic [7:0] cmd_beat,

  input  logic       word_freed,
  input  logic       word_write,
  output logic       round_closed,

  output logic       sequence_valid,
  output logic       sequence_row_b,
  output logic [7:0] sequence_beat,
  input  logic [3:0] sequence_unexpected,
  input  logic [3:0] sequence_missing,
  output logic       unexpected_beat,
  output logic       missing_valid
);

  localparam int         DELAY_STAGES = 60;
  localparam int         FIXED_STAGES = 4;
  localparam logic [9:0] RING_WORDS   = 10'd512;

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  logic [8:0] last_round;
  logic [5:0] latency;
  logic       unused_rounds;

  // A count of 512 is 0 in nine bits, which gives the right last round
  assign unused_rounds = gemv_rounds[9];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_round <= 9'd0;
      latency    <= 6'd0;
    end else if (gemv_start) begin
      last_round <= gemv_rounds[8:0] - 9'd1;
      latency    <= gemv_latency;
    end
  end

  // --------------------------------------------------------------------------
  // GEMV busy
  // --------------------------------------------------------------------------

  logic [8:0] rounds_written;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gemv_busy      <= 1'b0;
      rounds_written <= 9'd0;
    end else if (gemv_start) begin
      gemv_busy      <= 1'b1;
      rounds_written <= 9'd0;
    end else if (word_write && gemv_busy) begin
      rounds_written <= rounds_written + 9'd1;
      if (rounds_written == last_round)
        gemv_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic       started;
  logic       first_pending;
  logic       final_round;
  logic       reserve;
  logic [9:0] credits;

  logic       pair_end;
  logic       round_start;
  logic       credit_free;
  logic       allowed;
  logic       advance;
  logic       load;
  logic [8:0] next_round;
  logic       next_row_b;
  logic [7:0] next_beat;

  assign pair_end    = cmd_row_b && cmd_beat == 8'd255;
  assign round_start = !started || pair_end;
  assign credit_free = credits != 10'd0;

  always_comb begin
    if (!started)
      allowed = first_pending && credit_free;
    else if (pair_end)
      allowed = !final_round && credit_free;
    else
      allowed = 1'b1;
  end

  assign next_round = started ? cmd_round + {8'd0, pair_end} : 9'd0;
  assign next_row_b = started && !cmd_row_b;
  assign next_beat  = started ? cmd_beat + {7'd0, cmd_row_b} : 8'd0;

  // The command register is the port register, so cmd_ready acts as its load
  // enable. Everything else sees cmd_ready one cycle later.
  assign advance = !cmd_valid || cmd_ready;
  assign load    = advance && allowed;

  // The port register leaves reset one edge ahead of the sequencer, so that
  // no command is offered at an edge where the sequencer is in reset.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= advance ? allowed : cmd_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started       <= 1'b0;
      first_pending <= 1'b0;
      reserve       <= 1'b0;
    end else begin
      reserve <= load && round_start;

      if (gemv_start)
        started <= 1'b0;
      else if (load)
        started <= 1'b1;

      if (gemv_start)
        first_pending <= 1'b0;
      else if (copy_done)
        first_pending <= 1'b1;
      else if (load)
        first_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      cmd_round <= next_round;
      cmd_row_b <= next_row_b;
      cmd_beat  <= next_beat;
    end
  end

  // Round starts are at least 512 loads apart, so a one-cycle lag here is safe
  always_ff @(posedge core_clk) begin
    final_round <= cmd_round == last_round;
  end

  // --------------------------------------------------------------------------
  // Ring credits
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      credits <= RING_WORDS;
    else
      credits <= credits - {9'd0, reserve} + {9'd0, word_freed};
  end

  // --------------------------------------------------------------------------
  // Beat strobe delay
  // --------------------------------------------------------------------------

  // An accepted command at edge t is injected at stage L-4 of the delay line
  // and leaves it at t+L-3. The band and output registers follow at t+L-2
  // and t+L-1, so the partitions register the strobe with the beat at t+L.
  logic                    cmd_ready_q;
  logic                    cmd_valid_q;
  logic                    accepted;
  logic [DELAY_STAGES-1:0] inject;
  logic [DELAY_STAGES-1:0] delay_line;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ready_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_ready_q <= cmd_ready;
      cmd_valid_q <= cmd_valid;
    end
  end

  assign accepted = cmd_ready_q && cmd_valid_q;

  always_comb begin
    for (int stage = 0; stage < DELAY_STAGES; stage++)
      inject[stage] = accepted && latency == 6'(stage + FIXED_STAGES);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      delay_line <= '0;
    else
      delay_line <= {1'b0, delay_line[DELAY_STAGES-1:1]} | inject;
  end

  // --------------------------------------------------------------------------
  // Band and output strobe registers
  // --------------------------------------------------------------------------

  logic       strobe;
  logic       count_row_b;
  logic [7:0] count_beat;
  logic       band_valid;
  logic       band_row_b;
  logic [7:0] band_beat;

  assign strobe = delay_line[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_row_b  <= 1'b0;
      count_beat   <= 8'd0;
      band_valid   <= 1'b0;
      round_closed <= 1'b0;
    end else begin
      band_valid   <= strobe;
      round_closed <= strobe && count_row_b && count_beat == 8'd255;

      if (gemv_start) begin
        count_row_b <= 1'b0;
        count_beat  <= 8'd0;
      end else if (strobe) begin
        count_row_b <= !count_row_b;
        count_beat  <= count_beat + {7'd0, count_row_b};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    band_row_b <= count_row_b;
    band_beat  <= count_beat;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sequence_valid <= 1'b0;
    else
      sequence_valid <= band_valid;
  end

  always_ff @(posedge core_clk) begin
    sequence_row_b <= band_row_b;
    sequence_beat  <= band_beat;
  end

  // --------------------------------------------------------------------------
  // Beat errors from the partitions
  // --------------------------------------------------------------------------

  logic [3:0] unexpected_arrival;
  logic [3:0] missing_arrival;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unexpected_arrival <= 4'd0;
      missing_arrival    <= 4'd0;
      unexpected_beat    <= 1'b0;
      missing_valid      <= 1'b0;
    end else begin
      unexpected_arrival <= sequence_unexpected;
      missing_arrival    <= sequence_missing;
      unexpected_beat    <= |unexpected_arrival;
      missing_valid      <= |missing_arrival;
    end
  end

endmodule
