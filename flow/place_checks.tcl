source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/place.odb
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# timing setup
# every endpoint has a required time and every register a clock; an endpoint
# reached only from the asynchronous and static inputs counts as bounded,
# because the constraints give those inputs a maximum delay and no clock
set bounded_inputs [get_ports {core_rst_n link_rst_n presetn scan_en scan_mode scan_in*}]
set bounded_names [lmap port $bounded_inputs { get_full_name $port }]
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
set open_lines {}
set bounded 0
set tied_spares 0
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} {
        continue
    }
    set pins [get_pins -quiet $line]

    # a spare flop's clock stays on its group's low tie until a change uses it
    if {[regexp {^spare_g\d+_flop\d+/CLK$} $line] && [llength $pins] == 1
        && [regexp {^spare_g\d+_low$} [get_full_name [get_nets -of_objects $pins]]]} {
        incr tied_spares
        continue
    }
    if {[llength $pins] == 1} {
        set starts [lmap start [get_fanin -to $pins -startpoints_only -flat] { get_full_name $start }]
        set foreign [lmap start $starts { expr {$start in $bounded_names ? [continue] : $start} }]
        if {[llength $starts] > 0 && [llength $foreign] == 0} {
            incr bounded
            continue
        }
    }
    lappend open_lines $line
}
puts "place check: $bounded endpoints reached only from inputs with a maximum delay"
puts "place check: $tied_spares spare flop clock pins on a tie cell"
puts "place check: check_setup reports [llength $open_lines] other lines"
foreach line [lrange $open_lines 0 40] {
    puts "  $line"
}
if {[llength $open_lines] > 0} {
    incr failures
}

# macros
# each inside the core, on the manufacturing grid, fixed and apart from the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "place check: macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "place check: macro $name is off the manufacturing grid"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "place check: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
            && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            puts "place check: macros [$first getName] and [$second getName] overlap"
            incr failures
        }
    }
}
puts "place check: [llength $macros] macros"
if {[llength $macros] != 10} {
    puts "place check: expected 10 macros"
    incr failures
}

# supplies
# every supply pin of every instance is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr loose
            if {$loose <= 10} {
                puts "place check: [$inst getName]/[$mterm getName] is on no supply net"
            }
        }
    }
}
puts "place check: $loose supply pins off the grid nets"
if {$loose > 0} {
    incr failures
}
check_power_grid -net VDD
check_power_grid -net VSS

# netlist for the equivalence check
write_verilog -remove_cells [list $tap_master] $out_dir/place.v

puts "place check: $failures failures"
if {$failures > 0} {
    exit 1
}
