# =============================================================================
# clock_stages.tcl : clock tree by stage, path and region
# =============================================================================

# One corner is loaded in each session, as in the clock check, so that the
# divided clock takes the latency of that corner alone. The tree is found
# from the netlist and the cells' library functions only, never from the
# names that the tree builder gives its cells.

set corner $::env(CLOCK_CORNER)
set label  [dict get {WC SS TC TT BC FF} $corner]

# =============================================================================
# Design
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(${corner}_NLDM_LIB_FILES) [string map [list _SS_ _${label}_] $::env(ADDITIONAL_LIBS)]] {
    read_liberty $library
}
read_def $::env(FINAL_DEF)

source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_REPORT).spef
read_spef $::env(STAGE_REPORT).spef
file delete $::env(STAGE_REPORT).spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Arrivals without the derates, as the clock check reads them
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeram7_*]

set block  [ord::get_db_block]
set ::unit [expr {double([$block getDbUnitsPerMicron])}]
set ::core [$block getCoreArea]

# A failed session leaves neither report nor cell list behind.
proc fail {message} {
    puts "FAIL  $message"
    if {[info exists ::report]} {
        catch {close $::report}
    }
    file delete $::env(STAGE_REPORT) $::env(STAGE_CELLS)
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# =============================================================================
# Cell kinds
# =============================================================================

# Each master is classed once from its library cell: buffer, inverter,
# clock gate, memory, register, logic, or none for cells without a view.
set ::master_kind         [dict create]
set ::master_clock_inputs [dict create]

proc cell_kind {master} {
    set name [$master getName]
    if {![dict exists $::master_kind $name]} {
        set library_cell [lindex [get_lib_cells -quiet */$name] 0]
        set kind none
        set clock_inputs {}
        if {$library_cell ne ""} {
            foreach {property value} {is_buffer buffer is_inverter inverter is_clock_gate gate
                                      is_memory memory is_sequential register} {
                if {[get_property $library_cell $property]} {
                    set kind $value
                    break
                }
            }
            if {$kind eq "none"} {
                set kind logic
            }
            foreach library_pin [get_lib_pins -quiet -of_objects $library_cell] {
                if {[get_property $library_pin direction] eq "input" && [get_property $library_pin is_clock]} {
                    lappend clock_inputs [get_name $library_pin]
                }
            }
        }
        dict set ::master_kind $name $kind
        dict set ::master_clock_inputs $name $clock_inputs
    }
    return [dict get $::master_kind $name]
}

proc clock_inputs {inst} {
    set pins {}
    foreach name [dict get $::master_clock_inputs [[$inst getMaster] getName]] {
        lappend pins [$inst findITerm $name]
    }
    return $pins
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# A logic cell passes the clock on the inputs that case analysis leaves
# live, which at the test clock mux is the divided clock in mode func.
proc live_inputs {inst output} {
    set pins {}
    set to [sta::db_to_sta_pin $output]
    foreach iterm [signal_inputs $inst] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set senses {}
        foreach edge [get_timing_edges -from [sta::db_to_sta_pin $iterm] -to $to] {
            if {![$edge is_disabled_constant]} {
                lappend senses [$edge sense]
            }
        }
        if {[llength $senses] > 0} {
            lappend pins [list $iterm [lsort -unique $senses]]
        }
    }
    return $pins
}

# =============================================================================
# Trace to the root
# =============================================================================

# The roots are the ports on which the constraints create a clock. Each clock
# net is traced up through its driver once: a buffer or inverter through its
# input, a clock gate or register through its clock pin, a logic cell through
# its one live input. Anything else stops the trace.
set ::roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend ::roots [get_full_name $source]
        }
    }
}
if {[llength $::roots] == 0} {
    fail "no clock of the constraints is created on a port"
}

set ::driver_of_net  [dict create]
set ::trace_failure [dict create]

