# =============================================================================
# eco_swap.tcl : LVT to SLVT swaps on the routed layout
# =============================================================================

# Settings in ps. Searches take time units (ps), and path ends give seconds.
set margin_ps    $::env(ECO_SETUP_MARGIN)
set setup_margin [expr {$margin_ps * 1e-12}]
set hold_floor   [expr {$::env(ECO_HOLD_FLOOR) * 1e-12}]
set round_limit  $::env(ECO_ROUNDS)
set swap_flops   $::env(ECO_SWAP_FLOPS)

# -----------------------------------------------------------------------------
# Design, parasitics and scenes
# -----------------------------------------------------------------------------

foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $library
}
read_db $::env(ECO_START)

# The sign-off's extraction of the base serves both corners, as it does in
# the sign-off, and it holds for the ECO's layout since no wire changes.
read_spef -name routed $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc -mode func_1100 $::env(ECO_SDC)
read_sdc -mode func      $::env(ECO_SDC_FUNC)
read_sdc -mode shift     $::env(ECO_SDC_SHIFT)
foreach mode {func_1100 func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Setup of the grade at SS, and hold at FF in every mode, since a faster
# cell takes hold margin from each mode that times its paths.
define_scene setup_grade -mode func_1100 -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene hold_grade  -mode func_1100 -liberty $::env(FAST_LIB_FILES) -spef routed
define_scene hold_func   -mode func      -liberty $::env(FAST_LIB_FILES) -spef routed
define_scene hold_shift  -mode shift     -liberty $::env(FAST_LIB_FILES) -spef routed
set hold_scenes {hold_grade hold_func hold_shift}

set report [open $::env(ECO_REPORT) w]
proc note {args} {
    puts $::report [join $args "\t"]
    puts [join $args "  "]
}
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}
proc worst {side scenes} {
    set path_end [lindex [find_timing_paths -path_delay $side -scenes $scenes -sort_by_slack] 0]
    ps [$path_end slack]
}

# Path ends go stale at each swap, so endpoints are kept by name, a pin or a
# port. Brackets of bus bits are escaped, since the lookups take a pattern.
proc pin_named {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Hold floors at FF
# -----------------------------------------------------------------------------

# Each endpoint may fall to the lower of its slack before the ECO and the
# floor, never further, in each mode.
set floor_of [dict create]
foreach scene $hold_scenes {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [$path_end slack]
        dict set floor_of $scene [get_full_name [$path_end pin]] [expr {min($slack, $hold_floor)}]
    }
    note start $scene hold_endpoints [dict size [dict get $floor_of $scene]] hold_wns [worst min $scene]
}
note start setup_grade setup_wns [worst max setup_grade]

# -----------------------------------------------------------------------------
# Cells that may be swapped
# -----------------------------------------------------------------------------

# A cell qualifies when its master is LVT, a twin of the same footprint
# exists in SLVT, and it is neither a clock cell nor a hold buffer. Clock
# cells are found by their output nets, which the tree builder marks as clock
# nets, and by the clocks that reach their output pins.
set block [ord::get_db_block]
set db    [ord::get_db]

proc twin_of {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        return ""
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    return $twin
}

proc refusal {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch]} {
        return dont_touch
    }
    if {[string match hold* [$inst getName]]} {
        return hold_buffer
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return clock_cell
        }
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} {
            return clock_cell
        }
    }
    if {[$master isSequential] && !$::allow_flops} {
        return flop
    }
    if {![string match *_ASAP7_75t_L [$master getName]]} {
        return not_lvt
    }
    if {[twin_of $inst] eq ""} {
        return no_twin
    }
    return ""
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# A swap stands only if no hold path through the cell ends below its
# endpoint's floor at FF, in any mode. A flop's own inputs are checked too,
# since an SLVT flop needs more hold.
proc hold_breach {inst} {
    set cell    [sta::db_inst_to_sta $inst]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  {}
    if {[[$inst getMaster] isSequential]} {
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
    }
    foreach scene $::hold_scenes {
        set ends [find_timing_paths -path_delay min -scenes $scene -through $outputs \
                      -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $inputs]} {
            lappend ends {*}[find_timing_paths -path_delay min -scenes $scene -to $inputs \
                                 -group_path_count 100000 -endpoint_path_count 1]
        }
        foreach path_end $ends {
            set endpoint [get_full_name [$path_end pin]]
            set slack    [$path_end slack]
            if {[dict exists $::floor_of $scene $endpoint] && $slack < [dict get $::floor_of $scene $endpoint] - 1e-15} {
                return [list $scene $endpoint $slack]
            }
        }
    }
    return ""
}

