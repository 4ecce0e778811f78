# The spliced layout: rule check of the whole routed design, the final
# database and netlist, and timing of each mode at both corners on extracted
# wires. The functional session writes the database; the shift session reads it.
source flow/settings.tcl
set_thread_count $::env(THREADS)

set eco_dir $::env(ECO_OUT)
set mode $::env(ECO_MODE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $::env(LAYOUT_TIMER)
if {$mode eq "functional"} {
    read_def $eco_dir/spliced.def
    set markers [check_routed_layout $eco_dir/final_drc.rpt]
    puts "eco finish: $markers markers in the rule check of the routed layout"
    if {$markers > 0} {
        error "the spliced layout breaks the routing rules"
    }
    write_db $eco_dir/final.odb
    write_def $eco_dir/final.def
    write_verilog $eco_dir/final.v
} elseif {$mode eq "shift"} {
    read_def $eco_dir/final.def
} else {
    error "ECO_MODE is $mode, not functional or shift"
}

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

# the sign-off's extraction, read for both corners
if {$mode eq "functional"} {
    set ::env(EXTRACT_DEF) $eco_dir/final.def
    set ::env(EXTRACT_SPEF) $eco_dir/final.spef
    exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $eco_dir/final_extract.log
}
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/final.spef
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
        error "no timed path at the $corner corner"
    }
    return $worst
}

set misses 0
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [worst_slack $corner $side]
        puts [format "eco finish: %s, %s corner, worst %s slack %.1f ps" $mode $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        if {$worst < 0} {
            incr misses
        }
    }
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $eco_dir/${mode}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $eco_dir/${mode}_hold_$corner.rpt
}

# paths through the change, for the record
set changed [get_cells -quiet spare_*]
if {$changed ne {}} {
    report_checks -through [get_pins -quiet -of_objects $changed -filter "direction == output"] -path_delay max \
        -corner slow -group_path_count 3 > $eco_dir/${mode}_change_setup.rpt
    report_checks -through [get_pins -quiet -of_objects $changed -filter "direction == output"] -path_delay min \
        -corner fast -group_path_count 3 > $eco_dir/${mode}_change_hold.rpt
}
if {$misses > 0} {
    error "the changed layout misses timing in $mode; repair it with spare cells"
}
