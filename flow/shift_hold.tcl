source flow/settings.tcl
set_thread_count $::env(THREADS)

# Shift times every port against the mean scan clock arrival, which the core
# tree sets, while the APB and link registers sit on the shorter pclk and link
# trees. The flow's constraints see only the functional clocks, so hold at
# those ports in shift is repaired here, under the shift constraints. The flow
# constraints come along as a second mode, so that the repair sees functional
# setup and keeps its buffers off paths that are short of it.
read_db $out_dir/cts.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
set ::clock_tree_built 1
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)

set_mode functional
define_scene functional_slow -mode functional -liberty $liberty_files
define_scene functional_fast -mode functional -liberty $fast_liberty_files
read_sdc $::env(FLOW_SDC)
source flow/lockup_paths.tcl
set_mode shift

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_wire_rc -clock -layer $trunk_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

proc worst_slack {scenes side} {
    set worst ""
    foreach path [find_timing_paths -scenes $scenes -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_slack {step} {
    puts [format "timing: shift, %s, worst hold slack %.1f ps, worst setup slack %.1f ps" $step \
        [worst_slack {slow fast} min] [worst_slack {slow fast} max]]
    puts [format "timing: functional, %s, worst hold slack %.1f ps, worst setup slack %.1f ps" $step \
        [worst_slack {functional_slow functional_fast} min] [worst_slack {functional_slow functional_fast} max]]
}

estimate_parasitics -placement
report_slack before
report_checks -scenes fast -path_delay min -group_path_count 5 -format end > $out_dir/shift_hold_before.rpt

# hold only; setup in shift has the whole scan period
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -scenes fast -path_delay min -group_path_count 5 -format end > $out_dir/shift_hold_after.rpt
report_slack repaired

write_db $out_dir/shift_hold.odb
write_def $out_dir/shift_hold.def
