# =============================================================================
# handoff_views.tcl : hand-off constraints, parasitics and timing models
# =============================================================================

# Each session loads one corner only (HANDOFF_CORNER is WC, TC or BC), since
# a generated clock mixes the corners when several are loaded.

set step   $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set label  [dict get {WC SS TC TT BC FF} $corner]

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, or an empty list
# where the clock does not reach it.
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late]
    }
    return {}
}

# The registers that the port budgets count from: every rising-edge flop of
# the clock, without macros and without the cells that drive a clock (clock
# gates and the divider).
proc budget_registers {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean of the mid arrivals (half way between early and late, derates on) at
# the budget registers, and their count.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [budget_registers $clock] {
        set times [rise_arrival $pin $clock]
        if {[llength $times] == 2} {
            set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 931 "$clock reaches no register of the port budgets"
    }
    return [list [expr {$sum / $count}] $count]
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

read_db $::env(HANDOFF_DATABASE)

# The macros' views and the input driver's come from ADDITIONAL_LIBS, which
# names the driver's SS view.
foreach library [concat $::env(${corner}_NLDM_LIB_FILES) [string map [list _SS_ _${label}_] $::env(ADDITIONAL_LIBS)]] {
    read_liberty $library
}

# The hand-off constraints are read back and written out again, so that they
# can be compared with the resolved project constraints.
if {$step eq "reread"} {
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -digits 4 $::env(HANDOFF_REREAD_SDC)
    exit
}

# The final layout's extraction with the kit's cut resistances, the same
# for every corner
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Constraints with resolved budgets
# -----------------------------------------------------------------------------

# The sdc step reads the project constraints of one mode at SS with the
# tree's arrivals and writes them out, each budget against its reference pin.
if {$step eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_PROJECT_SDC)
    write_sdc -digits 4 $::env(HANDOFF_RAW_SDC)

    set output [open $::env(HANDOFF_PORTS) w]
    foreach port [get_ports *] {
        puts $output [get_full_name $port]
    }
    close $output

    # Clock reference of every budget: the clock, the reference pin, the pin's
    # mid arrival, the mean over the budget registers and their count.
    set file [open $::env(HANDOFF_RAW_SDC)]
    set text [read $file]
    close $file
    set references {}
    foreach {-> clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references [list $clock $pin] 1
    }
    set output [open $::env(HANDOFF_REFERENCES) w]
    puts $output "# clock reference_pin pin_arrival_ps mean_arrival_ps registers ($label)"
    foreach key [dict keys $references] {
        lassign $key clock pin
        lassign [rise_arrival [get_pins $pin] $clock] early late
        lassign [mean_arrival $clock] mean count
        puts $output [format "%s %s %.1f %.1f %d" $clock $pin [expr {($early + $late) / 2.0}] $mean $count]
    }
    close $output
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The corner step writes the model, the flat port timing that it is checked
# against and the model's header. The model's constraints have neither
# drivers nor port delays, so that the clock port's driver is not counted
# into every arc.
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name ipf_$label $::env(HANDOFF_LIB).body

# -----------------------------------------------------------------------------
# Flat port timing
# -----------------------------------------------------------------------------

# For each port of the sample, from the clock port at time zero and without
# uncertainty or reconvergence credit, as a timing model counts: the setup
# and hold requirement of an input, and the late and early clock-to-output
# of an output, each the worst over edges and paths. Path ends give seconds
# and port properties the session's ps.

set sample {}
set file [open $::env(HANDOFF_SAMPLE)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> port]} {
        lappend sample $port
    }
}
close $file

