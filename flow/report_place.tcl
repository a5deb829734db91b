# =============================================================================
# report_place.tcl : timing and size of the placed design
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
file delete $report

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

set out [open $report w]
foreach corner $::env(CORNERS) {
    puts $out [format "%-16s setup wns %8.1f  tns %10.1f  hold wns %8.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create]
set core_area [expr {[[$block getCoreArea] dx] / 1000.0 * [[$block getCoreArea] dy] / 1000.0}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name]} {
        continue
    }
    set used [expr {$used + $area}]
    set kind other
    if {[$master isBlock]} { set kind macro }
    if {[string match TAPCELL* $name]} { set kind tap }
    if {[string match SDF* $name]} { set kind scan_flop }
    if {[string match DFF* $name]} { set kind plain_flop }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    dict incr counts $kind
    dict incr counts instances
}
puts $out "instances        [dict get $counts instances]"
foreach kind {macro tap scan_flop plain_flop other slvt} {
    puts $out [format "%-16s %s" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $out [format "utilization      %.1f %%" [expr {100.0 * $used / $core_area}]]
set faults [check_placement -verbose]
puts $out "placement faults [expr {$faults eq "" ? 0 : $faults}]"
close $out

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

# check_power_grid stops the script on a supply shape that is not connected.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

set paths $::env(REPORTS_DIR)/place_paths.rpt
file delete $paths
foreach group {clk axi_clk} {
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 50 \
        -endpoint_path_count 1 -format end -digits 1 >> $paths
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 5 \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $paths
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $paths

puts [exec cat $report]

# -----------------------------------------------------------------------------
# Index bank to line cache address
# -----------------------------------------------------------------------------

# The line cache read is launched on the pointer from the index bank's read
# data in the same cycle, so this path holds cycle 2 of the miss pipeline.
set pointer_path $::env(REPORTS_DIR)/place_index_to_line_cache.rpt
set index_data   [get_pins -hierarchical *u_index_bank*/rd_out*]
set line_address [get_pins -hierarchical *u_line_cache_ram*/addr_in*]
report_checks -path_delay max -corner slow -through $index_data -to $line_address \
    -group_path_count 16 -endpoint_path_count 1 -format end -digits 1 > $pointer_path
report_checks -path_delay max -corner slow -through $index_data -to $line_address \
    -fields {fanout capacitance slew} -digits 1 >> $pointer_path
