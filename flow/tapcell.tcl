# =============================================================================
# tapcell.tcl : well taps, with rows cut around the macro halos
# =============================================================================

tapcell \
    -distance       $::env(IPF_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# Rows that the tap step leaves short of taps
# -----------------------------------------------------------------------------

# Rows shorter than about 14 um beside a macro get no tap, and a cell there
# would be out of reach of every well tap. Any stretch of a row farther than
# the tap distance from a tap in the same row gets one in its middle.
set block    [ord::get_db_block]
set tap      [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach    [expr {int($::env(IPF_TAP_DISTANCE) * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [$box xMin]
    set high [$box xMax]
    set y    [$box yMin]
    set xs   [lsort -integer [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]]
    set fills {}
    if {[llength $xs] == 0} {
        lappend fills [expr {($low + $high) / 2}]
    } else {
        if {[lindex $xs 0] - $low > $reach} {
            lappend fills [expr {($low + [lindex $xs 0]) / 2}]
        }
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            if {$right - $left > 2 * $reach} {
                lappend fills [expr {($left + $right) / 2}]
            }
        }
        if {$high - [lindex $xs end] > $reach} {
            lappend fills [expr {([lindex $xs end] + $high) / 2}]
        }
    }
    foreach x $fills {
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
}
utl::info FLW 904 "taps: $added added in rows the tap step left short"
