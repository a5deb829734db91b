# =============================================================================
# trunk_layers.tcl : clock trunks on M6 and M7, routed before the signals
# =============================================================================

# -----------------------------------------------------------------------------
# Trunk nets
# -----------------------------------------------------------------------------

# A trunk is a clock net that reaches no register or macro clock pin. The
# plain flops of the divider and reset synchronizers count as registers too.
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

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Global routing gives the trunks guides on M6 and M7 only, yet laypnr's
# detailed router still took a few microns of M4 and M5 on them where it
# met the grid's stacks. set_net_routing holds them to the two layers, and
# leaves the ways into their pins free.
set_net_routing -layers M6-M7 [get_nets $trunks]
utl::info FLW 919 "trunk layers: [llength $trunks] clock trunks held to M6 and M7"

# -----------------------------------------------------------------------------
# Trunks routed first
# -----------------------------------------------------------------------------

# Where a trunk moves to the next M6 track, its double spacing needs two M7
# tracks with free neighbours for the jog. Routed among the signals, the root
# net found M7 full of them and jogged on M4 and M5 (run signoff-5). The
# trunks are therefore routed alone first, every other net marked special,
# which the router leaves open, and the flow's own route then routes the
# signals around their wires. The call runs without timing, so that the
# trunks keep to their guides' layers and to their spacing.
set trunk_names [dict create]
foreach name $trunks {
    dict set trunk_names $name 1
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunk_names [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}

# DRT-9828 would name every held net
suppress_message DRT 9828
detailed_route -no_timing -first_nets $trunks -verbose 1
unsuppress_message DRT 9828

foreach net $held {
    $net clearSpecial
}
utl::info FLW 926 "trunk layers: [llength $trunks] clock trunks routed ahead of [llength $held] other nets"
