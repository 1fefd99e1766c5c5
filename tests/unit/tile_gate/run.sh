#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh  Tile clock gate checks over every testbench run
# ---------------------------------------------------------------------------

# Usage: tests/unit/tile_gate/run.sh [--rtl FOLDER] [--out FOLDER] [RUN ...]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

rtl=rtl
out=build/tile_gate
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *)     runs+=("+test=$1"); shift ;;
    esac
done

# Runs of design.json
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
mkdir -p "$out"

# Build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I"$rtl" \
        --top-module tile_gate_tb --Mdir "$out/obj" -o tile_gate_tb \
        "$rtl"/*.v tb/models/*.v tb/mpt_top_tb.sv tests/unit/tile_gate/tile_gate_tb.sv \
        > "$out/build.log" 2>&1; then
    echo "FAIL  build, first errors of $out/build.log:"
    grep -m 20 '%Error' "$out/build.log" | sed 's/^/      /'
    exit 1
fi

# Runs
failed=0
for plusargs in "${runs[@]}"; do
    name=${plusargs#+test=}
    log=$out/$name.log
    # shellcheck disable=SC2086
    "$out/obj/tile_gate_tb" $plusargs +period_ns=1.0 > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name, first errors of $log:"
        grep -m 6 -E '^ERROR|^BENCH FAIL|%Error' "$log" | sed 's/^/      /'
    fi
    grep -E '^FIGURE tile_gate' "$log" | sed 's/^/      /'
done

[ $failed -eq 0 ]
