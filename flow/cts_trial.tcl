source flow/settings.tcl
source flow/clock_root.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/place.odb
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are estimated on the trunk's layer, not at the platform's mean
set_wire_rc -clock -layer $trunk_layer

source flow/clock_trunk.tcl

clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells -root_buf $trunk_cell -apply_ndr none
source flow/clock_memories.tcl

# latency at the slow corner, derates of the constraints included, each
# source alone as the mode's case analysis leaves it
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gates {}
foreach input {A B C} {
    set gate_inst [[[[$merge findITerm $input] getNet] getFirstOutput] getInst]
    dict set gates [[[$gate_inst findITerm CLK] getNet] getName] [string map {[ \\[ ] \\]} [$gate_inst getName]]
}
set memory_cells [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set flop_cells [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DLL*"]
file delete -force $out_dir/cts_trial_latency.rpt

# a mode opens its own source's gate and closes the others
proc open_gate {gate open} {
    catch {unset_case_analysis [get_pins $gate/GCLK]}
    catch {unset_disable_timing -from CLK -to GCLK [get_cells $gate]}
    if {!$open} {
        set_case_analysis 0 [get_pins $gate/GCLK]
        set_disable_timing -from CLK -to GCLK [get_cells $gate]
    }
}

# earliest and latest latency at the clock pins that the timer still sees
proc latency_range {clock} {
    sta::with_output_to_variable report {
        report_clock_latency -clocks $clock -digits 1
    }
    if {![regexp {\n\s+(\d+\.\d)\s+network latency (\S+)\n\s+(\d+\.\d)\s+network latency (\S+)\n-+\n} $report -> early early_pin late late_pin]} {
        error "no latency in the report for $clock"
    }
    return [list $early $early_pin $late $late_pin]
}

# the mux's own registers run on the source clock and are counted apart
set source_flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match "port:*" [clock_root [$inst findITerm CLK]]]} {
        lappend source_flops [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
}

foreach clock {clk_a clk_b} {
    dict for {source gate} $gates {
        open_gate $gate [expr {$source eq $clock}]
    }
    report_clock_latency -clocks $clock -digits 1 >> $out_dir/cts_trial_latency.rpt
    report_clock_skew -clocks $clock -digits 1 >> $out_dir/cts_trial_latency.rpt
    set_disable_timing $source_flops
    lassign [latency_range $clock] -> -> all_latency all_pin
    set_disable_timing $memory_cells
    lassign [latency_range $clock] flop_early -> flop_latency flop_pin
    unset_disable_timing $memory_cells
    set_disable_timing $flop_cells
    lassign [latency_range $clock] memory_early -> memory_latency memory_pin
    unset_disable_timing $flop_cells
    unset_disable_timing $source_flops
    puts "timing: $clock worst latency $all_latency ps at $all_pin"
    puts "timing: $clock to flops $flop_early to $flop_latency ps, latest at $flop_pin"
    puts "timing: $clock to register files $memory_early to $memory_latency ps, latest at $memory_pin"
}

write_db $out_dir/cts_trial.odb
write_def $out_dir/cts_trial.def
