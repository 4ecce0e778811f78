# Every crossing below ends at the first stage of a two-flop synchronizer or at a
# register that a synchronized pointer or toggle enables. Its delay is bounded
# without clock latency and it has no hold check. The bound is 90% of the clk_a
# period rounded down to 10 ps, 800 ps at 1.125 GHz and 660 ps at 1.35 GHz, so
# that the bits of a pointer arrive within one source cycle. Words that are read
# only behind a synchronized pointer get one lnk_a period.
set bound [expr {10 * int(0.9 * $core_period_a / 10.0)}]

# core clock mux
# the select leaves the core tree for the raw source clocks, about a tree latency ahead
set_max_delay -ignore_clock_latency $bound -from [get_cells u_core_ctrl.u_switch.select_q*] -to [get_cells {u_core_mux.two_sources.u_select_in_a.stage1_q* u_core_mux.two_sources.u_select_in_b.stage1_q*}]
# no hold relation between the tree and the raw sources
set_false_path -hold -from [get_cells u_core_ctrl.u_switch.select_q*] -to [get_cells {u_core_mux.two_sources.u_select_in_a.stage1_q* u_core_mux.two_sources.u_select_in_b.stage1_q*}]
# handshake between the two sources, which are asynchronous
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_core_mux.two_sources.a_closed_q* u_core_mux.two_sources.b_open_q* u_core_mux.two_sources.b_reset_closed_q*}] -to [get_cells {u_core_mux.two_sources.u_a_closed_in_b.stage1_q* u_core_mux.two_sources.u_b_open_in_a.stage1_q* u_core_mux.two_sources.u_b_reset_closed_in_a.stage1_q*}]
# no hold relation between asynchronous sources
set_false_path -hold -from [get_cells {u_core_mux.two_sources.a_closed_q* u_core_mux.two_sources.b_open_q* u_core_mux.two_sources.b_reset_closed_q*}] -to [get_cells {u_core_mux.two_sources.u_a_closed_in_b.stage1_q* u_core_mux.two_sources.u_b_open_in_a.stage1_q* u_core_mux.two_sources.u_b_reset_closed_in_a.stage1_q*}]
# the source in use returns from the raw b source to the core tree
set_max_delay -ignore_clock_latency $bound -from [get_cells u_core_mux.two_sources.b_open_q*] -to [get_cells u_core_mux.two_sources.u_source_report.stage1_q*]
# no hold relation between the raw source and the tree
set_false_path -hold -from [get_cells u_core_mux.two_sources.b_open_q*] -to [get_cells u_core_mux.two_sources.u_source_report.stage1_q*]

# link clock mux
# the select leaves the link tree for the raw source clocks, about a tree latency ahead
set_max_delay -ignore_clock_latency $bound -from [get_cells u_link_ctrl.u_switch.select_q*] -to [get_cells {u_link_mux.two_sources.u_select_in_a.stage1_q* u_link_mux.two_sources.u_select_in_b.stage1_q*}]
# no hold relation between the tree and the raw sources
set_false_path -hold -from [get_cells u_link_ctrl.u_switch.select_q*] -to [get_cells {u_link_mux.two_sources.u_select_in_a.stage1_q* u_link_mux.two_sources.u_select_in_b.stage1_q*}]
# handshake between the two sources, which are asynchronous
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_link_mux.two_sources.a_closed_q* u_link_mux.two_sources.b_open_q* u_link_mux.two_sources.b_reset_closed_q*}] -to [get_cells {u_link_mux.two_sources.u_a_closed_in_b.stage1_q* u_link_mux.two_sources.u_b_open_in_a.stage1_q* u_link_mux.two_sources.u_b_reset_closed_in_a.stage1_q*}]
# no hold relation between asynchronous sources
set_false_path -hold -from [get_cells {u_link_mux.two_sources.a_closed_q* u_link_mux.two_sources.b_open_q* u_link_mux.two_sources.b_reset_closed_q*}] -to [get_cells {u_link_mux.two_sources.u_a_closed_in_b.stage1_q* u_link_mux.two_sources.u_b_open_in_a.stage1_q* u_link_mux.two_sources.u_b_reset_closed_in_a.stage1_q*}]
# the source in use returns from the raw b source to the link tree
set_max_delay -ignore_clock_latency $bound -from [get_cells u_link_mux.two_sources.b_open_q*] -to [get_cells u_link_mux.two_sources.u_source_report.stage1_q*]
# no hold relation between the raw source and the tree
set_false_path -hold -from [get_cells u_link_mux.two_sources.b_open_q*] -to [get_cells u_link_mux.two_sources.u_source_report.stage1_q*]

