# =============================================================================
# route_check.tcl : ports buffered at the end of global routing
# =============================================================================

source [file join [file dirname [info script]] port_buffer_query.tcl]

# A switching port without a buffer of its own stops the step. Overflow
# stops it in the router, since no route is given -allow_congestion.
set missing [ports_without_buffer]
if {[llength $missing] > 0} {
    utl::error FLW 978 "global routing: [llength $missing] ports without a buffer of their own: [lrange $missing 0 4]"
}
utl::info FLW 979 "global routing: every port buffered"
