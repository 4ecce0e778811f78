# Hold into the register files is repaired with more in hand than elsewhere,
# since their inputs came out up to 34 ps worse on extracted wires than on the
# estimates that repair works from. The extra uncertainty lives only in the
# flow's sessions, not in the constraints.
set memory_cells [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set memory_clock_pins [get_pins -of_objects $memory_cells -filter "name =~ *clk"]
if {[llength $memory_clock_pins] != 2 * [llength $memory_cells]} {
    error "found [llength $memory_clock_pins] clock pins on [llength $memory_cells] register files"
}
set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins
