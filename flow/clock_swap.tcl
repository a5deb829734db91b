# =============================================================================
# clock_swap.tcl : late taps sped up by SLVT twins after routing
# =============================================================================

# The routed layout is timed with its own extraction, as the sign-off and
# the clock check time it, one corner a session. At TT (SWAP_CORNER TC) a
# clock cell that drives a register clock pin slower than CLOCK_SWAP_SLEW
# takes its SLVT twin. At SS (WC), since the balance after the tree works on
# the placement estimate, which differs from the routed arrival by up to
# 12 ps a tap, the LVT cells ahead of the latest tap (its delay buffers,
# then the tap) take their twins while the skew is above CLOCK_SWAP_SKEW. A
# twin has the same footprint and pins, so no wire moves.

set corner $::env(SWAP_CORNER)
set label  [dict get {WC SS TC TT BC FF} $corner]
foreach library [concat $::env(${corner}_NLDM_LIB_FILES) [string map [list _SS_ _${label}_] $::env(ADDITIONAL_LIBS)]] {
    read_liberty $library
}
read_db $::env(SWAP_DATABASE)
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)

# Arrivals as the clock check reads them, without the derates
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeram7_*]

set block [ord::get_db_block]
set db    [ord::get_db]

proc twin {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        return ""
    }
    set found [$::db findMaster ${base}_ASAP7_75t_SL]
    if {$found eq "NULL" || [$found getWidth] != [$master getWidth]} {
        return ""
    }
    return $found
}

# -----------------------------------------------------------------------------
# Clock pin slew at TT
# -----------------------------------------------------------------------------

if {$corner eq "TC"} {
    set limit   $::env(CLOCK_SWAP_SLEW)
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $limit} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set name   [get_full_name $driver]
            if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
                dict set drivers $name [list $driver $slew]
            }
        }
    }
    set swapped 0
    dict for {name entry} $drivers {
        lassign $entry driver slew
        set inst  [sta::sta_to_db_inst [$driver instance]]
        set found [twin $inst]
        if {$found eq ""} {
            utl::warn FLW 990 [format "clock swap: %s drives %.1f ps at TT and has no SLVT twin" $name $slew]
            continue
        }
        utl::info FLW 991 [format "clock swap: %s %s to %s, clock pin slew %.1f ps at TT" \
            [$inst getName] [[$inst getMaster] getName] [$found getName] $slew]
        $inst swapMaster $found
        incr swapped
    }
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    utl::info FLW 992 [format "clock swap: %d cells swapped for slew, worst clock pin slew %.1f ps at TT" $swapped $worst]
    write_db $::env(SWAP_DATABASE)
    exit
}

# -----------------------------------------------------------------------------
# Registers of each tap
# -----------------------------------------------------------------------------

proc tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match {[DS]DF*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            }
        }
    }
    return $pins
}

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival $pin}
    if {![regexp {\(clk \^\) r [^:]+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

set tap_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        set pins [tap_registers [[$inst findITerm Y] getNet]]
        if {[llength $pins] > 0} {
            dict set tap_pins $inst $pins
        }
    }
}
if {[dict size $tap_pins] == 0} {
    utl::error FLW 985 "clock swap: no tap with registers found"
}

proc tap_window {tap} {
    set values {}
    foreach pin [dict get $::tap_pins $tap] {
        set late [rise_arrival $pin]
        if {$late ne ""} {
            lappend values $late
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The LVT cells that feed a tap, nearest first: its delay buffers, then the
# tap, each with an SLVT twin of the same size.
proc candidates {tap} {
    set cells {}
    set inst $tap
    while {1} {
        lappend cells $inst
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst $driver
    }
    set result {}
    foreach cell [concat [lrange $cells 1 end] [list $tap]] {
        set found [twin $cell]
        if {$found ne ""} {
            lappend result [list $cell $found]
        }
    }
    return $result
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# A swap moves the registers of its own tap, so only that tap is timed
# again after it.
set current [dict create]
foreach tap [dict keys $tap_pins] {
    dict set current $tap [tap_window $tap]
}
set limit   $::env(CLOCK_SWAP_SKEW)
set swapped 0
for {set round 0} {$round < 16} {incr round} {
    set low  [tcl::mathfunc::min {*}[lmap window [dict values $current] {lindex $window 0}]]
    set high [tcl::mathfunc::max {*}[lmap window [dict values $current] {lindex $window 1}]]
    set latest ""
    dict for {tap window} $current {
        if {[lindex $window 1] == $high} {
            set latest $tap
        }
    }
    utl::info FLW 986 [format "clock swap: registers %.1f to %.1f ps, skew %.1f ps, latest at %s" \
        $low $high [expr {$high - $low}] [$latest getName]]
    if {$high - $low <= $limit} {
        break
    }
    set choices [candidates $latest]
    if {[llength $choices] == 0} {
        utl::warn FLW 987 "clock swap: nothing left to swap ahead of [$latest getName]"
        break
    }
    lassign [lindex $choices 0] cell found
    utl::info FLW 988 "clock swap: [$cell getName] [[$cell getMaster] getName] to [$found getName]"
    $cell swapMaster $found
    dict set current $latest [tap_window $latest]
    incr swapped
}
utl::info FLW 989 "clock swap: $swapped cells swapped"

write_db $::env(SWAP_DATABASE)
