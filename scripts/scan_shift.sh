#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a level
# ============================================================================

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 partition|tile LEVEL.odb CHAINS.txt [PARTITION.odb]" >&2
    exit 2
fi
level=$1
database=$(realpath "$2")
chains=$(realpath "$3")
partition_database=${4:+$(realpath "$4")}

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OPENROAD=${OPENROAD:-openroad}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=${WORK:-build/gemv_$level/scan_shift}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The simulation copy names every cell by its
# RVT twin, which has the same function.

write_netlist() {
    echo "read_db $1; write_verilog $2.raw" > "$work/write_netlist.tcl"
    "$OPENROAD" -no_init -threads 1 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    sed -E 's/(_ASAP7_75t)_(SL|L) /\1_R /g' "$2.raw" > "$2"
    rm -f "$2.raw"
}

netlists=("$work/gemv_$level.v")
write_netlist "$database" "$work/gemv_$level.v"
if [ "$level" = tile ]; then
    if [ -z "$partition_database" ]; then
        echo "scan_shift: the tile needs the partition's database" >&2
        exit 2
    fi
    write_netlist "$partition_database" "$work/gemv_partition.v"
    netlists+=("$work/gemv_partition.v")
fi

# ----------------------------------------------------------------------------
# Chain table: index, length, output inverted
# ----------------------------------------------------------------------------

awk '/^chain / {
    for (i = 1; i <= NF; i++) {
        if ($i == "length") length_field = $(i + 1)
        if ($i == "output") inverted = ($(i + 1) == "inverted")
    }
    print $2, length_field, inverted
}' "$chains" > "$work/chain_table.txt"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s "${level}_scan_tb" \
    tests/scan/scan_shift_bench.sv "tests/scan/${level}_scan_tb.sv" \
    "${netlists[@]}" \
    tb/sram_fault_package.sv tb/fakeram_256x64.sv tb/fakeram7_256x256.sv \
    "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" \
    > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20; exit 1; }

vvp -n "$work/scan_shift.vvp" +chains="$work/chain_table.txt" > "$work/scan_shift.log" 2>&1
grep '^scan_shift:' "$work/scan_shift.log"
grep -q '^scan_shift: .* cycles, PASS$' "$work/scan_shift.log"
