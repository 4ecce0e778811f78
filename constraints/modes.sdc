# A mode closes a mux branch by holding its gated clock at 0. Holding a gate
# enable at 1 instead would leave the timer no rising edge through the gate.
# The timer's clock network ignores constants, so each closed gate's clock arc
# is also disabled, or the closed source counts as a second clock at every flop.

if {$constraint_mode in {high flow}} {
    # high rate runs on clk_a and lnk_a, so the b branches are closed
    set_case_analysis 0 [get_pins {u_core_mux.u_gate_b/GCLK u_link_mux.u_gate_b/GCLK}]
    # clk_b and lnk_b end at their closed gates
    set_disable_timing -from CLK -to GCLK [get_cells {u_core_mux.u_gate_b u_link_mux.u_gate_b}]
}

if {$constraint_mode eq "low"} {
    # low rate runs on clk_b and lnk_b, so the a branches are closed
    set_case_analysis 0 [get_pins {u_core_mux.u_gate_a/GCLK u_link_mux.u_gate_a/GCLK}]
    # clk_a and lnk_a end at their closed gates
    set_disable_timing -from CLK -to GCLK [get_cells {u_core_mux.u_gate_a u_link_mux.u_gate_a}]
}

if {$constraint_mode in {high low flow}} {
    # functional modes run without the scan clock
    set_case_analysis 0 [get_pins {u_core_mux.u_gate_scan/GCLK u_link_mux.u_gate_scan/GCLK u_pclk_mux.u_gate_scan/GCLK}]
}

if {$constraint_mode eq "flow"} {
    # scan_clk ends at its closed gates
    set_disable_timing -from CLK -to GCLK [get_cells {u_core_mux.u_gate_scan u_link_mux.u_gate_scan u_pclk_mux.u_gate_scan}]
}

if {$constraint_mode eq "shift"} {
    # shift runs every scanned flop on scan_clk, so all functional branches are closed
    set_case_analysis 0 [get_pins {u_core_mux.u_gate_a/GCLK u_core_mux.u_gate_b/GCLK u_link_mux.u_gate_a/GCLK u_link_mux.u_gate_b/GCLK u_pclk_mux.u_gate_a/GCLK}]
    # the functional sources end at their closed gates
    set_disable_timing -from CLK -to GCLK [get_cells {u_core_mux.u_gate_a u_core_mux.u_gate_b u_link_mux.u_gate_a u_link_mux.u_gate_b u_pclk_mux.u_gate_a}]
}

# scan control per mode
if {$constraint_mode in {high low}} {
    # functional modes hold scan mode and shift off
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    # the scan clock stands still outside scan
    set_case_analysis 0 [get_ports scan_clk]
}

if {$constraint_mode eq "shift"} {
    # shift holds scan mode and the shift enable on
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
}
