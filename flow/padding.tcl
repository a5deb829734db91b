# =============================================================================
# padding.tcl : one site beside scan flops and wide cells
# =============================================================================

# Scan flops have five signal pins, so one rule covers both: every master
# with five or more signal pins gets a site on each side.
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 903 "padding: [llength $padded] masters with five or more signal pins"
