# ==========================================================================
# extract.tcl  Parasitics of one routed stage, in a session of its own
# ==========================================================================

# Extraction drops the router's patches from the database in memory, and
# an ECO that edited and rerouted after it lost the wires of hundreds of
# nets. So the SPEF is written here, and the ECO reads it into a fresh
# session.

source $::env(FLOW_ROOT)/scripts/common.tcl

set stage $::env(EXTRACT_STAGE)
read_libraries
read_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_build/$stage.spef
