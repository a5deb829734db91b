# =============================================================================
# port_buffers.tcl : every port keeps a buffer of its own
# =============================================================================

# laypnr's repairs take port buffers out where that gains time, and in the
# first full run 20 inputs met logic directly. The setting is kept in the
# database, so every later repair leaves the buffers of buffer_ports standing.
set_opt_config -keep_port_buffers 1
utl::info FLW 920 "port buffers: kept through every repair"
