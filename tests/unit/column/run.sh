#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  Build and run the column unit test
# ---------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/units_rtl/column
mkdir -p "$work"

iverilog -g2012 -o "$work/column_tb.vvp" \
    "$root/tests/unit/column/column_tb.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$root/tb/models/fakeregfile_128x64.v" \
    "$root/rtl/mpt_clock_gate.v" \
    "$root/rtl/mpt_regfile.v" \
    "$root/rtl/mpt_column.v"

vvp -n "$work/column_tb.vvp" | tee "$work/result.txt"
grep -q '^PASS$' "$work/result.txt"
