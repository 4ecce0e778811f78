source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)

read_db $out_dir/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# abstract
write_abstract_lef $handoff_dir/$design.lef

# netlist without taps, fillers and decaps
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match -nocase {TAPCELL*} [$master getName]] || [string match -nocase {FILLER*} [$master getName]]
            || [string match -nocase {DECAP*} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v

# Parasitics for each corner of the sign-off, slow with maximum RC, fast with
# minimum RC. The kit's extraction rules hold a single model, so all three
# corners take model 0 and their files differ only in name.
foreach {layer resistance} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
foreach {corner model} {slow 0 typical 0 fast 0} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff_dir/${design}_$corner.spef
}