proc clock_driver {net} {
    if {[dict exists $::trace_failure $net]} {
        error [dict get $::trace_failure $net]
    }
    if {[dict exists $::driver_of_net $net]} {
        set driver [dict get $::driver_of_net $net]
        if {$driver eq "busy"} {
            error "net [plain [$net getName]] lies on a loop"
        }
        return $driver
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            if {[$bterm getName] ni $::roots} {
                error "net [plain [$net getName]] comes from port [$bterm getName], which is no clock root"
            }
            set ::root_port($net) $bterm
            dict set ::driver_of_net $net ""
            return ""
        }
    }
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "net [plain [$net getName]] has [llength $outputs] drivers"
    }
    set output [lindex $outputs 0]
    set inst   [$output getInst]
    set kind   [cell_kind [$inst getMaster]]
    set sense  positive_unate
    switch $kind {
        buffer - gate - register {
            set inputs [expr {$kind eq "buffer" ? [signal_inputs $inst] : [clock_inputs $inst]}]
        }
        inverter {
            set inputs [signal_inputs $inst]
            set sense  negative_unate
        }
        logic {
            set inputs {}
            foreach live [live_inputs $inst $output] {
                lassign $live iterm senses
                lappend inputs $iterm
                set sense $senses
            }
        }
        default {
            error "net [plain [$net getName]] is driven by [pin_name $output] ([[$inst getMaster] getName]), which passes no clock"
        }
    }
    if {[llength $inputs] != 1} {
        error "[pin_name $output] has [llength $inputs] inputs that could carry the clock"
    }
    if {$sense ni {positive_unate negative_unate}} {
        error "[pin_name $output] passes the clock with sense $sense"
    }
    set input [lindex $inputs 0]
    if {[$input getNet] eq "NULL"} {
        error "[pin_name $input] has no net"
    }

    # A failure is kept with the net, so that every pin below it names the
    # same cause.
    dict set ::driver_of_net $net busy
    if {[catch {clock_driver [$input getNet]} parent]} {
        dict set ::trace_failure $net $parent
        dict unset ::driver_of_net $net
        error $parent
    }
    dict set ::driver_of_net $net $inst

    set ::cell_input($inst)  $input
    set ::cell_output($inst) $output
    set ::cell_parent($inst) $parent
    set ::cell_kind($inst)   $kind
    set ::cell_sense($inst)  $sense
    set ::cell_level($inst)  [expr {$parent eq "" ? 1 : $::cell_level($parent) + 1}]
    set ::cell_gated($inst)  [expr {$kind eq "gate" || ($parent ne "" && $::cell_gated($parent))}]
    set ::cell_root($inst)   [expr {$parent eq "" ? [$input getNet] : $::cell_root($parent)}]
    return $inst
}

# Every register, clock gate and memory clock pin is a sink of the tree.
set sinks    {}
set failures {}
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {register gate memory}} {
        continue
    }
    foreach iterm [clock_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "clock pin [pin_name $iterm] has no net"
            continue
        }
        if {[catch {clock_driver $net} driver]} {
            lappend failures "clock pin [pin_name $iterm]: $driver"
            continue
        }
        lappend sinks $iterm
        set ::sink_driver($iterm) $driver
        set ::sink_kind($iterm)   $kind
        set ::sink_root($iterm)   [expr {$driver eq "" ? $net : $::cell_root($driver)}]
    }
}
if {[llength $failures] > 0} {
    foreach message [lrange $failures 0 19] {
        puts "FAIL  $message"
    }
    fail "[llength $failures] clock pins not traced to a clock root"
}
if {[llength $sinks] == 0} {
    fail "no clock pin found"
}

# Registers whose output carries a clock (the divider) are cells of the
# tree as well as sinks, and are left out of the register figures.
set ::clock_registers [dict create]
foreach inst [array names ::cell_kind] {
    if {$::cell_kind($inst) eq "register"} {
        dict set ::clock_registers $inst 1
    }
}

# =============================================================================
# Transitions and arrivals
# =============================================================================

# Each sink takes the rising edge of its clock at its clock pin. Walking up,
# an inverter turns the edge over and a register restarts it at its own
# rising clock edge, which sets the edge to read at every pin of the tree.
proc flip {edge} {
    return [expr {$edge eq "r" ? "f" : "r"}]
}

proc mark_edge {inst side edge} {
    set key $inst,$side
    if {[info exists ::edge_at($key)]} {
        if {$::edge_at($key) ne $edge} {
            fail "[plain [$inst getName]] feeds clock pins that take opposite edges"
        }
        return 0
    }
    set ::edge_at($key) $edge
    return 1
}

