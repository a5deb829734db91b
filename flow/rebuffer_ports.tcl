# =============================================================================
# rebuffer_ports.tcl : a buffer of its own on every port
# =============================================================================

# Timing repair rebuilds logic cones across the buffers that placement put on
# the ports, and a few inputs then meet logic directly. After the last repair
# each such port gets a new buffer at its pin, so that the ports' load and
# drive stay those of one buffer, as the integration notes state.
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set buffer $::env(PORT_BUFFER_CELL)
set added  0

# An inverter serves as a port buffer as well as a buffer does.
proc plain_buffer {iterm} {
    return [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    set name [$bterm getName]

    # inputs: one buffer or inverter as the only load
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [plain_buffer [lindex $iterms 0]]} {
            continue
        }
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $buffer \
            -location $location -buffer_name port_buffer -net_name port_net
        incr added
        continue
    }

    # outputs: a buffer or inverter that drives the port alone
    if {[$bterm getIoType] eq "OUTPUT"} {
        if {[llength $iterms] == 1 && [plain_buffer [lindex $iterms 0]]} {
            continue
        }
        insert_buffer -load_pins [get_ports $name] -buffer_cell $buffer \
            -location $location -buffer_name port_buffer -net_name port_net
        incr added
    }
}
utl::info FLW 921 "port buffers: $added ports buffered again after repair"

if {$added > 0} {
    detailed_placement
    check_placement -verbose
}
