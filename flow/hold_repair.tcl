# =============================================================================
# hold_repair.tcl : hold repair's cell choice under a dont-use set
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 962 "hold repair: $name is not set"
    }
    return $::env($name)
}

foreach library $::env([string toupper [setting HOLD_CORNER]]_LIB_FILES) {
    read_liberty $library
}
read_db [setting HOLD_DATABASE]
source [file join [file dirname [info script]] parasitics.tcl]

# -----------------------------------------------------------------------------
# Constraints and margins as at the clock tree step
# -----------------------------------------------------------------------------

# Taking out the step's own hold buffers gives back the demand its repair met.
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne ""} {
    set stream [open $::env(HOLD_REMOVE)]
    set names  [split [string trim [read $stream]] \n]
    close $stream
    remove_buffers [get_cells $names]
    utl::info FLW 966 "hold repair: [llength $names] buffers taken out"
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]

# Input hold margins of the flow's repair
set_input_delay {*}[at_mean_arrival axi_clk] -min -30 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min -10 \
    [get_ports -filter "direction == input" {core* cache_* bus_in* clk_phase}]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Cell sets
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set cells [setting HOLD_CELLS]
switch $cells {
    a {}
    b {
        unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
    }
    c {
        unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
        set_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx4_ASAP7_75t_*}]
    }
    default {
        utl::error FLW 963 "hold repair: no cell set $cells"
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set under [llength [find_timing_paths -path_delay min -group_path_count 10000000 \
                       -endpoint_path_count 1 -slack_max 10]]
utl::info FLW 964 [format "hold repair %s: %d endpoints under 10 ps, hold wns %.3f" \
    $cells $under [worst_slack -min]]

repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose

# Inserted and resized cells, by master
set out [open [setting HOLD_INSERTED] w]
foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        puts $out "inserted\t$name\t$master"
    } elseif {[dict get $before $name] ne $master} {
        puts $out "resized\t$name\t[dict get $before $name]\t$master"
    }
}
close $out
utl::info FLW 965 [format "hold repair %s: hold wns %.3f after" $cells [worst_slack -min]]
