# =============================================================================
# ipf_func_1100.sdc : functional mode of the 1,100 MHz grade, ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]

# -----------------------------------------------------------------------------
# Clock axi_clk
# -----------------------------------------------------------------------------

# The divided clock is defined on the output of the test clock mux, found as
# the driver of the mux output net, so that it follows the divider register.
set axi_period [expr {2 * $clk_period}]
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
# Port budgets, shares of each clock's period
# -----------------------------------------------------------------------------

# Each budget is computed from its period and never rounded, so that it
# stays exactly at its share (363.6, 454.5, 499.95 and 818.1 ps).
set core_budget  [expr {0.40 * $clk_period}]
set cache_budget [expr {0.50 * $clk_period}]
set bus_budget   [expr {0.55 * $clk_period}]
set axi_budget   [expr {0.45 * $axi_period}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Core ports
set core_inputs  [get_ports -filter "direction == input"  core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay  {*}$core_clock -max $core_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# Cache port
set cache_inputs  [get_ports -filter "direction == input"  cache_*]
set cache_outputs [get_ports -filter "direction == output" cache_*]
set_input_delay  {*}$core_clock -max $cache_budget $cache_inputs
set_input_delay  {*}$core_clock -min 0             $cache_inputs
set_output_delay {*}$core_clock -max $cache_budget $cache_outputs
set_output_delay {*}$core_clock -min 0             $cache_outputs

# Response bus
set_input_delay  {*}$core_clock -max $bus_budget [get_ports bus_in*]
set_input_delay  {*}$core_clock -min 0           [get_ports bus_in*]
set_output_delay {*}$core_clock -max $bus_budget [get_ports bus_out*]
set_output_delay {*}$core_clock -min 0           [get_ports bus_out*]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_clock -min 0           $axi_inputs
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0           $axi_outputs

# Clock phase and test
set test_inputs [get_ports {clk_phase scan_in* scan_en scan_mode}]
set_input_delay  {*}$core_clock -max $core_budget $test_inputs
set_input_delay  {*}$core_clock -min 0            $test_inputs
set_output_delay {*}$core_clock -max $core_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0            [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset inputs are asynchronous and reach only the first stage of their
# synchronizers, so they get a plain delay bound of one period instead of a
# port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]

# No hold check on the reset inputs: the synchronizers take any arrival.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
