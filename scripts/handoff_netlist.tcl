set design $::env(DESIGN)

foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# The budgets' reference pins are taken out of the constraints for the port
# comparison, so they are looked up here instead.
set missing 0
set channel [open $::env(CHECK_REFERENCE_PINS)]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne "" && [llength [get_pins -quiet $name]] == 0} {
        puts "handoff check: reference pin $name not in the netlist"
        incr missing
    }
}
close $channel

read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1 (the APB gate outside shift, the scan gates and the
# test enables in shift), which leaves every register behind it untimed. The
# held pin is set to don't-care in this session only, so that the gate passes
# the clock, as it does with the pin at 1. A gate whose output is held stays
# closed. Behind a test enable held at 1 the enable decides nothing, so its
# gating check, which the don't-care would bring in, is left out.
set opened 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set value {}
    foreach pin [get_pins -of_objects $gate] {
        dict set value [get_property $pin lib_pin_name] [list $pin [sta::pin_sim_logic_value $pin]]
    }
    if {[lindex [dict get $value GCLK] 1] ne "X"} {
        continue
    }
    foreach name {ENA SE} {
        lassign [dict get $value $name] pin logic
        if {$logic eq "1"} {
            set_logic_dc $pin
            puts "handoff check: [get_full_name $pin] held at 1, set to don't-care"
            incr opened
            if {$name eq "SE"} {
                set_disable_timing -from CLK -to ENA $gate
            }
        }
    }
}
puts "handoff check: $opened clock gate pins set to don't-care"

proc write_slacks {path} {
    set channel [open $path w]
    foreach port [get_ports *] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        # an input that drives nothing has no view arc
        if {[get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]] == 0} {
            set setup unloaded
            set hold unloaded
        }
        puts $channel [join [list [get_full_name $port] [get_property $port direction] $setup $hold] \t]
    }
    close $channel
}

# worst slack through each port
write_slacks $::env(CHECK_SLACK)
report_checks -path_delay min_max -format end
report_tns
report_wns

# the worst path of each bound without clock latency, with the register at its
# inner end, for the integration notes' table
set channel [open $::env(CHECK_BOUND_PORTS)]
set bound_ports [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(CHECK_BOUNDS) w]
foreach line $bound_ports {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] name bound
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]
        set end endpoint
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]
        set end startpoint
    }
    if {$path eq ""} {
        puts $channel [join [list $name $bound none none] \t]
        continue
    }
    set register [get_cells -of_objects [get_property $path $end]]
    puts $channel [join [list $name $bound [get_property $path slack] [get_full_name $register]] \t]
}
close $channel

# The reset and static scan bounds leave clock latency out, which a timing
# view can't, since its arcs count from the block's clock pins. Those bounds
# are set again with latency and without uncertainty, as a view's neighbour
# times them, and the ports are written once more.
read_sdc $::env(CHECK_LATENCY_SDC)
write_slacks $::env(CHECK_LATENCY_SLACK)

if {$missing > 0} {
    error "$missing reference pins of the constraints are not in the netlist"
}