foreach sink $sinks {
    set edge r
    set inst $::sink_driver($sink)
    if {$inst eq ""} {
        set ::root_edge($::sink_root($sink)) r
    }
    while {$inst ne ""} {
        if {![mark_edge $inst out $edge]} {
            break
        }
        if {$::cell_kind($inst) eq "register"} {
            set edge r
        } elseif {$::cell_sense($inst) eq "negative_unate"} {
            set edge [flip $edge]
        }
        mark_edge $inst in $edge
        set ::root_edge($::cell_root($inst)) $edge
        set inst $::cell_parent($inst)
    }
}

# Late arrival of the edge that leads to a rising sink, with its clock
proc arrival {pin edge} {
    with_output_to_variable text {report_arrival $pin}
    foreach {-> clock rise fall} [regexp -all -inline {\((\S+) \^\) r [^: ]+:(\S+) f [^: ]+:(\S+)} $text] {
        set value [expr {$edge eq "r" ? $rise : $fall}]
        if {[string is double -strict $value]} {
            return [list $clock $value]
        }
    }
    return {}
}

proc iterm_arrival {iterm edge} {
    set found [arrival [sta::db_to_sta_pin $iterm] $edge]
    if {$found eq ""} {
        fail "no arrival of a rising clock edge at [pin_name $iterm]"
    }
    set ::arrival_at($iterm) [lindex $found 1]
    return $found
}

set clock_cells [lsort -command {apply {{a b} {expr {$::cell_level($a) - $::cell_level($b)}}}} [array names ::cell_kind]]
foreach inst $clock_cells {
    iterm_arrival $::cell_input($inst)  $::edge_at($inst,in)
    iterm_arrival $::cell_output($inst) $::edge_at($inst,out)
}
foreach sink $sinks {
    lassign [iterm_arrival $sink r] ::sink_clock($sink)
}

# Root ports
set root_nets [lsort -unique [lmap sink $sinks {set ::sink_root($sink)}]]
foreach net $root_nets {
    set bterm $::root_port($net)
    set found [arrival [get_ports [$bterm getName]] $::root_edge($net)]
    if {$found eq ""} {
        fail "no arrival of a rising clock edge at port [$bterm getName]"
    }
    set ::arrival_at($bterm) [lindex $found 1]
}

# =============================================================================
# Nets
# =============================================================================

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Loads, routed length, farthest load and latest load arrival of a net
# driven from the pin or port given.
proc net_figures {net from} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "clock net [plain [$net getName]] has no routed wire"
    }
    lassign [center $from] x y
    set loads 0
    set reach 0.0
    set latest ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $from || ![$iterm isInputSignal]} {
            continue
        }
        incr loads
        lassign [center $iterm] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        if {[info exists ::arrival_at($iterm)]} {
            set latest [expr {$latest eq "" ? $::arrival_at($iterm) : max($latest, $::arrival_at($iterm))}]
        }
    }
    foreach bterm [$net getBTerms] {
        if {$bterm ne $from} {
            incr loads
        }
    }
    return [list $loads [expr {[$wire getLength] / $::unit}] [expr {$reach / $::unit}] $latest]
}

# Figures of each clock cell and root port: level, role, fanout, wire
# length, reach, cell delay, wire delay and output arrival.
set ::children [dict create]
foreach inst $clock_cells {
    dict lappend ::children $::cell_parent($inst) $inst
}
set ::sink_cells [dict create]
foreach sink $sinks {
    dict lappend ::sink_cells $::sink_driver($sink) $sink
}

proc role {inst} {
    switch $::cell_kind($inst) {
        gate     { return gate }
        register { return divider }
        logic    { return mux }
    }
    # A leaf drives register or SRAM clock pins. A buffer that drives clock
    # gates alone is a trunk.
    set leaf 0
    if {[dict exists $::sink_cells $inst]} {
        foreach sink [dict get $::sink_cells $inst] {
            if {$::sink_kind($sink) ne "gate"} {
                set leaf 1
            }
        }
    }
    if {$::cell_gated($inst)} {
        return [expr {$leaf ? "gated leaf" : "below gate"}]
    }
    return [expr {$leaf ? "leaf" : "trunk"}]
}

