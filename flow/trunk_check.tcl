# =============================================================================
# trunk_check.tcl : clock trunks checked after detailed routing
# =============================================================================

# Every clock trunk must keep the non-default rule it had after global
# routing and have no wire off M6 and M7 beyond the ways into its own pins.
# The step stops on a trunk that misses either, before the routed database
# is written, so that no later step starts from it.
set trunk_def [file join $::env(RESULTS_DIR) 5_2_trunks.def]
write_def $trunk_def
set status [catch {exec python3 $::env(TRUNK_OFFENDERS) [file join $::env(RESULTS_DIR) 5_1_grt.def] $trunk_def} result]
file delete $trunk_def
if {$status} {
    utl::error FLW 923 "trunk check: the trunk finder failed: $result"
}

set offenders {}
foreach line [split $result "\n"] {
    if {$line ne ""} {
        utl::warn FLW 924 "trunk check: $line"
        lappend offenders [lindex $line 0]
    }
}
if {[llength $offenders] > 0} {
    utl::error FLW 925 "trunk check: [llength $offenders] clock trunks without their rule or off M6 and M7: [join $offenders]"
}
utl::info FLW 922 "trunk check: every clock trunk keeps its rule and stays on M6 and M7"
