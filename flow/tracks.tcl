# =============================================================================
# tracks.tcl : routing tracks with the chip's M6 and M7 mesh left out
# =============================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Every fourth M6 and M7 track, counted from the block origin, belongs to the
# chip's mesh: the first track above or right of the origin and every fourth
# one after it. Each preferred-direction pattern is rebuilt as three patterns
# of four times the pitch that skip those tracks, so the router never uses them.
set block [ord::get_db_block]
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set patterns_x {}
    set patterns_y {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns_x [$grid getGridPatternX $index]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns_y [$grid getGridPatternY $index]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]

    if {[$layer getDirection] eq "HORIZONTAL"} {
        set kept     $patterns_x
        set reserved $patterns_y
        set add      addGridPatternY
        set add_kept addGridPatternX
    } else {
        set kept     $patterns_y
        set reserved $patterns_x
        set add      addGridPatternX
        set add_kept addGridPatternY
    }
    foreach pattern $kept {
        $grid $add_kept {*}$pattern
    }
    foreach pattern $reserved {
        lassign $pattern origin count step
        foreach phase {1 2 3} {
            set lines [expr {($count - $phase + 3) / 4}]
            $grid $add [expr {$origin + $phase * $step}] $lines [expr {4 * $step}]
        }
        puts "tracks: $layer_name keeps [expr {$count - ($count + 3) / 4}] of $count tracks from [expr {$origin / 1000.0}] um"
    }
}
