# =============================================================================
# clock_tree_pre.tcl : SRAM pins off, top distribution built
# =============================================================================

source $::env(PADDING_TCL)

# -----------------------------------------------------------------------------
# Clock pins taken off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and are
# put on the register tree once it stands.
set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
set ::detached_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $root} {
        utl::error FLW 911 "[$inst getName] has no clock pin on the root net [$root getName]"
    }
    lappend ::detached_clock_pins $pin
    $pin disconnect
}

utl::info FLW 912 "clock tree: [llength $::detached_clock_pins] SRAM clock pins taken off [$root getName]"

# -----------------------------------------------------------------------------
# Top distribution
# -----------------------------------------------------------------------------

# The H-tree is built by script, and the tree builder then builds only the
# local trees below the taps and the divided clock's tree after the test
# clock mux. Every other net stays as it stands.
source $::env(CLOCK_DISTRIBUTION_TCL)
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tap_nets $::env(CLOCK_MUX_NET)}"
utl::info FLW 948 "clock tree: local trees on [llength $::clock_tap_nets] taps and $::env(CLOCK_MUX_NET)"
