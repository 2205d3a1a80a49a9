// ============================================================================
// jtag_tap.sv
// IEEE 1149.1 TAP with BIST instructions
// ============================================================================

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        command_request,
  input  logic        command_acknowledge,
  input  logic        core_reset_n,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [18:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1047_E0F1;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // Latched on the falling edge, in Update-IR and in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // --------------------------------------------------------------------------
  // BIST status synchronizers
  // --------------------------------------------------------------------------

  logic [21:0] status_in;
  logic [21:0] status_sync;

  assign status_in = {bist_refused, bist_done, bist_busy, bist_fail};

  for (genvar i = 0; i < 22; i++) begin : g_status_sync
    sync_cell u_sync (
      .clock    (tck),
      .data_in  (status_in[i]),
      .data_out (status_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // IDCODE and BIST_STATUS use all 32 bits, BYPASS and BIST_CONTROL bit 0
  logic [31:0] data_shift;
  logic        data_long;

  assign data_long = instruction == IR_IDCODE || instruction == IR_BIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (instruction == IR_IDCODE)
        data_shift <= IDCODE_VALUE;
      else if (instruction == IR_BIST_STATUS)
        data_shift <= {10'd0, status_sync};
      else
        data_shift <= 32'd0;
    end else if (state == SHIFT_DR) begin
      if (data_long)
        data_shift <= {tdi, data_shift[31:1]};
      else
        data_shift[0] <= tdi;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // START_BIST sender
  // --------------------------------------------------------------------------

  // Sent on the rising edge that leaves Update-DR. A request made while the
  // previous one is in flight is dropped.
  logic send_bist;
  logic sender_ready;
  logic sender_pending;
  logic sender_payload;

  assign send_bist = state == UPDATE_DR && instruction == IR_BIST_CONTROL && data_shift[0] && sender_ready;

  handshake_sender #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1)
  ) u_sender (
    .clock          (tck),
    .reset_n        (trst_n),
    .remote_reset_n (core_reset_n),
    .send           (send_bist),
    .send_payload   (1'b1),
    .ready          (sender_ready),
    .pending        (sender_pending),
    .request        (command_request),
    .payload        (sender_payload),
    .acknowledge    (command_acknowledge)
  );

  logic unused_sender;

  assign unused_sender = ^{sender_pending, sender_payload};

endmodule
