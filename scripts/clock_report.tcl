source flow/settings.tcl
source flow/clock_root.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set table $::env(CLOCK_TABLE)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set limited_clocks $::env(CLOCK_LIMITED)

read_db $::env(CLOCK_DB)
set corner_libraries [dict create slow $liberty_files typical $::env(FLOW_TYPICAL_LIBS) fast $fast_liberty_files]
if {![dict exists $corner_libraries $corner]} {
    error "CLOCK_CORNER is $corner, not slow, typical or fast"
}
foreach liberty [dict get $corner_libraries $corner] {
    read_liberty $liberty
}
read_sdc constraints/${design}_$mode.sdc
# gate inputs that one signal reaches by several ways are timed one by one,
# as the sign-off's timer does
source $::env(LAYOUT_TIMER)

# wires extracted once routed, else estimated as the tree stage did
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
if {$::env(CLOCK_PARASITICS) eq "extract"} {
    # the finish stage's extraction of the same database
    read_spef $::env(CLOCK_SPEF)
} elseif {$::env(CLOCK_PARASITICS) eq "estimate"} {
    set_wire_rc -clock -layer $trunk_layer
    estimate_parasitics -placement
} else {
    error "CLOCK_PARASITICS is $::env(CLOCK_PARASITICS), not extract or estimate"
}

# Each register clock pin is grouped by the clock that reaches it and by the
# cell or port at its root, which is a domain's merge cell or, for the mux's
# own flops, a raw source port.
set block [ord::get_db_block]
set groups {}
set unclocked 0
set tied_spares 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        # a spare flop keeps its clock on its group's tie cell until a change uses it
        set net [get_nets -quiet -of_objects $pin]
        if {[string match spare_* [get_full_name $pin]] && $net ne ""
            && [regexp {^spare_g\d+_low$} [get_full_name $net]]} {
            incr tied_spares
        } else {
            incr unclocked
        }
        continue
    }
    if {[llength $clocks] > 1} {
        error "[get_full_name $pin] has [llength $clocks] clocks in $mode"
    }
    set clock [get_property [lindex $clocks 0] full_name]
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set root [clock_root [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
    if {[regexp {^cell:u_(core|link|pclk)_mux\.} $root -> domain]} {
        set group [string map {pclk apb} $domain]
    } elseif {[regexp {^port:(.*)$} $root -> port]} {
        set group "mux flops"
    } else {
        error "$name has its clock from $root, which is neither a mux nor a port"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "$name has no clock arrival in $mode at the $corner corner"
    }
    dict lappend groups [list $group $clock] [list $late $early $name [[$inst getMaster] isBlock]]
}

# Insertion is the late arrival of the rising edge with derates, and skew the
# spread of those. The trees hold no inverter, so the rise at a pin starts at
# the rise at the port.
if {![file exists $table]} {
    set channel [open $table w]
    puts $channel [format "%-10s %-7s %-9s %-8s %6s %6s %9s %9s %9s %9s %7s  %s" \
        mode corner group clock pins macros "early_ps" "min_ps" "mean_ps" "max_ps" "skew_ps" "latest pin"]
} else {
    set channel [open $table a]
}
set misses 0
foreach key [lsort [dict keys $groups]] {
    lassign $key group clock
    set arrivals [dict get $groups $key]
    set latest [lindex [lsort -real -index 0 $arrivals] end]
    set least [lindex [lsort -real -index 0 $arrivals] 0]
    set earliest [lindex [lsort -real -index 1 $arrivals] 0 1]
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
    set macros [tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 3}]]
    set skew [expr {[lindex $latest 0] - [lindex $least 0]}]
    set verdict ok
    if {$clock ni $limited_clocks} {
        set verdict "no limit"
    } elseif {[lindex $latest 0] > $insertion_limit} {
        set verdict "insertion over $insertion_limit"
    }
    if {$verdict ne "no limit" && $group ne "mux flops" && $skew > $skew_limit} {
        set verdict "skew over $skew_limit"
    }
    if {$verdict ni {ok "no limit"}} {
        incr misses
    }
    set line [format "%-10s %-7s %-9s %-8s %6d %6d %9.1f %9.1f %9.1f %9.1f %7.1f  %s" \
        $mode $corner $group $clock [llength $arrivals] $macros $earliest [lindex $least 0] $mean \
        [lindex $latest 0] $skew [lindex $latest 2]]
    puts $channel $line
    puts "clock report: $line"
    if {$verdict eq "no limit"} {
        puts $channel "  $clock is not held to the limits"
    } elseif {$verdict ne "ok"} {
        puts $channel "  miss: $verdict"
        puts "clock report: miss, $group $clock in $mode at $corner: $verdict"
    }
}
puts $channel "  $tied_spares spare flops with their clock on a tie cell in $mode at $corner"

# register-file gates: arrival at the gate and its lead on the macro's pin
set memory_gates 0
foreach inst [$block getInsts] {
    if {![regexp $memory_gate_pattern [$inst getName]]} {
        continue
    }
    set macro_pins {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend macro_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
    }
    if {[llength $macro_pins] != 1} {
        error "[$inst getName] drives [llength $macro_pins] register-file clock pins"
    }
    set gate_pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"]
    set macro_pin [get_pins [string map {[ \\[ ] \\]} [lindex $macro_pins 0]]]
    set clocks [get_property $macro_pin clocks]
    if {[llength $clocks] != 1} {
        error "[lindex $macro_pins 0] has [llength $clocks] clocks in $mode"
    }
    set gate_late [get_property $gate_pin arrival_max_rise]
    set pin_late [get_property $macro_pin arrival_max_rise]
    if {$gate_late eq "" || $pin_late eq ""} {
        error "[$inst getName] has no clock arrival in $mode at the $corner corner"
    }
    puts $channel [format "  register-file gate %s %s %s %.1f %.1f %.1f %s" $mode $corner \
        [get_property [lindex $clocks 0] full_name] $gate_late $pin_late [expr {$pin_late - $gate_late}] [string map {\\ {}} [$inst getName]]]
    incr memory_gates
}
if {$memory_gates != 20} {
    puts $channel "  miss: $memory_gates register-file gates in $mode at $corner, not 20"
    puts "clock report: miss, $memory_gates register-file gates in $mode at $corner"
    incr misses
}
if {$unclocked > 0} {
    puts $channel "  miss: $unclocked register clock pins reached by no clock in $mode at $corner"
    puts "clock report: miss, $unclocked register clock pins reached by no clock in $mode at $corner"
    incr misses
}
close $channel
exit [expr {$misses > 0}]
