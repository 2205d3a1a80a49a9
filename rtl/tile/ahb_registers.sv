// ============================================================================
// ahb_registers.sv
// AHB-Lite register slave and command sender
// ============================================================================

module ahb_registers (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        command_request,
  input  logic        command_acknowledge,
  output logic [2:0]  command_code,
  output logic [9:0]  command_rounds,
  output logic [5:0]  command_latency,
  input  logic        core_reset_n,
  input  logic [6:0]  core_status,
  input  logic [7:0]  core_error,
  input  logic [18:0] core_bist_fail,
  output logic        fabric_reset_n_out
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_COMMAND   = 10'h001;
  localparam logic [9:0] WORD_ROUNDS    = 10'h002;
  localparam logic [9:0] WORD_LATENCY   = 10'h003;
  localparam logic [9:0] WORD_STATUS    = 10'h004;
  localparam logic [9:0] WORD_ERROR     = 10'h005;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h006;

  localparam logic [31:0] ID_VALUE      = 32'h4745_4D56;
  localparam logic [9:0]  ROUNDS_RESET  = 10'd1;
  localparam logic [5:0]  LATENCY_RESET = 6'h10;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge fabric_clk) begin
    reset_n <= fabric_rst_n;
  end

  assign fabric_reset_n_out = reset_n;

  // --------------------------------------------------------------------------
  // Core status synchronizers
  // --------------------------------------------------------------------------

  logic [5:0]  status_sync;
  logic [7:0]  error_sync;
  logic [18:0] bist_fail_sync;

  for (genvar i = 0; i < 6; i++) begin : g_status_sync
    sync_cell u_sync (
      .clock    (fabric_clk),
      .data_in  (core_status[i]),
      .data_out (status_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_error_sync
    sync_cell u_sync (
      .clock    (fabric_clk),
      .data_in  (core_error[i]),
      .data_out (error_sync[i])
    );
  end

  for (genvar i = 0; i < 19; i++) begin : g_bist_fail_sync
    sync_cell u_sync (
      .clock    (fabric_clk),
      .data_in  (core_bist_fail[i]),
      .data_out (bist_fail_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       address_phase;
  logic       transfer;
  logic       transfer_write;
  logic [9:0] transfer_word;

  assign address_phase = hsel && hready && htrans[1];

  // The port reset clears the transfer flag directly, because the internal
  // reset is still low in the first cycle after reset, where the first
  // address phase may already be presented.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      transfer <= 1'b0;
    else if (hreadyout)
      transfer <= address_phase;
  end

  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      transfer_write <= hwrite;
      transfer_word  <= haddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic        write_done;
  logic        write_rounds;
  logic        write_latency;
  logic        command_send;
  logic [9:0]  rounds;
  logic [5:0]  latency;
  logic [9:0]  rounds_next;
  logic [5:0]  latency_next;
  logic        sender_ready;
  logic        sender_pending;

  assign write_done    = transfer && hreadyout && transfer_write;
  assign write_rounds  = write_done && transfer_word == WORD_ROUNDS;
  assign write_latency = write_done && transfer_word == WORD_LATENCY;
  assign command_send  = write_done && transfer_word == WORD_COMMAND && hwdata[2:0] != 3'd0;

  assign rounds_next  = write_rounds ? hwdata[9:0] : rounds;
  assign latency_next = write_latency ? hwdata[5:0] : latency;

  always_ff @(posedge fabric_clk) begin
    if (!reset_n) begin
      rounds  <= ROUNDS_RESET;
      latency <= LATENCY_RESET;
    end else begin
      rounds  <= rounds_next;
      latency <= latency_next;
    end
  end

  // A COMMAND write waits in its data phase until the sender is free
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      hreadyout <= 1'b1;
    else if (!hreadyout)
      hreadyout <= sender_ready;
    else if (address_phase && hwrite && haddr[11:2] == WORD_COMMAND)
      hreadyout <= sender_ready && !command_send;
    else
      hreadyout <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Command sender
  // --------------------------------------------------------------------------

  handshake_sender #(
    .WIDTH       (19),
    .ASYNC_RESET (1'b0)
  ) u_sender (
    .clock          (fabric_clk),
    .reset_n        (reset_n),
    .remote_reset_n (core_reset_n),
    .send           (command_send),
    .send_payload   ({hwdata[2:0], rounds, latency}),
    .ready          (sender_ready),
    .pending        (sender_pending),
    .request        (command_request),
    .payload        ({command_code, command_rounds, command_latency}),
    .acknowledge    (command_acknowledge)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Values as they stand after this edge, so a read right behind a write
  // returns the written value
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (haddr[11:2])
      WORD_ID:        read_value = ID_VALUE;
      WORD_ROUNDS:    read_value[9:0] = rounds_next;
      WORD_LATENCY:   read_value[5:0] = latency_next;
      WORD_STATUS:    read_value[6:0] = {sender_pending || command_send, status_sync};
      WORD_ERROR:     read_value[7:0] = error_sync;
      WORD_BIST_FAIL: read_value[18:0] = bist_fail_sync;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (address_phase && !hwrite)
      hrdata <= read_value;
    else
      hrdata <= 32'd0;
  end

  assign hresp = 1'b0;

  // --------------------------------------------------------------------------
  // Unused inputs
  // --------------------------------------------------------------------------

  logic unused_inputs;

  assign unused_inputs = ^{hsize, hburst, hprot, haddr[1:0], htrans[0], hwdata[31:10], core_status[6]};

endmodule
