# =============================================================================
# congestion_map.tcl : gcell usage and capacity after global routing
# =============================================================================

# Usage: CONGESTION_DATABASE=5_1_grt.odb CONGESTION_MAP=map.tsv, run in the
# router (the flow's run target, or the router's -exit mode).
#
# Global routing keeps the usage and capacity of every gcell in the database,
# so no route is redone here. One line is written per gcell, with both
# figures by layer and summed over the horizontal and the vertical layers.
# The die, the layers' directions and the macros with the layers that they
# block go into comment lines ahead of the table.

read_db $::env(CONGESTION_DATABASE)

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    error "congestion map: $::env(CONGESTION_DATABASE) holds no gcell grid"
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set lowest  [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set highest [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
set tech    [ord::get_db_tech]
set low     [[$tech findLayer $lowest] getRoutingLevel]
set high    [[$tech findLayer $highest] getRoutingLevel]
set layers  {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
        lappend layers $layer
    }
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

set die   [$block getDieArea]
set xs    [concat [$grid getGridX] [$die xMax]]
set ys    [concat [$grid getGridY] [$die yMax]]
set out   [open $::env(CONGESTION_MAP) w]

puts $out "# design [$block getName] [file tail $::env(CONGESTION_DATABASE)]"
puts $out "# die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer $layers {
    puts $out "# layer [$layer getName] [$layer getDirection]"
}

# The router counts the tracks under an obstruction as used, so the layers
# that each macro blocks are given with it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set blocked {}
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
                lappend blocked [$layer getName]
            }
        }
        set box [$inst getBBox]
        puts $out "# macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort $blocked]"
    }
}

set header {x y x0 y0 x1 y1}
foreach layer $layers {
    set name [$layer getName]
    lappend header ${name}_usage ${name}_capacity
}
puts $out [join [concat $header h_usage h_capacity v_usage v_capacity] "\t"]

set columns [expr {[llength $xs] - 1}]
set rows    [expr {[llength $ys] - 1}]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set line [list $x $y [lindex $xs $x] [lindex $ys $y] [lindex $xs $x+1] [lindex $ys $y+1]]
        set sums [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
        foreach layer $layers {
            set usage    [expr {int([$grid getUsage $layer $x $y])}]
            set capacity [expr {int([$grid getCapacity $layer $x $y])}]
            lappend line $usage $capacity
            lassign [dict get $sums [$layer getDirection]] used available
            dict set sums [$layer getDirection] [list [expr {$used + $usage}] [expr {$available + $capacity}]]
        }
        puts $out [join [concat $line [dict get $sums HORIZONTAL] [dict get $sums VERTICAL]] "\t"]
    }
}
close $out
puts "congestion map: $columns x $rows gcells, [llength $layers] layers, $::env(CONGESTION_MAP)"
