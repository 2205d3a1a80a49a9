// ============================================================================
// dram_bank_model.sv
// HBM channel model: command port and sixteen banks
// ============================================================================

module dram_bank_model (
  input  logic          clock,
  input  logic          core_rst_n,
  input  logic          checking,
  input  longint        cycle,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [8:0]    cmd_round,
  input  logic          cmd_row_b,
  input  logic [7:0]    cmd_beat,
  output logic [1023:0] bank_data,
  output logic [15:0]   bank_valid
);

  import gemv_data_package::*;

  localparam int SLOTS = 128;

  // Configuration of the running GEMV, set by the testbench
  int          latency         = 16;
  int          rounds          = 1;
  int unsigned weight_seed     = 0;
  int          data_kind       = 0;
  bit          active          = 1'b0;
  int          stall_mode      = 0;
  int          missing_command = -1;
  int          missing_bank    = 0;
  int          inject_count    = 0;

  // Progress and results
  int          accepted        = 0;
  int          accepted_total  = 0;
  int          beats_returned  = 0;
  int          beats_injected  = 0;
  longint      first_cycle     = 0;
  longint      last_cycle      = 0;
  int          error_count     = 0;
  int          expected_round  = 0;
  logic        expected_row_b  = 1'b0;
  int          expected_beat   = 0;

  // Beats in flight, by the negedge that drives them
  bit          slot_valid    [SLOTS];
  logic [8:0]  slot_round    [SLOTS];
  logic        slot_row_b    [SLOTS];
  logic [7:0]  slot_beat     [SLOTS];
  int unsigned slot_seed     [SLOTS];
  int          slot_kind     [SLOTS];
  int          slot_missing  [SLOTS];

  // Command held from the last negedge
  bit          held            = 1'b0;
  logic [17:0] held_fields     = 18'd0;
  bit          reset_seen      = 1'b0;
  int unsigned random_state    = 32'h1234_5678;
  int          page_stall      = 0;

  initial begin
    cmd_ready  = 1'b0;
    bank_data  = '0;
    bank_valid = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i]    = 1'b0;
      slot_round[i]    = '0;
      slot_row_b[i]    = 1'b0;
      slot_beat[i]     = '0;
      slot_seed[i]     = 0;
      slot_kind[i]     = 0;
      slot_missing[i]  = -1;
    end
  end

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t dram_bank_model: %s", $time, message);
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Prepares the model for a GEMV whose commands have not started
  task automatic configure(int unsigned seed, int kind, int round_count, int read_latency);
    if (active)
      report("configured while the previous GEMV is still issuing commands");
    weight_seed    = seed;
    data_kind      = kind;
    rounds         = round_count;
    latency        = read_latency;
    accepted       = 0;
    expected_round = 0;
    expected_row_b = 1'b0;
    expected_beat  = 0;
    active         = 1'b1;
  endtask

  // Forgets the commands still expected after a core reset
  task automatic abort();
    active = 1'b0;
  endtask

  function automatic bit beats_pending();
    for (int i = 0; i < SLOTS; i++)
      if (slot_valid[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Ready policy: refresh windows, page changes and short random stalls
  function automatic logic ready_now();
    if (!checking)
      return 1'b0;
    if (stall_mode == 0)
      return 1'b1;
    if (page_stall > 0) begin
      page_stall--;
      return 1'b0;
    end
    if (cycle % 700 >= 400 && cycle % 700 < 450)
      return 1'b0;
    return (next_random() % 8) != 0;
  endfunction

  always @(negedge clock) begin
    int   slot;
    logic [17:0] fields;

    // Returning beats
    slot = int'(cycle % SLOTS);
    if (slot_valid[slot]) begin
      bank_data  = bank_beat(slot_seed[slot], slot_round[slot], slot_row_b[slot],
                             slot_beat[slot], slot_kind[slot]);
      bank_valid = 16'hFFFF;
      if (slot_missing[slot] >= 0)
        bank_valid[slot_missing[slot]] = 1'b0;
      slot_valid[slot] = 1'b0;
      beats_returned++;
    end else if (inject_count > 0 && checking) begin
      for (int i = 0; i < 32; i++)
        bank_data[32*i +: 32] = next_random();
      bank_valid = 16'hFFFF;
      inject_count--;
      beats_injected++;
    end else begin
      for (int i = 0; i < 32; i++)
        bank_data[32*i +: 32] = next_random();
      bank_valid = 16'h0000;
    end

    // Held command must stay
    fields = {cmd_round, cmd_row_b, cmd_beat};
    if (!core_rst_n)
      reset_seen = 1'b1;
    if (checking && held && !reset_seen) begin
      if (!cmd_valid)
        report("cmd_valid dropped while cmd_ready was low");
      else if (fields != held_fields)
        report($sformatf("command fields changed while held: %h to %h", held_fields, fields));
    end

    // Acceptance at the next posedge
    cmd_ready = ready_now();
    if (checking && cmd_valid && cmd_ready) begin
      if (core_rst_n) begin
        if (!active)
          report($sformatf("command (%0d, %0d, %0d) while none is expected",
                           cmd_round, cmd_row_b, cmd_beat));
        else if (cmd_round != 9'(expected_round) || cmd_row_b != expected_row_b ||
                 cmd_beat != 8'(expected_beat))
          report($sformatf("command (%0d, %0d, %0d), expected (%0d, %0d, %0d)",
                           cmd_round, cmd_row_b, cmd_beat,
                           expected_round, expected_row_b, expected_beat));
      end

      slot = int'((cycle + longint'(latency)) % SLOTS);
      if (slot_valid[slot])
        report("beat schedule overrun");
      slot_valid[slot]    = 1'b1;
      slot_round[slot]    = cmd_round;
      slot_row_b[slot]    = cmd_row_b;
      slot_beat[slot]     = cmd_beat;
      slot_seed[slot]     = weight_seed;
      slot_kind[slot]     = data_kind;
      slot_missing[slot]  = (active && accepted == missing_command) ? missing_bank : -1;

      if (active && accepted == 0)
        first_cycle = cycle + 1;
      last_cycle = cycle + 1;
      accepted++;
      accepted_total++;
      if (stall_mode != 0 && cmd_row_b && cmd_beat[5:0] == 6'd63)
        page_stall = 3;

      if (active) begin
        if (expected_row_b == 1'b0) begin
          expected_row_b = 1'b1;
        end else begin
          expected_row_b = 1'b0;
          expected_beat++;
          if (expected_beat == 256) begin
            expected_beat = 0;
            expected_round++;
            if (expected_round == rounds)
              active = 1'b0;
          end
        end
      end
    end

    held        = checking && cmd_valid && !cmd_ready;
    held_fields = fields;
    reset_seen  = !core_rst_n;
  end

endmodule
