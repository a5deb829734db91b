# =============================================================================
# hold_cells.tcl : delay and area of hold buffer candidates
# =============================================================================

set cells    {BUFx2 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set slew     $::env(HOLD_SLEW)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach library $::env([string toupper $::env(HOLD_CORNER)]_LIB_FILES) {
    read_liberty $library
}

# -----------------------------------------------------------------------------
# One instance of each cell between ports
# -----------------------------------------------------------------------------

set netlist [file join [file dirname $::env(HOLD_CELLS_OUT)] hold_cells.v]
set stream  [open $netlist w]
set ports   {}
set body    {}
foreach cell $cells {
    lappend ports "in_$cell" "out_$cell"
    append body "  input in_$cell;\n  output out_$cell;\n"
    append body "  ${cell}_ASAP7_75t_L u_$cell (.A(in_$cell), .Y(out_$cell));\n"
}
puts $stream "module hold_cells ([join $ports {, }]);\n${body}endmodule"
close $stream
read_verilog $netlist
link_design hold_cells

# Each cell drives one BUFx2 input and 2 um of wire at the platform's M2
# estimate of 0.1845 fF/um.
set wire_capacitance [expr {2.0 * 0.1845}]
set load [expr {[get_property [lindex [get_lib_pins */BUFx2_ASAP7_75t_L/A] 0] capacitance] + $wire_capacitance}]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# -----------------------------------------------------------------------------
# Delay, slew and area
# -----------------------------------------------------------------------------

set out [open $::env(HOLD_CELLS_OUT) w]
puts $out "cell\tslew_in\tload\trise\tfall\tslew_out\tarea_liberty\tarea_lef"
foreach cell $cells {
    set edge   [get_timing_edges -from [get_pins u_$cell/A] -to [get_pins u_$cell/Y]]
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    puts $out [format "%s\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f\t%.5f\t%.5f" $cell $slew $load \
        [get_property $edge delay_max_rise] [get_property $edge delay_max_fall] \
        [get_property [get_pins u_$cell/Y] slew_max] \
        [get_property [get_lib_cells */${cell}_ASAP7_75t_L] area] $area]
}
close $out
