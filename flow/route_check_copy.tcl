# =============================================================================
# route_check_copy.tcl : route check on a copy without one port buffer
# =============================================================================

# The global routing step's database is read, the buffer of one port is
# taken out of this session's copy, and the step's check must then fail.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ROUTE_CHECK_DATABASE)
source [file join [file dirname [info script]] port_buffer_query.tcl]

set bterm  [[ord::get_db_block] findBTerm $::env(ROUTE_CHECK_PORT)]
set buffer [port_buffer $bterm]
if {$buffer eq "" || $buffer eq "NULL"} {
    utl::error FLW 980 "route check copy: $::env(ROUTE_CHECK_PORT) has no buffer to take out"
}
set name [$buffer getName]
remove_buffers [get_cells $name]
utl::info FLW 981 "route check copy: buffer $name of $::env(ROUTE_CHECK_PORT) taken out"

source $::env(ROUTE_CHECK_TCL)
