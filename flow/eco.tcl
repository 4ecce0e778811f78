source flow/settings.tcl
source flow/repair_setup.tcl
set_thread_count $::env(THREADS)

# The functional pass works on the routed database and the shift pass on its
# result, each in a session of its own, since a session holds one set of
# constraints.
set mode $::env(ECO_MODE)
if {$mode eq "functional"} {
    set source $out_dir/route.odb
} elseif {$mode eq "shift"} {
    set source $out_dir/eco_functional.odb
} else {
    error "ECO_MODE is $mode, not functional or shift"
}
set target $out_dir/[expr {$mode eq "shift" ? "eco" : "eco_functional"}].odb

read_db $source
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc $::env(FLOW_SHIFT_SDC)
} else {
    read_sdc $::env(FLOW_SDC)
    source flow/lockup_paths.tcl
}
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# extracted wires, as at sign-off, for each corner
proc read_extraction {name} {
    global out_dir
    write_def $out_dir/$name.def
    set ::env(EXTRACT_DEF) $out_dir/$name.def
    set ::env(EXTRACT_SPEF) $out_dir/$name.spef
    exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $out_dir/${name}_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/$name.spef
    }
}

proc worst_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side path at the $corner corner"
    }
    return $worst
}

proc report_slack {mode step} {
    set report {}
    foreach corner {slow fast} {
        set setup [worst_slack $corner max]
        set hold [worst_slack $corner min]
        puts [format "eco: %s, %s, %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
            $mode $step $corner $setup $hold]
        lappend report $setup $hold
    }
    return $report
}

read_extraction eco_$mode
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $out_dir/eco_${mode}_before.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $out_dir/eco_${mode}_before.rpt
lassign [report_slack $mode before] slow_setup slow_hold fast_setup fast_hold
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "eco: $mode, before, $limits slew, capacitance and fanout violations"

# Shift has the whole scan period for setup, so only its hold is repaired.
set repair_setup [expr {$mode ne "shift" && min($slow_setup, $fast_setup) < $eco_setup_margin}]
set repair_hold [expr {min($slow_hold, $fast_hold) < $eco_hold_margin}]
set repair_limits [expr {$mode ne "shift" && $limits > 0}]

if {!$repair_setup && !$repair_hold && !$repair_limits} {
    puts "eco: $mode, nothing to repair"
    file copy -force $source $target
    exit
}

# cells and pins before the repair
set block [ord::get_db_block]
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# repair on the extracted wires
global_route -start_incremental
if {$repair_limits} {
    repair_design
}
if {$repair_setup} {
    repair_setup_by_threshold $eco_setup_margin
}
if {$repair_hold} {
    unset_dont_use $hold_cells
    repair_missed_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    set_dont_use $hold_cells
}

# Only new and resized cells are legalized, so the unchanged ones are locked
# around the detailed placement and set free again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and the nets that must be routed again
set added 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set changed_cells $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        dict set changed_cells $name 1
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $mode, $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets routed again"

# routes of the changed nets
global_route -end_incremental -congestion_report_file $out_dir/eco_${mode}_congestion.rpt
detailed_route -output_drc $out_dir/eco_${mode}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
puts "eco: $mode, $violations violations and $antennas antenna violations after detailed routing"
if {$violations > 0 || $antennas > 0} {
    error "the routes of the repaired nets are not clean"
}

# Extraction drops the router's patches, so the database is written first.
write_db $target

read_extraction eco_$mode
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $out_dir/eco_${mode}_after.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $out_dir/eco_${mode}_after.rpt
report_slack $mode after
report_design_area
