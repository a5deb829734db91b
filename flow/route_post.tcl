# =============================================================================
# route_post.tcl : port buffers and global routing after the repairs
# =============================================================================

# The repairs at global routing are the last ones, so the ports that lost
# their buffer to them get one again here.
source $::env(REBUFFER_PORTS_TCL)

# The repairs' incremental routing left one gcell edge a track over capacity
# beside the index banks. Routing the whole design again removes it, and
# stops the step with an error where overflow is left.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
