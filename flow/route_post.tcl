# =============================================================================
# route_post.tcl : global routing again after the repairs
# =============================================================================

# The repairs' incremental routing left one gcell edge a track over capacity
# beside the index banks. Routing the whole design again removes it, and
# stops the step with an error where overflow is left.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
