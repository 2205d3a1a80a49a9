#!/usr/bin/env bash
# ============================================================================
# x_check.sh
# Control outputs of the tile known after reset
# ============================================================================
# Four-state Icarus run of the synthesized tile, or of its RTL when no netlist
# exists. TILE_NETLIST and PARTITION_NETLIST override the synthesized
# netlists, DESIGN the design file whose RTL is read without them, WORK the
# scratch folder. TRST_HIGH=1 powers up with trst_n high and tck stopped
# throughout. Exits 1 on an unknown
# output and 2 when the run cannot be made.

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
resolve() { [ -n "$1" ] && realpath -m "$1"; }
tile_netlist=$(resolve "${TILE_NETLIST:-$project/build/gemv_tile/synth/gemv_tile.v}")
partition_netlist=$(resolve "${PARTITION_NETLIST:-$project/build/gemv_partition/synth/gemv_partition.v}")
design_file=$(resolve "${DESIGN:-$project/designs/gemv_tile.json}")
work=$(resolve "${WORK:-$project/build/checks/x_check}")
trst_high=${TRST_HIGH:-0}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

give_up() {
    echo "FAIL x_check  cannot run: $1"
    exit 2
}

mkdir -p "$work" || give_up "no work folder $work"
cd "$work" || give_up "no work folder $work"
rm -f sim.vvp sim.log compile.log

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------

cells=()
for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    [ -n "$file" ] || give_up "no RVT model of the $group cells in $models"
    cells+=("$file")
done
sram_models=("$project/tb/sram_fault_package.sv" "$project/tb/fakeram_256x64.sv" "$project/tb/fakeram7_256x256.sv")
for file in "${sram_models[@]}"; do
    [ -r "$file" ] || give_up "no SRAM model $file"
done

# ----------------------------------------------------------------------------
# Design: netlists, or RTL elaborated by Yosys
# ----------------------------------------------------------------------------
# The kit ships RVT models only, so LVT and SLVT cells are renamed to their
# RVT twins in a copy. Icarus cannot parse every RTL construct, so the RTL is
# first elaborated by read_slang, with the SRAMs and the clock gate cell left
# as black boxes for the models above.

if [ -r "$tile_netlist" ] && [ -r "$partition_netlist" ]; then
    source="netlist $tile_netlist and $partition_netlist"
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$tile_netlist" "$partition_netlist" > design.v \
        || give_up "cannot copy the netlists"
else
    source="RTL of $design_file (no synthesized netlist)"
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
        "$design_file" "$project") || give_up "cannot read $design_file"
    cat > black_boxes.sv <<'EOF'
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
EOF
    yosys -q -l elaborate.log -p "read_slang --top gemv_tile black_boxes.sv $files; hierarchy -top gemv_tile; proc; opt_clean; write_verilog -noattr design.v" \
        > /dev/null 2>&1 || give_up "Yosys could not elaborate the RTL (see $work/elaborate.log)"
fi

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Every input is driven to a known idle value. The three resets are held for
# 48 core cycles with all clocks running, then released, and the control
# outputs are sampled at every falling core_clk edge for 400 cycles. With
# TRST_HIGH, trst_n stays high and tck stays low throughout. tck is not run
# after the release, because without trst_n a four-state run keeps the TAP
# controller's state unknown through any tms sequence.

