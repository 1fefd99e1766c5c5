`verilator_config
// Clock gate model is a latch by design
lint_off -rule LATCH -file "*icg_model.v"
lint_off -rule COMBDLY -file "*icg_model.v"
lint_off -rule BLKSEQ -file "*icg_model.v"
// The top leaves the tiles' result atom open
lint_off -rule PINCONNECTEMPTY -file "*mpt_top.v"
// Chains 64 to 72 are stitched by the flow, and the column's sum atom is spare
lint_off -rule UNUSEDSIGNAL -file "*mpt_top.v" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*mpt_top.v" -match "*sum_atom*"
// Common include and macro wrapper
lint_off -rule UNUSEDPARAM -file "*mpt_config.vh"
lint_off -rule UNUSEDPARAM -file "*mpt_sram_1p.v"
lint_off -rule DECLFILENAME -file "*icg_model.v"
// Record flags are not needed in replay
lint_off -rule UNUSEDSIGNAL -file "*mpt_feeder.v" -match "*buffer_data*"
