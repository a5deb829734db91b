# =============================================================================
# clock_swap.tcl : late taps sped up by SLVT twins after routing
# =============================================================================

# The balance after the tree works on the placement estimate, which differs
# from the routed arrival by up to 12 ps a tap. Here the routed layout is
# timed at SS with its own extraction, as the clock check times it, and
# while the skew is above CLOCK_SWAP_SKEW the LVT cells ahead of the latest
# tap (its delay buffers, then the tap) take their SLVT twins. A twin has
# the same footprint and pins, so no wire moves.

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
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
        set master [$cell getMaster]
        if {[regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
            set twin [$::db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
                lappend result [list $cell $twin]
            }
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
    lassign [lindex $choices 0] cell twin
    utl::info FLW 988 "clock swap: [$cell getName] [[$cell getMaster] getName] to [$twin getName]"
    $cell swapMaster $twin
    dict set current $latest [tap_window $latest]
    incr swapped
}
utl::info FLW 989 "clock swap: $swapped cells swapped"

write_db $::env(SWAP_DATABASE)
