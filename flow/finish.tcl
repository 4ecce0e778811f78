source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/eco.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)
source flow/lockup_paths.tcl
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Extraction drops the router's patches, so timing on extracted wires follows
# the writes. The timer sees the extraction only once it is read back from
# SPEF, and until then it times the routed design with no wire load at all.
# On the same layout the layout tool's extractor reads 12% more wire
# capacitance than the sign-off's, and none of its options closes the gap, so
# OpenROAD extracts the final DEF as the sign-off does.
set ::env(EXTRACT_DEF) $out_dir/final.def
set ::env(EXTRACT_SPEF) $out_dir/final.spef
exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $out_dir/final_extract.log
read_spef $out_dir/final.spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $out_dir/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $out_dir/final_hold_$corner.rpt
}
report_checks -path_delay max > $out_dir/final_worst.rpt
report_checks -path_delay min > $out_dir/final_worst_hold.rpt
puts [format "timing: extracted, worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "timing: extracted, total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "timing: extracted, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_design_area
