# =============================================================================
# hold_correlation.tcl : endpoint slack of one layout under one parasitic view
# =============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        utl::error FLW 960 "hold correlation: $name is not set"
    }
    return $default
}

set parasitics [setting HOLD_PARASITICS]
set check      [setting HOLD_CHECK]

foreach library $::env([string toupper [setting HOLD_CORNER]]_LIB_FILES) {
    read_liberty $library
}
read_db [setting HOLD_DATABASE]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] parasitics.tcl]

# The fitted view is the global-route estimate with the layer figures that
# the flow takes from global routing on.
if {$parasitics eq "global_routing_fitted"} {
    source $::env(ROUTING_PARASITICS_TCL)
    set parasitics global_routing
}

# Global routes as the flow's routing step makes them, on this layout. The
# router takes the detailed wires for routes already made, so they are taken
# out of this session's copy first. It routes with timing, as in the flow.
if {$parasitics eq "global_routing"} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc [setting HOLD_SDC]
    set_propagated_clock [all_clocks]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M5 0.15
    set_global_routing_layer_adjustment M6-M7 0.0
    pin_access
    global_route -congestion_iterations 30 -allow_congestion -verbose
}

# The port budgets follow the mean clock arrival at the registers, which the
# constraints take from the wires loaded at the time. Wires are therefore
# loaded before the constraints and again after them.
proc load_parasitics {parasitics} {
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
    } else {
        read_spef $parasitics
    }
}

load_parasitics $parasitics
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]
load_parasitics $parasitics

set estimate_spef [setting HOLD_ESTIMATE_SPEF none]
if {$estimate_spef ne "none"} {
    estimate_parasitics -$parasitics -spef_file $estimate_spef
}

# -----------------------------------------------------------------------------
# Endpoint slack by class
# -----------------------------------------------------------------------------

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return output
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram7_* $cell]} {
        return sram
    }
    if {$port eq "SI" && [string match SDFH* $cell]} {
        return scan
    }
    return data
}

set out   [open [setting HOLD_ENDPOINTS] w]
set count 0
foreach path [find_timing_paths -path_delay $check -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max 1e9] {
    set pin [get_property $path endpoint]
    puts $out [format "%s\t%s\t%.3f" [get_full_name $pin] [endpoint_class $pin] [get_property $path slack]]
    incr count
}
close $out
utl::info FLW 961 [format "hold correlation: %d endpoints, worst %s slack %.3f" \
    $count $check [worst_slack -$check]]

# -----------------------------------------------------------------------------
# Hold buffer delays
# -----------------------------------------------------------------------------

set buffer_delays [setting HOLD_BUFFER_DELAYS none]
if {$buffer_delays ne "none"} {
    set out [open $buffer_delays w]
    foreach cell [get_cells hold*] {
        set name [get_full_name $cell]
        set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
        puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [get_property $cell ref_name] \
            [get_property $edge delay_min_rise] [get_property $edge delay_min_fall] \
            [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
    }
    close $out
}
