set design $::env(DESIGN)

read_liberty $::env(CHECK_VIEW)
read_verilog $::env(CHECK_WRAPPER)
link_design ${design}_wrapper

# pins that the view gives the block
set channel [open $::env(CHECK_VIEW_PINS) w]
foreach pin [get_pins u_block/*] {
    puts $channel "[get_property $pin lib_pin_name]\t[get_property $pin direction]"
}
close $channel

read_sdc $::env(CHECK_SDC)

# worst slack through each port
set channel [open $::env(CHECK_SLACK) w]
foreach port [get_ports *] {
    puts $channel [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
report_checks -path_delay min_max -format end
report_tns
report_wns
