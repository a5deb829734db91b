# =============================================================================
# route_post.tcl : repairs, port buffers and routing at global routing
# =============================================================================

# The flow's own repair at this step is skipped, since it repairs setup and
# hold in one call and removes port buffers that are put back after it.

# -----------------------------------------------------------------------------
# Design and setup repair on the global routes
# -----------------------------------------------------------------------------

proc route_again {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# The fitted layer figures read the scan enable nets' slew lower than the
# sign-off's extraction does: six SE pins ended 4 ps over the library's
# 320 ps at SS in the first release run. Design repair keeps 10% in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
route_again

estimate_parasitics -global_routing
repair_timing_helper -setup
route_again

# -----------------------------------------------------------------------------
# Port buffers, kept from here on
# -----------------------------------------------------------------------------

source $::env(REBUFFER_PORTS_TCL)
foreach buffer [port_buffers] {
    set_dont_touch [get_cells [$buffer getName]]
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    }
}

# The incremental routing of the repairs once left one gcell edge a track
# over capacity beside the index banks, and the whole design is routed again
# before the hold passes, so that they time the routes that detailed routing
# follows.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(HOLD_PASSES_TCL)
repair_hold_passes $::env(HOLD_MARGINS_GRT)

# The routes are not given -allow_congestion, so an incremental route that
# ends with overflow stops the step with the router's error.
route_again

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

source $::env(ROUTE_CHECK_TCL)
