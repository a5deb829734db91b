# =============================================================================
# repair_setup.tcl : padding and cell choice for timing repair
# =============================================================================

source $::env(PADDING_TCL)

# The step after detailed placement sets no cell restrictions of its own, and
# without them the repair takes weak, delay and RVT cells.
set_dont_use $::env(DONT_USE_CELLS)
