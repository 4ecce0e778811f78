source flow/settings.tcl

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SDC POWER_OUT} {
    if {![info exists ::env($name)]} {
        error "power groups: $name is not set"
    }
}
set database $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set constraints $::env(POWER_SDC)
set out $::env(POWER_OUT)
foreach input [list $database $parasitics $activity_file $constraints] {
    if {![file readable $input]} {
        error "power groups: cannot read $input"
    }
}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.tsv $out/*.rpt $out/*.rst]
set channel [open $out/inputs.tsv w]
puts $channel "database\t[file normalize $database]\nparasitics\t[file normalize $parasitics]"
puts $channel "activity\t[file normalize $activity_file]\nconstraints\t$constraints"
close $channel

# the net on a pin, or an empty string where the pin is left open
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

read_db $database
foreach liberty $::env(FLOW_TYPICAL_LIBS) {
    read_liberty $liberty
}
read_sdc $constraints
read_spef $parasitics

# Activity of the sign-off's workload, one line a pin or port, keyed by the
# full name with "/" turned into "." and in transitions a second. The lines
# are read as data, since the file's own loader calls timer internals that
# the layout tool lacks.
set activity [dict create]
set channel [open $activity_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {[catch {lassign $line command variable value}] || [llength $value] != 2
            || ![regexp {^::so::activity\((.+)\)$} $variable -> key]
            || ![string is double -strict [lindex $value 0]] || ![string is double -strict [lindex $value 1]]} {
        error "power groups: $activity_file line $line_number is not a pin activity: $line"
    }
    dict set activity $key $value
}
close $channel
if {[dict size $activity] == 0} {
    error "power groups: $activity_file holds no pin activity"
}
puts "power groups: [dict size $activity] activities read from $activity_file"

# every signal pin and input port takes its workload activity, grouped by value
set pin_groups [dict create]
set port_groups [dict create]
set missing {}
set annotated 0
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[pin_net $pin] eq ""} {
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![dict exists $activity $key]} {
            lappend missing $key
            continue
        }
        dict lappend pin_groups [dict get $activity $key] $pin
        incr annotated
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set key [get_full_name $port]
    if {![dict exists $activity $key]} {
        lappend missing $key
        continue
    }
    dict lappend port_groups [dict get $activity $key] $port
}
if {[llength $missing] > 0} {
    error "power groups: [llength $missing] pins or ports have no activity, first [lrange $missing 0 4]"
}

# The timer takes a density in transitions a library time unit. The first
# group is read back to confirm the scale before the rest are set.
set density_scale 1e-12
set first 1
dict for {value pins} $pin_groups {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * $density_scale}] -duty $duty
    if {$first && $density > 0} {
        set read_back [lindex [get_property [lindex $pins 0] activity] 0]
        if {abs($read_back - $density) > 1e-6 * $density} {
            error "power groups: density $density set as [expr {$density * $density_scale}] reads back as $read_back"
        }
        set first 0
    }
}
dict for {value ports} $port_groups {
    lassign $value density duty
    set_power_activity -input_ports $ports -density [expr {$density * $density_scale}] -duty $duty
}
puts "power groups: $annotated pins and [llength [get_ports *]] ports annotated"

report_power -digits 4 > $out/power.rpt
report_power -digits 4

# power of each instance, in watts; registers and register files are those
# whose clock pins are then measured alone
set scene [sta::cmd_scene]
set clocked {}
set instance_count 0
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        continue
    }
    set master [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $master {*}[sta::instance_power $inst $scene]] \t]
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master] || [[[ord::get_db] findMaster $master] isBlock]} {
        lappend clocked $inst
    }
    incr instance_count
}
close $table
set channel [open $out/inputs.tsv a]
puts $channel "instances\t$instance_count"
close $channel

# pins with their nets and workload activity, for the grouping by structure
set table [open $out/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet\tdensity\tduty"
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        set net [pin_net $pin]
        if {$net eq ""} {
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        puts $table [join [list [get_full_name $inst] [get_property $pin lib_pin_name] \
            [get_property $pin direction] [get_full_name $net] {*}[dict get $activity $key]] \t]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set value [expr {[dict exists $activity $name] ? [dict get $activity $name] : {0 0}}]
    puts $table [join [list {} $name [get_property $port direction] \
        [expr {$net eq "NULL" ? "" : [$net getName]}] {*}$value] \t]
}
close $table

set masters_in_use [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]]

# footprint of each master in use
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set table [open $out/masters.tsv w]
puts $table "master\tarea_um2"
foreach cell $masters_in_use {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "power groups: $cell is not a master of the database"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
    puts $table [join [list $cell [format %.6f $area]] \t]
}
close $table

# output functions and clock pins of the cells in use
set clock_pins [dict create]
set table [open $out/functions.tsv w]
puts $table "master\tpin\tfunction"
foreach cell $masters_in_use {
    foreach lib_pin [get_lib_pins -quiet */$cell/*] {
        set function [$lib_pin function]
        if {$function ne ""} {
            puts $table [join [list $cell [get_property $lib_pin name] $function] \t]
        }
        if {[get_property $lib_pin is_clock]} {
            dict lappend clock_pins $cell [get_property $lib_pin name]
        }
    }
}
close $table

# Clock-pin share of each register and register file: its internal power
# once every other pin is still, so that what remains is the clock pins' own
# energy. Each pin keeps its duty, since a clock pin's energy depends on the
# state of the others. A cell with several clock pins is measured once for
# each, with the other clock pins still too.
proc hold_still {pins} {
    set by_duty [dict create]
    foreach pin $pins {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        dict lappend by_duty [lindex [dict get $::activity $key] 1] $pin
    }
    dict for {duty group} $by_duty {
        set_power_activity -pins $group -density 0 -duty $duty
    }
}

proc release {pins} {
    foreach pin $pins {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        lassign [dict get $::activity $key] density duty
        set_power_activity -pins $pin -density [expr {$density * $::density_scale}] -duty $duty
    }
}

set still {}
set measured {}
foreach inst $clocked {
    set master [get_property $inst ref_name]
    if {![dict exists $clock_pins $master]} {
        error "power groups: [get_full_name $inst] ($master) has no clock pin in its Liberty"
    }
    set own_clocks {}
    foreach pin [get_pins -of_objects $inst] {
        if {[pin_net $pin] eq ""} {
            continue
        }
        if {[get_property $pin lib_pin_name] in [dict get $clock_pins $master]} {
            lappend own_clocks $pin
        } else {
            lappend still $pin
        }
    }
    lappend measured $inst $own_clocks
}
hold_still $still

set table [open $out/clock_pins.tsv w]
puts $table "instance\tpin\tclock_internal_w"
foreach {inst own_clocks} $measured {
    if {[llength $own_clocks] == 1} {
        puts $table [join [list [get_full_name $inst] [get_property $own_clocks lib_pin_name] \
            [lindex [sta::instance_power $inst $scene] 0]] \t]
        continue
    }
    foreach pin $own_clocks {
        set others [lsearch -all -inline -exact -not $own_clocks $pin]
        hold_still $others
        puts $table [join [list [get_full_name $inst] [get_property $pin lib_pin_name] \
            [lindex [sta::instance_power $inst $scene] 0]] \t]
        release $others
    }
}
close $table
puts "power groups: [expr {[llength $measured] / 2}] registers and register files, tables in $out"
