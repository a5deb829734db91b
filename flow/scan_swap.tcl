# =============================================================================
# scan_swap.tcl : plain flops to scan flops after the floorplan
# =============================================================================

# Each rising or falling plain flop takes the scan flop of the same drive.
# Scan enable comes from its port, and scan in from the flop's own output
# until the chains are stitched by location after global placement. The
# flops named in SCAN_KEEP_PLAIN (reset synchronizers, clock divider) stay
# plain and out of every chain.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped     0
set kept        0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $::env(SCAN_KEEP_PLAIN) {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }

    # The scan master has two more pins, which swapMaster refuses, so the
    # flop is rebuilt under its own name with the same nets.
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for $name ([$master getName])"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    set scan_in [dict get $nets QN]
    if {$scan_in eq "NULL"} {
        set scan_in [dict get $nets D]
    }
    [$inst findITerm SI] connect $scan_in
    incr swapped
}

utl::info FLW 902 "scan flops: $swapped swapped, $kept kept plain"
