# =============================================================================
# clock_report.tcl : skew, insertion and slack of the routed design
# =============================================================================

# One corner is loaded in each session (CLOCK_CORNER is WC, TC or BC), so
# that a generated clock takes the latency of that corner alone. The routed
# DEF is read with the extraction of the same layout that the hand-off
# gives.

set corner $::env(CLOCK_CORNER)
set label  [dict get {WC SS TC TT BC FF} $corner]
set mode   $::env(CLOCK_MODE)

# -----------------------------------------------------------------------------
# Limits (Capoeira-IPF specification, clocking targets)
# -----------------------------------------------------------------------------

set skew_limit      [dict create clk 80.0 axi_clk 80.0]
set insertion_limit [dict create clk 350.0 axi_clk 420.0]
set bound           [dict create clk limit axi_clk limit]

# The clock distribution's own targets at SS (section 14.5) are tighter than
# the limits, and the check holds them in their place.
if {$label eq "SS"} {
    dict set skew_limit      clk 50.0
    dict set insertion_limit clk 320.0
    dict set bound           clk target
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
# The macros' views and the input driver's come from ADDITIONAL_LIBS, which
# names the driver's SS view.
foreach library [concat $::env(${corner}_NLDM_LIB_FILES) [string map [list _SS_ _${label}_] $::env(ADDITIONAL_LIBS)]] {
    read_liberty $library
}
read_def $::env(FINAL_DEF)

# The constraints are read after the parasitics, since their port budgets
# take the mean clock arrival that the parasitics give.
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set report [open $::env(CLOCK_REPORT) w]
set misses 0

proc line {text} {
    upvar report report
    puts $report $text
    puts $text
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Slack lines are information for the reader. The sign-off judges timing,
# and this check fails only on the hold floor at FF and the clock targets
# below.
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $::env(CLOCK_REPORT).hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $::env(CLOCK_REPORT).setup
line [format "info  %-4s %-6s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
    $label $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
# Hold floor at FF (specification, section 18.7)
if {$label eq "FF"} {
    set hold_ok [expr {[worst_slack -min] >= 5.0}]
    incr misses [expr {!$hold_ok}]
    line [format "%s  hold wns %.1f ps at FF (floor 5.0 ps)" [expr {$hold_ok ? "pass" : "MISS"}] [worst_slack -min]]
}
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    line [format "info  %-4s %-6s %-5s worst   %8.1f ps  from %s to %s" $label $mode $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The output budgets count from a reference register. This timer captures
# them at that register's early clock arrival, with the shared tree credited,
# where the sign-off's timer takes its late arrival, so output ports are given
# apart from the registers and macros.
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
foreach {kind ends} [list registers [concat [all_registers -data_pins] $macro_inputs] "output ports" [all_outputs]] {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -to $ends] 0]
    if {$path eq ""} {
        incr misses
        line "MISS  setup: no constrained path ends at the $kind"
        continue
    }
    set end [get_property $path endpoint]
    line [format "info  %-4s %-6s setup wns %8.1f ps  %-12s at %s" $label $mode [get_property $path slack] $kind [get_full_name $end]]
    report_checks -path_delay max -to $end -format full_clock_expanded -digits 1 >> $::env(CLOCK_REPORT).setup
}

# -----------------------------------------------------------------------------
# Clock pin slew, where the constraints limit it
# -----------------------------------------------------------------------------

# The limit is read from the constraints file itself, since the timer has no
# query for a clock-path transition limit.
set slew_limit ""
set text [read [set file [open $::env(CLOCK_SDC)]]]
close $file
foreach {-> value} [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+[^#]*-clock_path} $text] {
    set slew_limit $value
}
if {$slew_limit ne ""} {
    set worst     0.0
    set worst_pin ""
    set over      0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
    }
    incr misses [expr {$over > 0}]
    line [format "%s  clock pin slew %.1f ps at %s, %d pins over the limit of %s ps" \
        [expr {$over ? "MISS" : "pass"}] $worst $worst_pin $over $slew_limit]
} else {
    line "pass  clock pin slew: the constraints set no clock-path transition limit"
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

# Latency is the late arrival of the rising edge at each register and macro
# clock pin, counted from the clk port, without the derates. The divider
# register and the clock gates drive clocks and are left out.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeram7_*]

# The register list already holds the SRAMs' clock pins.
set latencies [dict create]
set sinks [all_registers -clock_pins]
set srams {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(CLOCK_DIVIDER) [get_full_name $cell]]
        || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    with_output_to_variable text {report_arrival $pin}
    foreach {-> clock late} [regexp -all -inline {\((\S+) \^\) r [^:]+:(\S+)} $text] {
        if {[string is double -strict $late]} {
            dict lappend latencies $clock $late
            if {[string match fakeram* [get_property $cell ref_name]]} {
                lappend srams [list [get_full_name $cell] $late]
            }
        }
    }
}
if {[llength $srams] != [llength [get_cells -filter "ref_name =~ fakeram*" *]]} {
    incr misses
    line "MISS  [llength $srams] SRAM clock arrivals read for [llength [get_cells -filter "ref_name =~ fakeram*" *]] SRAMs"
}

if {$mode eq "func"} {
    foreach clock {clk axi_clk} {
        if {![dict exists $latencies $clock]} {
            incr misses
            line "MISS  $clock reaches no register"
            continue
        }
        set values [dict get $latencies $clock]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        set skew_ok      [expr {$high - $low <= [dict get $skew_limit $clock]}]
        set insertion_ok [expr {$high <= [dict get $insertion_limit $clock]}]
        incr misses [expr {!$skew_ok + !$insertion_ok}]
        line [format "%s  %-8s skew      %6.1f ps  (%s %.0f, %d clock pins)" \
            [expr {$skew_ok ? "pass" : "MISS"}] $clock [expr {$high - $low}] [dict get $bound $clock] [dict get $skew_limit $clock] [llength $values]]
        line [format "%s  %-8s insertion %6.1f ps  (%s %.0f, least %.1f ps)" \
            [expr {$insertion_ok ? "pass" : "MISS"}] $clock $high [dict get $bound $clock] [dict get $insertion_limit $clock] $low]
    }
}

# SRAM arrivals against the registers of clk
if {$mode eq "func" && [dict exists $latencies clk]} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]
            || [string match $::env(CLOCK_DIVIDER) [get_full_name $cell]]} {
            continue
        }
        with_output_to_variable text {report_arrival $pin}
        if {[regexp {\(clk \^\) r [^:]+:(\S+)} $text -> late] && [string is double -strict $late]} {
            lappend registers $late
        }
    }
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    line [format "info  clk      registers %6.1f to %6.1f ps" $low $high]
    foreach entry [lsort -index 0 $srams] {
        lassign $entry name late
        line [format "info  SRAM     %6.1f ps  %+6.1f ps from the latest register  %s" $late [expr {$late - $high}] $name]
    }
}

line "$misses missed"
close $report
exit [expr {$misses ? 1 : 0}]
