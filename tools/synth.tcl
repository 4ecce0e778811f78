lassign $argv netlist report_dir sdc_file samples_per_cycle threads liberty_files rtl_files

set_thread_count $threads

foreach liberty $liberty_files {
    read_liberty $liberty
}

# flops without a scan twin, scan flops and clock gates are left to scan insertion and the RTL
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# register names must survive for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sapele_esm -parameter SAMPLES_PER_CYCLE=$samples_per_cycle $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# clock muxes stay as instantiated at the tree roots
set_dont_touch [get_cells {u_core_mux.u_* u_link_mux.u_* u_pclk_mux.u_*}]

synthesize -stages $report_dir/stages

report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_self_check > $report_dir/self_check.txt
write_register_record $report_dir/registers.tsv

# cell counts for the run record
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
}
set out [open $report_dir/counts.txt w]
dict for {name value} $counts {
    puts $out "$name $value"
}
puts $out "slvt_percent [format %.1f [expr {100.0 * [dict get $counts slvt] / ([dict get $counts cells] - [dict get $counts macros])}]]"
close $out
report_design_area >> $report_dir/counts.txt
write_netlist $netlist
