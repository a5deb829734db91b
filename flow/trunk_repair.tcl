# =============================================================================
# trunk_repair.tcl : reroute clock trunks that left M6 and M7
# =============================================================================

# In a crowded stretch of M7 the router can find no two free tracks for a
# trunk's double-spaced jog between M6 tracks, and jogs on M4 and M5 instead.
# Such trunks lose the non-default rule and are routed again, once.
set block     [ord::get_db_block]
set trunk_def [file join $::env(RESULTS_DIR) 5_2_trunks.def]
write_def $trunk_def
set offenders [exec python3 $::env(TRUNK_OFFENDERS) $trunk_def]

if {[llength $offenders] > 0} {
    utl::info FLW 921 "trunk repair: [llength $offenders] trunks with wire below M6: $offenders"
    global_route -start_incremental
    foreach name $offenders {
        set net [$block findNet $name]
        $net setNonDefaultRule NULL
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args

    write_def $trunk_def
    set offenders [exec python3 $::env(TRUNK_OFFENDERS) $trunk_def]
}
utl::info FLW 922 "trunk repair: [llength $offenders] trunks left with wire below M6"
file delete $trunk_def
