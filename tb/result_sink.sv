// ============================================================================
// result_sink.sv
// Result-out stream sink and checker
// ============================================================================

module result_sink (
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         checking,
  input  longint       cycle,
  input  logic [127:0] result_data,
  input  logic         result_last,
  input  logic         result_valid,
  output logic         result_ready
);

  // Ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  logic [127:0] expected_data  [$];
  bit           expected_last  [$];
  string        expected_name  [$];
  int           expected_index [$];

  int           ready_mode   = READY_ALWAYS;
  int           received     = 0;
  longint       last_cycle   = 0;
  int           error_count  = 0;
  bit           held         = 1'b0;
  logic [128:0] held_beat    = '0;
  bit           reset_seen   = 1'b0;
  int unsigned  random_state = 32'h5A5A_1357;
  logic [127:0] file_beats [0:1023];

  initial
    result_ready = 1'b0;

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t result_sink: %s", $time, message);
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Queues the expected beats of one GEMV from its generated file
  task automatic expect_file(string name, int beats);
    // All ones is a NaN that the model never writes, so it marks a short file.
    for (int i = 0; i < beats; i++)
      file_beats[i] = '1;
    $readmemh(name, file_beats, 0, beats - 1);
    for (int i = 0; i < beats; i++) begin
      if (file_beats[i] == '1)
        report($sformatf("%s has no beat %0d", name, i));
      expected_data.push_back(file_beats[i]);
      expected_last.push_back(i == beats - 1);
      expected_name.push_back(name);
      expected_index.push_back(i);
    end
  endtask

  // Drops the beats of a GEMV lost to a core reset
  task automatic flush();
    expected_data.delete();
    expected_last.delete();
    expected_name.delete();
    expected_index.delete();
  endtask

  function automatic int pending();
    return expected_data.size();
  endfunction

  always @(negedge clock) begin
    // Held beat must stay
    if (!core_rst_n)
      reset_seen = 1'b1;
    if (checking && held && !reset_seen) begin
      if (!result_valid)
        report("result_valid dropped while result_ready was low");
      else if ({result_last, result_data} != held_beat)
        report("result beat changed while result_ready was low");
    end

    case (ready_mode)
      READY_ALWAYS: result_ready = 1'b1;
      READY_LOW:    result_ready = 1'b0;
      default:      result_ready = next_random() % 3 != 0;
    endcase

    // Beat taken at the next posedge
    if (checking && result_valid && result_ready) begin
      if (expected_data.size() == 0) begin
        report($sformatf("result beat %h with none expected", result_data));
      end else begin
        if (result_data != expected_data[0])
          report($sformatf("%s beat %0d: got %h, expected %h", expected_name[0], expected_index[0],
                           result_data, expected_data[0]));
        if (result_last != expected_last[0])
          report($sformatf("%s beat %0d: result_last %b, expected %b", expected_name[0],
                           expected_index[0], result_last, expected_last[0]));
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        void'(expected_name.pop_front());
        void'(expected_index.pop_front());
      end
      received++;
      last_cycle = cycle + 1;
    end

    held       = checking && result_valid && !result_ready;
    held_beat  = {result_last, result_data};
    reset_seen = !core_rst_n;
  end

endmodule
