# =============================================================================
# handoff_model_check.tcl : port timing of the block's timing model
# =============================================================================

# The model is timed as a top would see it: one instance in a wrapper with
# the block's ports, the clock propagated from the clk port, no input drivers
# and the interface's 10 fF on every output. The figures match those of the
# flat timing in handoff_views.tcl: setup and hold requirement of each input
# and the late and early clock-to-output of each output, from the clk port.
read_liberty $::env(HANDOFF_CHECK_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ipf_wrapper

set period 1000
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

# The model's delay arcs carry no derates, so the design-wide derates of the
# model's constraints are applied here as the top applies its own.
set derates 0
set file [open $::env(HANDOFF_MODEL_SDC)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        set_timing_derate -$side $value
        incr derates
    }
}
close $file
if {$derates != 2} {
    utl::error FLW 937 "$::env(HANDOFF_MODEL_SDC) gives $derates design-wide derates, not an early and a late one"
}

set sample {}
set file [open $::env(HANDOFF_SAMPLE)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> port]} {
        lappend sample $port
    }
}
close $file

set output [open $::env(HANDOFF_MODEL_TIMING) w]
puts $output "# port kind ps, timing model [file tail $::env(HANDOFF_CHECK_LIB)] in a wrapper"
foreach name $sample {
    set port [get_ports $name]
    if {[llength $port] != 1} {
        utl::error FLW 935 "sample port $name is not a port of the model"
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock clk $port
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
            utl::error FLW 936 "sample port $name has no setup or hold arc in the model"
        }
        puts $output [format "%-24s %-6s %9.2f" $name setup [expr {$period - $setup}]]
        puts $output [format "%-24s %-6s %9.2f" $name hold [expr {-$hold}]]
    } else {
        set_output_delay 0 -clock clk $port
        puts $output [format "%-24s %-6s %9.2f" $name late \
            [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
        puts $output [format "%-24s %-6s %9.2f" $name early \
            [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
    }
}
close $output
