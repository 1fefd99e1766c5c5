# ==========================================================================
# final.tcl  Final database, netlist, DEF, GDS and timing
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 5_fill

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# Everything is written before extraction, which drops the router's
# patches from the database.
write_stage 6_final
write_def $level_build/6_final.def
write_verilog -remove_cells $::env([string toupper $::env(LEVEL)]_FILL_CELLS) $level_build/6_final.v

# The .lyt names its LEFs relative to the DEF, so it is written beside
# the DEF. From anywhere else the GDS loses its vias with only a warning.
set lyt $level_build/6_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $lyt --reference-dir $level_build \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
exec klayout -zz -rd design_name=$design \
  -rd in_def=$level_build/6_final.def \
  -rd in_files=[join $::env(GDS_FILES)] \
  -rd seal_file= -rd layer_map= \
  -rd out_file=$level_build/6_final.gds \
  -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $level_build/logs/gds.log

# --------------------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_build/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_build/6_final.spef
}

set file $level_build/reports/final_clock.txt
report_clock_latency -digits 1 > $file
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_stage final
puts "Hold at SS and FF:"
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
puts "Hold with scan_en free:"
report_worst_slack -min -digits 1