set output [open $::env(HANDOFF_FLAT) w]
puts $output "# port kind ps, flat timing of the final database at $label"
foreach name $sample {
    set port [get_ports $name]
    if {[llength $port] != 1} {
        utl::error FLW 932 "sample port $name is not a port of the design"
    }
    set clock [expr {[string match axi_* $name] ? "axi_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        foreach check {setup hold} side {max min} {
            set launch [tcl::mathfunc::$side [get_property $port arrival_${side}_rise] [get_property $port arrival_${side}_fall]]
            set worst ""
            foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 200 -endpoint_path_count 2] {
                set data [expr {[$path_end data_arrival_time] - $launch * 1e-12}]
                set capture [$path_end target_clk_delay]
                set margin [$path_end margin]
                if {$check eq "setup"} {
                    set value [expr {($data - $capture + $margin) * 1e12}]
                } else {
                    set value [expr {($capture + $margin - $data) * 1e12}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst eq ""} {
                utl::error FLW 933 "sample port $name reaches no register in a $check check"
            }
            puts $output [format "%-24s %-6s %9.2f" $name $check $worst]
        }
    } else {
        set_output_delay 0 -clock $clock $port
        puts $output [format "%-24s %-6s %9.2f" $name late \
            [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
        puts $output [format "%-24s %-6s %9.2f" $name early \
            [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
    }
}
close $output

# -----------------------------------------------------------------------------
# Clock arrivals and insertion delay for the model's header
# -----------------------------------------------------------------------------

# The budgets count from the SDC's reference pins, with the derates on.
set references {}
set file [open $::env(HANDOFF_REFERENCES)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) (\S+) } $line -> clock pin] && $clock ne "#"} {
        lassign [rise_arrival [get_pins $pin] $clock] early late
        lassign [mean_arrival $clock] mean count
        lappend references [list $clock $pin [expr {($early + $late) / 2.0}] $mean $count]
    }
}

# Insertion delay is the late arrival of the rising edge at every register
# and macro clock pin, without derates, as the project's clock check counts.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeram7_*]

# all_registers already returns the SRAMs' clock pins, so each pin is
# counted once by name.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins [get_full_name $macro]/clk]
    dict set sinks [get_full_name $pin] $pin
}
set insertion {}
foreach pin [dict values $sinks] {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(CLOCK_DIVIDER) [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    foreach clock {clk axi_clk} {
        set times [rise_arrival $pin $clock]
        if {[llength $times] == 2} {
            dict lappend insertion $clock [lindex $times 1]
        }
    }
}

# -----------------------------------------------------------------------------
# Model with its header
# -----------------------------------------------------------------------------

set output [open $::env(HANDOFF_LIB) w]
puts $output "/*"
puts $output "  [file tail $::env(HANDOFF_LIB)] : timing model of level ipf at $label, mode $::env(HANDOFF_MODE)"
puts $output ""
puts $output "  Generated by flow/handoff_views.tcl from the final database, its"
puts $output "  extraction and the hand-off constraints of mode $::env(HANDOFF_MODE) without"
puts $output "  drivers or port delays. Every arc counts from the clk port. Setup and"
puts $output "  hold arcs carry the derates of those constraints, delay arcs carry none"
puts $output "  and take the cell delay derates of the top. The top must propagate the"
puts $output "  clock into the model, or its clock tree arcs are left out."
puts $output ""
puts $output "  Port budgets count from the mean clock arrival at the registers. The"
puts $output "  hand-off constraints take as reference the clock pin of the register"
puts $output "  nearest that mean at SS. Mid arrivals at $label, derates on, no driver"
puts $output "  on the clk port as in the arcs:"
foreach reference $references {
    lassign $reference clock pin arrival mean count
    puts $output [format "    %-8s reference %-48s %6.1f ps, mean of %d registers %6.1f ps" \
        $clock $pin $arrival $count $mean]
}
puts $output ""
puts $output "  Insertion delay at $label, late arrival at the register and macro clock"
puts $output "  pins, derates off, no driver on the clk port:"
foreach clock {clk axi_clk} {
    if {![dict exists $insertion $clock]} {
        utl::error FLW 934 "$clock reaches no clock pin"
    }
    set values [dict get $insertion $clock]
    puts $output [format "    %-8s %6.1f ps, least %6.1f ps, %d pins" \
        $clock [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [llength $values]]
}
puts $output "*/"
set file [open $::env(HANDOFF_LIB).body]
fcopy $file $output
close $file
close $output
file delete $::env(HANDOFF_LIB).body