# apb to core and link
# commit, rate and resume requests are toggles into synchronizers
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_regs.commit_request_q* u_regs.rate_request_q* u_regs.resume_request_q*}] -to [get_cells {u_core_ctrl.u_commit_sync.stage1_q* u_core_ctrl.u_switch.u_request_sync.stage1_q* u_link_ctrl.u_switch.u_request_sync.stage1_q*}]
# no hold relation between pclk and the core or link clocks
set_false_path -hold -from [get_cells {u_regs.commit_request_q* u_regs.rate_request_q* u_regs.resume_request_q*}] -to [get_cells {u_core_ctrl.u_commit_sync.stage1_q* u_core_ctrl.u_switch.u_request_sync.stage1_q* u_link_ctrl.u_switch.u_request_sync.stage1_q*}]
# the committed configuration is loaded only once its toggle has passed the synchronizer
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_regs.commit_bpp_x16_q* u_regs.commit_blocks_q* u_regs.commit_words_q*}] -to [get_cells {u_core_ctrl.bpp_x16_q* u_core_ctrl.blocks_q* u_core_ctrl.words_q*}]
# no hold relation between pclk and the core clock
set_false_path -hold -from [get_cells {u_regs.commit_bpp_x16_q* u_regs.commit_blocks_q* u_regs.commit_words_q*}] -to [get_cells {u_core_ctrl.bpp_x16_q* u_core_ctrl.blocks_q* u_core_ctrl.words_q*}]

# core and link to apb
# acknowledge, rates in use and event toggles into the status synchronizer
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_core_ctrl.ack_q* u_core_ctrl.u_switch.rate_q* u_core_ctrl.u_frame_error.toggle_q* u_link_ctrl.u_switch.rate_q* u_link_ctrl.u_over_size.toggle_q*}] -to [get_cells u_regs.u_status_sync.stage1_q*]
# no hold relation between the core or link clocks and pclk
set_false_path -hold -from [get_cells {u_core_ctrl.ack_q* u_core_ctrl.u_switch.rate_q* u_core_ctrl.u_frame_error.toggle_q* u_link_ctrl.u_switch.rate_q* u_link_ctrl.u_over_size.toggle_q*}] -to [get_cells u_regs.u_status_sync.stage1_q*]

# output fifos, core to link
# gray write pointers into the link synchronizers
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_lane*.u_ofifo.write_gray* u_lane*.u_ofifo.record_write_gray*}] -to [get_cells {u_lane*.u_ofifo.u_write_gray_sync.stage1_q* u_lane*.u_ofifo.u_record_write_sync.stage1_q*}]
# no hold relation between the core and link clocks
set_false_path -hold -from [get_cells {u_lane*.u_ofifo.write_gray* u_lane*.u_ofifo.record_write_gray*}] -to [get_cells {u_lane*.u_ofifo.u_write_gray_sync.stage1_q* u_lane*.u_ofifo.u_record_write_sync.stage1_q*}]
# In shift the link clock is the scan clock, and a bound to it would also take
# the chain paths from these flops, with their hold checks.
if {$constraint_mode ne "shift"} {
    # word flags and slice records are read only behind a synchronized write pointer
    set_max_delay -ignore_clock_latency 2000 -from [get_cells {u_lane*.u_ofifo.sideband[* u_lane*.u_ofifo.record[*}] -to [get_clocks $link_clock]
    # no hold relation between the core and link clocks
    set_false_path -hold -from [get_cells {u_lane*.u_ofifo.sideband[* u_lane*.u_ofifo.record[*}] -to [get_clocks $link_clock]
}

# output fifos, link to core
# gray read pointers and the open flag into the core synchronizers
set_max_delay -ignore_clock_latency $bound -from [get_cells {u_lane*.u_ofifo.read_gray* u_lane*.u_ofifo.record_read_gray* u_lane*.u_ofifo.link_open*}] -to [get_cells {u_lane*.u_ofifo.u_read_gray_sync.stage1_q* u_lane*.u_ofifo.u_record_read_sync.stage1_q* u_lane*.u_ofifo.u_link_open_sync.stage1_q*}]
# no hold relation between the link and core clocks
set_false_path -hold -from [get_cells {u_lane*.u_ofifo.read_gray* u_lane*.u_ofifo.record_read_gray* u_lane*.u_ofifo.link_open*}] -to [get_cells {u_lane*.u_ofifo.u_read_gray_sync.stage1_q* u_lane*.u_ofifo.u_record_read_sync.stage1_q* u_lane*.u_ofifo.u_link_open_sync.stage1_q*}]

# scan lockup latches
# A lockup latch hands a chain from one clock tree to the next, so in the
# functional modes its path into the next scan input crosses clocks. scan_en
# holds that input unselected there, so the path is only bounded. The latches
# exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {$constraint_mode in {high low} && [llength $lockups] > 0} {
    set_max_delay -ignore_clock_latency $bound -from $lockups
    # no hold relation between the trees that a lockup latch joins outside shift
    set_false_path -hold -from $lockups
}
