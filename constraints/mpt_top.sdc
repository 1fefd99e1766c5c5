# ==========================================================================
# mpt_top.sdc  Top constraints shared by both modes
# ==========================================================================

# Times in ps, capacitances in fF. The mode file sets the periods, the
# scan_en value, the port budgets and the edge stream's load before
# sourcing this file.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks cfg_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is static within a mode: 0 in func, 1 in shift.
set_case_analysis $scan_en_value [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10          [all_outputs]
set_load $edge_load [get_ports edge_ready]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Edge stream, west
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core -min 0            $edge_inputs
set_input_delay  {*}$core -max $edge_budget $edge_inputs
set_output_delay {*}$core -min 0            [get_ports edge_ready]
set_output_delay {*}$core -max $edge_budget [get_ports edge_ready]

# Tensor streams, east
set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay  {*}$core -min 0              $stream_inputs
set_input_delay  {*}$core -max $stream_budget $stream_inputs
set_output_delay {*}$core -min 0              $stream_outputs
set_output_delay {*}$core -max $stream_budget $stream_outputs

# Register port, west
set config_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$config -min 0              $config_inputs
set_input_delay  {*}$config -max $config_budget $config_inputs
set_output_delay {*}$config -min 0              $config_outputs
set_output_delay {*}$config -max $config_budget $config_outputs

# Core reset
set_input_delay  {*}$core -min 0             [get_ports rst_n]
set_input_delay  {*}$core -max $reset_budget [get_ports rst_n]

# Scan, west. Bit 72 is the cfg_clk chain, the rest are clk chains.
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 72} {incr bit} {
  lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core   -min 0            $core_scan_inputs
set_input_delay  {*}$core   -max $scan_budget $core_scan_inputs
set_output_delay {*}$core   -min 0            $core_scan_outputs
set_output_delay {*}$core   -max $scan_budget $core_scan_outputs
set_input_delay  {*}$config -min 0            [get_ports {scan_in[72]}]
set_input_delay  {*}$config -max $scan_budget [get_ports {scan_in[72]}]
set_output_delay {*}$config -min 0            [get_ports {scan_out[72]}]
set_output_delay {*}$config -max $scan_budget [get_ports {scan_out[72]}]

# --------------------------------------------------------------------------
# Register port crossing
# --------------------------------------------------------------------------

# The request level, address, write flag and write data cross from cfg_clk
# to clk. They are held from the request toggle until the acknowledge, and
# clk samples them only after the two-stage synchronizer has passed the
# level, so one clk period bounds their skew with margin.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge level and the core-ready level cross from clk to the
# cfg_clk synchronizers. One clk period bounds them as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [all_registers -clock cfg_clk]

# The two clocks are asynchronous, so hold between their registers has no
# meaning. cfg_rdata keeps its hold check below.
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock cfg_clk]

# cfg_rdata comes straight from the held read-data register on clk. It is
# stable from two cfg_clk cycles before cfg_ack toggles, and the master
# samples it only after it has seen the toggle, so the path has three
# cfg_clk periods in place of the one that the waveforms give. Hold stays
# at the launch edge. The testbench asserts this stability in every run.
set_multicycle_path -setup 3 -end -from [get_clocks clk] -to [get_ports {cfg_rdata[*]}]
set_multicycle_path -hold  2 -end -from [get_clocks clk] -to [get_ports {cfg_rdata[*]}]
