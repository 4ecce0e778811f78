source flow/settings.tcl
source flow/clock_root.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/pdn.odb
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_sdc $::env(FLOW_SDC)
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)

# wire models
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

source flow/spares.tcl

# scan chains
source flow/scan_stitch.tcl

source flow/lockup_paths.tcl

# supplies of the lockup latches
global_connect

# the port has no driving cell, so repair sees no limit on its net until a
# buffer at the pin drives the enables
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set scan_enable_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $scan_enable_root_cell -net scan_en \
    -buffer_name scan_enable_root -net_name scan_enable_root_net \
    -location [list [expr {[$scan_enable_pin xCenter] / $dbu}] [expr {[$scan_enable_pin yCenter] / $dbu - 2.0}]]

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# scan enable tree
set scan_enable_buffers 0
set pending [list [[ord::get_db_block] findNet scan_en]]
while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            incr scan_enable_buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "place: scan_en tree of $scan_enable_buffers buffers and inverters"

# slow corner report
estimate_parasitics -placement
puts [format "timing: worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "timing: total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "timing: worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/place_setup.rpt
report_checks -path_delay max > $out_dir/place_worst.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/place_hold.rpt
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
