# =============================================================================
# ipf_func.sdc : functional mode constraints, ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# -----------------------------------------------------------------------------
# Clock axi_clk
# -----------------------------------------------------------------------------

# The divided clock is defined on the output of the test clock mux, found as
# the driver of the mux output net, so that it follows the divider register
# and the clock tree can be built below it.
set axi_clock_pin [get_pins -of_objects [get_nets u_clock_mux.clk_out] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: the clock mux takes the divider output and every scan
# flop takes its functional data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the clock's registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Core ports
set core_inputs  [get_ports -filter "direction == input"  core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay  {*}$core_clock -max 400 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# Cache port
set cache_inputs  [get_ports -filter "direction == input"  cache_*]
set cache_outputs [get_ports -filter "direction == output" cache_*]
set_input_delay  {*}$core_clock -max 500 $cache_inputs
set_input_delay  {*}$core_clock -min 0   $cache_inputs
set_output_delay {*}$core_clock -max 500 $cache_outputs
set_output_delay {*}$core_clock -min 0   $cache_outputs

# Response bus
set_input_delay  {*}$core_clock -max 550 [get_ports bus_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports bus_in*]
set_output_delay {*}$core_clock -max 550 [get_ports bus_out*]
set_output_delay {*}$core_clock -min 0   [get_ports bus_out*]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_clock -max 900 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# Clock phase and test
set test_inputs [get_ports {clk_phase scan_in* scan_en scan_mode}]
set_input_delay  {*}$core_clock -max 400 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset inputs are asynchronous and reach only the first stage of their
# synchronizers, so they get a plain delay bound instead of a port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]

# No hold check on the reset inputs: the synchronizers take any arrival.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
