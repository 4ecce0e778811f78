# the worst path to every setup endpoint below a slack limit, one mode at the
# slow corner, on a placed or routed database
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(CLASSES_DB)
foreach liberty $liberty_files {
    read_liberty $liberty
}
source $::env(LAYOUT_TIMER)

# port budgets count from the mean clock arrival once the tree is built, so
# the wires come before the constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
if {$::env(CLASSES_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_spef $::env(CLASSES_SPEF)
    read_sdc $::env(CLASSES_SDC)
} else {
    read_sdc $::env(CLASSES_SDC)
    estimate_parasitics -placement
}

# before the tree, clocks are ideal as in the flow, or one net's slew clocks every flop
if {$::env(CLASSES_IDEAL)} {
    unset_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(CLASSES_SLACK) -digits 2 > $::env(CLASSES_REPORT)
puts [format "classes: worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
