source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/place.odb
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# timing setup
# every endpoint has a required time and every register a clock
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_report "\n"] {^\s*$}]
puts "place check: check_setup reports [llength $setup_lines] lines"
foreach line [lrange $setup_lines 0 40] {
    puts "  $line"
}
if {[llength $setup_lines] > 0} {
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
