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
export CLOCK_MUX_GAP = 50
export CLOCK_SRAM_CELL = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL   = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL  = $(FLOW_DIR)/clock_tree_post.tcl

# Top distribution (specification, section 14.5): an H-tree of four levels
# to 16 taps, with buffers at the centre and at the second level, the other
# levels being wire junctions. Gates are copied where their flops exceed
# what one gate drives within the clock pin slew of 60 ps at TT, 36 flops,
# or spread wider than 38 um (44 um gave 91 ps at SS, about 64 ps at TT).
export CLOCK_DISTRIBUTION_TCL = $(FLOW_DIR)/clock_distribution.tcl
export CLOCK_TREE_LEVELS      = 4
export CLOCK_BUFFER_LEVELS    = 0 2
export CLOCK_BRANCH_CELL      = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL         = BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_HALO       = 2
export CLOCK_GATE_FLOPS       = 36
export CLOCK_GATE_SPAN        = 38
export CLOCK_GATE_LEAST       = 1

# Local trees below the taps (section 14.5): leaves aim at a 60 ps slew at
# SS, from the three strongest buffers. Trees of x4 to x12 buffers drew about
# 1.5 mW less, but came 10 to 20 ps later and spread wider once routed. The
# local nets are short and take no spacing rule: with the builder's rule on a
# tap net, the trunk router jogged 0.16 um on M4 and M5 in the bus column,
# where M7 had no two free tracks beside the grid's stacks.
export CTS_BUF_LIST  = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MAX_SLEW  = 60
export CTS_MAX_SKEW  = 50
export CTS_APPLY_NDR = none

# Sink clusters of up to 50 pins within 50 um. Without them the builder
# drove the gates' clock pins from 319 large buffers of four loads each,
# which drew 4.1 mW at TT (run signoff-8).
export CTS_CLUSTER_SIZE     = 50
export CTS_CLUSTER_DIAMETER = 50

# Taps whose registers arrive early are delayed by buffers ahead of them,
# then by weaker tap cells. The first round takes a buffer's delay from
# CLOCK_DELAY_STEP, the placement estimate of a BUFx4 ahead of a tap (27.5
# and 27.9 ps in release 1.6's first layouts). With 20 ps, taps early by 19
# to 26 ps took a whole buffer and ended up to 8 ps past the target.
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_DELAY_CELL   = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP   = 28
export CLOCK_DELAY_EXCESS = 0.25
export CLOCK_TAP_SIZES    = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CLOCK_TRIM         = 3

# After routing, a clock cell that drives a register clock pin slower than
# CLOCK_SWAP_SLEW at TT takes its SLVT twin, 3 ps inside the sign-off's
# limit of 60 ps, and then the cells ahead of the latest tap take theirs
# while the skew at SS exceeds CLOCK_SWAP_SKEW, 2 ps inside the target.
export CLOCK_SWAP_SLEW = 57
export CLOCK_SWAP_SKEW = 48

# Port budgets follow the tree, so timing is repaired only after the
# constraints are read again with the tree in place. The flow unsets
# SDC_FILE before this step.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export AXI_SHIFT_HOLD_MARGIN  = 30

# The chains are stitched again by leaf clock net once the tree stands
# (specification, section 18.5).
export SCAN_RESTITCH_TCL = $(FLOW_DIR)/scan_restitch.tcl

# =============================================================================
# Hold repair
# =============================================================================

# Hold is repaired in passes of its own, one margin a pass, with one cell
# and a setup margin of 96 ps, the 91 ps that the grade takes and 5 ps
# (specification, sections 18.2 to 18.4). The margins by class are the hold
# target of 5.0 ps plus the estimate's optimistic error at FF: its 95th
# percentile on the placement estimate at the clock tree step, and its 99th
# percentile on the global-route estimate at global routing.
export HOLD_PASSES_TCL   = $(FLOW_DIR)/hold_passes.tcl
export HOLD_CELL         = HB4xp67_ASAP7_75t_L
export HOLD_SETUP_MARGIN = 96
export HOLD_MARGINS_CTS  = scan 7.0 sram 17.0 data 17.0
export HOLD_MARGINS_GRT  = scan 8.5 sram 18.5 data 17.0

# =============================================================================
# Routing
# =============================================================================

# The flow's own repair after global routing is replaced by the passes of
# the post-route hook.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTING_PARASITICS_TCL  = $(FLOW_DIR)/parasitics_routing.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_post.tcl

# Detailed routing stops with an error on a clock trunk that lost its
# non-default rule or has wire off M6 and M7.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_check.tcl
export TRUNK_OFFENDERS       = $(FLOW_DIR)/trunk_offenders.py

# Ports whose buffer the repairs took out get one of these after the last
# repair.
export REBUFFER_PORTS_TCL = $(FLOW_DIR)/rebuffer_ports.tcl
export ROUTE_CHECK_TCL    = $(FLOW_DIR)/route_check.tcl
export PORT_BUFFER_CELL   = BUFx3_ASAP7_75t_L
