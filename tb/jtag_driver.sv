// ============================================================================
// jtag_driver.sv
// IEEE 1149.1 TAP driver with a TAP state tracker
// ============================================================================

module jtag_driver (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  realtime    half_period = 10.0;
  tap_state_t state       = TEST_LOGIC_RESET;
  bit         tdo_known   = 1'b0;
  int         error_count = 0;
  int         cycles      = 0;

  // trst_n starts high so that reset_trst gives the TAP a falling edge
  initial begin
    tck    = 1'b0;
    trst_n = 1'b1;
    tms    = 1'b1;
    tdi    = 1'b0;
  end

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t jtag_driver: %s", $time, message);
  endtask

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // One tck cycle. TMS and TDI change in the middle of the low phase, and TDO,
  // which the TAP drives from the falling edge, is read just before the rise.
  task automatic clock_bit(logic mode, logic data, output logic data_out);
    #(half_period / 2);
    tms = mode;
    tdi = data;
    #(half_period / 2);
    data_out = tdo;
    if (tdo_known && trst_n && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
      report($sformatf("tdo is %b outside Shift-DR and Shift-IR (%s)", tdo, state.name()));
    tck   = 1'b1;
    state = next_state(state, mode);
    cycles++;
    #(half_period);
    tck = 1'b0;
    if (trst_n)
      tdo_known = 1'b1;
  endtask

  task automatic clock_tms(logic mode);
    logic ignored;
    clock_bit(mode, 1'b0, ignored);
  endtask

  // Asynchronous reset, asserted and released in the low phase of tck
  task automatic reset_trst();
    #(half_period / 2);
    trst_n    = 1'b0;
    state     = TEST_LOGIC_RESET;
    tdo_known = 1'b0;
    #(half_period * 2);
    trst_n = 1'b1;
    #(half_period / 2);
  endtask

  task automatic reset_tms();
    repeat (5)
      clock_tms(1'b1);
    if (state != TEST_LOGIC_RESET)
      report("five cycles of tms high did not reach Test-Logic-Reset");
  endtask

  task automatic go_idle();
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle or Test-Logic-Reset to Shift-DR or Shift-IR
  task automatic enter_shift(bit instruction);
    if (state == TEST_LOGIC_RESET)
      clock_tms(1'b0);
    if (state != RUN_TEST_IDLE)
      report($sformatf("scan started in %s", state.name()));
    clock_tms(1'b1);
    if (instruction)
      clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
  endtask

  // Shifts length bits, least significant first; with finish set, leaves
  // Shift through Exit1 and Update to Run-Test/Idle.
  task automatic shift(input logic [63:0] data_in, input int length, input bit finish,
                       output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock_bit(finish && i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (finish) begin
      clock_tms(1'b1);
      clock_tms(1'b0);
    end
  endtask

  // Scan that pauses after the first bits, through Exit1, Pause and Exit2
  task automatic scan_paused(bit instruction, logic [63:0] data_in, int length, int first,
                             output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    enter_shift(instruction);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == first - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == first - 1) begin
        clock_tms(1'b0);
        clock_tms(1'b0);
        clock_tms(1'b1);
        clock_tms(1'b0);
      end
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // Capture and Update with no shift, through Exit1, Pause and Exit2
  task automatic capture_update(bit instruction);
    if (state != RUN_TEST_IDLE)
      report($sformatf("scan started in %s", state.name()));
    clock_tms(1'b1);
    if (instruction)
      clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic scan_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    enter_shift(1'b1);
    shift(64'(code), 4, 1'b1, out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(logic [63:0] data_in, int length, output logic [63:0] data_out);
    enter_shift(1'b0);
    shift(data_in, length, 1'b1, data_out);
  endtask

endmodule
