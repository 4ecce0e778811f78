# the settings of the build under account, which may be an earlier release's
if {[info exists ::env(HOLD_SETTINGS)]} {
    source $::env(HOLD_SETTINGS)
} else {
    source flow/settings.tcl
}
source flow/clock_root.tcl

set flow_dir $::env(HOLD_FLOW)
set table_dir $::env(HOLD_DIR)

proc is_hold_buffer {name} {
    regexp {^hold[0-9]+$} $name
}

# names of the hold buffers in one stage database
if {[info exists ::env(HOLD_STAGE)]} {
    set database $flow_dir/$::env(HOLD_STAGE).odb
    if {![file exists $database]} {
        error "no stage database $database"
    }
    read_db $database
    set names [open $table_dir/names_$::env(HOLD_STAGE).tsv w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_buffer [$inst getName]]} {
            puts $names "[$inst getName]\t[[$inst getMaster] getName]"
            incr count
        }
    }
    close $names
    puts "hold account: $::env(HOLD_STAGE), $count hold buffers"
    exit
}

# final database on the flow's extraction, with the constraints of one mode as
# they stand, without the extra register-file uncertainty of release
# 1.0.1 and without a repair margin
set mode $::env(HOLD_MODE)
foreach name {final.odb final.spef} {
    if {![file exists $flow_dir/$name]} {
        error "no $flow_dir/$name"
    }
}
read_db $flow_dir/final.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
set ::clock_tree_built 1
if {$mode eq "flow"} {
    read_sdc $::env(FLOW_SDC)
    source flow/lockup_paths.tcl
} elseif {$mode eq "shift"} {
    read_sdc $::env(FLOW_SHIFT_SDC)
} else {
    error "HOLD_MODE is $mode, not flow or shift"
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}
set block [ord::get_db_block]

# margins of the flow's sessions, for the tables
set margins [open $table_dir/margins.tsv w]
foreach name {hold_margin shift_hold_margin eco_hold_margin} {
    puts $margins "$name\t[set $name]"
}
if {[info exists memory_hold_uncertainty]} {
    puts $margins "memory_hold_uncertainty\t$memory_hold_uncertainty"
}
close $margins

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
if {$hold_buffers eq {}} {
    error "no hold buffers in $flow_dir/final.odb"
}

# Each hold buffer on a path adds its cell delay and the wire into its input,
# so its share is the arrival at its output less that at the pin ahead of its input.
proc path_summary {path_end} {
    set names {}
    set arrivals {}
    foreach point [get_property $path_end points] {
        lappend names [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set holds {}
    for {set index 2} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer]} {
            set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 2}]]}]
            lappend holds [format "%s=%.3f" $buffer $delay]
        }
    }
    list [format %.3f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
        [format %.3f [lindex $arrivals 0]] [join $holds ";"]
}

# worst path through each hold buffer at each corner
set endpoints {}
set starts {}
set rows [open $table_dir/buffers_$mode.tsv w]
foreach inst $hold_buffers {
    set name [$inst getName]
    foreach corner {slow fast} {
        set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner] 0]
        if {$path_end eq ""} {
            puts $rows "$name\t$corner\tnone"
            continue
        }
        set endpoint [get_property $path_end endpoint]
        dict set endpoints [get_full_name $endpoint] $endpoint
        set summary [path_summary $path_end]
        dict set starts [lindex $summary 1] 1
        puts $rows [join [list $name $corner path [get_full_name $endpoint] {*}$summary] "\t"]
    }
}
close $rows

# worst setup path through each hold buffer at the slow corner, for what the
# hold cells cost on paths that they share with long ones
if {$mode eq "flow"} {
    set rows [open $table_dir/setup.tsv w]
    foreach inst $hold_buffers {
        set name [$inst getName]
        set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max -scenes slow] 0]
        if {$path_end eq ""} {
            puts $rows "$name\tnone"
        } else {
            puts $rows [format "%s\t%.3f" $name [get_property $path_end slack]]
        }
    }
    close $rows
}

# driver and load count of each hold buffer, for the chains
set cells [open $table_dir/cells.tsv w]
foreach inst $hold_buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    puts $cells [join [list [$inst getName] [$master getName] $driver_name $sinks $area] "\t"]
}
close $cells

# clock net and tree of the instance behind a pin; a port has neither
proc pin_facts {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return [list "" "" port 0 "" ""]
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    # a database read from DEF keeps the escapes of bus brackets in its names
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the final database"
    }
    set clock_net ""
    set root ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock_net [[$clock_pin getNet] getName]
        set root [clock_root $clock_pin]
    }
    set master [$inst getMaster]
    list $inst_name [string range $pin_name [expr {$slash + 1}] end] [$master getName] [$master isBlock] $clock_net $root
}

# figures of a JSON report; pin names hold brackets, so a section ends at the
# key that follows it
proc last_arrival {report section next} {
    set start [string first "\"$section\"" $report]
    set stop [string first "\"$next\"" $report $start]
    if {$start < 0 || $stop < 0} {
        return ""
    }
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} [string range $report $start $stop]]
    if {$arrivals eq {}} {
        return ""
    }
    format %.3f [expr {[lindex $arrivals end] * 1e12}]
}

proc report_value {report key} {
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $report -> value]} {
        error "no $key in a JSON path report"
    }
    expr {$value * 1e12}
}

# worst path into each endpoint that a hold buffer serves, with the clock
# arrivals at both registers
set pins [dict merge $endpoints $starts]
set rows [open $table_dir/endpoints_$mode.tsv w]
dict for {endpoint_name endpoint} $endpoints {
    foreach corner {slow fast} {
        set path_end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $corner] 0]
        if {$path_end eq ""} {
            puts $rows "$endpoint_name\t$corner\tnone"
            continue
        }
        set summary [path_summary $path_end]
        set check [expr {[$path_end margin] * 1e12}]
        set required [expr {[$path_end data_required_time] * 1e12}]
        # an output port has no capture clock path
        set target [$path_end target_clk_path]
        set capture [expr {$target eq "NULL" ? "" : [$target arrival] * 1e12}]

        # a new report drops the path ends found before it
        sta::with_output_to_variable text \
            [list report_checks -to $endpoint -path_delay min -scenes $corner -format json]
        set launch [last_arrival $text source_clock_path source_path]
        set crpr [report_value $text crpr]

        set figures [list "" [format %.3f $check] [format %.3f $crpr] ""]
        if {$capture ne ""} {
            lset figures 0 [format %.3f $capture]
            lset figures 3 [format %.3f [expr {$required - $capture - $check - $crpr}]]
        }
        puts $rows [join [list $endpoint_name $corner path $endpoint_name {*}$summary $launch {*}$figures] "\t"]
        dict set pins [lindex $summary 1] 1
    }
}
close $rows

set rows [open $table_dir/pins_$mode.tsv w]
foreach pin_name [dict keys $pins] {
    puts $rows [join [list $pin_name {*}[pin_facts $pin_name]] "\t"]
}
close $rows
puts "hold account: $mode, [llength $hold_buffers] hold buffers, [dict size $endpoints] endpoints"
