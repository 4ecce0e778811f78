source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(HANDOFF_LAYOUT)

read_db $layout_dir/final.odb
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

# Parasitics for each corner of the sign-off, from the sign-off's extractor.
# The kit's extraction rules hold a single model, so the three files differ
# only in name.
set ::env(EXTRACT_DEF) $layout_dir/final.def
set ::env(EXTRACT_SPEF) $handoff_dir/${design}_slow.spef
exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $handoff_dir/extract.log
foreach corner {typical fast} {
    file copy -force $handoff_dir/${design}_slow.spef $handoff_dir/${design}_$corner.spef
}
