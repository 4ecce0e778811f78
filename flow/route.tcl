source flow/settings.tcl
source flow/repair_setup.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/shift_hold.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global route, which stops the stage on an edge over its full capacity and
# reports the edges over the capacity that the adjustment leaves
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $out_dir/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
puts [format "timing: global route, worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "timing: global route, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
global_route -start_incremental
repair_design
repair_setup_by_threshold $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "timing: repaired, worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "timing: repaired, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# the kit states no antenna rules and the platform has no diode, so any
# antenna violation stops the stage
set antennas [check_antennas]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    error "antenna violations on the global routes, and no diode to repair them"
}

# detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
set antennas [check_antennas]
puts "route: $antennas antenna violations after detailed routing"

write_db $out_dir/route.odb
write_def $out_dir/route.def
