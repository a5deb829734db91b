# =============================================================================
# write_netlist.tcl : netlists of a saved stage
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v

# The RTL ties the scan outputs to zero until the chains are stitched, so the
# copy that is compared with it has none.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/$::env(STAGE)_no_scan_out.v
