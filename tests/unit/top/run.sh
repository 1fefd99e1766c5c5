#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  Build and run the top's unit benches
# ---------------------------------------------------------------------------

# Usage: tests/unit/top/run.sh [plusargs for the smoke run]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top_rtl
mkdir -p "$build"
cd "$root"

sources="rtl/mpt_top.v rtl/mpt_cfg_port.v rtl/mpt_cfg_core.v rtl/mpt_cfg_registers.v
         rtl/mpt_sequencer.v rtl/mpt_edge_intake.v rtl/mpt_feeder.v rtl/mpt_feeder_column.v
         rtl/mpt_tensor_input.v rtl/mpt_tensor_output.v rtl/mpt_stream_slice.v rtl/mpt_stream_output_slice.v
         rtl/mpt_node_update_path.v
         rtl/mpt_geometry.v rtl/mpt_column.v rtl/mpt_tile*.v
         rtl/mpt_sram_1p.v rtl/mpt_regfile.v rtl/mpt_sync.v rtl/mpt_clock_gate.v
         tb/models/*.v"

for bench in tb_top_smoke tb_cfg_resets tb_tile_gates; do
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/models \
        --top-module $bench --Mdir "$build/obj_$bench" -o $bench \
        tests/unit/top/lint.vlt tests/unit/top/$bench.v $sources > "$build/$bench.build.log" 2>&1
done

"$build/obj_tb_cfg_resets/tb_cfg_resets" | grep -v '^- ' | tee "$build/tb_cfg_resets.log"
"$build/obj_tb_tile_gates/tb_tile_gates" | grep -v '^- ' | tee "$build/tb_tile_gates.log"
"$build/obj_tb_top_smoke/tb_top_smoke" "$@" | grep -v '^- ' | tee "$build/tb_top_smoke.log"

# Each bench ends on a line that counts its errors
for bench in tb_cfg_resets tb_tile_gates tb_top_smoke; do
    if ! grep -q 'finished without errors' "$build/$bench.log"; then
        echo "$bench failed"
        exit 1
    fi
done