foreach inst $clock_cells {
    lassign [net_figures [$::cell_output($inst) getNet] $::cell_output($inst)] loads wire reach latest
    set out $::arrival_at($::cell_output($inst))
    set ::figures($inst) [dict create level $::cell_level($inst) role [role $inst] \
        master [[$inst getMaster] getName] fanout $loads wire $wire reach $reach \
        delay [expr {$out - $::arrival_at($::cell_input($inst))}] \
        wire_delay [expr {$latest eq "" ? 0.0 : $latest - $out}] arrival $out]
}
foreach net $root_nets {
    set bterm $::root_port($net)
    lassign [net_figures $net $bterm] loads wire reach latest
    set out $::arrival_at($bterm)
    set ::figures($net) [dict create level 0 role port master [$bterm getName] fanout $loads \
        wire $wire reach $reach delay $out wire_delay [expr {$latest eq "" ? 0.0 : $latest - $out}] arrival $out]
}

# =============================================================================
# Report helpers
# =============================================================================

set ::report [open $::env(STAGE_REPORT) w]

proc line {{text ""}} {
    puts $::report $text
}

proc title {text} {
    line
    line $text
    line [string repeat - [string length $text]]
    line
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

proc low {values} {
    return [tcl::mathfunc::min {*}$values]
}

proc high {values} {
    return [tcl::mathfunc::max {*}$values]
}

proc path_of {inst} {
    set path {}
    while {$inst ne ""} {
        set path [linsert $path 0 $inst]
        set inst $::cell_parent($inst)
    }
    return $path
}

proc core_xy {object} {
    lassign [center $object] x y
    return [list [expr {($x - [$::core xMin]) / $::unit}] [expr {($y - [$::core yMin]) / $::unit}]]
}

set ::role_order {port trunk divider mux gate "below gate" leaf "gated leaf"}

proc registers_of {sinks} {
    set found {}
    foreach sink $sinks {
        if {$::sink_kind($sink) eq "register" && ![dict exists $::clock_registers [$sink getInst]]} {
            lappend found $sink
        }
    }
    return $found
}

proc arrivals {pins} {
    return [lmap pin $pins {set ::arrival_at($pin)}]
}

proc timed_sinks {sinks} {
    return [concat [registers_of $sinks] [lmap sink $sinks {expr {$::sink_kind($sink) eq "memory" ? $sink : [continue]}}]]
}

proc wire_of {net} {
    return [expr {[[$net getWire] getLength] / $::unit}]
}

# Sinks and cells of each clock, the clock with the most sinks first
set clocks [lsort -unique [lmap sink $sinks {set ::sink_clock($sink)}]]
foreach clock $clocks {
    set ::clock_sinks($clock) {}
    set cells [dict create]
    foreach sink $sinks {
        if {$::sink_clock($sink) eq $clock} {
            lappend ::clock_sinks($clock) $sink
            foreach inst [concat $::sink_root($sink) [path_of $::sink_driver($sink)]] {
                dict set cells $inst 1
            }
        }
    }
    set clock_cells_of($clock) [dict keys $cells]
}
set clocks [lsort -command {apply {{a b} {
    expr {[llength $::clock_sinks($b)] - [llength $::clock_sinks($a)]}}}} $clocks]

# =============================================================================
# Summary
# =============================================================================

line "Clock tree by stage at $label (corner $corner), late arrivals without derates, ps and um"
line "layout [file normalize $::env(FINAL_DEF)]"
line "coordinates are core coordinates, from the south-west corner of the core"
line
line [format "%-10s %7s %10s %6s %6s %6s %9s %10s %7s %10s" clock "clock" registers gates SRAMs cells least insertion skew "latest"]
line [format "%-10s %7s %66s" "" pins register]
foreach clock $clocks {
    set kinds [dict create register 0 gate 0 memory 0]
    foreach sink $::clock_sinks($clock) {
        dict incr kinds $::sink_kind($sink)
    }
    set values [arrivals [timed_sinks $::clock_sinks($clock)]]
    line [format "%-10s %7d %10d %6d %6d %6d %9.1f %10.1f %7.1f %10.1f" $clock [llength $::clock_sinks($clock)] \
        [llength [registers_of $::clock_sinks($clock)]] [dict get $kinds gate] [dict get $kinds memory] \
        [expr {[llength $clock_cells_of($clock)] - 1}] [low $values] [high $values] [expr {[high $values] - [low $values]}] \
        [high [arrivals [registers_of $::clock_sinks($clock)]]]]
    puts [format "%s  %-8s insertion %6.1f ps  least %6.1f ps  %d clock pins traced" \
        $label $clock [high $values] [low $values] [llength $::clock_sinks($clock)]]
}
line
line "Every clock pin was traced to a root port. Registers count without those that drive a clock"
line "(the divider), and least, insertion and skew are taken over registers and SRAMs, as the"
line "clock check takes them. Cells count every buffer, inverter, gate, divider and mux on the way."

# =============================================================================
# Stages
# =============================================================================

# One row per level and role. Delay runs from a cell's input pin to its
# output pin, wire from the output pin to the latest load, and reach is the
# Manhattan distance from the output pin to the farthest load. Speed is the
# reach over delay and wire, averaged over the row's cells.
proc stage_table {cells sinks} {
    set rows [dict create]
    foreach key $cells {
        set figures $::figures($key)
        dict lappend rows [list [dict get $figures level] [lsearch $::role_order [dict get $figures role]]] $key
    }
    line [format "%5s %-10s %5s  %-16s  %-13s  %-13s  %5s  %-13s  %-13s  %-15s" level role cells "fanout min/avg/max" \
        "wire avg/max" "reach avg/max" "um/ps" "delay avg/max" "wire ps avg/max" "out min/max"]
    foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $rows]]] {
        set members [dict get $rows $key]
        foreach field {fanout wire reach delay wire_delay arrival} {
            set $field [lmap member $members {dict get $::figures($member) $field}]
        }
        set speed [mean [lmap member $members {
            set stage [expr {[dict get $::figures($member) delay] + [dict get $::figures($member) wire_delay]}]
            expr {$stage > 0 ? [dict get $::figures($member) reach] / $stage : 0.0}
        }]]
        set masters [dict create]
        foreach member $members {
            dict incr masters [dict get $::figures($member) master]
        }
        line [format "%5d %-10s %5d  %4d %5.1f %5d  %6.1f %6.1f  %6.1f %6.1f  %5.2f  %6.1f %6.1f  %6.1f %6.1f  %7.1f %7.1f" \
            [lindex $key 0] [dict get $::figures([lindex $members 0]) role] [llength $members] \
            [low $fanout] [mean $fanout] [high $fanout] [mean $wire] [high $wire] [mean $reach] [high $reach] \
            $speed [mean $delay] [high $delay] [mean $wire_delay] [high $wire_delay] [low $arrival] [high $arrival]]
        set types [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $master $count}]
        line "                  [join $types {, }]"
    }
    set kinds [dict create]
    foreach sink $sinks {
        set kind [expr {[dict exists $::clock_registers [$sink getInst]] ? "divider" : $::sink_kind($sink)}]
        dict lappend kinds $kind $::arrival_at($sink)
    }
    line
    line [format "%-17s %6s  %7s %7s %7s" sinks pins min avg max]
    foreach kind {register memory gate divider} {
        if {[dict exists $kinds $kind]} {
            set values [dict get $kinds $kind]
            line [format "%-17s %6d  %7.1f %7.1f %7.1f" $kind [llength $values] [low $values] [mean $values] [high $values]]
        }
    }
}

