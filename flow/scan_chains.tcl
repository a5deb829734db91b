# =============================================================================
# scan_chains.tcl : chain list traced from a saved database
# =============================================================================

# Each chain is followed from its scan_in port through buffers and inverters
# to the SI pin of the next scan flop, and on from that flop's QN, until the
# scan_out port of the same index is reached. A net that leads to no SI pin or
# port, or to more than one, stops the script. The list gives each chain's
# length, its polarity (1 where scan_out carries the inverse of the bit that
# entered scan_in), and a second list gives the flops of each chain from
# scan_in to scan_out.
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Next stage of a chain
# -----------------------------------------------------------------------------

# Returns the SI pin or the output port reached from net through buffers and
# inverters, and the number of inverters passed.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop [$inst getName] $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                set flip [expr {[string match *INV $kind] ? 1 : 0}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inversions + $flip}]]
                    }
                }
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}

set output [open $::env(SCAN_CHAINS) w]
puts $output "# chain length polarity"
set listing {}
set total 0
foreach chain [lsort -integer $chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
        set found [next_stage $net]
        if {[llength $found] != 1} {
            utl::error FLW 911 "chain $chain after [llength $flops] flops reaches [llength $found] stages: $found"
        }
        lassign [lindex $found 0] kind name passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                utl::error FLW 912 "chain $chain ends on $name"
            }
            break
        }
        lappend flops $name
        incr inversions
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    set length [llength $flops]
    incr total $length
    puts $output [format "%-5d %6d %d" $chain $length [expr {$inversions % 2}]]
    foreach flop $flops {
        lappend listing "$chain $flop"
    }
}
close $output

set output [open $::env(SCAN_FLOPS) w]
puts $output [join $listing "\n"]
close $output

utl::info FLW 913 "scan chains: [llength $chains] traced, $total flops"
