// ============================================================================
// adder_tree.sv
// Carry-save tree and Ladner-Fischer adder for the beat sum
// ============================================================================

module adder_tree
  import gemv_package::*;
(
  input  logic                         clock,
  input  logic                         scan_enable,
  input  logic                         input_valid,
  input  logic                         middle_valid,
  input  logic [LANES*ALIGN_WIDTH-1:0] term_value,
  input  logic [LANES-1:0]             term_negative,
  input  logic [4:0]                   negative_count,
  input  logic [8:0]                   beat_exponent,
  input  logic                         beat_nan,
  input  logic                         beat_infinite,
  input  logic                         beat_sign,
  output logic [SUM_WIDTH-1:0]         sum,
  output logic [8:0]                   sum_exponent,
  output logic                         sum_nan,
  output logic                         sum_infinite,
  output logic                         sum_sign
);

  localparam int OPERANDS      = LANES + 1;
  localparam int LEVELS        = 6;
  localparam int ODD_NODES     = (SUM_WIDTH - 1) / 2;
  localparam int PREFIX_LEVELS = 4;

  // Rows left after each carry-save level: 17 12 8 6 4 3 2
  function automatic int row_count (input int level);
    int rows;
    rows = OPERANDS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + (rows % 3);
    end
    return rows;
  endfunction

  // Lowest odd node that a node's group reaches after a prefix level
  function automatic int group_low (input int level, input int node);
    int low;
    if (level == 0) begin
      low = node;
    end else begin
      low = 2 * (node / 2) - (1 << level) + 2;
    end
    return (low < 0) ? 0 : low;
  endfunction

  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;

  logic [SUM_WIDTH-1:0] middle_sum;
  logic [SUM_WIDTH-1:0] middle_carry;
  logic [8:0]           middle_exponent;
  logic                 middle_nan;
  logic                 middle_infinite;
  logic                 middle_sign;

  logic [SUM_WIDTH-1:0] generate_bit;
  logic [SUM_WIDTH-1:0] propagate_bit;
  logic [ODD_NODES-1:0] odd_carry;
  logic [SUM_WIDTH-1:0] carry_in;

  logic                 input_clock;
  logic                 middle_clock;

  // Carry-save levels
  // Each level compresses the rows in groups of three, and the rows left over
  // pass on unchanged.
  always_comb begin
    logic [SUM_WIDTH-1:0] rows      [OPERANDS];
    logic [SUM_WIDTH-1:0] next_rows [OPERANDS];
    int                   count;
    int                   groups;

    for (int lane = 0; lane < LANES; lane++) begin
      rows[lane] = {{(SUM_WIDTH-ALIGN_WIDTH){term_negative[lane]}}, term_value[ALIGN_WIDTH*lane +: ALIGN_WIDTH]};
    end

    // One's complement terms are finished by adding their count
    rows[LANES] = SUM_WIDTH'(negative_count);

    for (int level = 0; level < LEVELS; level++) begin
      count  = row_count(level);
      groups = count / 3;
      next_rows = '{default: '0};
      for (int group = 0; group < groups; group++) begin
        next_rows[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        next_rows[2*group+1] = ((rows[3*group] & rows[3*group+1])
                              | (rows[3*group] & rows[3*group+2])
                              | (rows[3*group+1] & rows[3*group+2])) << 1;
      end
      for (int rest = 3 * groups; rest < count; rest++) begin
        next_rows[rest - groups] = rows[rest];
      end
      rows = next_rows;
    end

    tree_sum   = rows[0];
    tree_carry = rows[1];
  end

  // First stage registers
  clock_gate u_input_gate (
    .clock       (clock),
    .enable      (input_valid),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    middle_sum      <= tree_sum;
    middle_carry    <= tree_carry;
    middle_exponent <= beat_exponent;
    middle_nan      <= beat_nan;
    middle_infinite <= beat_infinite;
    middle_sign     <= beat_sign;
  end

  // Ladner-Fischer adder
  // Odd bits are paired first and even bits are finished last. In between,
  // two neighbouring odd nodes share each partner, which keeps every fanout
  // at three or less.
  assign generate_bit  = middle_sum & middle_carry;
  assign propagate_bit = middle_sum ^ middle_carry;

  always_comb begin
    logic [ODD_NODES-1:0] level_generate;
    logic [ODD_NODES-1:0] level_propagate;
    logic [ODD_NODES-1:0] next_generate;
    logic [ODD_NODES-1:0] next_propagate;
    int                   old_low;

    for (int node = 0; node < ODD_NODES; node++) begin
      level_generate[node]  = generate_bit[2*node+1] | (propagate_bit[2*node+1] & generate_bit[2*node]);
      level_propagate[node] = propagate_bit[2*node+1] & propagate_bit[2*node];
    end

    for (int level = 1; level <= PREFIX_LEVELS; level++) begin
      for (int node = 0; node < ODD_NODES; node++) begin
        old_low = group_low(level - 1, node);
        if (group_low(level, node) == old_low) begin
          next_generate[node]  = level_generate[node];
          next_propagate[node] = level_propagate[node];
        end else begin
          next_generate[node]  = level_generate[node] | (level_propagate[node] & level_generate[old_low-1]);
          next_propagate[node] = level_propagate[node] & level_propagate[old_low-1];
        end
      end
      level_generate  = next_generate;
      level_propagate = next_propagate;
    end

    odd_carry = level_generate;
  end

  // Carries into every bit
  assign carry_in[0] = 1'b0;
  assign carry_in[1] = generate_bit[0];

  for (genvar node = 0; node < ODD_NODES; node++) begin : g_carry
    assign carry_in[2*node+2] = odd_carry[node];
    if (2 * node + 3 < SUM_WIDTH) begin : g_even
      assign carry_in[2*node+3] = generate_bit[2*node+2] | (propagate_bit[2*node+2] & odd_carry[node]);
    end
  end

  // Second stage registers
  clock_gate u_middle_gate (
    .clock       (clock),
    .enable      (middle_valid),
    .test_enable (scan_enable),
    .gated_clock (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    sum          <= propagate_bit ^ carry_in;
    sum_exponent <= middle_exponent;
    sum_nan      <= middle_nan;
    sum_infinite <= middle_infinite;
    sum_sign     <= middle_sign;
  end

endmodule
