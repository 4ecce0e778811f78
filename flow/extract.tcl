source flow/settings.tcl

# the sign-off's extraction of a layout handed over as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer resistance} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
