// ============================================================================
// sram_fault_package.sv
// Stuck bit injected into the SRAM simulation models
// ============================================================================

package sram_fault_package;

  // Shape codes
  localparam int SHAPE_NONE    = 0;
  localparam int SHAPE_256X64  = 1;
  localparam int SHAPE_256X256 = 2;

  // Every instance of the selected shape reads the bit at this address as
  // value, whatever was written. With coupling set, the bit is stored
  // instead, and a write that raises the same bit at the aggressor address
  // sets it to value. Only the BIST runs of the testbench select a shape,
  // and only while their BIST runs.
  int         fault_shape       = SHAPE_NONE;
  logic [7:0] fault_address     = 8'd0;
  int         fault_bit         = 0;
  logic       fault_value       = 1'b0;
  bit         coupling          = 1'b0;
  logic [7:0] aggressor_address = 8'd0;

endpackage
