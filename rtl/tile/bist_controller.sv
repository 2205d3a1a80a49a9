// ============================================================================
// bist_controller.sv
// Tile BIST run over all nineteen memories
// ============================================================================

module bist_controller (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [18:0]  bist_fail,
  output logic         bist_fail_any,

  output logic         partition_bist_start,
  input  logic [3:0]   partition_bist_busy,
  input  logic [15:0]  partition_bist_fail,

  output logic         bist_select,
  output logic         bist_chip_enable,
  output logic         bist_write_enable,
  output logic [7:0]   bist_address,
  output logic         bist_write_data,
  input  logic [767:0] memory_read_data
);

  // Partition engines report busy a few edges after the start pulse, so
  // their busy flags are ignored for the first cycles of a run
  localparam logic [5:0] START_WAIT  = 6'd15;
  localparam logic [5:0] SETTLE_LAST = 6'd63;

  // --------------------------------------------------------------------------
  // Top memory engine
  // --------------------------------------------------------------------------

  logic       engine_busy;
  logic [2:0] engine_fail;

  memory_bist #(
    .COUNT (3),
    .WIDTH (256)
  ) u_memory_bist (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .start             (partition_bist_start),
    .busy              (engine_busy),
    .fail              (engine_fail),
    .bist_select       (bist_select),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (memory_read_data)
  );

  // --------------------------------------------------------------------------
  // Partition status registers
  // --------------------------------------------------------------------------

  logic [3:0]  partition_busy_q;
  logic [15:0] partition_fail_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      partition_busy_q <= 4'd0;
      partition_fail_q <= 16'd0;
    end else begin
      partition_busy_q <= partition_bist_busy;
      partition_fail_q <= partition_bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE
  } state_type;

  state_type  state;
  logic [5:0] count;
  logic       engines_idle;

  assign engines_idle = !engine_busy && partition_busy_q == 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state                <= IDLE;
      count                <= 6'd0;
      partition_bist_start <= 1'b0;
      bist_busy            <= 1'b0;
      bist_done            <= 1'b0;
      bist_fail            <= 19'd0;
      bist_fail_any        <= 1'b0;
    end else begin
      partition_bist_start <= bist_start && state == IDLE;

      case (state)
        IDLE: begin
          if (bist_start) begin
            state         <= RUN;
            count         <= 6'd0;
            bist_busy     <= 1'b1;
            bist_done     <= 1'b0;
            bist_fail     <= 19'd0;
            bist_fail_any <= 1'b0;
          end
        end

        RUN: begin
          if (count != START_WAIT) begin
            count <= count + 6'd1;
          end else if (engines_idle) begin
            state         <= SETTLE;
            count         <= 6'd0;
            bist_fail     <= {engine_fail, partition_fail_q};
            bist_fail_any <= |{engine_fail, partition_fail_q};
          end
        end

        default: begin
          count <= count + 6'd1;
          if (count == SETTLE_LAST) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
