// ============================================================================
// fakeram7_256x256.sv
// Simulation model of the 256 x 256 kit SRAM
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:255];
  logic [255:0] word;

  // Writes replace the word, and a read returns the word before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      word = memory[addr_in];
      if (sram_fault_package::fault_shape == sram_fault_package::SHAPE_256X256 &&
          !sram_fault_package::coupling && addr_in == sram_fault_package::fault_address)
        word[sram_fault_package::fault_bit] = sram_fault_package::fault_value;
      rd_out <= word;
      if (we_in)
        memory[addr_in] <= wd_in;

      // Coupling from a rising write at the aggressor
      if (we_in && sram_fault_package::fault_shape == sram_fault_package::SHAPE_256X256 &&
          sram_fault_package::coupling && addr_in == sram_fault_package::aggressor_address &&
          wd_in[sram_fault_package::fault_bit] && !word[sram_fault_package::fault_bit])
        memory[sram_fault_package::fault_address][sram_fault_package::fault_bit] <= sram_fault_package::fault_value;
    end
  end

endmodule