# The roles met from the root to each sink, run-length coded
proc class_table {sinks} {
    set classes [dict create]
    foreach sink $sinks {
        set roles {}
        foreach inst [path_of $::sink_driver($sink)] {
            set role [dict get $::figures($inst) role]
            if {[llength $roles] > 0 && [lindex $roles end 0] eq $role} {
                lset roles end 1 [expr {[lindex $roles end 1] + 1}]
            } else {
                lappend roles [list $role 1]
            }
        }
        set text [join [lmap pair $roles {expr {[lindex $pair 1] > 1 ? "[lindex $pair 0] x[lindex $pair 1]" : [lindex $pair 0]}}] ", "]
        dict lappend classes "$text > $::sink_kind($sink)" $::arrival_at($sink)
    }
    set rows [lmap {class values} $classes {list [llength $values] $class $values}]
    line [format "%6s  %7s %7s %7s  %s" pins min avg max "cells from the root"]
    foreach row [lsort -index 0 -integer -decreasing $rows] {
        lassign $row count class values
        line [format "%6d  %7.1f %7.1f %7.1f  %s" $count [low $values] [mean $values] [high $values] $class]
    }
}

# Each cell from the root port to a sink. Wire is the routed length of the
# net into the cell.
proc path_table {sink} {
    line [format "%5s %-10s %-22s %8s %8s %8s %8s  %s" level role cell "x" "y" "wire in" "out ps" instance]
    set figures $::figures($::sink_root($sink))
    lassign [core_xy $::root_port($::sink_root($sink))] x y
    line [format "%5d %-10s %-22s %8.2f %8.2f %8s %8.1f  %s" 0 port "" $x $y "" [dict get $figures arrival] \
        [dict get $figures master]]
    foreach inst [path_of $::sink_driver($sink)] {
        set figures $::figures($inst)
        lassign [core_xy $inst] x y
        line [format "%5d %-10s %-22s %8.2f %8.2f %8.1f %8.1f  %s" [dict get $figures level] [dict get $figures role] \
            [dict get $figures master] $x $y [wire_of [$::cell_input($inst) getNet]] [dict get $figures arrival] \
            [plain [$inst getName]]]
    }
    lassign [core_xy [$sink getInst]] x y
    line [format "%5s %-10s %-22s %8.2f %8.2f %8.1f %8.1f  %s" "" $::sink_kind($sink) [[[$sink getInst] getMaster] getName] \
        $x $y [wire_of [$sink getNet]] $::arrival_at($sink) [pin_name $sink]]
}

