# =============================================================================
# clock_balance.tcl : tap delays that align the local trees
# =============================================================================

# The flow sources this file inside a procedure, so the procedures below
# read what they share from global names.

# The tree builder balances each local tree on its own, so the trees below
# the taps end at different depths. Each tap whose registers arrive early is
# delayed by buffers ahead of it, beside the tap, until its latest register
# comes near the latest register of the whole tree, so that the skew falls
# and the insertion delay stays. Arrivals are the late rising arrivals at SS
# with the placement estimate.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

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
    with_output_to_variable text {report_arrival -scene [lindex $::env(CORNERS) 0] $pin}
    if {![regexp {\(clk \^\) r [^:]+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

proc tap_window {tap} {
    set values {}
    foreach pin [dict get $::clock_tap_pins $tap] {
        set late [rise_arrival $pin]
        if {$late ne ""} {
            lappend values $late
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set taps     {}
set tap_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
        set pins [tap_registers [[$inst findITerm Y] getNet]]
        if {[llength $pins] > 0} {
            lappend taps $inst
            dict set tap_pins $inst $pins
        }
    }
}
set ::clock_taps     $taps
set ::clock_tap_pins $tap_pins
if {[llength $taps] == 0} {
    utl::error FLW 951 "clock balance: no tap with registers found"
}

# -----------------------------------------------------------------------------
# Rounds of delay
# -----------------------------------------------------------------------------

# The target is the latest register arrival, fixed before any buffer is
# added. Routed, the delay that balancing adds came out about a quarter
# longer than the estimate (a buffer ahead of a tap gave 34 ps routed
# against 28 ps estimated), so a tap's routed arrival is predicted as its
# estimate plus CLOCK_DELAY_EXCESS times the delay added to it.
proc latest {} {
    estimate_parasitics -placement
    set result [dict create]
    foreach tap $::clock_taps {
        set window [tap_window $tap]
        if {$window ne ""} {
            dict set result $tap [lindex $window 1]
        }
    }
    return $result
}

proc predicted {tap} {
    set added [expr {[dict get $::clock_latest $tap] - [dict get $::clock_start $tap]}]
    return [expr {[dict get $::clock_latest $tap] + $::env(CLOCK_DELAY_EXCESS) * $added}]
}

set ::clock_start  [latest]
set ::clock_latest $::clock_start
set target [tcl::mathfunc::max {*}[dict values $::clock_start]]
set step   [expr {double($::env(CLOCK_DELAY_STEP))}]
set excess [expr {1.0 + $::env(CLOCK_DELAY_EXCESS)}]

# Whole buffers: each round adds one ahead of every tap whose predicted
# arrival is early by more than three quarters of a buffer's routed delay.
# The estimated delay of a buffer is taken from what the last round's gave.
set inserted 0
for {set round 0} {$round < 8} {incr round} {
    set delayed {}
    foreach tap [dict keys $::clock_latest] {
        if {$target - [predicted $tap] < 0.75 * $excess * $step} {
            continue
        }
        set input [$tap findITerm A]
        set feed  [$input getNet]
        set index [incr inserted]
        set delay [odb::dbInst_create $block $delay_master "clock_delay_$index"]
        set net   [odb::dbNet_create $block "clock_delay_${index}_net"]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        $input disconnect
        $input connect $net
        [$delay findITerm Y] connect $net
        lassign [$tap getLocation] x y
        $delay setLocation [expr {$x - [$delay_master getWidth]}] $y
        $delay setPlacementStatus PLACED
        lappend delayed $tap
    }
    if {[llength $delayed] == 0} {
        break
    }
    global_connect
    set before $::clock_latest
    set ::clock_latest [latest]
    set gained 0.0
    foreach tap $delayed {
        set gained [expr {$gained + [dict get $::clock_latest $tap] - [dict get $before $tap]}]
    }
    set step [expr {$gained / [llength $delayed]}]
    utl::info FLW 952 [format "clock balance: round %d, %d buffers added, %.1f ps each, target %.1f ps" \
        $round [llength $delayed] $step $target]
}

# Fine steps: a tap still early by more than CLOCK_TRIM ps takes the next
# weaker cell of CLOCK_TAP_SIZES, a few ps each, and goes back one size if
# that passes the target.
set sizes {}
foreach name $::env(CLOCK_TAP_SIZES) {
    lappend sizes [[ord::get_db] findMaster $name]
}
set trimming [dict keys $::clock_latest]
for {set round 0} {$round < [llength $sizes] && [llength $trimming] > 0} {incr round} {
    set changed {}
    foreach tap $trimming {
        set size [lsearch -exact $sizes [$tap getMaster]]
        if {$target - [predicted $tap] > $::env(CLOCK_TRIM) && $size >= 0 && $size + 1 < [llength $sizes]} {
            $tap swapMaster [lindex $sizes [expr {$size + 1}]]
            lappend changed $tap
        }
    }
    set ::clock_latest [latest]
    set trimming {}
    foreach tap $changed {
        if {[predicted $tap] > $target} {
            $tap swapMaster [lindex $sizes [expr {[lsearch -exact $sizes [$tap getMaster]] - 1}]]
        } else {
            lappend trimming $tap
        }
    }
    utl::info FLW 954 [format "clock balance: trim round %d, %d taps a size weaker" $round [llength $changed]]
}
set ::clock_latest [latest]

estimate_parasitics -placement
foreach tap $taps {
    set window [tap_window $tap]
    utl::info FLW 953 [format "clock balance: %s registers %.1f to %.1f ps" [$tap getName] {*}$window]
}
