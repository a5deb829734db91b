# =============================================================================
# grade_report.tcl : slack by path class at one corner
# =============================================================================

# One corner is loaded in each session, so that the divided clock takes the
# latency of that corner alone.

# A failed session leaves no report behind.
proc fail {message} {
    puts "FAIL  $message"
    if {[info exists ::report]} {
        catch {close $::report}
        file delete $::env(GRADE_REPORT)
    }
    exit 1
}

foreach name {GRADE_DATABASE GRADE_SPEF GRADE_SDC GRADE_CORNER GRADE_REPORT GRADE_LIBRARY_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {GRADE_DATABASE GRADE_SPEF GRADE_SDC} {
    if {![file isfile $::env($name)]} {
        fail "$name: no file $::env($name)"
    }
}

set corner $::env(GRADE_CORNER)
if {$corner ni {SS TT FF}} {
    fail "GRADE_CORNER is $corner, not SS, TT or FF"
}

# =============================================================================
# Libraries
# =============================================================================

# The register libraries may come from GRADE_SEQUENTIAL_DIR, where the sign-off
# copies have the clock gate's clock arc without its condition, so that the
# registers behind a gate are timed as if the gate were open.
set library_dir $::env(GRADE_LIBRARY_DIR)
set sequential_dir $library_dir
if {[info exists ::env(GRADE_SEQUENTIAL_DIR)] && $::env(GRADE_SEQUENTIAL_DIR) ne ""} {
    set sequential_dir $::env(GRADE_SEQUENTIAL_DIR)
}

set libraries {}
foreach threshold {RVT LVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz \
        $sequential_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib \
        $library_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
}
lappend libraries $library_dir/fakeram7_64x256.lib $library_dir/fakeram7_256x34.lib

foreach library $libraries {
    if {![file isfile $library]} {
        fail "no library $library"
    }
    read_liberty $library
}

# =============================================================================
# Design
# =============================================================================

read_db $::env(GRADE_DATABASE)
read_spef $::env(GRADE_SPEF)

# The constraints' arrival helper propagates the clocks only when the tree is
# marked as built. Without it the clocks stay ideal and the slack is wrong.
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)

# =============================================================================
# Path classes
# =============================================================================

# A path is classed by the first test that fits, in this order: reset, port,
# SRAM, AXI4-Lite, replay engine, clock gate enable, register. Port paths go
# by the interface of their port, the input's where both ends are ports, and
# the engine class takes every endpoint in an engine, its gate enables too.
set reset_ports      {rst_n rst_axi_n}
set port_interfaces  {
    core   {core*}
    cache  {cache_*}
    bus    {bus_*}
    axi    {axi_*}
    test   {clk_phase scan_*}
}
set axi_clock        axi_clk
set engine_pattern   {u_replay.engine_slot\[*\].u_engine.*}

set classes {
    register    "register to register"
    engine      "replay engine"
    sram        "SRAM in or out"
    port_core   "port core*"
    port_cache  "port cache_*"
    port_bus    "port bus_*"
    port_axi    "port axi_*"
    port_test   "port test, clk_phase"
    axi         "AXI4-Lite, axi_clk"
    gate        "clock gate enable"
    reset       "reset max delay"
    other       "other"
}

# Patterns that find nothing would leave a class empty without notice.
foreach port $reset_ports {
    if {[llength [get_ports -quiet $port]] == 0} {
        fail "no reset port $port"
    }
}
dict for {interface patterns} $port_interfaces {
    if {[llength [get_ports -quiet $patterns]] == 0} {
        fail "no port of interface $interface ($patterns)"
    }
}

# The AXI class needs its clock only where the constraints create it (not in
# scan shift, where clk reaches the AXI registers).
if {[llength [get_clocks -quiet $axi_clock]] == 0} {
    puts "NOTE  no clock $axi_clock in $::env(GRADE_SDC), its class stays empty"
}

# Cell kinds by library function, once per master
set ::cell_kinds [dict create]
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::cell_kinds $master]} {
        set library_cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind logic
        if {$library_cell eq ""} {
            set kind none
        } elseif {[get_property $library_cell is_memory]} {
            set kind memory
        } elseif {[get_property $library_cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $library_cell is_sequential]} {
            set kind register
        }
        dict set ::cell_kinds $master $kind
    }
    return [dict get $::cell_kinds $master]
}

set engine_cells 0
set gate_cells   0
set memory_cells 0
foreach cell [get_cells -hierarchical *] {
    switch [cell_kind $cell] {
        gate   { incr gate_cells }
        memory { incr memory_cells }
    }
    if {[string match $engine_pattern [get_full_name $cell]]} {
        incr engine_cells
    }
}
if {$engine_cells == 0} {
    fail "no cell matches the engine pattern $engine_pattern"
}
if {$gate_cells == 0} {
    fail "no clock gate cell in the design"
}
if {$memory_cells == 0} {
    fail "no memory cell in the design"
}