foreach clock $clocks {
    title "Stages of $clock"
    stage_table $clock_cells_of($clock) $::clock_sinks($clock)
    line
    line "Level 0 is the root port and its net. Wire and reach are in um, delays in ps. Delay is the"
    line "cell's own, wire ps runs from its output to its latest load, and um/ps is the reach over both."
    line "Out is the arrival at the cells' outputs. A leaf drives register or SRAM clock pins."

    title "Paths of $clock by the cells on the way"
    class_table $::clock_sinks($clock)

    set registers [registers_of $::clock_sinks($clock)]
    if {[llength $registers] == 0} {
        continue
    }
    set ordered [lsort -command {apply {{a b} {expr {$::arrival_at($a) < $::arrival_at($b) ? -1 : $::arrival_at($a) > $::arrival_at($b)}}}} $registers]
    title "Path of $clock to its latest register"
    path_table [lindex $ordered end]
    title "Path of $clock to its earliest register"
    path_table [lindex $ordered 0]

    set memories [lmap sink $::clock_sinks($clock) {expr {$::sink_kind($sink) eq "memory" ? $sink : [continue]}}]
    if {[llength $memories] > 0} {
        set latest [lindex [lsort -command {apply {{a b} {expr {$::arrival_at($a) < $::arrival_at($b) ? -1 : $::arrival_at($a) > $::arrival_at($b)}}}} $memories] end]
        title "Path of $clock to its latest SRAM"
        path_table $latest
    }
}

# =============================================================================
# Regions
# =============================================================================

# The columns come from the floorplan generator's report, in core
# coordinates. The westmost column holds the core bands, core 0 at the north.
set band_count 4
set columns {}
set file [open $::env(FLOORPLAN_REPORT)]
foreach text [split [read $file] "\n"] {
    if {![string match column* $text]} {
        continue
    }
    if {![regexp {^column\s+(\S+)\s+(\S+)\s+to\s+(\S+)\s+um} $text -> name west east]
        || ![string is double -strict $west] || ![string is double -strict $east]} {
        fail "cannot read '$text' in $::env(FLOORPLAN_REPORT)"
    }
    lappend columns [list $name $west $east]
}
close $file
set columns [lsort -real -index 1 $columns]
set core_width  [expr {([$::core xMax] - [$::core xMin]) / $::unit}]
set core_height [expr {([$::core yMax] - [$::core yMin]) / $::unit}]
if {[llength $columns] == 0 || abs([lindex $columns end 2] - $core_width) > 0.01 || abs([lindex $columns 0 1]) > 0.01} {
    fail "the columns of $::env(FLOORPLAN_REPORT) do not span the core of the layout ($core_width um)"
}

