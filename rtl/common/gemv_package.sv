// ============================================================================
// gemv_package.sv
// Shared sizes, constants and arithmetic helpers
// ============================================================================

package gemv_package;

  // Lanes and banks
  localparam int LANES           = 16;
  localparam int BANKS           = 4;

  // Beat sum
  localparam int ALIGN_WIDTH     = 24;
  localparam int SUM_WIDTH       = 29;
  localparam int MAGNITUDE_WIDTH = 28;

  // Results
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Two's complement sum of up to 40 bits, with carry out in bit 40
  // The Kogge-Stone prefix covers the operands alone and the carry is folded
  // in at the end, so a late carry costs two gates. Callers zero-extend
  // narrower operands, and synthesis removes the unused upper logic.
  function automatic logic [40:0] fast_sum (
    input logic [39:0] left,
    input logic [39:0] right,
    input logic        carry
  );
    logic [39:0] half_sum;
    logic [39:0] group_generate;
    logic [39:0] group_propagate;
    logic [40:0] carries;

    half_sum        = left ^ right;
    group_generate  = left & right;
    group_propagate = half_sum;

    for (int span = 1; span < 40; span = span * 2) begin
      for (int index = 39; index >= span; index--) begin
        group_generate[index]  = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
    end

    carries = {group_generate | (group_propagate & {40{carry}}), carry};
    return {carries[40], half_sum ^ carries[39:0]};
  endfunction

  // Unsigned compare of up to 40 bits, true where left exceeds right
  function automatic logic greater (
    input logic [39:0] left,
    input logic [39:0] right
  );
    logic [40:0] difference;
    difference = fast_sum(right, ~left, 1'b1);
    return !difference[40];
  endfunction

endpackage
