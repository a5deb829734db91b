# =============================================================================
# rebuffer_ports.tcl : a buffer of its own on every port
# =============================================================================

# Timing repair rebuilds logic cones across the buffers that placement put on
# the ports, and a few inputs then meet logic directly. After the last repair
# that may remove them each such port gets a new buffer at its pin, so that
# the ports' load and drive stay those of one buffer, as the integration
# notes state.

source [file join [file dirname [info script]] port_buffer_query.tcl]

# -----------------------------------------------------------------------------
# Buffers put back
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set buffer $::env(PORT_BUFFER_CELL)
set added  0

foreach name [ports_without_buffer] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $buffer \
            -location $location -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -load_pins [get_ports $name] -buffer_cell $buffer \
            -location $location -buffer_name port_buffer -net_name port_net
    }
    incr added
}
utl::info FLW 921 "port buffers: $added ports buffered again after repair"

if {$added > 0} {
    detailed_placement
    check_placement -verbose
}
