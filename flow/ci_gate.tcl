# =============================================================================
# ci_gate.tcl : constraint, macro and supply gate on a placed design
# =============================================================================

# GATE_DATABASE names the database and GATE_SDC the constraints of one mode.
# Every fault is printed, and the script ends in an error if there is one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_DATABASE)

set faults 0
proc fault {message} {
    utl::warn FLW 910 $message
    incr ::faults
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# A get_ports, get_pins, get_cells or get_nets that finds nothing is only a
# warning of the timer, so the messages of read_sdc are searched for it.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(GATE_SDC)} read_error]
set messages [utl::teeStringEnd]
if {$read_failed} {
    fault "$::env(GATE_SDC) not read: $read_error"
}
foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-[0-9]+\] .* not found} $line]} {
        fault "constraint matches nothing: $line"
    }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# check_setup also lists the endpoints that only a set_max_delay bounds (the
# first stages of the reset synchronizers), so an endpoint counts only if no
# constrained path ends there.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set listing [utl::redirectStringEnd]

set endpoints 0
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    set bounded 0
    if {$endpoint ne ""} {
        foreach path_end [find_timing_paths -path_delay max -unconstrained -to $endpoint] {
            if {![$path_end is_unconstrained]} {
                set bounded 1
            }
        }
    }
    if {!$bounded && [incr endpoints] <= 10} {
        fault "unconstrained endpoint $name"
    }
}
if {$endpoints > 10} {
    fault "[expr {$endpoints - 10}] more unconstrained endpoints"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Macros must lie inside the core on the manufacturing grid, with the lower
# edge on a row boundary so that the rows cut around them stay whole. The
# kit's manufacturing grid is one database unit, so in practice the row grid
# is the one that bites. A macro may abut another back to back, but no macro
# may overlap another or come within its halo, the row halo of the flow.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set unit  [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $unit)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fault "macro $name at [expr {$x / double($unit)}] [expr {$y / double($unit)}] um is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0} {
        fault "macro $name at [expr {$x / double($unit)}] [expr {$y / double($unit)}] um is off the row grid"
    }
}

foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set abutted [expr {($gap_x == 0 && $gap_y < 0) || ($gap_y == 0 && $gap_x < 0)}]
        if {($gap_x < $halo_x && $gap_y < $halo_y) && !$abutted} {
            fault "macros [$first getName] and [$second getName] overlap or lie within a halo"
        }
    }
}

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins on no net"
}

# Cells are not yet on their rows after global placement, so only the grid,
# the macros and the taps are held to it.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getSigType]
        if {[catch {check_power_grid -floorplanning -net [$net getName]} grid_error]} {
            fault "supply net [$net getName] rejected: $grid_error"
        }
    }
}
if {"POWER" ni $supplies || "GROUND" ni $supplies} {
    fault "no power or no ground net"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set mode [file rootname [file tail $::env(GATE_SDC)]]
if {$faults > 0} {
    utl::error FLW 911 "gate on $mode: $faults faults"
}
utl::info FLW 912 "gate on $mode: no fault, [llength $macros] macros"
