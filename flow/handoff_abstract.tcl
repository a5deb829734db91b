# =============================================================================
# handoff_abstract.tcl : abstract LEF and netlists of the final database
# =============================================================================

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    set text [format %.6f [expr {double($value) / $::unit}]]
    return [string trimright [string trimright $text 0] .]
}

# Rectangle relative to the die origin, in microns
proc rect {box} {
    return [rect_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {x1 y1 x2 y2} {
    set x [$::die xMin]
    set y [$::die yMin]
    return "RECT [um [expr {$x1 - $x}]] [um [expr {$y1 - $y}]] [um [expr {$x2 - $x}]] [um [expr {$y2 - $y}]] ;"
}

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------

# Signal pins take their shapes from the block's pins. Supply pins add the
# straps of their net on the supply layers below the pin layer (M8 under the
# M9 pins), so that the chip's grid can join the block on either layer.
set supply_layers {M8 M9}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [rect $box]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in $::supply_layers && ![dict exists $shapes $layer]} {
                    dict lappend strap_shapes $layer [rect $box]
                }
            }
        }
        if {[info exists strap_shapes]} {
            set shapes [dict merge $strap_shapes $shapes]
        }
    }
    return $shapes
}

# -----------------------------------------------------------------------------
# Reserved tracks
# -----------------------------------------------------------------------------

# tracks.tcl rebuilds the M6 and M7 grids across the tracks as three patterns
# of four pitches, which start one, two and three pitches above the first
# reserved track.
proc first_reserved_track {layer} {
    set grid  [$::block findTrackGrid $layer]
    set pitch [$layer getPitch]
    if {$grid eq "NULL"} {
        utl::error FLW 982 "abstract: no [$layer getName] tracks"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set count [$grid getNumGridPatternsY]
        set query getGridPatternY
    } else {
        set count [$grid getNumGridPatternsX]
        set query getGridPatternX
    }
    set origins {}
    set steps   {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [$grid $query $index] origin lines step
        lappend origins $origin
        lappend steps $step
    }
    set first [expr {[tcl::mathfunc::min {*}$origins] - $pitch}]
    if {[lsort -integer $origins] ne [list [expr {$first + $pitch}] [expr {$first + 2 * $pitch}] [expr {$first + 3 * $pitch}]]
        || [lsort -unique $steps] ne [expr {4 * $pitch}]} {
        utl::error FLW 983 "abstract: [$layer getName] tracks do not skip every fourth one as tracks.tcl leaves them"
    }
    return $first
}

# The chip's mesh wire on a reserved track has the layer's width and needs
# the layer's minimum spacing to any shape, the clearance that the rule
# report holds the layout to. The obstruction is cut into strips between
# the gaps.
set mesh_obstructions {}
set symmetry {}
foreach layer_name {M6 M7} {
    set layer     [$tech findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set step      [expr {4 * [$layer getPitch]}]
    set first     [first_reserved_track $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [list [$die yMin] [$die yMax] X] low high axis
    } else {
        lassign [list [$die xMin] [$die xMax] Y] low high axis
    }

    set start  $low
    set strips {}
    set tracks 0
    for {set track $first} {$track <= $high} {incr track $step} {
        set gap_low  [expr {max($low, $track - $clearance)}]
        set gap_high [expr {min($high, $track + $clearance)}]
        if {$gap_low > $start} {
            lappend strips [list $start $gap_low]
        }
        set start $gap_high
        incr tracks
    }
    if {$start < $high} {
        lappend strips [list $start $high]
    }
    foreach strip $strips {
        lassign $strip strip_low strip_high
        if {$axis eq "X"} {
            dict lappend mesh_obstructions $layer_name [rect_of [$die xMin] $strip_low [$die xMax] $strip_high]
        } else {
            dict lappend mesh_obstructions $layer_name [rect_of $strip_low [$die yMin] $strip_high [$die yMax]]
        }
    }

    # The die is no whole number of mesh steps, so mirrored about the axis
    # along the tracks the first free track lies at the far edge's offset.
    # The axis is declared only where that equals the near one, which keeps
    # the free tracks on the chip's mesh for an origin on the mesh step.
    set near [expr {$first - $low}]
    set far  [expr {($high - $low - $near) % $step}]
    if {$far == $near} {
        lappend symmetry $axis
    }
    puts "abstract: $layer_name leaves $tracks reserved tracks open, [um $clearance] um each side of\
          [um $near] + [um $step] k um; mirrored at [um $far] + [um $step] k um"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set output [open $::env(HANDOFF_LEF) w]
puts $output "# ============================================================================="
puts $output "# ipf.lef : abstract of level ipf, generated by flow/handoff_abstract.tcl"
puts $output "# ============================================================================="
puts $output ""
puts $output "VERSION 5.8 ;"
puts $output "BUSBITCHARS \"\[\]\" ;"
puts $output "DIVIDERCHAR \"/\" ;"
puts $output ""
puts $output "MACRO ipf"
puts $output "  CLASS BLOCK ;"
puts $output "  ORIGIN 0 0 ;"
puts $output "  FOREIGN ipf 0 0 ;"
puts $output "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
if {[llength $symmetry] > 0} {
    puts $output "  SYMMETRY [lsort $symmetry] ;"
}

set names {}
foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
}
foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    puts $output "  PIN $name"
    puts $output "    DIRECTION [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]] ;"
    puts $output "    USE [$bterm getSigType] ;"
    puts $output "    PORT"
    dict for {layer rects} [pin_shapes $bterm] {
        puts $output "      LAYER $layer ;"
        foreach rect $rects {
            puts $output "        $rect"
        }
    }
    puts $output "    END"
    puts $output "  END $name"
}

# Every routing layer below the supply layers is taken over the whole die,
# but for the reserved tracks of M6 and M7.
puts $output "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
        && [$layer getRoutingLevel] < [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]} {
        puts $output "    LAYER [$layer getName] ;"
        if {[dict exists $mesh_obstructions [$layer getName]]} {
            foreach rect [dict get $mesh_obstructions [$layer getName]] {
                puts $output "      $rect"
            }
        } else {
            puts $output "      RECT 0 0 [um [$die dx]] [um [$die dy]] ;"
        }
    }
}
puts $output "  END"
puts $output "END ipf"
puts $output ""
puts $output "END LIBRARY"
close $output

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Cells without signal pins (taps, fill, decaps) are left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# -----------------------------------------------------------------------------
# Wrapper for the timing model's check
# -----------------------------------------------------------------------------

# A top with the block's ports, each bus whole, and one instance of the block.
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\S+)\[([0-9]+)\]$} $name -> base bit]} {
        set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
        dict set buses $base [list $direction $high]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set output [open $::env(HANDOFF_WRAPPER) w]
puts $output "module ipf_wrapper ("
puts $output "  [join [lsort [dict keys $buses]] ",\n  "]"
puts $output ");"
foreach base [lsort [dict keys $buses]] {
    lassign [dict get $buses $base] direction high
    puts $output "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$base;"
}
set connections {}
foreach base [lsort [dict keys $buses]] {
    lappend connections ".$base\($base\)"
}
puts $output "  ipf u_ipf ("
puts $output "    [join $connections ",\n    "]"
puts $output "  );"
puts $output "endmodule"
close $output