proc port_interface {name} {
    dict for {interface patterns} $::port_interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $interface
            }
        }
    }
    return ""
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]

    if {[get_property $start is_port]} {
        if {$start_name in $::reset_ports} {
            return reset
        }
        set interface [port_interface $start_name]
        return [expr {$interface eq "" ? "other" : "port_$interface"}]
    }
    if {[get_property $end is_port]} {
        set interface [port_interface $end_name]
        return [expr {$interface eq "" ? "other" : "port_$interface"}]
    }

    set start_cell [get_cells -of_objects $start]
    set end_cell   [get_cells -of_objects $end]
    if {[cell_kind $start_cell] eq "memory" || [cell_kind $end_cell] eq "memory"} {
        return sram
    }
    if {$::axi_clock in [list [clock_name [get_property $path startpoint_clock]] \
                              [clock_name [get_property $path endpoint_clock]]]} {
        return axi
    }
    if {[string match $::engine_pattern [get_full_name $end_cell]]} {
        return engine
    }
    if {[cell_kind $end_cell] eq "gate"} {
        return gate
    }
    if {[cell_kind $start_cell] eq "register" && [cell_kind $end_cell] eq "register"} {
        return register
    }
    return other
}

# =============================================================================
# Slack by class
# =============================================================================

set report [open $::env(GRADE_REPORT) w]
proc line {text} {
    puts $::report $text
    puts $text
}

line "database  $::env(GRADE_DATABASE)"
line "spef      $::env(GRADE_SPEF)"
line "sdc       $::env(GRADE_SDC)"
line "corner    $corner, [llength $libraries] libraries"
line "times     ps"

# The port budgets count from the clock arrival at a reference register
# that the constraints choose near the mean arrival, and this timer captures
# an output's budget at that register's early arrival, where the sign-off
# takes the late one. The port classes therefore read lower than the
# sign-off's by about the reference register's early-late spread and by the
# gap between the references that the two sessions choose (record grade-1,
# section 6).
foreach clock {clk axi_clk} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    with_output_to_variable text {report_arrival $reference}
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        line [format "ports     %-8s budgets from %s, early %s ps, late %s ps" $clock [get_full_name $reference] $early $late]
    } else {
        line [format "ports     %-8s budgets from %s" $clock [get_full_name $reference]]
    }
}
line "note      port classes: output budgets captured at the reference's early arrival, not its late one"

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set paths [find_timing_paths -path_delay $side -group_path_count 100000000 \
                   -endpoint_path_count 1 -slack_max 1e30]
    if {[llength $paths] == 0} {
        fail "no constrained $check path"
    }

    set count   [dict create]
    set failing [dict create]
    set total   [dict create]
    set worst   [dict create]
    set failed  {}
    foreach path $paths {
        set class [path_class $path]
        set slack [get_property $path slack]
        dict incr count $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $path]
        }
        if {$slack < 0} {
            dict incr failing $class
            if {![dict exists $total $class]} {
                dict set total $class 0.0
            }
            dict set total $class [expr {[dict get $total $class] + $slack}]
            lappend failed [list $slack $class [get_full_name [get_property $path endpoint]]]
        }
    }

    line ""
    line [string repeat = 79]
    line "$check at $corner"
    line [string repeat = 79]
    line ""
    line [format "%-24s %9s %8s %10s %11s" class endpoints failing "worst" "tns"]
    foreach {class label} $::classes {
        if {![dict exists $count $class]} {
            line [format "%-24s %9s %8s %10s %11s" $label 0 - - -]
            continue
        }
        set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        set tns   [expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}]
        line [format "%-24s %9d %8d %10.2f %11.2f" $label [dict get $count $class] $fails \
                  [lindex [dict get $worst $class] 0] $tns]
    }
    line [format "%-24s %9d %8d %10.2f %11.2f" all [llength $paths] [llength $failed] \
              [worst_slack -$side] [total_negative_slack -$side]]

    if {[llength $failed] > 0} {
        line ""
        line "Failing endpoints"
        line ""
        foreach row [lsort -real -index 0 $failed] {
            lassign $row slack class end
            line [format "%10.2f  %-11s %s" $slack $class $end]
        }
    }

    line ""
    line "Worst path of each class"
    foreach {class label} $::classes {
        if {![dict exists $worst $class]} {
            continue
        }
        set path [lindex [dict get $worst $class] 1]
        line ""
        line [string repeat - 79]
        line "$check, $label"
        line [string repeat - 79]
        with_output_to_variable text {
            report_checks -path_delay $side -from [get_property $path startpoint] \
                -to [get_property $path endpoint] -format full_clock_expanded \
                -fields {fanout cap slew input_pins} -digits 1
        }
        line $text
    }
}

close $report
