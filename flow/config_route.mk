# =============================================================================
# config_route.mk : clock tree and routing settings of level ipf
# =============================================================================

# =============================================================================
# Clock tree
# =============================================================================

# The SRAM clock pins are taken off the clock before the tree is built and
# put on the register tree afterwards. The divider register then moves up to
# the trunk net that balances axi_clk, at the mux output, with clk.
export CLOCK_DIVIDER = u_clock_divider.divided_clk*
export CLOCK_MUX_NET = u_clock_mux.clk_out
export PRE_CTS_TCL   = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL  = $(FLOW_DIR)/clock_tree_post.tcl

# Port budgets follow the tree, so timing is repaired only after the
# constraints are read again with the tree in place. The flow unsets
# SDC_FILE before this step.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export AXI_SHIFT_HOLD_MARGIN  = 30
export SCAN_IN_HOLD_MARGIN    = 10

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# Detailed routing stops with an error on a clock trunk that lost its
# non-default rule or has wire off M6 and M7.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_check.tcl
export TRUNK_OFFENDERS       = $(FLOW_DIR)/trunk_offenders.py

# Ports whose buffer the repairs took out get one of these after the last
# repair.
export REBUFFER_PORTS_TCL = $(FLOW_DIR)/rebuffer_ports.tcl
export PORT_BUFFER_CELL   = BUFx3_ASAP7_75t_L