proc region_line {name west east values} {
    if {[llength $values] == 0} {
        line [format "%-16s %8.2f %8.2f %7d" $name $west $east 0]
    } else {
        line [format "%-16s %8.2f %8.2f %7d  %7.1f %7.1f %7.1f" $name $west $east [llength $values] \
            [low $values] [mean $values] [high $values]]
    }
}

foreach clock $clocks {
    set registers [registers_of $::clock_sinks($clock)]
    if {[llength $registers] == 0} {
        continue
    }
    set by_column [dict create]
    set by_band   [dict create]
    foreach sink $registers {
        lassign [core_xy [$sink getInst]] x y
        set index 0
        while {$index < [llength $columns] - 1 && $x >= [lindex $columns [expr {$index + 1}] 1]} {
            incr index
        }
        dict lappend by_column $index $::arrival_at($sink)
        if {$index == 0} {
            set band [expr {min($band_count - 1, int(($core_height - $y) / ($core_height / $band_count)))}]
            dict lappend by_band $band $::arrival_at($sink)
        }
    }
    title "Arrival at the registers of $clock by column and band"
    line [format "%-16s %8s %8s %7s  %7s %7s %7s" column "x from" "x to" pins min avg max]
    set index 0
    foreach column $columns {
        lassign $column name west east
        region_line $name $west $east [expr {[dict exists $by_column $index] ? [dict get $by_column $index] : {}}]
        incr index
    }
    line
    line [format "%-16s %8s %8s %7s  %7s %7s %7s" "band, column [lindex $columns 0 0]" "y from" "y to" pins min avg max]
    for {set band 0} {$band < $band_count} {incr band} {
        set top [expr {$core_height - $band * $core_height / $band_count}]
        region_line "core $band" [expr {$top - $core_height / $band_count}] $top \
            [expr {[dict exists $by_band $band] ? [dict get $by_band $band] : {}}]
    }
}

# =============================================================================
# Clock gates
# =============================================================================

# Below each gate: the levels of buffers and inverters, their count, and the
# registers. The lead is the mean arrival at those registers less the
# arrival at the gate's clock pin, as the gate report takes it.
proc below {inst} {
    set registers {}
    set levels 0
    set cells 0
    if {[dict exists $::sink_cells $inst]} {
        foreach sink [dict get $::sink_cells $inst] {
            if {$::sink_kind($sink) eq "register"} {
                lappend registers $sink
            }
        }
    }
    if {[dict exists $::children $inst]} {
        foreach child [dict get $::children $inst] {
            lassign [below $child] child_registers child_levels child_cells
            lappend registers {*}$child_registers
            set levels [expr {max($levels, $child_levels + 1)}]
            incr cells [expr {$child_cells + 1}]
        }
    }
    return [list $registers $levels $cells]
}

set gates {}
foreach inst $clock_cells {
    if {$::cell_kind($inst) ne "gate"} {
        continue
    }
    lassign [below $inst] registers levels cells
    set clock_pin [lindex [clock_inputs $inst] 0]
    set values [arrivals $registers]
    if {[llength $values] == 0} {
        lappend gates [list $inst $levels $cells 0 $::arrival_at($clock_pin) "" "" ""]
        continue
    }
    set gate_arrival $::arrival_at($clock_pin)
    lappend gates [list $inst $levels $cells [llength $registers] $gate_arrival \
        [expr {[mean $values] - $gate_arrival}] [expr {[low $values] - $gate_arrival}] [expr {[high $values] - $gate_arrival}]]
}

