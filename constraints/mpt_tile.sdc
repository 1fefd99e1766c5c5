# ==========================================================================
# mpt_tile.sdc  Tile constraints shared by both modes
# ==========================================================================

# Times in ps, capacitances in fF. The mode file sets clk_period,
# scan_en_value, input_budget and output_budget before sourcing this file.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is static within a mode: 0 in func, 1 in shift.
set_case_analysis $scan_en_value [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Every tile input is registered at the tile edge and every output comes
# straight from a register. At the top, the column operand registers and
# the scatter-path registers sit in the band within about 100 um of the
# tile pins, which costs a clock-to-output and one or two buffers (under
# 250 ps at SS). Half the period on each side leaves both levels margin, so
# the budgets in func are 500 ps in and 500 ps out. In shift each side gets
# 40% of the 10 ns period, as at the top.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay  {*}$core -min 0              [all_inputs -no_clocks]
set_input_delay  {*}$core -max $input_budget  [all_inputs -no_clocks]
set_output_delay {*}$core -min 0              [all_outputs]
set_output_delay {*}$core -max $output_budget [all_outputs]
