# =============================================================================
# route_pre.tcl : padding, cell choice and capacity for global routing
# =============================================================================

# The repairs at global routing legalize their cells again, so the padding
# and the banned cells are set before them.
source $::env(PADDING_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ROUTING_PARASITICS_TCL)

# The platform holds back a quarter of every layer's capacity. On M6 and M7
# the chip's mesh has already taken every fourth track out of the grid, so
# nothing more is held back there, and 15% is held back below. With the
# platform's figure, global routing ended 195 tracks over the held-back
# capacity beside the index banks, and detailed routing closed all the same.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
