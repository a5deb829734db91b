# =============================================================================
# synthesis.tcl : gatesyn script of level ipf
# =============================================================================

# Words: RTL folder, output folder, and flat (the netlist for the layout) or
# grouped (modules kept as groups of cells, for the counts by unit).
lassign $argv rtl_dir out_dir hierarchy
if {$hierarchy eq ""} { set hierarchy flat }
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# SS LVT comes first: it sets the units (ps, fF) and gives the flops.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The RVT buffers only give the input driver named by the constraints.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x34.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_256x34.lef

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The small cells are left out as in the kit's own flow, to ease routing.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    DFFL*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [concat $rtl_dir/ipf_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] */ipf_pkg.sv]]]
read_rtl -top ipf {*}$sources

# Registers keep their names and polarity, so that the sign-off comparison
# with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The wrappers of a few cells are flattened into their parents, so that the
# clock mux output keeps the name that the constraints use.
if {$hierarchy eq "grouped"} {
    set_keep_hierarchy -all -across -min_size 10
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set constraints [file normalize constraints/ipf_func.sdc]
read_sdc -read_dir /opt/signoff $constraints

# axi_clk is created on the driver of this net, so the net keeps its name.
set_dont_touch [get_nets u_clock_mux.clk_out]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The inner stages guide the equivalence checker through the flat netlist.
# The kit's flops have only an inverted output and the registers keep their
# polarity, so a register read in its true form needs an inverter. High
# effort absorbs more of them into the logic that reads the register: 11,035
# inverters against 13,890 at medium effort on the gated RTL of release 1.1.
if {$hierarchy eq "flat"} {
    synthesize -effort high -stages $out_dir/stages
} else {
    synthesize -effort high
}

# The mux that drives axi_clk is renamed by mapping, so the constraints are
# read again for the reports to find the clock on the mapped cell.
read_sdc -read_dir /opt/signoff $constraints

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

report_results      > $out_dir/results.txt
report_cell_usage   > $out_dir/cell_usage.txt
report_design_area  > $out_dir/area.txt

if {$hierarchy eq "flat"} {
    report_checks -path_count 5 -format full > $out_dir/paths.txt
    foreach clock {clk axi_clk} {
        report_checks -path_count 1 -to [all_registers -clock $clock -data_pins] > $out_dir/worst_$clock.txt
    }
    write_netlist $out_dir/ipf.v
} else {
    write_netlist $out_dir/ipf_grouped.v
}
