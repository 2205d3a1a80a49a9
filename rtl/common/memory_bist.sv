// ============================================================================
// memory_bist.sv
// March C- engine for a group of SRAMs
// ============================================================================

module memory_bist #(
  parameter int COUNT = 4,
  parameter int WIDTH = 64
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   start,
  output logic                   busy,
  output logic [COUNT-1:0]       fail,
  output logic                   bist_select,
  output logic                   bist_chip_enable,
  output logic                   bist_write_enable,
  output logic [7:0]             bist_address,
  output logic                   bist_write_data,
  input  logic [COUNT*WIDTH-1:0] read_data
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;

  logic       element_down;
  logic       element_single;
  logic       operation_write;
  logic       operation_data;
  logic       element_end;
  logic       last_address;
  logic       next_down;

  logic       read_pending;
  logic       pending_expect;
  logic       compare_valid;
  logic       compare_expect;
  logic       issue_read;
  logic       issue_expect;

  logic [COUNT*WIDTH-1:0] read_register;

  // Operation decode
  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign element_single  = (element == 3'd0) || (element == 3'd5);
  assign operation_write = (element == 3'd0) || (!element_single && write_step);
  assign operation_data  = operation_write ? element[0] : !element[0];
  assign last_address    = element_down ? (address == 8'd0) : (address == 8'd255);
  assign element_end     = last_address && (element_single || write_step);
  assign next_down       = (element == 3'd2) || (element == 3'd3);

  // Sequencer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running    <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      write_step <= 1'b0;
    end else if (start && !busy) begin
      running    <= 1'b1;
      element    <= 3'd0;
      address    <= 8'd0;
      write_step <= 1'b0;
    end else if (running) begin
      if (element_end) begin
        running    <= (element != LAST_ELEMENT);
        element    <= element + 3'd1;
        address    <= next_down ? 8'd255 : 8'd0;
        write_step <= 1'b0;
      end else if (element_single || write_step) begin
        address    <= element_down ? address - 8'd1 : address + 8'd1;
        write_step <= 1'b0;
      end else begin
        write_step <= 1'b1;
      end
    end
  end

  // Memory port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bist_select       <= 1'b0;
      bist_chip_enable  <= 1'b0;
      bist_write_enable <= 1'b0;
      issue_read        <= 1'b0;
    end else begin
      bist_select       <= running || issue_read;
      bist_chip_enable  <= running;
      bist_write_enable <= running && operation_write;
      issue_read        <= running && !operation_write;
    end
  end

  always_ff @(posedge clock) begin
    bist_address    <= address;
    bist_write_data <= operation_data;
    issue_expect    <= operation_data;
  end

  // Read pipeline
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending  <= issue_read;
      compare_valid <= read_pending;
    end
  end

  always_ff @(posedge clock) begin
    pending_expect <= issue_expect;
    compare_expect <= pending_expect;
  end

  // SRAM outputs settle late, so they are registered ahead of the compare
  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_register <= read_data;
    end
  end

  // Compare and status
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      fail <= '0;
    end else begin
      busy <= running || issue_read || read_pending || compare_valid;
      for (int index = 0; index < COUNT; index++) begin
        if (compare_valid && (read_register[index*WIDTH +: WIDTH] != {WIDTH{compare_expect}})) begin
          fail[index] <= 1'b1;
        end
      end
    end
  end

endmodule
