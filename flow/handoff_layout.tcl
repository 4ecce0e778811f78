source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)

read_db $out_dir/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# abstract, netlist and parasitics
write_abstract_lef $handoff_dir/$design.lef
write_verilog $handoff_dir/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/$design.spef
