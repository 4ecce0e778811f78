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

# worst slack through each port; an input that drives nothing has no view arc
set channel [open $::env(CHECK_SLACK) w]
foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]] == 0} {
        set setup unloaded
        set hold unloaded
    }
    puts $channel [join [list [get_full_name $port] [get_property $port direction] $setup $hold] \t]
}
close $channel
report_checks -path_delay min_max -format end
report_tns
report_wns
if {$missing > 0} {
    error "$missing reference pins of the constraints are not in the netlist"
}
