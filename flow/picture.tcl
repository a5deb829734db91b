# =============================================================================
# picture.tcl : picture of a placed DEF
# =============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram7_64x256.lef fakeram7_256x34.lef] {
    read_lef $lef_dir/$lef
}
read_def $::env(DEF)

# The supply straps and pins would hide the cells, and this session saves nothing,
# so they are dropped before the picture is taken.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    }
}
save_image -resolution 0.125 $::env(PICTURE)
