source /opt/signoff/sdc.tcl

# port clocks of the mode
if {$constraint_mode eq "shift"} {
    set core_clock scan_clk
    set link_clock scan_clk
    set apb_clock scan_clk
} elseif {$constraint_mode eq "low"} {
    set core_clock clk_b
    set link_clock lnk_b
    set apb_clock pclk
} else {
    set core_clock clk_a
    set link_clock lnk_a
    set apb_clock pclk
}

# port groups
set clock_inputs [get_ports {clk_a clk_b lnk_a lnk_b pclk scan_clk}]
set reset_inputs [get_ports {core_rst_n link_rst_n presetn}]
set residual_inputs [get_ports {res0_valid res0_slice_start res0_data* res0_header* res1_valid res1_slice_start res1_data* res1_header*}]
set residual_outputs [get_ports {res0_ready res1_ready}]
set link_inputs [get_ports {dsi0_ready dsi1_ready}]
set link_outputs [get_ports {dsi0_valid dsi0_last dsi0_data* dsi1_valid dsi1_last dsi1_data*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set scan_controls [get_ports {scan_en scan_mode}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers; the hand-off timing views leave them out, since a view would count
# a driving cell into every arc
if {![info exists ::handoff_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $residual_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $apb_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_controls
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
}

# loads
set_load 5 $residual_outputs
set_load 5 $link_outputs
set_load 5 $apb_outputs
set_load 5 $scan_outputs

# residual ports, 45% of the core period
set outside [at_mean_arrival $core_clock]
set budget [expr {0.45 * [get_property [get_clocks $core_clock] period]}]
set_input_delay {*}$outside -max $budget $residual_inputs
set_input_delay {*}$outside -min 0 $residual_inputs
set_output_delay {*}$outside -max $budget $residual_outputs
set_output_delay {*}$outside -min 0 $residual_outputs

# link ports, 50% of the link period
set outside [at_mean_arrival $link_clock]
set budget [expr {0.50 * [get_property [get_clocks $link_clock] period]}]
set_input_delay {*}$outside -max $budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# apb, 4 ns
set outside [at_mean_arrival $apb_clock]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# resets
# Each reset input meets only two-flop synchronizers, which take it at any point of a cycle, so its
# delay need not fit a clock period and the bound is the same at both grades. It keeps the spread
# between the synchronizers of the domains that one reset reaches far below the four cycles of the
# slowest clock for which a reset is held.
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from $reset_inputs

# scan chains, half the scan period
if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 5000 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 5000 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# Outside shift the chain ends carry no data. Before scan insertion they reach
# no cell, so they are bounded only once the chains are stitched, or the
# bounds would match no path.
set chain_starts [get_fanout -from $scan_inputs -endpoints_only]
if {$constraint_mode ne "shift" && [llength $chain_starts] > 0} {
    # static chain inputs outside shift, bounded to half the scan period
    set_max_delay -ignore_clock_latency 5000 -from $scan_inputs
    # static chain inputs have no hold relation to the functional clocks
    set_false_path -hold -from $scan_inputs
    # static chain outputs, bounded like their inputs
    set_max_delay -ignore_clock_latency 5000 -to $scan_outputs
    # static chain outputs have no hold relation to the functional clocks
    set_false_path -hold -to $scan_outputs
}

if {$constraint_mode eq "flow"} {
    # the flow leaves scan mode and the shift enable free, so that both the
    # functional and the shift paths are repaired, and both only change while the clocks stand
    set_max_delay -ignore_clock_latency 5000 -from $scan_controls
    # static controls have no hold relation to the clocks
    set_false_path -hold -from $scan_controls
}
