# =============================================================================
# ipf_shift.sdc : scan shift mode constraints, ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

# The test clock mux passes clk to the AXI registers in this mode, so clk is
# the only clock.
create_clock -name clk -period 10000 [get_ports clk]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift: the clock mux selects clk and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set test_clock [at_mean_arrival clk]

# Every port but the clock and the resets
set resets  [get_ports {rst_n rst_axi_n}]
set inputs  [get_ports -filter "direction == input" {core* cache_* bus_* axi_* clk_phase scan_*}]
set outputs [all_outputs]
set_input_delay  {*}$test_clock -max 4000 $inputs
set_input_delay  {*}$test_clock -min 0    $inputs
set_output_delay {*}$test_clock -max 4000 $outputs
set_output_delay {*}$test_clock -min 0    $outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset inputs are asynchronous and reach only the first stage of their
# synchronizers, so they get a plain delay bound instead of a port budget.
set_max_delay 1000 -ignore_clock_latency -from $resets

# No hold check on the reset inputs: the synchronizers take any arrival.
set_false_path -hold -from $resets
