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
write_netlist $netlist
