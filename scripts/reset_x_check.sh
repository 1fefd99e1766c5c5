#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_x_check.sh  Four-state reset simulation of mpt_top
# ---------------------------------------------------------------------------

# Usage: scripts/reset_x_check.sh [--fault] [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_x
fault=0
while [ $# -gt 0 ]; do
    case $1 in
        --fault) fault=1 ;;
        --out)   out=$2; shift ;;
        *)       echo "usage: $0 [--fault] [--out DIR]" >&2; exit 2 ;;
    esac
    shift
done
mkdir -p "$out"

# Sources
rtl=rtl
if [ $fault -eq 1 ]; then
    # A copy without the reset of m_axis_tvalid, which the check must reject
    rtl=$out/fault_rtl
    rm -rf "$rtl"
    mkdir -p "$rtl"
    cp rtl/*.v rtl/*.vh "$rtl"/
    sed -i "0,/port_valid <= 1'b0;/{//d}" "$rtl/mpt_stream_output_slice.v"
    if cmp -s rtl/mpt_stream_output_slice.v "$rtl/mpt_stream_output_slice.v"; then
        echo "RESET_X FAIL: the fault was not applied"
        exit 1
    fi
fi

# Build
if ! iverilog -g2012 -s reset_x_tb -I "$rtl" -o "$out/reset_x.vvp" \
        tests/cases/reset_x/reset_x_tb.v "$rtl"/*.v tb/models/*.v > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "RESET_X FAIL: Icarus did not build the design"
    exit 1
fi

# Run
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
grep -v '^VCD' "$out/run.log"
grep -q '^RESET_X PASS' "$out/run.log"
