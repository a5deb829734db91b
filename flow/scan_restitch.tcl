# =============================================================================
# scan_restitch.tcl : scan chains stitched again by leaf clock net
# =============================================================================

# Runs after the clock tree is built. The flops on one leaf clock net are
# kept together, so that most scan links join two flops clocked by one
# driver and need no hold cell. The groups are ordered by place as the first
# stitching ordered the flops: strips of equal count west to east, each
# chain climbing the west half of its strip and coming down the east half.
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops by leaf clock net
# -----------------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 972 "scan restitch: [$inst getName] has no clock net"
    }
    set box [$inst getBBox]
    dict lappend groups [$clock_net getName] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {flops index} {
    set sum 0
    foreach flop $flops {
        set sum [expr {$sum + [lindex $flop $index]}]
    }
    return [expr {$sum / double([llength $flops])}]
}

# Groups west to east, each group's flops south to north
set ordered {}
foreach name [dict keys $groups] {
    set flops [dict get $groups $name]
    lappend ordered [list $name [centroid $flops 1] [lsort -integer -index 2 $flops]]
}
set ordered [lsort -real -index 1 $ordered]

set flat {}
foreach group $ordered {
    foreach flop [lindex $group 2] {
        lappend flat [concat $flop [lindex $group 0]]
    }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set count  [llength $chains]
if {$count == 0} {
    utl::error FLW 973 "scan restitch: no scan ports"
}

# The net that a chain starts from is the scan_in port's net, or the output
# of the port's buffer. The last flop's output reaches scan_out through the
# port's own buffer, whose input is moved to the new last flop. Where the
# first stitching hooked the port onto the last flop's functional net, with
# no buffer of its own, the port itself is moved, since moving the net's
# driver would change the logic; global routing buffers it again.
proc chain_head {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc chain_tail_pin {index} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        utl::error FLW 974 "scan restitch: scan_out\[$index\] has no net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]
        && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return [[[lindex $iterms 0] getInst] findITerm A]
    }
    return $port
}

# -----------------------------------------------------------------------------
# Order within each chain
# -----------------------------------------------------------------------------

# West half climbs, east half comes down, group by group. A group cut by a
# strip's edge or by the half is split.
proc chain_order {strip} {
    set half  [expr {[llength $strip] / 2}]
    set parts {}
    foreach {side flops} [list west [lrange $strip 0 [expr {$half - 1}]] east [lrange $strip $half end]] {
        set by_group [dict create]
        foreach flop $flops {
            dict lappend by_group [lindex $flop 3] $flop
        }
        set list {}
        dict for {name members} $by_group {
            lappend list [list [centroid $members 2] $members]
        }
        if {$side eq "west"} {
            foreach group [lsort -real -index 0 $list] {
                lappend parts {*}[lsort -integer -index 2 [lindex $group 1]]
            }
        } else {
            foreach group [lsort -real -decreasing -index 0 $list] {
                lappend parts {*}[lsort -integer -decreasing -index 2 [lindex $group 1]]
            }
        }
    }
    return $parts
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set total [llength $flat]
set heads {}
set tails {}
foreach chain $chains {
    lappend heads [chain_head $chain]
    lappend tails [chain_tail_pin $chain]
}
foreach flop $flat {
    [[lindex $flop 0] findITerm SI] disconnect
}

set longest  0
set shortest $total
set same     0
foreach chain $chains head $heads tail $tails {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set previous       $head
    set previous_group ""
    foreach flop [chain_order [lrange $flat $first $last]] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        if {[lindex $flop 3] eq $previous_group} {
            incr same
        }
        set previous_group [lindex $flop 3]
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail disconnect
    $tail connect $previous
    set length   [expr {$last - $first + 1}]
    set longest  [expr {max($longest, $length)}]
    set shortest [expr {min($shortest, $length)}]
}

# Nets that only linked the old chain order are left without loads
foreach net [$block getNets] {
    if {[string match scan_chain_* [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set iterm [lindex [$net getITerms] 0]
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
}

# Buffers and inverters that repair put on the old links, left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}

utl::info FLW 975 [format "scan restitch: %d chains of %d to %d flops, %d groups, %d of %d links within a group, %d cells without loads removed" \
    $count $shortest $longest [dict size $groups] $same [expr {$total - $count}] $removed]
