# =============================================================================
# gate_report.tcl : clock gate leads and enable slack
# =============================================================================

# GATE_STAGE names the database (3_6_place_repair_timing or 4_cts) and
# GATE_REPORT the report. At placement the leads are those that the placement
# constraints give the gates' clock pins, and are not listed; after the tree
# they are measured.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GATE_STAGE).odb $::env(GATE_SDC_STAGE).sdc
estimate_parasitics -placement

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {![regexp {\(\S+ \^\) r [^:]+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

# -----------------------------------------------------------------------------
# Registers behind each gate
# -----------------------------------------------------------------------------

# The gated clock is followed through the buffers and inverters of the tree
# to the register clock pins.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enables {}
foreach gate $gates {
    lappend enables [get_pins [get_full_name $gate]/ENA]
}

set slacks [dict create]
foreach path [find_timing_paths -path_delay max -scene slow -to $enables \
                  -group_path_count [llength $enables] -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    dict set slacks [get_full_name $cell] [get_property $path slack]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set rows {}
foreach gate $gates {
    set name   [get_full_name $gate]
    set sinks  [clock_sinks [get_nets -of_objects [get_pins $name/GCLK]]]
    set gate_arrival [rise_arrival [get_pins $name/CLK]]
    set arrivals {}
    foreach pin $sinks {
        set value [rise_arrival $pin]
        if {$value ne ""} {
            lappend arrivals $value
        }
    }
    set lead ""
    if {$::env(GATE_STAGE) ne "3_6_place_repair_timing" && $gate_arrival ne "" && [llength $arrivals] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        set lead [expr {$mean - $gate_arrival}]
    }
    set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : ""}]
    lappend rows [list $name [llength $sinks] $lead $slack]
}

set out [open $::env(GATE_REPORT) w]
puts $out [format "%-72s %6s %8s %8s" gate sinks lead_ps slack_ps]
foreach row [lsort -real -index 3 [lsearch -all -inline -not -index 3 $rows {}]] {
    lassign $row name sinks lead slack
    puts $out [format "%-72s %6d %8s %8.1f" $name $sinks \
        [expr {$lead eq "" ? "-" : [format %.1f $lead]}] $slack]
}
foreach row [lsearch -all -inline -index 3 $rows {}] {
    lassign $row name sinks lead slack
    puts $out [format "%-72s %6d %8s %8s" $name $sinks \
        [expr {$lead eq "" ? "-" : [format %.1f $lead]}] unconstrained]
}
close $out
utl::info FLW 931 "gate report: [llength $rows] gates, worst enable slack [lindex [lsort -real [dict values $slacks]] 0] ps"
