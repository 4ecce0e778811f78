source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/final.odb
foreach liberty $::env(FLOW_TYPICAL_LIBS) {
    read_liberty $liberty
}
read_sdc constraints/${design}_high.sdc
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
# the grid analysis needs the cut resistances too
foreach {layer resistance} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
set ::env(EXTRACT_DEF) $out_dir/final.def
set ::env(EXTRACT_SPEF) $out_dir/power.spef
exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $out_dir/power_extract.log
read_spef $out_dir/power.spef

# cells at the timer's default activity, register files at their stated power
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_power {fakeregfile_128x64 1.5e-3 fakeregfile_64x64 1.0e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
report_power > $out_dir/power.rpt

# Feed points under the bumps. Each rail has its bumps on a square grid of
# bump_pitch about the die center, VSS offset by half a pitch in both
# directions. A bump's pad covers 16 um of every M9 strap of its net under it,
# so each such strap is fed at points 2 um apart along the pad.
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 2.0
set supply_voltage 0.7
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc m9_straps {net_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $straps
}

set toml [open $out_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} offset {0.0 0.5} voltage [list $supply_voltage 0.0] {
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    set first_x [expr {fmod($die_width / 2.0 + $offset * $bump_pitch, $bump_pitch)}]
    set first_y [expr {fmod($die_height / 2.0 + $offset * $bump_pitch, $bump_pitch)}]
    for {set bump_x $first_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first_y} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap x bottom top
                if {abs($x - $bump_x) > $bump_pad / 2.0} {
                    continue
                }
                for {set y [expr {$bump_y - ($bump_pad - $feed_step) / 2.0}]} {$y < $bump_y + $bump_pad / 2.0} {set y [expr {$y + $feed_step}]} {
                    if {$y >= $bottom && $y <= $top} {
                        lappend points [list $x $y]
                        incr fed
                    }
                }
            }
            if {$fed == 0} {
                error "no M9 strap of $net under the bump at $bump_x $bump_y"
            }
            incr bumps
        }
    }

    set vsrc [open $out_dir/power_sources_$net.csv w]
    set entries {}
    foreach point $points {
        lassign $point x y
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $m9_width $voltage]
        lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
    close $vsrc
    puts $toml "sources.$net = \[[join $entries {, }]\]"
    puts "power: $net fed at [llength $points] points on its M9 straps under $bumps bumps"

    # static drop at those points
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $out_dir/power_sources_$net.csv \
        -voltage_file $out_dir/power_voltage_$net.csv
    set channel [open $out_dir/power_voltage_$net.csv]
    set worst 0.0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 3 || ![string is double -strict [string trim [lindex $fields end]]]} {
            continue
        }
        set worst [expr {max($worst, abs([string trim [lindex $fields end]] - $voltage))}]
    }
    close $channel
    puts [format "power: %s worst static drop %.2f mV, %.2f %% of %.2f V" $net [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $supply_voltage}] $supply_voltage]
}
close $toml
