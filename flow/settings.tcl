set design sapele_esm
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $::env(FLOW_OUT)/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef]
set liberty_files $::env(FLOW_LIBS)
set fast_liberty_files $::env(FLOW_FAST_LIBS)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan
# release 1.2's die, which both grades keep so that the block stays a drop-in
set die_width 183.492
set die_height 122.310
set core_margin 1.08
set macro_halo 1.08
# macro corners on the M4 pitch put every macro pin on a track
set macro_grid 0.048
set east_channel 15.12
set mux_channel 16.2
set pair_channel 15.12
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_avoidance 3.0
# the pins of release 1.2, which both grades keep
set pin_table_file signoff/pins_release_1.2.csv

# the scan flop of each plain flop, QN to QN, so every chain inverts
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFHx\1_ASAP7_75t_\2}
    {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFLx\1_ASAP7_75t_\2}
}

# power grid
set rail_width 0.018
set m9_width 0.96
set m9_spacing 1.04
set m9_pitch 4.0
set m9_offset 2.0
set m8_width 0.96
set m8_spacing 0.54
set m8_pitch 3.0
set m8_offset 1.0
set m7_width 0.416
# two pairs of M5 straps in the middle of each 8.36 um wide macro, centres on the M5 tracks
set m5_width 0.216
set m5_pitch 2.4
set m5_pairs 2
set m5_offset 2.4
set stack_cut_pitch 0.114
# four columns keep a stacked via's landing on M7, a vertical layer, under its
# 0.64 um width limit, and four rows keep a landing on M6, a horizontal layer,
# under its height limit
set stack_columns 4
set stack_rows 4

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# extraction as at sign-off: the platform's rules with these cut resistances,
# in ohms a cut; the platform's setRC.tcl leaves V9 at none
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement and routing; M1 holds the cell pins and rails, M8 and M9 the grid
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set dont_use_cells {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    ICG*_ASAP7_75t_*
}
# the threshold that setup repair takes last
set slvt_cells {*_ASAP7_75t_SL}

# spare groups, placed after global placement on a grid over the free rows;
# flops first, then gates, each with the tie level that its inputs take
set spare_grid 20.0
set spare_dense_grid 10.0
set spare_dense_prefixes {u_regs. u_core_ctrl. u_link_ctrl. u_core_mux. u_link_mux. u_pclk_mux.}
set spare_dense_registers 12
set spare_reach 15.0
# Groups are added until every register lies this much nearer, because legal
# placement and repair still move registers after the spare stage.
set spare_reach_margin 0.5
# the groups of release 1.2, so that a later layout keeps them
set spare_points_file flow/spare_points.csv
set spare_group {
    flop  SDFHx1_ASAP7_75t_R   2 low
    inv   INVx1_ASAP7_75t_R    2 low
    buf   BUFx2_ASAP7_75t_R    1 low
    delay HB1xp67_ASAP7_75t_R  1 low
    nand  NAND2x1_ASAP7_75t_R  2 high
    nor   NOR2x1_ASAP7_75t_R   2 low
    and   AND2x2_ASAP7_75t_R   1 high
    or    OR2x2_ASAP7_75t_R    1 low
    ao    AO22x1_ASAP7_75t_R   1 high
    aoi   AOI22x1_ASAP7_75t_R  1 high
    oai   OAI22x1_ASAP7_75t_R  1 high
    xor   XOR2x1_ASAP7_75t_R   1 low
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# scan
set scan_chain_count 16
set lockup_master DLLx1_ASAP7_75t_R
set scan_enable_root_cell BUFx12f_ASAP7_75t_R

# clock tree trial
set trunk_levels 4
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_layer M5
set trunk_layer_cross M6
# The leaves of release 2.0 loaded their cells to at most 8.4% of Liberty's
# capacitance limit, with slews under 30 ps, so the smaller cells serve and
# draw less internal power (record "Clock tree power").
set leaf_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set leaf_root_cell BUFx8_ASAP7_75t_SL
set tap_buffer_cell BUFx4_ASAP7_75t_SL
# register-file clock gates, found by their wrapper, stand this far out from
# the macro's edge at the height of the clock pin that they drive
set memory_gate_pattern {\.u_ram\.u_(write|read)_gate\.u_icg$}
set memory_gate_offset 2.0
# the netlist's ICGx2 put the macro pins 74 ps behind their gates at SS, the
# latest pins of the core tree, and raised the hold buffers at the macros'
# inputs from 702 to 1,209
set memory_gate_cell ICGx4_ASAP7_75t_SL

# clock trees
set leaf_skew 40
set tap_gate_cell ICGx4_ASAP7_75t_SL
set leaf_window 30
set leaf_passes 6
set leaf_delay_cell BUFx2_ASAP7_75t_SL
set source_buffer_cell BUFx4_ASAP7_75t_SL
set scan_clock_buffer_cell BUFx12f_ASAP7_75t_SL
set scan_input_delay_cell BUFx2_ASAP7_75t_R
set scan_input_delay_cells 4

# repair after the clock tree, in ps. Setup aims past the specification's
# +50 ps for high at SS by the 5 ps that the estimates read pessimistic.
set setup_margin 55
# At the register-file inputs of release 1.0.1, placement and global-route
# estimates read hold at FF up to 4.6 ps better than the sign-off at the 95th
# percentile (2.1 ps at other endpoints, 22.5 ps at the very worst), and the
# ECO stage repairs the few beyond on the sign-off's extraction.
set hold_margin 5
# Hold repair puts no buffer where a path would keep less setup slack than
# this, a tenth of the clk_a period, and delays the short branch instead.
# Paths near the worst lost up to 78 ps of setup between the tree's estimates
# and the extracted wires of the release layout.
set hold_setup_margin 88.9
# the library's delay cells, which the don't-use list bars from every other
# step, are freed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# hold in shift, repaired on estimates before routing, with the same gap
set shift_hold_margin 5

# routing
set route_adjustment 0.25
set route_iterations 100
# the filler step fills each threshold's implant with its own fillers
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# repair on extracted wires after routing, in ps; a corner whose worst slack
# is below a margin is repaired up to it. The flow's extraction is the
# sign-off's, and its hold slack at FF stays within 0.9 ps of the sign-off's
# at every register and register-file input of release 1.0.1; setup differs
# by 1.4 ps at the 95th percentile.
set eco_setup_margin 52
set eco_hold_margin 1
