// ============================================================================
// sram_256x64.sv
// 256 x 64 SRAM macro with BIST port multiplexer
// ============================================================================

module sram_256x64 (
  input  logic        clock,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_chip_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_data
);

  logic        macro_chip_enable;
  logic        macro_write_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // BIST multiplexer
  assign macro_chip_enable  = bist_select ? bist_chip_enable  : chip_enable;
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_address      = bist_select ? bist_address      : address;
  assign macro_write_data   = bist_select ? {64{bist_write_data}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
