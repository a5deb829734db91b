# =============================================================================
# clock_trial.tcl : top distribution alone on the placed design
# =============================================================================

# Builds the top distribution on the placed database, as the clock tree
# step's first hook does, without the local trees, and reports the arrival
# at SS at each of its cells. The taps' own outputs drive every register of
# their regions unbuffered here, so the report gives the arrival at the tap
# cells' inputs, which the local trees do not change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_STAGE).odb $::env(TRIAL_SDC_STAGE).sdc

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    unset_clock_latency [get_pins [get_full_name $gate]/CLK]
    unset_clock_latency [get_pins [get_full_name $gate]/GCLK]
}
set ::env(CTS_ARGS) ""
source $::env(PRE_CTS_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -scene [lindex $::env(CORNERS) 0] $pin}
    if {![regexp {\(clk \^\) r [^:]+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        utl::error FLW 961 "clock trial: no arrival of clk at [get_full_name $pin]"
    }
    return $late
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set budget [expr {double($::env(TRIAL_TAP_BUDGET))}]
set report [open $::env(TRIAL_REPORT) w]
puts $report "Top distribution alone at SS on $::env(TRIAL_STAGE), late arrivals without derates, ps"
puts $report ""
puts $report [format "%-22s %-22s %9s %9s %9s %9s" cell master "x um" "y um" "in ps" "out ps"]
set unit  [[ord::get_db_block] getDbUnitsPerMicron]
set cells {}
foreach cell [get_cells clock_*] {
    lappend cells [get_full_name $cell]
}
set cells [lsort -dictionary $cells]
set taps  {}
foreach name $cells {
    set cell [get_cells $name]
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set in  [rise_arrival [get_pins $name/A]]
    set out [rise_arrival [get_pins $name/Y]]
    puts $report [format "%-22s %-22s %9.1f %9.1f %9.1f %9.1f" $name [get_property $cell ref_name] \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}] $in $out]
    if {[string match clock_tap_* $name]} {
        lappend taps $in
    }
}
if {[llength $taps] == 0} {
    utl::error FLW 962 "clock trial: no tap found"
}

set latest [tcl::mathfunc::max {*}$taps]
set least  [tcl::mathfunc::min {*}$taps]
puts $report ""
puts $report [format "%s  tap inputs %.1f to %.1f ps, spread %.1f ps, budget %.1f ps at the tap inputs" \
    [expr {$latest <= $budget ? "pass" : "MISS"}] $least $latest [expr {$latest - $least}] $budget]
close $report
utl::info FLW 963 [format "clock trial: %d taps, inputs %.1f to %.1f ps" [llength $taps] $least $latest]
