// ============================================================================
// gemv_tile_tb.sv
// Self-checking top-level testbench of the GEMV tile
// ============================================================================

module gemv_tile_tb;

  import gemv_data_package::*;

  // ==========================================================================
  // Registers and bits
  // ==========================================================================

  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [11:0] COMMAND_ADDRESS   = 12'h004;
  localparam logic [11:0] ROUNDS_ADDRESS    = 12'h008;
  localparam logic [11:0] LATENCY_ADDRESS   = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h010;
  localparam logic [11:0] ERROR_ADDRESS     = 12'h014;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h018;

  localparam logic [31:0] ID_VALUE     = 32'h4745_4D56;
  localparam logic [31:0] IDCODE_VALUE = 32'h1047_E0F1;

  localparam logic [2:0] START_GEMV   = 3'b001;
  localparam logic [2:0] START_BIST   = 3'b010;
  localparam logic [2:0] CLEAR_ERRORS = 3'b100;

  localparam logic [6:0] BUSY            = 7'h01;
  localparam logic [6:0] RESULTS_PENDING = 7'h02;
  localparam logic [6:0] VECTOR_READY    = 7'h04;
  localparam logic [6:0] BIST_BUSY       = 7'h08;
  localparam logic [6:0] BIST_DONE       = 7'h10;
  localparam logic [6:0] BIST_FAILED     = 7'h20;
  localparam logic [6:0] COMMAND_PENDING = 7'h40;

  localparam logic [7:0] START_REFUSED   = 8'h01;
  localparam logic [7:0] BIST_REFUSED    = 8'h02;
  localparam logic [7:0] UNEXPECTED_BEAT = 8'h04;
  localparam logic [7:0] MISSING_VALID   = 8'h08;
  localparam logic [7:0] ACT_DROPPED     = 8'h10;
  localparam logic [7:0] ACT_FRAMING     = 8'h20;
  localparam logic [7:0] PSUM_LATE       = 8'h40;
  localparam logic [7:0] COMMAND_ABORTED = 8'h80;

  // March C- takes ten operations at each of 256 addresses, and done rises
  // 64 cycles after the engines stop.
  localparam int BIST_CYCLES = 10 * 256 + 64;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b1000;
  localparam logic [3:0] BIST_STATUS  = 4'b1001;
  localparam logic [3:0] BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // ==========================================================================
  // Clocks and signals
  // ==========================================================================

  realtime core_period   = 1.176;
  realtime fabric_period = 2.5;

  logic          core_clk     = 1'b0;
  logic          fabric_clk   = 1'b0;
  logic          core_rst_n   = 1'b0;
  logic          checking     = 1'b0;
  longint        cycle        = 0;
  longint        fabric_cycle = 0;

  logic          fabric_rst_n;
  logic          tck;
  logic          trst_n;
  logic [1023:0] bank_data;
  logic [15:0]   bank_valid;
  logic [255:0]  act_data;
  logic          act_first;
  logic          act_last;
  logic          act_valid;
  logic          act_ready;
  logic [127:0]  result_data;
  logic          result_last;
  logic          result_valid;
  logic          result_ready;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [8:0]    cmd_round;
  logic          cmd_row_b;
  logic [7:0]    cmd_beat;
  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic [23:0]   scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  gemv_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .tck          (tck),
    .trst_n       (trst_n),
    .bank_data    (bank_data),
    .bank_valid   (bank_valid),
    .act_data     (act_data),
    .act_first    (act_first),
    .act_last     (act_last),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_round    (cmd_round),
    .cmd_row_b    (cmd_row_b),
    .cmd_beat     (cmd_beat),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (24'd0),
    .scan_out     (scan_out),
    .scan_enable  (1'b0),
    .test_mode    (1'b0)
  );

  dram_bank_model u_dram (
    .clock      (core_clk),
    .core_rst_n (core_rst_n),
    .checking   (checking),
    .cycle      (cycle),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_round  (cmd_round),
    .cmd_row_b  (cmd_row_b),
    .cmd_beat   (cmd_beat),
    .bank_data  (bank_data),
    .bank_valid (bank_valid)
  );

  activation_source u_source (
    .clock     (core_clk),
    .checking  (checking),
    .cycle     (cycle),
    .act_ready (act_ready),
    .act_data  (act_data),
    .act_first (act_first),
    .act_last  (act_last),
    .act_valid (act_valid)
  );

  result_sink u_sink (
    .clock        (core_clk),
    .core_rst_n   (core_rst_n),
    .checking     (checking),
    .cycle        (cycle),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  ahb_master u_ahb (
    .clock        (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp)
  );

  jtag_driver u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Checks common to every run
  // ==========================================================================

  int     error_count      = 0;
  string  test_name        = "workload";
  int     reset_edges      = 0;
  int     release_edges    = 1000;
  bit     ready_at_release = 1'b0;
  bit     bist_window      = 1'b0;
  longint command_done     = 0;

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t %s: %s", $time, test_name, message);
  endtask

  // Core reset window, counted in posedges
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges   <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      if (release_edges < 1000)
        release_edges <= release_edges + 1;
    end
  end

  // Outputs fall at the third edge of reset and may rise at the third edge
  // after it ends.
  always @(negedge core_clk) begin
    if (checking && ((reset_edges >= 3) || (release_edges >= 1 && release_edges <= 2))) begin
      if (cmd_valid !== 1'b0)
        report("cmd_valid high in core reset");
      if (result_valid !== 1'b0)
        report("result_valid high in core reset");
      if (act_ready !== 1'b0)
        report("act_ready high in core reset");
    end
    if (checking && ready_at_release && release_edges == 3 && act_ready !== 1'b1)
      report("act_ready low in the first cycle after core reset");
    if (checking && bist_window && act_ready !== 1'b0)
      report("act_ready high while BIST runs");
  end

  // Length of the last stretch of act_ready low, in core cycles
  longint ready_low_run    = 0;
  longint ready_low_cycles = 0;

  always @(posedge core_clk) begin
    if (act_ready === 1'b0) begin
      ready_low_run <= ready_low_run + 1;
    end else if (ready_low_run != 0) begin
      ready_low_cycles <= ready_low_run;
      ready_low_run    <= 0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(low_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    u_ahb.read(address, data);
    if (data !== expected)
      report($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic command(logic [2:0] bits);
    u_ahb.write(COMMAND_ADDRESS, 32'(bits));
  endtask

  task automatic read_status(output logic [6:0] status);
    logic [31:0] data;
    u_ahb.read(STATUS_ADDRESS, data);
    status = data[6:0];
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(logic [6:0] mask, logic [6:0] value, int limit, string what);
    logic [6:0] status;
    longint     start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (cycle - start > limit) begin
        report($sformatf("timed out waiting for %s, STATUS %h", what, status));
        return;
      end
    end
  endtask

  // Errors settle through the synchronizers before they are compared.
  task automatic expect_errors(logic [7:0] expected, string where);
    logic [31:0] data;
    core_cycles(16);
    u_ahb.read(ERROR_ADDRESS, data);
    if (data !== 32'(expected))
      report($sformatf("ERROR reads %h %s, expected %h", data, where, expected));
  endtask

  task automatic clear_errors();
    logic [31:0] data;
    command(CLEAR_ERRORS);
    core_cycles(16);
    u_ahb.read(ERROR_ADDRESS, data);
    if (data !== 32'd0)
      report($sformatf("ERROR reads %h after CLEAR_ERRORS", data));
  endtask

  task automatic expect_status(logic [6:0] mask, logic [6:0] value, string where);
    logic [6:0] status;
    core_cycles(16);
    read_status(status);
    if ((status & mask) != value)
      report($sformatf("STATUS reads %h %s, expected %h under mask %h", status, where, value, mask));
  endtask

  function automatic string case_file(int seed_vector, int seed_weight, int rounds, int data_kind);
    string kind;
    case (data_kind)
      SPECIAL_DATA:  kind = "specials";
      INFINITY_DATA: kind = "infinities";
      CANCEL_DATA:   kind = "cancel";
      LANE_DATA:     kind = "lanes";
      default:       kind = "normal";
    endcase
    return $sformatf("tests/cases/%s_v%0d_w%0d_r%0d.hex", kind, seed_vector, seed_weight, rounds);
  endfunction

  task automatic send_vector(int seed, int data_kind = NORMAL_DATA);
    u_source.send(seed, data_kind);
  endtask

  task automatic wait_source(int limit = 4000);
    longint start;
    start = cycle;
    while (!u_source.idle()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        report("timed out waiting for the activation source");
        return;
      end
    end
  endtask

  task automatic load_vector(int seed, int data_kind = NORMAL_DATA);
    send_vector(seed, data_kind);
    wait_source();
    wait_status(VECTOR_READY, VECTOR_READY, 2000, "vector_ready");
  endtask

  // Programs and starts one GEMV. The bank model takes the new weights only
  // once the previous GEMV has issued all of its commands.
  task automatic start_gemv(int seed_vector, int seed_weight, int rounds, int latency,
                            int data_kind = NORMAL_DATA, logic [2:0] bits = START_GEMV,
                            bit checked = 1'b1);
    longint start;
    start = cycle;
    while (u_dram.active) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        report("timed out waiting for the previous GEMV's commands");
        break;
      end
    end
    u_ahb.write(ROUNDS_ADDRESS, 32'(rounds));
    u_ahb.write(LATENCY_ADDRESS, 32'(latency));
    u_dram.configure(seed_weight, data_kind, rounds, latency);
    if (checked)
      u_sink.expect_file(case_file(seed_vector, seed_weight, rounds, data_kind), 2 * rounds);
    command(bits);
    wait_status(BUSY | COMMAND_PENDING, BUSY, 1000, "GEMV start");
  endtask

  task automatic wait_results(int limit = 20000);
    longint start;
    start = cycle;
    while (u_sink.pending() > 0) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        report($sformatf("timed out with %0d result beats outstanding", u_sink.pending()));
        u_sink.flush();
        return;
      end
    end
  endtask

  task automatic wait_commands(int count, int limit = 20000);
    longint start;
    start = cycle;
    while (u_dram.accepted < count) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        report($sformatf("timed out waiting for command %0d", count));
        return;
      end
    end
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    u_jtag.scan_ir(code, captured);
    if (captured !== IR_CAPTURE)
      report($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_dr(logic [63:0] data_in, int length, output logic [63:0] data_out);
    u_jtag.scan_dr(data_in, length, data_out);
  endtask

  task automatic expect_idcode(string where);
    logic [63:0] out;
    tap_dr(64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE)
      report($sformatf("IDCODE reads %h %s", out[31:0], where));
  endtask

  task automatic tap_start_bist();
    logic [63:0] out;
    tap_ir(BIST_CONTROL);
    tap_dr(64'd1, 1, out);
  endtask

  task automatic tap_bist_status(output logic [31:0] status);
    logic [63:0] out;
    tap_ir(BIST_STATUS);
    tap_dr(64'd0, 32, out);
    status = out[31:0];
  endtask

  // BIST through AHB-Lite, with act_ready watched while it runs
  task automatic run_bist_ahb(logic [18:0] expected_fail);
    logic [31:0] data;
    command(START_BIST);
    wait_status(BIST_BUSY, BIST_BUSY, 200, "bist_busy");
    bist_window = 1'b1;
    core_cycles(400);
    command(START_BIST);
    command(START_GEMV);
    core_cycles(600);
    bist_window = 1'b0;
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 6000, "bist_done");
    if (ready_low_cycles < BIST_CYCLES || ready_low_cycles > BIST_CYCLES + 16)
      report($sformatf("act_ready low for %0d cycles of BIST, expected %0d to %0d",
                       ready_low_cycles, BIST_CYCLES, BIST_CYCLES + 16));
    expect_register(BIST_FAIL_ADDRESS, 32'(expected_fail), "BIST_FAIL");
    read_status(data[6:0]);
    if (data[5] !== (expected_fail != 0))
      report($sformatf("STATUS.bist_fail is %b", data[5]));
    if (data[2] !== 1'b0)
      report("vector_ready set after BIST");
  endtask

  // A rising write at address 254 clears the bit at 255. Only the two down
  // elements of March C- meet the pair in the order that shows it.
  task automatic run_coupled_bist(int shape, int bit_number, logic [18:0] expected_fail);
    sram_fault_package::fault_shape       = shape;
    sram_fault_package::coupling          = 1'b1;
    sram_fault_package::aggressor_address = 8'hFE;
    sram_fault_package::fault_address     = 8'hFF;
    sram_fault_package::fault_bit         = bit_number;
    sram_fault_package::fault_value       = 1'b0;
    run_bist_ahb(expected_fail);
    sram_fault_package::fault_shape = sram_fault_package::SHAPE_NONE;
    sram_fault_package::coupling    = 1'b0;
    expect_errors(START_REFUSED | BIST_REFUSED, "after BIST with a coupling fault");
    clear_errors();
  endtask

  // Reset values of the registers
  task automatic expect_reset_values(string where);
    expect_register(ID_ADDRESS, ID_VALUE, {"ID ", where});
    expect_register(ROUNDS_ADDRESS, 32'h001, {"ROUNDS ", where});
    expect_register(LATENCY_ADDRESS, 32'h010, {"LATENCY ", where});
    expect_register(BIST_FAIL_ADDRESS, 32'h0, {"BIST_FAIL ", where});
  endtask

  // Fabric reset a few cycles after a three-step command, or after none,
  // then two CLEAR_ERRORS writes. The second write completes once the first
  // has been acknowledged, and its delay from the reset is returned in
  // fabric cycles.
  task automatic reset_and_command(bit in_flight, int delay, int width, output int delay_cycles);
    longint released;
    if (in_flight)
      command(CLEAR_ERRORS | START_GEMV | START_BIST);
    else
      @(negedge fabric_clk);
    repeat (delay)
      @(negedge fabric_clk);
    u_ahb.reset_pulse(width);
    released     = fabric_cycle;
    command_done = 0;
    fork
      begin
        command(CLEAR_ERRORS);
        command(CLEAR_ERRORS);
        command_done = fabric_cycle;
      end
    join_none
    while (command_done == 0 && fabric_cycle - released < 400)
      @(negedge fabric_clk);
    delay_cycles = int'((command_done != 0 ? command_done : fabric_cycle) - released);

    // A handshake that never completes is released by a core reset, which
    // aborts the held request, so that the sweep goes on.
    if (command_done == 0) begin
      report($sformatf("command held %0d fabric cycles after a fabric reset of %0d cycles, %0d cycles into a %s",
                       delay_cycles, width, delay, in_flight ? "three-step command" : "quiet bus"));
      core_reset(3);
      while (command_done == 0 && fabric_cycle - released < 800)
        @(negedge fabric_clk);
      clear_errors();
    end
    core_cycles(40);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained GEMV at full rate. The figure counts the cycles from the edge
  // that accepts the first command to the edge that sends the last result
  // beat, both included: the last result written is taken as sent.
  task automatic run_workload();
    longint cycles;
    real    rate;

    // The second vector follows the first with no gap and must wait for the
    // copy of the first.
    send_vector(1);
    send_vector(2);
    while (u_source.accepted < 256)
      @(negedge core_clk);
    wait_status(VECTOR_READY, VECTOR_READY, 500, "first vector");
    start_gemv(1, 1, 2, 16);
    wait_results();
    if (u_source.job_first_cycle < u_dram.first_cycle - 16)
      report($sformatf("second vector taken at cycle %0d, during the copy that ends near %0d",
                       u_source.job_first_cycle, u_dram.first_cycle));
    cycles = u_sink.last_cycle - u_dram.first_cycle + 1;
    rate   = (2.0 * 8.0 * 4096.0) / real'(cycles);
    $display("FIGURE macs_per_cycle %0.2f", rate);
    $display("FIGURE lanes 16");
    $display("workload: %0d cycles from the first command to the last result", cycles);
    if (rate < 0.95 * 64.0)
      report($sformatf("%0.2f MAC a cycle is below 95%% of 64", rate));

    wait_source();
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 2000, "second vector");
    start_gemv(2, 2, 1, 16);
    wait_results();
    expect_errors(8'h00, "after the workload");
  endtask

  // Refresh windows, page changes and random stalls on every port
  task automatic run_refresh();
    u_dram.stall_mode   = 1;
    u_source.gap_mode   = 1;
    u_sink.ready_mode   = u_sink.READY_RANDOM;
    load_vector(3);
    start_gemv(3, 3, 1, 9);
    send_vector(4);
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 8000, "GEMV end and second vector");
    start_gemv(4, 4, 1, 40);
    wait_results();
    expect_errors(8'h00, "after the refresh stalls");
  endtask

  // Two GEMVs held in the ring, and a third start refused
  task automatic run_backpressure();
    int beats;

    u_sink.ready_mode = u_sink.READY_LOW;
    load_vector(5);
    start_gemv(5, 5, 1, 16);
    send_vector(6);
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 6000, "first GEMV end");
    start_gemv(6, 6, 1, 16);
    send_vector(7);
    wait_status(BUSY | VECTOR_READY | RESULTS_PENDING, VECTOR_READY | RESULTS_PENDING, 6000,
                "second GEMV end");
    core_cycles(200);
    if (u_sink.received != 0)
      report("result beats taken with result_ready low");
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a third start");
    expect_status(BUSY | VECTOR_READY | RESULTS_PENDING, VECTOR_READY | RESULTS_PENDING,
                  "after the refused start");
    if (u_dram.accepted_total != 2 * 512)
      report($sformatf("%0d commands for two GEMVs of one round", u_dram.accepted_total));
    clear_errors();

    // No beat is taken while a vector waits, and the held GEMVs keep their
    // own ROUNDS and LATENCY.
    beats = u_source.accepted;
    send_vector(7);
    u_ahb.write(ROUNDS_ADDRESS, 32'd5);
    u_ahb.write(LATENCY_ADDRESS, 32'd50);
    core_cycles(100);
    if (u_source.accepted != beats)
      report("activation beat taken while the vector-ready flag is set");

    u_sink.ready_mode = u_sink.READY_RANDOM;
    wait_results();
    wait_status(RESULTS_PENDING, 7'h00, 500, "results sent");
    expect_status(7'h7F, VECTOR_READY, "after the results are sent");
    if (u_source.accepted != beats)
      report("activation beat taken while the vector-ready flag is set");
    expect_errors(8'h00, "after the backpressure");
  endtask

  // Core resets in mid-GEMV, in mid-vector and just before a vector
  task automatic run_core_reset();
    logic [6:0] status;
    longint     released;

    // Mid-GEMV, with beats in flight and the first round's results unsent
    u_sink.ready_mode = u_sink.READY_LOW;
    load_vector(8);
    start_gemv(8, 8, 2, 16, NORMAL_DATA, START_GEMV, 1'b0);
    wait_commands(700);
    read_status(status);
    if (status[1:0] !== 2'b11)
      report($sformatf("STATUS reads %h in the second round", status));
    core_reset(3);
    u_dram.abort();
    u_sink.ready_mode = u_sink.READY_ALWAYS;
    core_cycles(40);
    if (u_dram.beats_pending())
      report("bank beats still in flight 40 cycles after the reset");
    expect_errors(UNEXPECTED_BEAT, "after a reset in mid-GEMV");
    expect_status(7'h7F, 7'h00, "after a reset in mid-GEMV");
    clear_errors();

    // Mid-vector, with a command written while the core is in reset
    send_vector(9);
    while (u_source.job_accepted < 100)
      @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(20);
    command(START_GEMV);
    read_status(status);
    if (!status[6])
      report("command_pending clear while the core is in reset");

    // A second command is held until the core takes the first.
    command_done = 0;
    fork
      begin
        command(START_GEMV);
        command_done = cycle;
      end
    join_none
    core_cycles(40);
    if (command_done != 0)
      report("second command write completed while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released   = cycle;
    while (command_done == 0 && cycle - released < 200)
      @(negedge core_clk);
    if (command_done == 0)
      report("second command write never completed");
    wait_source();
    expect_status(7'h7F, 7'h00, "after a reset in mid-vector");
    expect_errors(ACT_DROPPED | START_REFUSED, "after a reset in mid-vector");
    clear_errors();

    // A vector waiting at the end of reset is taken whole from its first beat.
    // It is presented once act_ready has fallen, because a beat in the first
    // three cycles of reset may be taken and lost.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(3);
    send_vector(10);
    core_cycles(5);
    ready_at_release = 1'b1;
    core_rst_n       = 1'b1;
    wait_source();
    ready_at_release = 1'b0;
    wait_status(VECTOR_READY, VECTOR_READY, 500, "vector after reset");
    expect_errors(8'h00, "after a vector that starts with the reset");
    start_gemv(10, 10, 1, 16);
    wait_results();
    expect_errors(8'h00, "after the core resets");
  endtask

  // Fabric reset in mid-GEMV, with accesses in the first cycle after it, and
  // fabric resets behind commands
  task automatic run_fabric_reset();
    int          count;
    int          plain;
    int          orphaned;
    logic [31:0] data;

    load_vector(11);
    start_gemv(11, 11, 1, 23);
    send_vector(12);
    u_ahb.write(ROUNDS_ADDRESS, 32'd7);
    wait_commands(200);

    u_ahb.reset_cycles = 6;
    void'(u_ahb.queue_transfer(1'b1, LATENCY_ADDRESS, 32'd37));
    count = u_ahb.queue_transfer(1'b0, LATENCY_ADDRESS, 32'd0);
    u_ahb.wait_for(count);
    if (u_ahb.read_data[count - 1] !== 32'd37)
      report($sformatf("LATENCY reads %h after a write in the first cycle", u_ahb.read_data[count - 1]));
    if (u_ahb.first_address != 1)
      report($sformatf("first address phase %0d cycles after fabric reset", u_ahb.first_address));
    expect_register(ROUNDS_ADDRESS, 32'h001, "ROUNDS after fabric reset");
    if (u_dram.accepted >= 512)
      report("GEMV finished before the fabric reset was checked");

    wait_results();
    wait_source();
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 2000, "second vector");
    expect_errors(8'h00, "after the fabric reset");
    if (u_dram.accepted_total != 512)
      report($sformatf("%0d commands for a GEMV of one round", u_dram.accepted_total));

    u_ahb.reset_cycles = 3;
    count = u_ahb.queue_transfer(1'b0, ID_ADDRESS, 32'd0);
    u_ahb.wait_for(count);
    if (u_ahb.read_data[count - 1] !== ID_VALUE)
      report($sformatf("ID reads %h in the first cycle after fabric reset", u_ahb.read_data[count - 1]));
    if (u_ahb.first_address != 1)
      report($sformatf("first address phase %0d cycles after fabric reset", u_ahb.first_address));
    expect_register(LATENCY_ADDRESS, 32'h010, "LATENCY after fabric reset");
    start_gemv(12, 12, 1, 37);
    wait_results();
    expect_errors(8'h00, "after the fabric resets");

    // Fabric reset at each point of a command's handshake. With no vector the
    // start is refused if it was taken, or lost if it was not, and nothing
    // else may follow.
    for (int delay = 0; delay < 8; delay++) begin
      command(START_GEMV);
      repeat (delay)
        @(negedge fabric_clk);
      u_ahb.reset_pulse(2);
      core_cycles(16);
      read_register(ERROR_ADDRESS, data);
      if (data !== 32'd0 && data !== 32'(START_REFUSED))
        report($sformatf("ERROR reads %h after a fabric reset %0d cycles into a command", data, delay));
      clear_errors();
    end
    expect_status(7'h7F, 7'h00, "after fabric resets during commands");

    // A command caught by a fabric reset is performed but not acknowledged,
    // so the next handshake takes as long as after a plain reset. Both starts
    // are refused, because a vector is partly loaded. In the first cycles
    // after the write the next request reaches the core while the orphaned
    // command still runs, and it must be taken once that command ends.
    u_source.send(11, NORMAL_DATA, 0, 99);
    wait_source();
    for (int delay = 0; delay < 9; delay++) begin
      for (int width = 1; width < 4; width++) begin
        reset_and_command(1'b0, delay, width, plain);
        reset_and_command(1'b1, delay, width, orphaned);
        if (orphaned > plain + 2 || orphaned < plain - 2)
          report($sformatf("command after a fabric reset %0d cycles into a command took %0d cycles, %0d with none",
                           delay, orphaned, plain));
        read_register(ERROR_ADDRESS, data);
        if (data !== 32'd0)
          report($sformatf("ERROR reads %h after CLEAR_ERRORS behind an orphaned command", data));
      end
    end
  endtask

  // TAP reset in mid-traffic, and a BIST request stranded by a stopped tck
  task automatic run_tap_reset();
    logic [63:0] out;
    logic [31:0] status;

    // trst_n with a BIST request shifted in but not updated
    load_vector(20, SPECIAL_DATA);
    start_gemv(20, 20, 1, 16, SPECIAL_DATA);
    tap_ir(BIST_CONTROL);
    u_jtag.enter_shift(1'b0);
    u_jtag.shift(64'd1, 1, 1'b0, out);
    u_jtag.reset_trst();
    expect_idcode("in the first cycle after trst_n");
    wait_results();
    expect_errors(8'h00, "after trst_n");
    expect_status(BIST_BUSY | BIST_DONE, 7'h00, "after trst_n");

    // tck stops with the request high, then the core alone is reset
    tap_start_bist();
    wait_status(BIST_BUSY, BIST_BUSY, 400, "BIST from the TAP");
    core_reset(4);
    repeat (4) begin
      core_cycles(120);
      expect_status(BIST_BUSY, 7'h00, "after a core reset with tck stopped");
    end
    expect_errors(COMMAND_ABORTED, "after a core reset with tck stopped");
    repeat (8)
      u_jtag.go_idle();
    repeat (3) begin
      core_cycles(150);
      expect_status(BIST_BUSY, 7'h00, "after tck restarts");
    end
    tap_bist_status(status);
    if (status[21:0] !== 22'd0)
      report($sformatf("BIST_STATUS reads %h after the aborted request", status));
    expect_errors(COMMAND_ABORTED, "after tck restarts");
  endtask

  // TAP instructions and a passing BIST through the TAP
  task automatic run_bist_tap();
    logic [63:0] out;
    logic [31:0] status;
    bit          busy_seen;

    // IDCODE, BYPASS and Test-Logic-Reset
    expect_idcode("after trst_n");
    tap_ir(BYPASS);
    tap_dr(64'h00B3, 9, out);
    if (out[8:0] !== 9'h166)
      report($sformatf("BYPASS shifted %h", out[8:0]));
    tap_ir(4'b0000);
    tap_dr(64'h0155, 10, out);
    if (out[9:0] !== 10'h2AA)
      report($sformatf("code 0000 shifted %h", out[9:0]));
    u_jtag.reset_tms();
    expect_idcode("after five cycles of tms high");

    // Pauses in both scans, and an instruction update with no shift, which
    // loads the captured 0101, a BYPASS code
    u_jtag.go_idle();
    u_jtag.scan_paused(1'b1, 64'(IDCODE), 4, 2, out);
    if (out[3:0] !== IR_CAPTURE)
      report($sformatf("paused Capture-IR gave %b", out[3:0]));
    u_jtag.scan_paused(1'b0, 64'd0, 32, 11, out);
    if (out[31:0] !== IDCODE_VALUE)
      report($sformatf("paused IDCODE scan reads %h", out[31:0]));
    u_jtag.capture_update(1'b0);
    u_jtag.capture_update(1'b1);
    tap_dr(64'h00B3, 9, out);
    if (out[8:0] !== 9'h166)
      report($sformatf("instruction 0101 shifted %h", out[8:0]));
    tap_ir(IDCODE);
    expect_idcode("after the IDCODE instruction");
    tap_bist_status(status);
    if (status !== 32'd0)
      report($sformatf("BIST_STATUS reads %h before BIST", status));

    // Refused with a vector waiting
    load_vector(26, SPECIAL_DATA);
    tap_start_bist();
    core_cycles(100);
    tap_bist_status(status);
    if (status !== 32'h0020_0000)
      report($sformatf("BIST_STATUS reads %h after a refused start", status));
    expect_errors(BIST_REFUSED, "after a refused BIST");
    start_gemv(26, 26, 1, 63, SPECIAL_DATA);
    wait_results();
    wait_status(BUSY | RESULTS_PENDING, 7'h00, 500, "idle");
    clear_errors();

    // A zero in BIST_CONTROL sends nothing
    tap_ir(BIST_CONTROL);
    tap_dr(64'd0, 1, out);
    expect_status(BIST_BUSY | BIST_DONE, 7'h00, "after BIST_CONTROL with 0");

    // Passing run
    tap_start_bist();
    tap_ir(BIST_STATUS);
    busy_seen = 1'b0;
    repeat (80) begin
      tap_dr(64'd0, 32, out);
      status = out[31:0];
      if (status[19])
        busy_seen = 1'b1;
      if (status[20])
        break;
    end
    if (!busy_seen)
      report("BIST_STATUS never showed bist_busy");
    if (status !== 32'h0010_0000)
      report($sformatf("BIST_STATUS reads %h after BIST", status));
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL after a passing BIST");
    expect_status(7'h3F, BIST_DONE, "after a passing BIST");
    expect_errors(8'h00, "after BIST");
  endtask

  // Stuck bit in every 256x64 SRAM
  task automatic run_bist_stuck64();
    u_source.send(15, NORMAL_DATA, 0, 99);
    wait_source();
    command(START_BIST);
    expect_status(BIST_BUSY | BIST_DONE | VECTOR_READY, 7'h00, "after BIST with a partial vector");
    expect_errors(BIST_REFUSED, "after BIST with a partial vector");
    u_source.send(15, NORMAL_DATA, 100, 255);
    wait_source();
    wait_status(VECTOR_READY, VECTOR_READY, 500, "rest of the vector");
    command(START_BIST);
    expect_errors(BIST_REFUSED, "after BIST with a vector waiting");
    start_gemv(15, 15, 1, 16);
    wait_results();
    wait_status(BUSY | RESULTS_PENDING, 7'h00, 500, "idle");
    clear_errors();

    sram_fault_package::fault_shape   = sram_fault_package::SHAPE_256X64;
    sram_fault_package::fault_address = 8'hA5;
    sram_fault_package::fault_bit     = 21;
    sram_fault_package::fault_value   = 1'b1;
    run_bist_ahb(19'h0_FFFF);
    sram_fault_package::fault_shape = sram_fault_package::SHAPE_NONE;
    expect_errors(START_REFUSED | BIST_REFUSED, "after BIST");
    clear_errors();
    run_coupled_bist(sram_fault_package::SHAPE_256X64, 40, 19'h0_FFFF);

    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start with no vector after BIST");
    clear_errors();
    load_vector(16);
    start_gemv(16, 16, 1, 16);
    wait_results();
    expect_errors(8'h00, "after the GEMV that follows BIST");
  endtask

  // Stuck bit in every 256x256 SRAM
  task automatic run_bist_stuck256();
    logic [31:0] status;

    sram_fault_package::fault_shape   = sram_fault_package::SHAPE_256X256;
    sram_fault_package::fault_address = 8'h3C;
    sram_fault_package::fault_bit     = 200;
    sram_fault_package::fault_value   = 1'b0;
    run_bist_ahb(19'h7_0000);
    sram_fault_package::fault_shape = sram_fault_package::SHAPE_NONE;
    expect_errors(START_REFUSED | BIST_REFUSED, "after BIST");
    tap_bist_status(status);
    if (status !== 32'h0037_0000)
      report($sformatf("BIST_STATUS reads %h after BIST", status));
    clear_errors();
    run_coupled_bist(sram_fault_package::SHAPE_256X256, 131, 19'h7_0000);

    // A second run clears bist_done and the fail bits at its start.
    command(START_BIST);
    wait_status(BIST_BUSY, BIST_BUSY, 200, "second BIST");
    expect_status(BIST_DONE, 7'h00, "while the second BIST runs");
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 6000, "second bist_done");
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL after a passing BIST");
    expect_status(7'h3F, BIST_DONE, "after a passing BIST");
    load_vector(18);
    expect_errors(8'h00, "after a vector that follows BIST");
  endtask

  // Flushed inputs and sums, cancellation, rounding carries, overflow,
  // special weights and infinite activations. The runs tap_reset and
  // bist_tap carry the vectors with infinities and NaNs in random places.
  task automatic run_specials();
    load_vector(24, SPECIAL_DATA);
    start_gemv(24, 24, 2, 16, SPECIAL_DATA);
    send_vector(42, SPECIAL_DATA);
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 5000, "second vector");
    start_gemv(42, 42, 2, 4, SPECIAL_DATA);
    wait_results();

    // Infinities in lanes 3 and 12, against weights of either sign and zero
    load_vector(50, INFINITY_DATA);
    start_gemv(50, 50, 2, 33, INFINITY_DATA);
    send_vector(51, CANCEL_DATA);
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 5000, "cancel vector");

    // Cancellation to a few low bits, and operands far apart
    start_gemv(51, 51, 6, 16, CANCEL_DATA);
    send_vector(52, LANE_DATA);
    wait_status(BUSY | VECTOR_READY, VECTOR_READY, 8000, "lanes vector");

    // An infinity in every lane, each lane once alone against the others
    start_gemv(52, 52, 16, 16, LANE_DATA);
    wait_results(40000);
    expect_errors(8'h00, "after the specials");
  endtask

  // Refused starts, framing errors and bank port errors
  task automatic run_errors();
    logic [31:0] data;

    // Starts refused
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start without a vector");
    clear_errors();
    load_vector(21);
    u_ahb.write(ROUNDS_ADDRESS, 32'd0);
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start with ROUNDS 0");
    clear_errors();
    u_ahb.write(ROUNDS_ADDRESS, 32'd513);
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start with ROUNDS 513");
    clear_errors();
    u_ahb.write(ROUNDS_ADDRESS, 32'd2);
    u_ahb.write(LATENCY_ADDRESS, 32'd3);
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start with LATENCY 3");
    clear_errors();
    u_ahb.write(LATENCY_ADDRESS, 32'd0);
    command(START_GEMV);
    expect_errors(START_REFUSED, "after a start with LATENCY 0");
    clear_errors();
    command(3'b000);
    expect_status(7'h7F, VECTOR_READY, "after refused starts");
    expect_errors(8'h00, "after an empty command");
    if (u_dram.accepted_total != 0)
      report("commands issued by a refused start");

    // Beat with no command
    u_dram.inject_count = 1;
    expect_errors(UNEXPECTED_BEAT, "after a bank beat with no command");
    clear_errors();

    // GEMV with stalls, a missing valid, stray beats and refused starts
    u_dram.stall_mode      = 1;
    u_dram.missing_command = 301;
    u_dram.missing_bank    = 6;
    start_gemv(21, 21, 1, 63, NORMAL_DATA, START_GEMV | START_BIST);
    command(START_GEMV);
    wait_commands(400);
    u_dram.inject_count = 2;
    wait_results();
    if (u_dram.beats_injected != 3)
      report($sformatf("%0d stray bank beats injected", u_dram.beats_injected));
    expect_errors(START_REFUSED | BIST_REFUSED | UNEXPECTED_BEAT | MISSING_VALID,
                  "after the GEMV with port errors");
    u_dram.stall_mode      = 0;
    u_dram.missing_command = -1;

    // Framing. The beats after a wrong act_last are dropped as framing
    // errors, not as the drops that follow a core reset.
    u_source.send(22, NORMAL_DATA, 0, 50, 50);
    u_source.send(22, NORMAL_DATA, 51, 120);
    u_source.send(22, NORMAL_DATA, 0, 255, -1);
    u_source.send(22, NORMAL_DATA, 0, 79);
    u_source.send(23, NORMAL_DATA);
    wait_source();
    wait_status(VECTOR_READY, VECTOR_READY, 500, "vector after framing errors");
    expect_errors(START_REFUSED | BIST_REFUSED | UNEXPECTED_BEAT | MISSING_VALID | ACT_FRAMING,
                  "after the framing errors");

    // Errors cleared and a GEMV started by one write
    start_gemv(23, 23, 1, 16, NORMAL_DATA, CLEAR_ERRORS | START_GEMV);
    wait_results();
    expect_errors(8'h00, "after CLEAR_ERRORS with START_GEMV");

    // Register map
    expect_register(12'h01C, 32'd0, "unmapped 0x01C");
    expect_register(12'hFFC, 32'd0, "unmapped 0xFFC");
    u_ahb.write(12'h01C, 32'hFFFF_FFFF);
    expect_register(12'h01C, 32'd0, "unmapped 0x01C after a write");
    u_ahb.write(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    u_ahb.write(ROUNDS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(ROUNDS_ADDRESS, 32'h3FF, "ROUNDS after writing ones");
    u_ahb.write(LATENCY_ADDRESS, 32'hFFFF_FFFF);
    expect_register(LATENCY_ADDRESS, 32'h03F, "LATENCY after writing ones");
    u_ahb.write(12'h00A, 32'h0000_0155, 3'd0);
    expect_register(ROUNDS_ADDRESS, 32'h155, "ROUNDS after a byte write");
    read_register(BIST_FAIL_ADDRESS, data);
    if (data !== 32'd0)
      report($sformatf("BIST_FAIL reads %h", data));
  endtask

  // Every field of the AHB-Lite map and of the TAP, and BIST read through
  // both ports
  task automatic run_register_map();
    logic [11:0] read_only [4];
    logic [31:0] read_only_value [4];
    logic [11:0] unmapped [4];
    logic [63:0] out;
    logic [63:0] pattern;
    logic [63:0] expected;
    logic [31:0] status;
    logic [31:0] data;
    int          length;

    read_only       = '{ID_ADDRESS, STATUS_ADDRESS, ERROR_ADDRESS, BIST_FAIL_ADDRESS};
    read_only_value = '{ID_VALUE, 32'd0, 32'd0, 32'd0};
    unmapped        = '{12'h01C, 12'h408, 12'h80C, 12'hFFC};

    // Reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID at reset");
    expect_register(COMMAND_ADDRESS, 32'd0, "COMMAND at reset");
    expect_register(ROUNDS_ADDRESS, 32'h001, "ROUNDS at reset");
    expect_register(LATENCY_ADDRESS, 32'h010, "LATENCY at reset");
    expect_register(STATUS_ADDRESS, 32'd0, "STATUS at reset");
    expect_register(ERROR_ADDRESS, 32'd0, "ERROR at reset");
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL at reset");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, $sformatf("unmapped %h at reset", unmapped[i]));

    // Writable fields, one bit set and one bit clear at a time
    for (int i = 0; i < 10; i++) begin
      u_ahb.write(ROUNDS_ADDRESS, 32'd1 << i);
      expect_register(ROUNDS_ADDRESS, 32'd1 << i, $sformatf("ROUNDS with bit %0d set", i));
      u_ahb.write(ROUNDS_ADDRESS, ~(32'd1 << i));
      expect_register(ROUNDS_ADDRESS, 32'h3FF & ~(32'd1 << i), $sformatf("ROUNDS with bit %0d clear", i));
    end
    expect_register(LATENCY_ADDRESS, 32'h010, "LATENCY after the ROUNDS writes");
    for (int i = 0; i < 6; i++) begin
      u_ahb.write(LATENCY_ADDRESS, 32'd1 << i);
      expect_register(LATENCY_ADDRESS, 32'd1 << i, $sformatf("LATENCY with bit %0d set", i));
      u_ahb.write(LATENCY_ADDRESS, ~(32'd1 << i));
      expect_register(LATENCY_ADDRESS, 32'h3F & ~(32'd1 << i), $sformatf("LATENCY with bit %0d clear", i));
    end
    expect_register(ROUNDS_ADDRESS, 32'h1FF, "ROUNDS after the LATENCY writes");

    // Read-only and unmapped words ignore writes, and so do COMMAND bits 31:3
    u_ahb.write(ROUNDS_ADDRESS, 32'h2AA);
    u_ahb.write(LATENCY_ADDRESS, 32'h015);
    foreach (read_only[i]) begin
      u_ahb.write(read_only[i], 32'hFFFF_FFFF);
      expect_register(read_only[i], read_only_value[i], $sformatf("%h after writing ones", read_only[i]));
      u_ahb.write(read_only[i], 32'h0000_0000);
      expect_register(read_only[i], read_only_value[i], $sformatf("%h after writing zeros", read_only[i]));
    end
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, $sformatf("unmapped %h after a write", unmapped[i]));
    end
    expect_register(ROUNDS_ADDRESS, 32'h2AA, "ROUNDS after writes to other words");
    expect_register(LATENCY_ADDRESS, 32'h015, "LATENCY after writes to other words");
    u_ahb.write(COMMAND_ADDRESS, 32'hFFFF_FFF8);
    expect_register(COMMAND_ADDRESS, 32'd0, "COMMAND after a write");
    expect_status(7'h7F, 7'h00, "after COMMAND bits 31:3");
    expect_errors(8'h00, "after COMMAND bits 31:3");

    // START_GEMV with no vector is refused, and CLEAR_ERRORS clears the error
    command(START_GEMV);
    expect_errors(START_REFUSED, "after START_GEMV with no vector");
    clear_errors();

    // IDCODE selected by trst_n, then a scan eight bits longer than the
    // instruction register, which loads IDCODE
    expect_idcode("selected by trst_n");
    u_jtag.enter_shift(1'b1);
    u_jtag.shift({56'd0, IDCODE, 4'b1010}, 8, 1'b1, out);
    if (out[7:0] !== {4'b1010, IR_CAPTURE})
      report($sformatf("8-bit instruction scan shifted %b", out[7:0]));
    tap_dr(64'h0000_0000_9E3C_5A17, 64, out);
    if (out !== {32'h9E3C_5A17, IDCODE_VALUE})
      report($sformatf("64-bit IDCODE scan shifted %h", out));

    // Every instruction code, scanned eight bits past its data register. A
    // one left in any one-bit register but BIST_CONTROL's must start nothing.
    for (int code = 0; code < 16; code++) begin
      length   = (code == IDCODE || code == BIST_STATUS) ? 32 : 1;
      pattern  = (code == BIST_CONTROL) ? 64'h0A5 : 64'h1A5;
      expected = 64'h0A5 << length;
      if (code == IDCODE)
        expected |= 64'(IDCODE_VALUE);
      tap_ir(4'(code));
      tap_dr(pattern, length + 8, out);
      if (out !== expected)
        report($sformatf("instruction %b shifted %h, expected %h", 4'(code), out, expected));
    end
    expect_status(7'h7F, 7'h00, "after scans of every instruction");
    expect_errors(8'h00, "after scans of every instruction");
    u_jtag.reset_tms();
    expect_idcode("after five cycles of tms high");

    // BIST from AHB-Lite with a stuck bit in every 256 x 64 memory, and a
    // TAP start refused while it runs
    sram_fault_package::fault_shape   = sram_fault_package::SHAPE_256X64;
    sram_fault_package::fault_address = 8'h5A;
    sram_fault_package::fault_bit     = 37;
    sram_fault_package::fault_value   = 1'b1;
    command(START_BIST);
    wait_status(BIST_BUSY, BIST_BUSY, 200, "bist_busy from AHB-Lite");
    expect_status(7'h7F, BIST_BUSY, "while BIST runs");
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL while BIST runs");
    tap_start_bist();
    tap_bist_status(status);
    if (status !== 32'h0028_0000)
      report($sformatf("BIST_STATUS reads %h after a TAP start while BIST runs", status));
    expect_errors(BIST_REFUSED, "after a TAP start while BIST runs");
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 6000, "bist_done from AHB-Lite");
    sram_fault_package::fault_shape = sram_fault_package::SHAPE_NONE;
    expect_status(7'h7F, BIST_DONE | BIST_FAILED, "after BIST with 256 x 64 faults");
    expect_register(BIST_FAIL_ADDRESS, 32'h0_FFFF, "BIST_FAIL after BIST with 256 x 64 faults");
    tap_bist_status(status);
    if (status !== 32'h0030_FFFF)
      report($sformatf("BIST_STATUS reads %h after BIST with 256 x 64 faults", status));

    // Read-only fields hold their set bits against writes from either port
    u_ahb.write(STATUS_ADDRESS, 32'd0);
    u_ahb.write(ERROR_ADDRESS, 32'd0);
    u_ahb.write(BIST_FAIL_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, 32'(BIST_DONE | BIST_FAILED), "STATUS after writing zeros");
    expect_register(ERROR_ADDRESS, 32'(BIST_REFUSED), "ERROR after writing zeros");
    expect_register(BIST_FAIL_ADDRESS, 32'h0_FFFF, "BIST_FAIL after writing zeros");
    tap_ir(BIST_STATUS);
    tap_dr(64'h0000_0000_FFC0_0000, 32, out);
    tap_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h0030_FFFF)
      report($sformatf("BIST_STATUS reads %h after shifting in ones", out[31:0]));
    clear_errors();
    tap_bist_status(status);
    if (status !== 32'h0010_FFFF)
      report($sformatf("BIST_STATUS reads %h after CLEAR_ERRORS", status));

    // BIST from the TAP with a stuck bit in every 256 x 256 memory. The
    // start clears bist_done and the fail bits of the last run.
    sram_fault_package::fault_shape   = sram_fault_package::SHAPE_256X256;
    sram_fault_package::fault_address = 8'hC3;
    sram_fault_package::fault_bit     = 77;
    sram_fault_package::fault_value   = 1'b0;
    tap_start_bist();
    tap_ir(BIST_STATUS);
    tap_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h0008_0000)
      report($sformatf("BIST_STATUS reads %h after a TAP start", out[31:0]));
    expect_status(7'h7F, BIST_BUSY, "while the TAP's BIST runs");
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL while the TAP's BIST runs");
    for (int scan = 0; scan < 12 && out[19]; scan++)
      tap_dr(64'd0, 32, out);
    sram_fault_package::fault_shape = sram_fault_package::SHAPE_NONE;
    if (out[31:0] !== 32'h0017_0000)
      report($sformatf("BIST_STATUS reads %h after BIST with 256 x 256 faults", out[31:0]));
    expect_status(7'h7F, BIST_DONE | BIST_FAILED, "after BIST with 256 x 256 faults");
    expect_register(BIST_FAIL_ADDRESS, 32'h7_0000, "BIST_FAIL after BIST with 256 x 256 faults");
    expect_errors(8'h00, "after BIST from the TAP");

    // Resets of one domain at a time. The BIST flags belong to the core.
    u_jtag.reset_trst();
    expect_idcode("after trst_n");
    tap_bist_status(status);
    if (status !== 32'h0017_0000)
      report($sformatf("BIST_STATUS reads %h after trst_n", status));
    u_ahb.write(ROUNDS_ADDRESS, 32'h155);
    u_ahb.write(LATENCY_ADDRESS, 32'h02A);
    u_ahb.reset_pulse(4);
    expect_register(ROUNDS_ADDRESS, 32'h001, "ROUNDS after a fabric reset");
    expect_register(LATENCY_ADDRESS, 32'h010, "LATENCY after a fabric reset");
    expect_register(BIST_FAIL_ADDRESS, 32'h7_0000, "BIST_FAIL after a fabric reset");
    expect_status(7'h7F, BIST_DONE | BIST_FAILED, "after a fabric reset");

    // A command written while the core is in reset stays pending
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(20);
    command(CLEAR_ERRORS);
    read_register(STATUS_ADDRESS, data);
    if (data[6] !== 1'b1)
      report($sformatf("STATUS reads %h with a command held by core reset", data));
    core_rst_n = 1'b1;
    wait_status(COMMAND_PENDING, 7'h00, 400, "command taken after core reset");
    expect_status(7'h7F, 7'h00, "after a core reset");
    expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL after a core reset");
    expect_errors(8'h00, "after a core reset");
    tap_bist_status(status);
    if (status !== 32'd0)
      report($sformatf("BIST_STATUS reads %h after a core reset", status));

    // GEMV flags, with the results held back
    u_sink.ready_mode = u_sink.READY_LOW;
    load_vector(5);
    expect_status(7'h7F, VECTOR_READY, "with a vector waiting");
    start_gemv(5, 5, 1, 16);
    wait_status(BUSY | VECTOR_READY | RESULTS_PENDING, RESULTS_PENDING, 4000, "results held");
    expect_status(7'h7F, RESULTS_PENDING, "with the results held");
    u_sink.ready_mode = u_sink.READY_ALWAYS;
    wait_results();
    wait_status(RESULTS_PENDING, 7'h00, 500, "results sent");
    expect_status(7'h7F, 7'h00, "after the GEMV");
    expect_errors(8'h00, "after the register map");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);
  end

  // Watchdog
  initial begin
    #80us;
    report("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int          total;

    // Every domain starts in reset. The fabric leaves reset after the core,
    // so the core's side of the handshake first waits for it.
    u_ahb.reset_cycles = 20;
    u_jtag.reset_trst();
    @(negedge core_clk);
    checking   = 1'b1;
    core_cycles(2);
    core_rst_n = 1'b1;
    wait (fabric_rst_n);
    core_cycles(8);
    expect_reset_values("after reset");
    expect_status(7'h7F, 7'h00, "after reset");
    expect_errors(8'h00, "after reset");

    case (test_name)
      "workload":      run_workload();
      "refresh":       run_refresh();
      "backpressure":  run_backpressure();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "tap_reset":     run_tap_reset();
      "bist_tap":      run_bist_tap();
      "bist_stuck64":  run_bist_stuck64();
      "bist_stuck256": run_bist_stuck256();
      "specials":      run_specials();
      "errors":        run_errors();
      "register_map":  run_register_map();
      default:         report($sformatf("no run named %s", test_name));
    endcase

    // Closing checks
    core_cycles(50);
    if (u_sink.pending() != 0)
      report($sformatf("%0d result beats never arrived", u_sink.pending()));
    if (u_dram.active)
      report("GEMV commands still expected");
    if (u_dram.beats_pending())
      report("bank beats still in flight");
    read_register(ERROR_ADDRESS, data);
    if (data[6])
      report("ERROR.psum_late set");

    total = error_count + u_dram.error_count + u_sink.error_count + u_ahb.error_count
          + u_jtag.error_count;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d core cycles, %0d result beats, %0d commands, %0d errors",
             test_name, cycle, u_sink.received, u_dram.accepted_total, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
