# =============================================================================
# gate_lead.sdc : early clock of the clock gates, placement only
# =============================================================================

# After the tree a gate's clock arrives ahead of its registers' clock by the
# gate's own delay and the tree below it. With ideal clocks at placement the
# gates' clock pins get that lead as a negative latency, so that their enable
# paths are timed and repaired as the tree will time them. The clock tree
# step removes it once the clocks are propagated. A gate that drives more
# pins than it can alone gets a buffer level below it, and a longer lead.
# The clock tree trial measured 66 ps on average and 92 to 106 ps at the
# engine window gates, whose enables are the longest, for a gate that drives
# its flops, and 134 to 145 ps with a buffer level.
set gate_lead_direct_ps   100
set gate_lead_buffered_ps 145
set gate_direct_pins      72

# The timer carries a pin's ideal latency on to the registers behind it, which
# the tree will clock with the others, so the gate's output is set back to 0.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name  [get_full_name $gate]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    if {[llength $loads] > $gate_direct_pins} {
        set_clock_latency -$gate_lead_buffered_ps [get_pins $name/CLK]
    } else {
        set_clock_latency -$gate_lead_direct_ps [get_pins $name/CLK]
    }
    set_clock_latency 0 [get_pins $name/GCLK]
}
