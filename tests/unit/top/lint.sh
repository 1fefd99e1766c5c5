#!/bin/sh
# ---------------------------------------------------------------------------
# lint.sh  Verilator lint of mpt_top and its units
# ---------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

verilator --lint-only -Wall -Irtl -Itb/models --top-module mpt_top tests/unit/top/lint.vlt \
    rtl/mpt_top.v rtl/mpt_cfg_port.v rtl/mpt_cfg_core.v rtl/mpt_cfg_registers.v \
    rtl/mpt_sequencer.v rtl/mpt_edge_intake.v rtl/mpt_feeder.v rtl/mpt_feeder_column.v \
    rtl/mpt_tensor_input.v rtl/mpt_tensor_output.v rtl/mpt_stream_slice.v rtl/mpt_stream_output_slice.v \
    rtl/mpt_node_update_path.v \
    rtl/mpt_geometry.v rtl/mpt_column.v rtl/mpt_tile*.v \
    rtl/mpt_sram_1p.v rtl/mpt_regfile.v rtl/mpt_sync.v rtl/mpt_clock_gate.v \
    tb/models/*.v
