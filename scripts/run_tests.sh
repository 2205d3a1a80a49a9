#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Landing checks: lock, bench, mutants, early constraints, placement
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# one step, judged by its exit code and, for signoff, its verdict line
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "---- $name"
    if "$@" >"$log" 2>&1; then
        echo "pass $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# a signoff run passes only with PARTIAL, OPEN or PASS as its last line
verdict() {
    local log=$1
    shift
    signoff run "$@" -j "$jobs" >"$log" 2>&1
    local status=$?
    cat "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' || return 1
    return $status
}

step lock signoff lock
step cases make --no-print-directory check-cases
step tile_function verdict "$out/tile_function.txt" signoff/gemv_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile_function
step partition_function verdict "$out/partition_function.txt" signoff/gemv_partition.toml --only lock,design,bench --out build/signoff/ci_partition_function
step partition_place make --no-print-directory place-partition
step partition_early verdict "$out/partition_early.txt" signoff/gemv_partition.toml --early build/gemv_partition/place/3_place.odb --out build/signoff/ci_partition_early
step tile_synth make --no-print-directory synth-tile
step tile_early verdict "$out/tile_early.txt" signoff/gemv_tile.toml --early build/gemv_tile/synth/gemv_tile.v --out build/signoff/ci_tile_early
step floorplan make --no-print-directory check-floorplan

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
