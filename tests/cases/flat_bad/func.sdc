# ==========================================================================
# func.sdc  Constraints of the flat timing check's bad case
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_input_delay  -clock clk -min 0   [get_ports {en din}]
set_input_delay  -clock clk -max 400 [get_ports {en din}]
set_output_delay -clock clk -min 0   [get_ports dout]
set_output_delay -clock clk -max 400 [get_ports dout]
