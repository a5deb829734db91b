# =============================================================================
# trunk_layers.tcl : clock trunks held to M6 and M7 in detailed routing
# =============================================================================

# Global routing gives the trunks guides on M6 and M7 only, yet laypnr's
# detailed router still took a few microns of M4 and M5 on them where it
# met the grid's stacks. set_net_routing holds them to the two layers, and
# leaves the ways into their pins free. A net into a register or macro is a
# leaf, the plain flops of the divider and reset synchronizers included.
set block  [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        lappend trunks [$net getName]
    }
}
set_net_routing -layers M6-M7 [get_nets $trunks]
utl::info FLW 919 "trunk layers: [llength $trunks] clock trunks held to M6 and M7"