title "Clock gates by the buffer levels below them"
line [format "%6s %6s  %-15s %-15s  %-21s" levels gates "registers" "cells below" "lead min/avg/max"]
set groups [dict create]
foreach gate $gates {
    dict lappend groups [lindex $gate 1] $gate
}
foreach levels [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $levels]
    set registers [lmap gate $members {lindex $gate 3}]
    set cells     [lmap gate $members {lindex $gate 2}]
    set leads     [lsearch -all -inline -not [lmap gate $members {lindex $gate 5}] ""]
    set text [format "%6d %6d  %5d to %5d  %5d to %5d" $levels [llength $members] [low $registers] [high $registers] \
        [low $cells] [high $cells]]
    if {[llength $leads]} {
        append text [format "  %6.1f %6.1f %6.1f" [low $leads] [mean $leads] [high $leads]]
    }
    line $text
}
line
line "[llength $gates] gates: [expr {[dict exists $groups 0] ? [llength [dict get $groups 0]] : 0}] drive their registers directly,"
line "[expr {[llength $gates] - ([dict exists $groups 0] ? [llength [dict get $groups 0]] : 0)}] drive one or more buffer levels."
line "The lead of a gate is the mean arrival at its registers less the arrival at its clock pin."

title "Clock gates, deepest first, then by lead"
line [format "%6s %6s %9s %8s  %-20s  %s" levels cells registers "CLK ps" "lead min/avg/max" gate]
foreach gate [lsort -integer -index 1 -decreasing [lsort -real -index 5 -decreasing [lmap gate $gates {
        expr {[lindex $gate 5] eq "" ? [lreplace $gate 5 7 0 0 0] : $gate}}]]] {
    lassign $gate inst levels cells registers gate_arrival lead first last
    line [format "%6d %6d %9d %8.1f  %6.1f %6.1f %6.1f  %s" $levels $cells $registers $gate_arrival \
        $first $lead $last [plain [$inst getName]]]
}

# =============================================================================
# SRAMs
# =============================================================================

foreach clock $clocks {
    set memories [lmap sink $::clock_sinks($clock) {expr {$::sink_kind($sink) eq "memory" ? $sink : [continue]}}]
    set registers [registers_of $::clock_sinks($clock)]
    if {[llength $memories] == 0 || [llength $registers] == 0} {
        continue
    }
    set values [arrivals $registers]
    set least  [low $values]
    set latest [high $values]
    set middle [mean $values]
    title "SRAM clock pins of $clock against its registers"
    line [format "registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $registers] $least $latest $middle]
    line
    line [format "%5s %8s %8s %8s %9s  %s" level x y "arrival" "from mean" "clock pin"]
    foreach sink [lsort -command {apply {{a b} {expr {$::arrival_at($a) < $::arrival_at($b) ? -1 : $::arrival_at($a) > $::arrival_at($b)}}}} $memories] {
        lassign [core_xy [$sink getInst]] x y
        set level [expr {$::sink_driver($sink) eq "" ? 0 : $::cell_level($::sink_driver($sink))}]
        set where [expr {$::arrival_at($sink) < $least ? "before the least register" \
                       : $::arrival_at($sink) > $latest ? "after the latest register" : ""}]
        line [format "%5d %8.2f %8.2f %8.1f %+9.1f  %s  %s" $level $x $y $::arrival_at($sink) \
            [expr {$::arrival_at($sink) - $middle}] [pin_name $sink] $where]
    }
}

close $::report

# =============================================================================
# Clock cells with their level
# =============================================================================

# The power split reads this list. A cell on the paths of several clocks is
# listed under the first clock, in name order.
set table [open $::env(STAGE_CELLS) w]
puts $table [join {instance cell clock level role fanout wire_um} \t]
set listed [dict create]
foreach clock $clocks {
    foreach inst $clock_cells_of($clock) {
        if {![info exists ::cell_kind($inst)] || [dict exists $listed $inst]} {
            continue
        }
        dict set listed $inst 1
        set row $::figures($inst)
        puts $table [join [list [plain [$inst getName]] [dict get $row master] $clock [dict get $row level] \
            [dict get $row role] [dict get $row fanout] [format %.2f [dict get $row wire]]] \t]
    }
}
close $table
if {[dict size $listed] != [llength $clock_cells]} {
    fail "[expr {[llength $clock_cells] - [dict size $listed]}] clock cells reach no clock's sinks"
}
puts "$label  [llength $clock_cells] clock cells, [llength $sinks] clock pins, report $::env(STAGE_REPORT)"
exit 0
