# =============================================================================
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions off the chip's mesh tracks
# -----------------------------------------------------------------------------

# The mesh holds every fourth M6 and M7 track from the block origin (see
# tracks.tcl). M5 and M8 straps are centred between two mesh tracks, and each
# stack between them holds at most two rows and two columns of cuts, 0.110 um
# across, so that no M6 or M7 shape of the grid comes within 0.04 um of a mesh
# track. The VDD and VSS straps of a pair are two mesh steps apart.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# first mesh track of a layer: one pitch below the lowest track left to the
# router, whose grid has four times the pitch
proc mesh_track {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set origins {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend origins [lindex [$grid getGridPatternY $index] 0]
        }
    } else {
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend origins [lindex [$grid getGridPatternX $index] 0]
        }
    }
    return [expr {[tcl::mathfunc::min {*}$origins] - [$layer getPitch]}]
}

# offset of the centre line of the first strap above low + step, half way
# between two mesh tracks
proc mesh_offset {low step first} {
    set centre [expr {$first + $step / 2}]
    while {$centre < $low + $step} {
        incr centre $step
    }
    return [expr {$centre - $low}]
}

set mesh_step [expr {4 * [[[ord::get_db_tech] findLayer M6] getPitch]}]
if {$mesh_step != 4 * [[[ord::get_db_tech] findLayer M7] getPitch]} {
    utl::error FLW 905 "M6 and M7 pitches differ, the strap positions assume one mesh step"
}

set m5_width   [expr {round(0.216 * $unit)}]
set m5_pitch   [expr {21 * $mesh_step}]
set m5_spacing [expr {2 * $mesh_step - $m5_width}]
set m5_offset  [mesh_offset [$core xMin] $mesh_step [mesh_track M7]]

set m8_width   [expr {round(1.500 * $unit)}]
set m8_pitch   [expr {20 * $mesh_step}]
set m8_spacing [expr {10 * $mesh_step - $m8_width}]
set m8_offset  [mesh_offset [$core yMin] $mesh_step [mesh_track M6]]

set m9_width   [expr {round(1.600 * $unit)}]
set m9_pitch   [expr {80 * $mesh_step}]
set m9_spacing [expr {11 * $mesh_step - $m9_width}]
set m9_offset  [expr {10 * $mesh_step}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [um $m5_width] -spacing [um $m5_spacing] \
    -pitch [um $m5_pitch] -offset [um $m5_offset]
add_pdn_stripe -grid core -layer M8 -width [um $m8_width] -spacing [um $m8_spacing] \
    -pitch [um $m8_pitch] -offset [um $m8_offset]
add_pdn_stripe -grid core -layer M9 -width [um $m9_width] -spacing [um $m9_spacing] \
    -pitch [um $m9_pitch] -offset [um $m9_offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 rails, reached by the core M5 straps that
# run over them.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
