# =============================================================================
# clock_tree_post.tcl : SRAMs and divider back on the tree, then repair
# =============================================================================

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

# -----------------------------------------------------------------------------
# Local trees aligned
# -----------------------------------------------------------------------------

# The gates' lead of the placement constraints, and the latency of 0 at
# their outputs, give way to the tree's own delays from here on.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    unset_clock_latency [get_pins [get_full_name $gate]/CLK]
    unset_clock_latency [get_pins [get_full_name $gate]/GCLK]
}
source $::env(CLOCK_BALANCE_TCL)

# -----------------------------------------------------------------------------
# Leaf nets of the register tree
# -----------------------------------------------------------------------------

# A leaf net drives register clock pins and is reached from the root net
# through buffers alone, so it carries the ungated, upright clock.
proc register_clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"
                  && [string match {[DS]DF*} [[[$iterm getInst] getMaster] getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc buffered_from_root {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![register_clock_pin $clock_pin]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [buffered_from_root $net $root]} {
        dict set leaves $net 1
    }
}
if {[dict size $leaves] == 0} {
    utl::error FLW 913 "clock tree: no leaf net of the register tree found"
}

# -----------------------------------------------------------------------------
# Clock pins back on the tree
# -----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the leaf buffer nearest the pin, so it is clocked at the depth
# of the registers around it. Hung on the leaf net itself, two SRAMs and
# 30 um of wire slowed one leaf's clock edge to 110 ps at TT. The buffer is
# a strong one whatever the leaf's cell: a copy of a small leaf cell drove
# the SRAM's pin and wire 20 to 35 ps late (runs clock-1 and clock-3).
set unit        [$block getDbUnitsPerMicron]
set index       0
set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
foreach pin $::detached_clock_pins {
    set inst [$pin getInst]
    set box  [$pin getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set best     NULL
    set distance 0
    foreach net [dict keys $leaves] {
        set driver_box [[driver_of $net] getBBox]
        set length     [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
        if {$best eq "NULL" || $length < $distance} {
            set best     $net
            set distance $length
        }
    }
    set leaf_buffer [[driver_of $best] getInst]
    set feed        [[$leaf_buffer findITerm A] getNet]
    set buffer      [odb::dbInst_create $block $sram_master "sram_clock_buffer_[incr index]"]
    set net         [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # The pins lie on one long side of the macro: the buffer goes 3 um out
    # from that side and is legalized with the repair's cells.
    set macro [$inst getBBox]
    set side  [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
    set edge  [expr {$side < 0 ? [$macro xMin] - 3 * $unit - [[$buffer getMaster] getWidth] : [$macro xMax] + 3 * $unit}]
    $buffer setLocation $edge $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 915 [format "clock tree: %s on %s, fed from %s, %.1f um from its leaf buffer" \
        [$inst getName] [$buffer getName] [$feed getName] [expr {$distance / double($unit)}]]
}
global_connect

# -----------------------------------------------------------------------------
# Divider on the trunk
# -----------------------------------------------------------------------------

# The tree builder clocks the divider register as one of the registers, at
# the far end of the tree, and balances the clock mux's clk input, which
# serves scan shift, against the registers. The divider moves up to the trunk
# net on the way to that input at which the divided clock reaches the mux
# nearest the time clk does, so that axi_clk is balanced with clk in both
# modes.
proc rise_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text {report_arrival -scene [lindex $::env(CORNERS) 0] $pin}
    regexp {\(clk \^\) r [^:]+:(\S+)} $text -> late
    return $late
}

proc behind_divider {iterm divider} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[$driver getInst] eq $divider} {
            return 1
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

set mux     [[driver_of [$block findNet $::env(CLOCK_MUX_NET)]] getInst]
set divider NULL
foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_DIVIDER) [$inst getName]]} {
        set divider $inst
    }
}
set clock_input   NULL
set divided_input NULL
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[buffered_from_root [$iterm getNet] $root]} {
        set clock_input $iterm
    } elseif {[behind_divider $iterm $divider]} {
        set divided_input $iterm
    }
}
if {$clock_input eq "NULL" || $divided_input eq "NULL"} {
    utl::error FLW 914 "clock tree: no clk and divided clock inputs found on [$mux getName]"
}

# Trunk nets from the mux's clk input up to the root buffer
set trunk [list [$clock_input getNet]]
while {1} {
    set upper [[[[driver_of [lindex $trunk end]] getInst] findITerm A] getNet]
    if {$upper eq $root} {
        break
    }
    lappend trunk $upper
}

