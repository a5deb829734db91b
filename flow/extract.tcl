# =============================================================================
# extract.tcl : parasitics of a final layout with the kit's vias
# =============================================================================

# A fresh database from the final DEF, so that no estimate setting of the
# flow reaches the extraction.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Resistance per cut in ohms. The technology LEF and the extraction rules
# hold none, and the platform's RC script gives these figures in kilo-ohms
# for the estimates (17.2 ohm stored as 0.0172), so the extractor would take
# every via as a short. V8 and V9 carry only the power grid.
set cut_resistance {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6  8.2
    V7  8.2
    V8  6.3
}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
