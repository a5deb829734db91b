# =============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# =============================================================================

# The scan flops are cut into as many vertical strips as there are scan_in
# ports, west to east, with equal counts. Each chain climbs the west half of
# its strip and comes down the east half, so it starts and ends near the
# south edge, where its ports are. Scan flops have only QN, so each chain
# inverts at every stage; the shift test expects that.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set count  [llength $chains]
if {$count == 0 || [llength $flops] == 0} {
    utl::error FLW 906 "no scan ports or no scan flops to stitch"
}

# -----------------------------------------------------------------------------
# Order of each chain
# -----------------------------------------------------------------------------

proc chain_order {strip} {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    return [concat $west $east]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The port's driver is a tie cell, or the port buffer behind it: the buffer
# takes the last flop's output and the tie cell is removed.
proc hook_scan_out {port_name net} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    set port_net [$port getNet]
    set target $port
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[$iterm getInst] findITerm A]
        }
    }
    set old_net [$target getNet]
    $target disconnect
    $target connect $net
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                    odb::dbInst_destroy [$iterm getInst]
                    odb::dbNet_destroy $old_net
                }
            }
        }
    }
}

set total [llength $flops]
set longest 0
foreach chain $chains {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop [chain_order [lrange $flops $first $last]] {
        set inst [lindex $flop 0]
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    hook_scan_out "scan_out\[$chain\]" $previous
    set longest [expr {max($longest, $last - $first + 1)}]
}

utl::info FLW 907 "scan chains: $count stitched, $total flops, at most $longest a chain"