# The divider lies beside the mux, far from the distribution. Its buffer
# stands beside the driver of the net it hangs on and drives the long wire
# to the divider itself, so that the distribution sees one short stub: with
# the buffer beside the divider, its branch gave the root trunk 27.6 ps of
# wire delay in a trial, and every register as much.
set clock_pin [$divider findITerm CLK]
set master    [[ord::get_db] findMaster $::env(CLOCK_BRANCH_CELL)]
set buffer    [odb::dbInst_create $block $master divider_clock_buffer]
set net       [odb::dbNet_create $block divider_clock_net]
$net setSigType CLOCK
[$buffer findITerm Y] connect $net

# A second buffer beside the divider keeps its clock edge sharp: at the end
# of the long wire alone, the divider's clock pin saw 61 ps at TT, over the
# sign-off's 60 ps for clock pins.
set leaf      [odb::dbInst_create $block $master divider_leaf_buffer]
set leaf_net  [odb::dbNet_create $block divider_leaf_net]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $net
[$leaf findITerm Y] connect $leaf_net
$clock_pin disconnect
$clock_pin connect $leaf_net
lassign [$divider getLocation] x y
$leaf setLocation [expr {$x + [[$divider getMaster] getWidth]}] $y
$leaf setPlacementStatus PLACED
global_connect

set buffer_input [$buffer findITerm A]
set best         NULL
foreach net $trunk {
    $buffer_input disconnect
    $buffer_input connect $net
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set gap [expr {abs([rise_arrival $divided_input] - [rise_arrival $clock_input])}]
    if {$best eq "NULL" || $gap < $best_gap} {
        set best     $net
        set best_gap $gap
    }
}
$buffer_input disconnect
$buffer_input connect $best
set driver [[driver_of $best] getInst]
lassign [$driver getLocation] x y
$buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
# The modes' arrivals at the mux lie a buffer level or so apart at each
# net, and a gap of more than one level means the search went wrong.
if {$best_gap > $::env(CLOCK_MUX_GAP)} {
    utl::error FLW 955 [format "clock tree: divided clock %.1f ps from clk at %s, more than %s ps" \
        $best_gap [$mux getName] $::env(CLOCK_MUX_GAP)]
}
utl::info FLW 917 [format "clock tree: %s on %s, %d levels below the root, divided clock %.1f ps from clk at %s" \
    [$divider getName] [$best getName] [expr {[llength $trunk] - 1 - [lsearch $trunk $best]}] $best_gap [$mux getName]]

# The nets from the divider register to the mux carry the divided clock, but
# the timer starts axi_clk at the mux, so they are marked as clock nets here.
# Global routing and the trunk layer rule then treat them as the trunk they
# are: left as signals, one was routed on M3 and M4 in run signoff-3.
set divided_net  [$divided_input getNet]
set divided_nets {}
while {$divided_net ne "NULL" && [llength $divided_nets] < 4} {
    lappend divided_nets $divided_net
    set driver [driver_of $divided_net]
    if {$driver eq "NULL" || [$driver getInst] eq $divider} {
        break
    }
    set divided_net [[[$driver getInst] findITerm A] getNet]
}
foreach net $divided_nets {
    $net setSigType CLOCK
}
utl::info FLW 918 "clock tree: [llength $divided_nets] nets from the divider to the mux marked as clock nets"

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set_dont_use $::env(DONT_USE_CELLS)

# Scan shift times the AXI inputs against the mean arrival of clk, which
# reaches the AXI registers about 40 ps later than the others, and the flow
# times the functional mode alone. The AXI inputs get a hold margin for that
# here: at a minimum input delay of 0, 56 of them missed hold in shift at FF
# by up to 4.4 ps.
set_input_delay {*}[at_mean_arrival axi_clk] -min -$::env(AXI_SHIFT_HOLD_MARGIN) \
    [get_ports -filter "direction == input" axi_*]

# The scan inputs and the data inputs of clk need no margin of their own,
# since the hold margins of their classes hold the estimate's error that
# once left a scan input 1.2 ps and a core input 3.1 ps short at FF.

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The placement repair's hold buffers were made with ideal clocks, and the
# hold passes below repair those ends again with the hold cell.
set placement_hold [get_cells -quiet hold*]
if {[llength $placement_hold] > 0} {
    remove_buffers $placement_hold
}
utl::info FLW 976 "clock tree: [llength $placement_hold] hold buffers of the placement repair taken out"

source $::env(SCAN_RESTITCH_TCL)

# The gate copies load the enable and scan enable nets after placement's
# own repair, and twelve scan enable pins ended at 336 ps against the
# library's 320 ps at SS in run release-1.2's first sign-off, so slew and
# capacitance are repaired again before timing.
estimate_parasitics -placement
repair_design
repair_timing_helper -setup

source $::env(HOLD_PASSES_TCL)
repair_hold_passes $::env(HOLD_MARGINS_CTS)

source $::env(PADDING_TCL)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
    utl::info FLW 916 [format "clock tree: %s setup wns %.1f tns %.1f hold wns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_clock_skew
