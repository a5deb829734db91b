# =============================================================================
# port_buffer_query.tcl : the buffer of each switching port
# =============================================================================

# An inverter serves as a port buffer as well as a buffer does.
proc plain_buffer {iterm} {
    return [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]
}

# The buffer of a switching port: the only load of an input, or the only
# driver of an output. An empty string where the port has none, and NULL
# where the port does not switch.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        return NULL
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return NULL
    }
    if {[llength $iterms] == 1 && [plain_buffer [lindex $iterms 0]]} {
        return [[lindex $iterms 0] getInst]
    }
    return ""
}

proc port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer ne "" && $buffer ne "NULL"} {
            lappend buffers $buffer
        }
    }
    return $buffers
}

proc ports_without_buffer {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[port_buffer $bterm] eq ""} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
