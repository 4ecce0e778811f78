source flow/settings.tcl
source flow/repair_setup.tcl
source flow/clock_root.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/place.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated on the trunk's layer, not at the platform's mean
set_wire_rc -clock -layer $trunk_layer

# a buffer at every data port, ahead of the tree so that repair times it
buffer_ports -inputs -outputs

# Shift times each scan input from the tree's mean arrival, but the flow
# constraints leave the scan inputs without hold, so repair never sees the
# chains' first flops. A short delay chain behind each scan input covers them.
# Repair would take the chain out again as needless, so it is kept untouched.
foreach port [get_ports scan_in*] {
    for {set stage 0} {$stage < $scan_input_delay_cells} {incr stage} {
        insert_buffer -buffer_cell $scan_input_delay_cell -net [get_full_name [get_nets -of_objects $port]]
    }
    set net [[$block findBTerm [get_full_name $port]] getNet]
    for {set stage 0} {$stage <= $scan_input_delay_cells} {incr stage} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set cell [$iterm getInst]
            }
        }
        set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$cell getName]]]
        set net [[$cell findITerm Y] getNet]
    }
}

# scan_clk reaches three mux gates across the die through one buffer
set scan_clock_pin [[$block findBTerm scan_clk] getBBox]
insert_buffer -buffer_cell $scan_clock_buffer_cell -net scan_clk -buffer_name clock_source_scan_clk \
    -net_name clock_source_net_scan_clk \
    -location [list [expr {[$scan_clock_pin xCenter] / $dbu}] [expr {[$scan_clock_pin yCenter] / $dbu - 2.0}]]
detailed_placement

# core trunk, lane gates at the taps, register files held back
source flow/clock_trunk.tcl

# the gate copies at the taps drive whole leaf trees
foreach net $gated_nets {
    set gate [[$net getFirstOutput] getInst]
    $gate swapMaster [$db findMaster $tap_gate_cell]
}

# link and apb trees from their mux, with any gate below the mux
proc mux_root_net {port} {
    set block [ord::get_db_block]
    foreach iterm [[$block findNet $port] getITerms] {
        if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[regexp {^OR} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "no merge cell behind the gate on $port"
}

set local_nets {}
foreach port {lnk_a pclk} {
    set pending [list [mux_root_net $port]]
    while {$pending ne {}} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend local_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
                && ![is_memory_gate [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
    }
}

# the mux's own flops hang on a tree of their own behind the port, so that
# the port drives only its gate and the flops stay out of the gate's path
set source_nets {}
foreach port {clk_a clk_b lnk_a lnk_b} {
    set loads {}
    set flop_pin ""
    set x 0
    set y 0
    foreach iterm [[$block findNet $port] getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend loads [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            set flop_pin $iterm
            set box [$inst getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
        }
    }
    if {$loads eq {}} {
        continue
    }
    set count [llength $loads]
    insert_buffer -buffer_cell $source_buffer_cell -net $port -load_pins $loads \
        -buffer_name clock_source_$port -net_name clock_source_net_$port \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    [$flop_pin getNet] setSigType CLOCK
    lappend source_nets [[$flop_pin getNet] getName]
    puts "cts: $port drives $count mux flops through clock_source_$port"
}
puts "cts: [llength $leaf_nets] core leaf nets, [llength $local_nets] link and apb nets, [llength $source_nets] mux flop nets"

clock_tree_synthesis -clk_nets [concat $leaf_nets $local_nets $source_nets] -buf_list $leaf_cells -root_buf $leaf_root_cell \
    -apply_ndr none -max_skew $leaf_skew

source flow/clock_memories.tcl

# Even out the core leaves. A leaf whose registers see the clock more than
# leaf_window before the latest gets a buffer at the root of its own tree, one
# a pass. The register-file gates stay on the tap ahead of the pads, so that a
# pad delays only registers.
proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_clock_pins {net} {
    set pins {}
    set pending [list $net]
    while {$pending ne {}} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {![[$inst getMaster] isBlock] && ![is_memory_gate $inst]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}


set leaf_drivers {}
foreach name $leaf_nets {
    lappend leaf_drivers [[$block findNet $name] getFirstOutput]
}
for {set pass 1} {$pass <= $leaf_passes} {incr pass} {
    estimate_parasitics -placement
    set latest {}
    foreach driver $leaf_drivers {
        set arrival ""
        foreach pin [register_clock_pins [$driver getNet]] {
            set pin_arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $pin_arrival > $arrival} {
                set arrival $pin_arrival
            }
        }
        lappend latest $arrival
    }
    set timed [lsearch -all -inline -not -exact $latest ""]
    set last [tcl::mathfunc::max {*}$timed]
    set padded 0
    foreach driver $leaf_drivers arrival $latest {
        if {$arrival eq "" || $arrival >= $last - $leaf_window} {
            continue
        }
        set loads {}
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal] && ![is_memory_gate [$iterm getInst]]} {
                lappend loads [sta_pin $iterm]
            }
        }
        set box [[$driver getInst] getBBox]
        insert_buffer -buffer_cell $leaf_delay_cell -net [[$driver getNet] getName] -load_pins $loads \
            -buffer_name clock_pad_ -net_name clock_pad_net_ \
            -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        incr padded
    }
    puts [format "cts: leaf pass %d, leaves from %.1f to %.1f ps, %d padded" $pass \
        [tcl::mathfunc::min {*}$timed] $last $padded]
    if {$padded == 0} {
        break
    }
}
detailed_placement

# chains along the leaves
source flow/scan_order.tcl
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/lockup_paths.tcl

# setup and hold at both corners
estimate_parasitics -placement
repair_setup_by_threshold $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# timing after repair
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $out_dir/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $out_dir/cts_hold_$corner.rpt
}
report_checks -path_delay max > $out_dir/cts_worst.rpt
report_checks -path_delay min > $out_dir/cts_worst_hold.rpt
puts [format "timing: worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "timing: total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "timing: worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_design_area

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
