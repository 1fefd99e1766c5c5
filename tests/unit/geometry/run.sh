#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  Build and run the geometry unit test
# ---------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/units_rtl/geometry
mkdir -p "$work"

python3 "$root/tests/unit/geometry/generate_vectors.py" "$work"

verilator --binary --timing -j 2 -Wno-lint -Wno-style \
    --Mdir "$work/obj_dir" --top-module geometry_tb -o geometry_tb \
    "$root/tests/unit/geometry/geometry_tb.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$root/rtl/mpt_clock_gate.v" \
    "$root/rtl/mpt_geometry_multiplier.v" \
    "$root/rtl/mpt_geometry.v" > "$work/build.log"

"$work/obj_dir/geometry_tb" +vectors="$work" +count="$(wc -l < "$work/input.hex")" | tee "$work/result.txt"
grep -q '^PASS$' "$work/result.txt"