cat > x_check_tb.sv <<'EOF'
`timescale 1ps/1ps
module x_check_tb;

  parameter bit TRST_HIGH = 1'b0;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic tck = 0;
  logic tms = 1;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic trst_n = TRST_HIGH;
  logic checking = 0;

  always #588 core_clk = ~core_clk;
  always #1250 fabric_clk = ~fabric_clk;

  initial
    if (!TRST_HIGH)
      forever #10000 tck = ~tck;

  wire act_ready;
  wire [127:0] result_data;
  wire result_last;
  wire result_valid;
  wire cmd_valid;
  wire [8:0] cmd_round;
  wire cmd_row_b;
  wire [7:0] cmd_beat;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire tdo;
  wire [23:0] scan_out;

  gemv_tile dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .tck(tck), .trst_n(trst_n),
    .bank_data(1024'd0), .bank_valid(16'd0),
    .act_data(256'd0), .act_first(1'b0), .act_last(1'b0), .act_valid(1'b0), .act_ready(act_ready),
    .result_data(result_data), .result_last(result_last), .result_valid(result_valid), .result_ready(1'b1),
    .cmd_valid(cmd_valid), .cmd_ready(1'b1), .cmd_round(cmd_round), .cmd_row_b(cmd_row_b), .cmd_beat(cmd_beat),
    .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hburst(3'd0), .hprot(4'd0),
    .hwdata(32'd0), .hready(1'b1), .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp),
    .tms(tms), .tdi(1'b0), .tdo(tdo),
    .scan_in(24'd0), .scan_out(scan_out), .scan_enable(1'b0), .test_mode(1'b0));

  localparam int COUNT = 7;
  wire [COUNT-1:0] control = {act_ready, result_valid, result_last, cmd_valid, hreadyout, hresp, tdo};
  string names [COUNT] = '{"act_ready", "result_valid", "result_last", "cmd_valid", "hreadyout", "hresp", "tdo"};
  int unknown [COUNT];
  int samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < COUNT; i++) begin
        if (control[COUNT-1-i] !== 1'b0 && control[COUNT-1-i] !== 1'b1) begin
          if (unknown[i] == 0)
            $display("XCHECK unknown %s = %b at %0t ps", names[i], control[COUNT-1-i], $time);
          unknown[i] = unknown[i] + 1;
        end
      end
    end
  end

  initial begin
    for (int i = 0; i < COUNT; i++)
      unknown[i] = 0;
    #1;
    $display("XCHECK start %0d of %0d control outputs unknown", $countbits(control, 1'bx, 1'bz), COUNT);
    repeat (48) @(posedge core_clk);
    #100;
    core_rst_n = 1;
    fabric_rst_n = 1;
    trst_n = 1;
    checking = 1;
    repeat (400) @(posedge core_clk);
    checking = 0;
    $display("XCHECK data %0d of 128 result_data bits unknown", $countbits(result_data, 1'bx, 1'bz));
    for (int i = 0; i < COUNT; i++)
      $display("XCHECK signal %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
    $display("XCHECK done %0d samples", samples);
    $finish;
  end

endmodule
EOF

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -P x_check_tb.TRST_HIGH=$trst_high -o sim.vvp -s x_check_tb x_check_tb.sv design.v "${sram_models[@]}" "${cells[@]}" > compile.log 2>&1
[ -s sim.vvp ] || give_up "Icarus could not compile $source (see $work/compile.log)"
timeout 1800 vvp -n sim.vvp > sim.log 2>&1 || give_up "simulation stopped or timed out (see $work/sim.log)"
grep -q '^XCHECK done' sim.log || give_up "simulation ended without a result (see $work/sim.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "design: $source"
sed -n 's/^XCHECK start /at time 0: /p; s/^XCHECK data /at the end: /p' sim.log
grep '^XCHECK unknown' sim.log | sed 's/^XCHECK /first /'
samples=$(awk '/^XCHECK done/ {print $3}' sim.log)
signals=$(grep -c '^XCHECK signal' sim.log)
[ "$signals" -eq 7 ] || give_up "expected 7 signals in $work/sim.log, found $signals"

# With trst_n high nothing resets the TAP controller, and a four-state run
# keeps its state unknown through any tms sequence, so tdo is left out.
judged=7
scenario="after reset"
if [ "$trst_high" = 1 ]; then
    judged=6
    scenario="after reset with trst_n high"
    grep '^XCHECK signal tdo ' sim.log | sed 's/^XCHECK signal /not judged: /'
fi
unknown=$(grep '^XCHECK signal' sim.log | awk -v judged="$judged" '$6 != 0 && (judged == 7 || $3 != "tdo") {print $3}')
failed=$(echo -n "$unknown" | grep -c .)
if [ "$failed" -eq 0 ]; then
    echo "PASS x_check  $judged control outputs known in all $samples samples $scenario"
    exit 0
fi
echo "FAIL x_check  $failed of $judged control outputs unknown $scenario: $(echo "$unknown" | paste -sd ' ')"
exit 1