# Cells of the path that qualify, largest delay on the path first. The path
# begins at the launching register's output, whose delay counts from the
# register's clock arrival.
proc path_candidates {path_end} {
    set cells {}
    set previous [$path_end source_clk_latency]
    foreach point [$path_end points] {
        set pin     [$point pin]
        set arrival [$point arrival]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            lappend cells [list $inst [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $cells]
}

# One round takes the failing endpoints worst first and swaps cells on the
# worst path of each until it meets the margin. Timing is updated after each
# round, and rounds end when nothing fails or nothing more can be swapped.
proc run_rounds {phase} {
    for {set round 1} {$round <= $::round_limit} {incr round} {
        set failing [find_timing_paths -path_delay max -scenes setup_grade -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $::margin_ps]
        note round $phase $round failing [llength $failing] setup_wns [worst max setup_grade]
        if {[llength $failing] == 0} {
            return
        }

        set round_swaps 0
        set endpoints [lmap path_end $failing {get_full_name [$path_end pin]}]
        foreach endpoint $endpoints {
            set current [lindex [find_timing_paths -path_delay max -scenes setup_grade -to [pin_named $endpoint]] 0]
            if {$current eq ""} {
                continue
            }
            foreach candidate [path_candidates $current] {
                if {[$current slack] >= $::setup_margin} {
                    break
                }
                lassign $candidate inst delay
                set name [$inst getName]
                if {[dict exists $::refused $name] || [dict exists $::swapped $name]} {
                    continue
                }
                set reason [refusal $inst]
                if {$reason ne ""} {
                    if {$reason ne "flop"} {
                        dict set ::refused $name $reason
                    }
                    continue
                }

                set master [[$inst getMaster] getName]
                set twin   [[twin_of $inst] getName]
                replace_cell [sta::db_inst_to_sta $inst] $twin
                set breach [hold_breach $inst]
                if {$breach ne ""} {
                    replace_cell [sta::db_inst_to_sta $inst] $master
                    dict set ::refused $name hold
                    note refused $phase $name $master hold {*}[lrange $breach 0 1] [ps [lindex $breach 2]]
                    continue
                }

                dict set ::swapped $name $master
                incr round_swaps
                set current [lindex [find_timing_paths -path_delay max -scenes setup_grade -to [pin_named $endpoint]] 0]
                note swap $phase $round $name $master $twin [ps $delay] $endpoint [ps [$current slack]]
            }
        }
        if {$round_swaps == 0} {
            note round $phase $round no_swap
            return
        }
    }
}

set refused [dict create]
set swapped [dict create]

# Combinational cells first; flops only for what they leave, since a faster
# flop shortens its scan link.
set allow_flops 0
run_rounds combinational
if {$swap_flops} {
    set allow_flops 1
    run_rounds flops
}

# Clock gates last, each only for its own enable: a gate whose enable the
# phases above leave below the margin takes its SLVT twin, whose enable setup is
# shorter, unless a hold path from or to its flops falls below its floor or
# a setup path into them falls below zero. Its flops then clock a few ps
# earlier, which both checks time.
proc gate_breach {inst} {
    set flops {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName]} {
            lappend flops [sta::db_inst_to_sta [$iterm getInst]]
        }
    }
    foreach scene $::hold_scenes {
        set ends [concat [find_timing_paths -path_delay min -scenes $scene -from $flops \
                              -group_path_count 100000 -endpoint_path_count 1] \
                         [find_timing_paths -path_delay min -scenes $scene -to $flops \
                              -group_path_count 100000 -endpoint_path_count 1]]
        foreach path_end $ends {
            set endpoint [get_full_name [$path_end pin]]
            set slack    [$path_end slack]
            if {[dict exists $::floor_of $scene $endpoint] && $slack < [dict get $::floor_of $scene $endpoint] - 1e-15} {
                return [list $scene $endpoint $slack]
            }
        }
    }
    set late [lindex [find_timing_paths -path_delay max -scenes setup_grade -to $flops -sort_by_slack] 0]
    if {$late ne "" && [$late slack] < 0} {
        return [list setup_grade [get_full_name [$late pin]] [$late slack]]
    }
    return ""
}

if {$::env(ECO_SWAP_GATES)} {
    foreach path_end [find_timing_paths -path_delay max -scenes setup_grade -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::margin_ps] {
        set endpoint [get_full_name [$path_end pin]]
        if {![string match */ENA $endpoint]} {
            continue
        }
        set inst   [sta::sta_to_db_inst [[$path_end pin] instance]]
        set master [[$inst getMaster] getName]
        set twin   [twin_of $inst]
        if {![string match ICG* $master] || $twin eq ""} {
            note refused gates [$inst getName] $master no_twin
            continue
        }
        replace_cell [sta::db_inst_to_sta $inst] [$twin getName]
        set current [lindex [find_timing_paths -path_delay max -scenes setup_grade -to [pin_named $endpoint]] 0]
        set breach  [gate_breach $inst]
        if {$breach ne "" || [$current slack] <= [$path_end slack]} {
            replace_cell [sta::db_inst_to_sta $inst] $master
            note refused gates [$inst getName] $master [expr {$breach ne "" ? "hold_or_setup" : "no_gain"}] \
                {*}[lrange $breach 0 1] [expr {$breach ne "" ? [ps [lindex $breach 2]] : ""}]
            continue
        }
        dict set ::swapped [$inst getName] $master
        note swap gates 1 [$inst getName] $master [$twin getName] - $endpoint [ps [$current slack]]
    }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set left [find_timing_paths -path_delay max -scenes setup_grade -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path_end $left {
    note unmet [get_full_name [$path_end pin]] [ps [$path_end slack]]
}

set reasons [dict create]
dict for {name reason} $refused {
    dict incr reasons $reason
}
dict for {reason count} $reasons {
    note refusals $reason $count
}

set kinds [dict create]
dict for {name master} $swapped {
    regsub {_ASAP7_75t_L$} $master "" kind
    dict incr kinds $kind
}
dict for {kind count} $kinds {
    note swapped $kind $count
}

note end swaps [dict size $swapped] unmet [llength $left] setup_wns [worst max setup_grade] \
    hold_wns_grade [worst min hold_grade] hold_wns_func [worst min hold_func] hold_wns_shift [worst min hold_shift]
close $report

write_db $::env(ECO_RESULT)
