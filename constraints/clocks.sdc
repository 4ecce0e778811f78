# core sources
create_clock -name clk_a -period 888.9 [get_ports clk_a]
create_clock -name clk_b -period 1777.8 [get_ports clk_b]
set_clock_uncertainty -setup 26.7 [get_clocks clk_a]
set_clock_uncertainty -setup 53.4 [get_clocks clk_b]

# link sources
create_clock -name lnk_a -period 2000 [get_ports lnk_a]
create_clock -name lnk_b -period 4000 [get_ports lnk_b]
set_clock_uncertainty -setup 60 [get_clocks lnk_a]
set_clock_uncertainty -setup 120 [get_clocks lnk_b]

# apb
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]

# scan shift
if {$constraint_mode in {shift flow}} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 10 [all_clocks]

# the flow keeps its clocks ideal until the tree exists, so that placement does not time unbuffered clock nets
if {$constraint_mode ne "flow" || ([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
