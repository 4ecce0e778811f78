source flow/settings.tcl
set_thread_count $::env(THREADS)

# Shift times every port against the mean scan clock arrival, which the core
# tree sets, while the APB and link registers sit on the shorter pclk and link
# trees. The flow's constraints see only the functional clocks, so hold at
# those ports in shift is repaired here, in a session of its own with the
# shift constraints.
read_db $out_dir/cts.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
source flow/memory_hold.tcl
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_wire_rc -clock -layer $trunk_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
puts [format "timing: shift, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -corner fast -path_delay min -group_path_count 5 -format end > $out_dir/shift_hold_before.rpt

# hold only; setup in shift has the whole scan period
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -corner fast -path_delay min -group_path_count 5 -format end > $out_dir/shift_hold_after.rpt
puts [format "timing: shift, repaired, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts [format "timing: shift, repaired, worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

write_db $out_dir/shift_hold.odb
write_def $out_dir/shift_hold.def
