# =============================================================================
# gate_lead.sdc : early clock of the clock gates, placement only
# =============================================================================

# After the tree a gate's clock arrives ahead of its registers' clock by the
# gate's own delay and the tree below it. With ideal clocks at placement the
# gates' clock pins get that lead as a negative latency, so that their enable
# paths are timed and repaired as the tree will time them. The clock tree
# step removes it once the clocks are propagated.
set gate_lead_ps 90

set gate_clock_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_clock_pins [get_pins [get_full_name $gate]/CLK]
}
if {[llength $gate_clock_pins] > 0} {
    set_clock_latency -$gate_lead_ps $gate_clock_pins
}
