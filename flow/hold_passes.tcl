# =============================================================================
# hold_passes.tcl : hold repair by endpoint class with one cell
# =============================================================================

# repair_hold_passes MARGINS repairs hold at the margins of a dict of the
# classes scan, sram and data, in ps, with HOLD_CELL as the only buffer and
# the setup margin HOLD_SETUP_MARGIN kept. The repair takes one margin a
# call, so each margin gets a pass, largest first, with the checks of the
# scan and data classes switched off while their margin is smaller. The
# SRAM checks stay on in every pass.
proc repair_hold_passes {margins} {
    # Setup repair mends a hold miss that it meets with a buffer of its own
    # choice, and those buffers are taken out for the passes to repair.
    # One that became a port's own buffer stays, since the port check needs
    # a buffer there.
    set others {}
    foreach cell [get_cells -quiet hold*] {
        if {[get_property $cell ref_name] eq $::env(HOLD_CELL)} {
            continue
        }
        set on_port 0
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
                set on_port 1
            }
        }
        if {!$on_port} {
            lappend others $cell
        }
    }
    if {[llength $others] > 0} {
        remove_buffers $others
    }
    utl::info FLW 969 "hold passes: [llength $others] hold buffers of other cells taken out"

    set checks [dict create \
        scan [list [get_lib_cells */SDFH*] CLK SI] \
        data [list [get_lib_cells {*/DFF* */SDFH*}] CLK D [get_lib_cells */ICG*] CLK ENA]]

    # the hold cell alone among the buffers
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells */$::env(HOLD_CELL)]

    foreach margin [lsort -unique -real -decreasing [dict values $margins]] {
        set hidden {}
        dict for {class value} $margins {
            if {$value < $margin && [dict exists $checks $class]} {
                lappend hidden $class
            }
        }
        foreach class $hidden {
            foreach {cells from to} [dict get $checks $class] {
                set_disable_timing -from $from -to $to $cells
            }
        }
        utl::info FLW 970 [format "hold pass at %.1f ps, checks off: %s, hold wns %.1f ps" \
            $margin [expr {[llength $hidden] ? $hidden : "none"}] [worst_slack -min]]
        repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
        foreach class $hidden {
            foreach {cells from to} [dict get $checks $class] {
                unset_disable_timing -from $from -to $to $cells
            }
        }
    }

    # The setup margin held one scan input of release 1.6's first layout at
    # 3.3 ps, though the input itself had 871 ps of setup slack, and the
    # repair mended it at once without the margin. A last pass over the scan
    # checks alone runs without it, since a scan input's buffer moves no
    # functional load.
    if {[dict exists $margins scan]} {
        foreach {cells from to} [dict get $checks data] {
            set_disable_timing -from $from -to $to $cells
        }
        utl::info FLW 984 [format "hold pass at %.1f ps, scan checks alone, no setup margin, hold wns %.1f ps" \
            [dict get $margins scan] [worst_slack -min]]
        repair_timing -hold -hold_margin [dict get $margins scan] -setup_margin 0 -verbose
        foreach {cells from to} [dict get $checks data] {
            unset_disable_timing -from $from -to $to $cells
        }
    }

    # cell choice of the other repairs again
    unset_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
    set_dont_use $::env(DONT_USE_CELLS)
    utl::info FLW 971 [format "hold passes: hold wns %.1f ps" [worst_slack -min]]
}
