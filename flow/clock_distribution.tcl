# =============================================================================
# clock_distribution.tcl : H-tree from the clk pin to the taps
# =============================================================================

# The flow sources this file inside a procedure, so the procedures below
# read what they share from global names.

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set root  [[$block findBTerm clk] getNet]
set core  [$block getCoreArea]
set ::clock_block $block
set ::clock_unit  $unit
set ::clock_core  $core

proc microns {value} {
    return [expr {$value / double($::clock_unit)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Macros and their halos
# -----------------------------------------------------------------------------

# A point inside a macro or its halo moves to the nearest row outside it:
# up or down into the channel, or sideways past the macro's edge, whichever
# is shorter.
set halo    [expr {round($::env(CLOCK_MACRO_HALO) * $unit)}]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set ::clock_macros $macros

proc off_macros {x y} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $::clock_macros {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set choices [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1] \
                              [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
            lassign [lindex [lsort -real -index 0 $choices] 0] -> x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    set x [tcl::mathfunc::max [$::clock_core xMin] [tcl::mathfunc::min $x [$::clock_core xMax]]]
    set y [tcl::mathfunc::max [$::clock_core yMin] [tcl::mathfunc::min $y [$::clock_core yMax]]]
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------

# Every pin on the root net except the port is a sink of the distribution:
# register clock pins, the clock gates, the divider and the test clock mux.
# The SRAM clock pins are off the net at this point.
set sinks {}
foreach iterm [$root getITerms] {
    lappend sinks $iterm
}
if {[llength $sinks] == 0} {
    utl::error FLW 941 "clock distribution: no sinks on [$root getName]"
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Gate copies
# -----------------------------------------------------------------------------

# A gate with more flops than one gate drives at the slow corner, or with
# flops spread wider than CLOCK_GATE_SPAN, is copied, and each copy takes one
# cluster of its flops, so that no gate needs a buffer level below it and
# every gate's edge is sharp. A split for spread stops before a copy would
# clock fewer than CLOCK_GATE_LEAST flops, since every copy is a latch that
# toggles with the clock. Every gate, copied or not, moves to the centre
# of its flops, where placement may have left it nearer its enable logic. The copies share the gate's enable and test enable,
# so the function is unchanged. Clusters are formed by k-means on the flops'
# places, seeded in order along the longer side of their box.
set gate_limit [expr {int($::env(CLOCK_GATE_FLOPS))}]

proc clusters {points count} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $order [expr {int(($index + 0.5) * [llength $order] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            set best 0
            set best_distance ""
            for {set cluster 0} {$cluster < $count} {incr cluster} {
                lassign [lindex $centres $cluster] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $cluster
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set centres {}
        foreach cluster $members {
            set sx 0
            set sy 0
            foreach member $cluster {
                incr sx [lindex $points $member 0]
                incr sy [lindex $points $member 1]
            }
            set size [tcl::mathfunc::max 1 [llength $cluster]]
            lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
        }
    }
    return [list $members $centres]
}

proc span {points members} {
    set xs {}
    set ys {}
    foreach member $members {
        lappend xs [lindex $points $member 0]
        lappend ys [lindex $points $member 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set span_limit [expr {round($::env(CLOCK_GATE_SPAN) * $unit)}]
set gate_least [expr {int($::env(CLOCK_GATE_LEAST))}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set on_root [expr {[[$gate findITerm CLK] getNet] eq $root}]
    set output [[$gate findITerm GCLK] getNet]
    set loads  {}
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads  $iterm
            lappend points [pin_point $iterm]
        }
    }
    set count [expr {([llength $loads] + $gate_limit - 1) / $gate_limit}]
    lassign [clusters $points $count] members centres
    while {$count < [llength $loads]} {
        set fits 1
        foreach cluster $members {
            if {[llength $cluster] > $gate_limit || ([llength $cluster] > 1 && [span $points $cluster] > $span_limit)} {
                set fits 0
            }
        }
        if {$fits} {
            break
        }
        lassign [clusters $points [expr {$count + 1}]] next_members next_centres
        set smallest [tcl::mathfunc::min {*}[lmap cluster $next_members {llength $cluster}]]
        if {$smallest < $gate_least} {
            break
        }
        incr count
        set members $next_members
        set centres $next_centres
    }
    set filled  {}
    set centres_filled {}
    foreach cluster $members centre $centres {
        if {[llength $cluster] > 0} {
            lappend filled $cluster
            lappend centres_filled $centre
        }
    }
    set members $filled
    set centres $centres_filled
    set count   [llength $members]
    set width [[$gate getMaster] getWidth]
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        lassign [lindex $centres $cluster] cx cy
        if {$cluster == 0} {
            set copy $gate
            set net  $output
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$cluster"]
            set net  [odb::dbNet_create $block "[$output getName]_copy$cluster"]
            $net setSigType CLOCK
            foreach name {CLK ENA SE} {
                [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
            }
            [$copy findITerm GCLK] connect $net
            if {$on_root} {
                lappend sinks [$copy findITerm CLK]
            }
            incr copies
            foreach member [lindex $members $cluster] {
                set load [lindex $loads $member]
                $load disconnect
                $load connect $net
            }
        }
        lassign [off_macros [expr {$cx - $width / 2}] $cy] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    if {$count > 1} {
        utl::info FLW 942 "clock distribution: [$gate getName] with [llength $loads] flops copied into $count gates"
    }
}
global_connect

# -----------------------------------------------------------------------------
# Tree points
# -----------------------------------------------------------------------------

# The core is halved along its longer side at each level, north and south
# first, so that each branch point drives two equal branches. After
# CLOCK_TREE_LEVELS levels each region has a tap at the centre of its
# register clock pins, moved off the macros.
set levels [expr {int($::env(CLOCK_TREE_LEVELS))}]
set nodes  [list [list 0 [$core xMin] [$core yMin] [$core xMax] [$core yMax] -1]]
set points {}
for {set index 0} {$index < [llength $nodes]} {incr index} {
    lassign [lindex $nodes $index] level x0 y0 x1 y1 parent
    lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$level == $levels} {
        continue
    }
    if {$y1 - $y0 >= $x1 - $x0} {
        set middle [expr {($y0 + $y1) / 2}]
        lappend nodes [list [expr {$level + 1}] $x0 $y0 $x1 $middle $index]
        lappend nodes [list [expr {$level + 1}] $x0 $middle $x1 $y1 $index]
    } else {
        set middle [expr {($x0 + $x1) / 2}]
        lappend nodes [list [expr {$level + 1}] $x0 $y0 $middle $y1 $index]
        lappend nodes [list [expr {$level + 1}] $middle $y0 $x1 $y1 $index]
    }
}

# The test clock mux's clk input serves scan shift, and the divided clock's
# tree follows it. Hung on a local tree it would arrive with the registers,
# and axi_clk a whole tree later, so it is fed from the net that feeds the
# tap nearest to it, through a buffer of its own beside that net's driver,
# so that the long wire to the mux loads no tap. The divider follows it
# after the tree is built.
set mux_driver [driver_of [$block findNet $::env(CLOCK_MUX_NET)]]
if {$mux_driver eq "NULL"} {
    utl::error FLW 945 "clock distribution: no driver on $::env(CLOCK_MUX_NET)"
}
set mux_input NULL
foreach sink $sinks {
    if {[$sink getInst] eq [$mux_driver getInst]} {
        set mux_input $sink
    }
}
if {$mux_input eq "NULL"} {
    utl::error FLW 946 "clock distribution: the test clock mux has no input on [$root getName]"
}
set sinks [lsearch -all -inline -not -exact $sinks $mux_input]

# sinks by region of the last level
set taps    {}
set regions [dict create]
for {set index 0} {$index < [llength $nodes]} {incr index} {
    if {[lindex $nodes $index 0] == $levels} {
        lappend taps $index
        dict set regions $index {}
    }
}
foreach sink $sinks {
    lassign [pin_point $sink] x y
    foreach tap $taps {
        lassign [lindex $nodes $tap] -> x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict lappend regions $tap $sink
            break
        }
    }
}
foreach tap $taps {
    set members [dict get $regions $tap]
    if {[llength $members] == 0} {
        continue
    }
    set sx 0
    set sy 0
    foreach sink $members {
        lassign [pin_point $sink] x y
        incr sx $x
        incr sy $y
    }
    lset points $tap [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

# -----------------------------------------------------------------------------
# Buffers and nets
# -----------------------------------------------------------------------------

# A root buffer beside the pin drives the trunk to the core's centre. Each
# branch point has a buffer that drives its two branches, and each tap a
# buffer whose net the tree builder takes as the root of a local tree.
proc place_buffer {name master x y} {
    set inst [odb::dbInst_create $::clock_block $master $name]
    set x0 [expr {$x - [$master getWidth] / 2}]
    set y0 [expr {$y - [$master getHeight] / 2}]
    lassign [off_macros $x0 $y0] x y
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($::clock_unit)}]
    if {$moved > 0.5} {
        utl::info FLW 947 [format "clock distribution: %s moved %.1f um off a macro or into the core" $name $moved]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set db            [ord::get_db]
set branch_master [$db findMaster $::env(CLOCK_BRANCH_CELL)]
set tap_master    [$db findMaster $::env(CLOCK_TAP_CELL)]
set pin_box       [[$block findBTerm clk] getBBox]
set root_buffer   [place_buffer clock_root_buffer $branch_master [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
[$root_buffer findITerm A] connect $root
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$root_buffer findITerm Y] connect $trunk

# Levels not named in CLOCK_BUFFER_LEVELS are plain wire junctions, whose
# branches hang on the net of the buffer above them.
set buffered [concat $::env(CLOCK_BUFFER_LEVELS) $levels]
set buffers  [dict create]
set node_net [dict create]
set tap_nets {}
for {set index 0} {$index < [llength $nodes]} {incr index} {
    lassign [lindex $nodes $index] level -> -> -> -> parent
    lassign [lindex $points $index] x y
    set feed [expr {$parent < 0 ? $trunk : [dict get $node_net $parent]}]
    if {[lsearch -exact $buffered $level] < 0} {
        dict set node_net $index $feed
        continue
    }
    set master [expr {$level == $levels ? $tap_master : $branch_master}]
    set name   [expr {$level == $levels ? "clock_tap_$index" : "clock_branch_$index"}]
    set buffer [place_buffer $name $master $x $y]
    dict set buffers $index $buffer
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set node_net $index $net
    if {$level == $levels} {
        lappend tap_nets [$net getName]
        foreach sink [dict get $regions $index] {
            $sink disconnect
            $sink connect $net
        }
    }
}

set nearest ""
lassign [pin_point $mux_input] mx my
foreach tap $taps {
    lassign [lindex $points $tap] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest          $tap
        set nearest_distance $distance
    }
}
set mux_feed   [[[dict get $buffers $nearest] findITerm A] getNet]
set feeder     [[driver_of $mux_feed] getInst]
set mux_buffer [odb::dbInst_create $block $branch_master clock_mux_feed]
set mux_net    [odb::dbNet_create $block clock_mux_feed_net]
$mux_net setSigType CLOCK
[$mux_buffer findITerm A] connect $mux_feed
[$mux_buffer findITerm Y] connect $mux_net
$mux_input disconnect
$mux_input connect $mux_net
lassign [$feeder getLocation] x y
$mux_buffer setLocation [expr {$x + [[$feeder getMaster] getWidth]}] $y
$mux_buffer setPlacementStatus PLACED
utl::info FLW 949 "clock distribution: test clock mux fed from [$mux_feed getName] through [$mux_buffer getName]"
global_connect

foreach tap $taps {
    lassign [lindex $points $tap] x y
    utl::info FLW 943 [format "clock distribution: tap %s at %.1f %.1f um, %d sinks" \
        [[dict get $buffers $tap] getName] [microns $x] [microns $y] [llength [dict get $regions $tap]]]
}
utl::info FLW 944 "clock distribution: [dict size $buffers] buffers below the root buffer, [llength $taps] taps, $copies gate copies"
set ::clock_tap_nets $tap_nets

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# The nets from the root buffer to the taps take a double-spacing rule,
# which detailed routing keeps. The tap nets are the roots of the local trees
# and are set with them.
create_ndr -name clock_trunk_rule -spacing *2
foreach net [concat $trunk [dict values $node_net] $mux_net] {
    if {[lsearch -exact $tap_nets [$net getName]] < 0} {
        assign_ndr -ndr clock_trunk_rule -net [$net getName]
    }
}
