# core sources of the grade, setup uncertainty 3% of the period
if {$constraint_grade eq "1350"} {
    set core_period_a 740.7
    set core_period_b 1481.5
    set core_setup_a 22.2
    set core_setup_b 44.4
} elseif {$constraint_grade eq "1125"} {
    set core_period_a 888.9
    set core_period_b 1777.8
    set core_setup_a 26.7
    set core_setup_b 53.4
} else {
    error "unknown grade $constraint_grade"
}
create_clock -name clk_a -period $core_period_a [get_ports clk_a]
create_clock -name clk_b -period $core_period_b [get_ports clk_b]
set_clock_uncertainty -setup $core_setup_a [get_clocks clk_a]
set_clock_uncertainty -setup $core_setup_b [get_clocks clk_b]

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
