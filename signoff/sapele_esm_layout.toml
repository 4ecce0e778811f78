# the layout that both grades sign off, its macros, benches, ports, crossings and supplies
[files]
synth = "build/syn/sapele_esm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# register files, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

# the start-state runs, which the gate-level check cannot run: it gives every run its own start state
# after the run's plusargs, and these runs fail when they do not start from theirs
[[extra_bench]]
top = "sapele_esm_tb"
files = ["tb/sapele_esm_tb.sv"]
plusargs = [
    "+test=start_ones +verilator+rand+reset+1",
    "+test=start_zeros +verilator+rand+reset+0",
]

# RATE writes up to the end of a switch and transfers at the release of presetn, which the twelve runs
# of the design's list leave no room for
[[extra_bench]]
top = "sapele_esm_tb"
files = ["tb/sapele_esm_tb.sv"]
inc = ["tb"]
plusargs = [
    "+test=switch_end_rate_write",
    "+test=presetn_first_access",
]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties the chain outputs low"

# port drivers and loads, alike at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# in shift the functional ports are timed against scan_clk with their functional shares
[[timing.port]]
name = "res*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "dsi*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "presetn"]
reason = "asynchronous reset inputs, each synchronized by two flops in every domain that it reaches and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.u_switch.select_q", "u_link_ctrl.u_switch.select_q", "u_core_mux.two_sources.a_closed_q", "u_core_mux.two_sources.b_open_q", "u_core_mux.two_sources.b_reset_closed_q", "u_link_mux.two_sources.a_closed_q", "u_link_mux.two_sources.b_open_q", "u_link_mux.two_sources.b_reset_closed_q"]
reason = "clock mux select, gate handshake and power-on report, single levels that change once a switch or a power-on and are held while both sources run"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request_q", "u_regs.rate_request_q", "u_regs.resume_request_q"]
reason = "commit, rate and resume requests from the registers, toggles or levels that change at most once an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.ack_q", "u_core_ctrl.u_switch.rate_q", "u_core_ctrl.u_frame_error.toggle_q", "u_link_ctrl.u_switch.rate_q", "u_link_ctrl.u_over_size.toggle_q"]
reason = "commit acknowledge, rates in use and event toggles, each held for at least 32 cycles of its source"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_ofifo.write_gray", "u_lane*.u_ofifo.record_write_gray", "u_lane*.u_ofifo.read_gray", "u_lane*.u_ofifo.record_read_gray", "u_lane*.u_ofifo.link_open"]
reason = "output FIFO pointers in Gray code and the read side's open flag"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_bpp_x16_q", "u_regs.commit_blocks_q", "u_regs.commit_words_q"]
reason = "committed configuration, loaded in the core domain only once the commit toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_ofifo.sideband", "u_lane*.u_ofifo.record"]
reason = "word flags and slice records of the output FIFO, read only behind the synchronized write pointers"

# Each rail is fed on the M9 straps under the SoC's bumps, 50 um apart for each
# rail about the die center and offset by half a pitch between the rails, on
# every strap of the net under a bump's 16 um pad, at points 2 um apart along
# the pad. The points are those that the layout's feed point stage (make power)
# wrote for the current final database.
[power]
sources.VDD = [
    ["M9", 49.080, 4.155], ["M9", 49.080, 6.155], ["M9", 49.080, 8.155], ["M9", 49.080, 10.155],
    ["M9", 49.080, 12.155], ["M9", 49.080, 14.155], ["M9", 49.080, 16.155], ["M9", 49.080, 18.155],
    ["M9", 45.080, 4.155], ["M9", 45.080, 6.155], ["M9", 45.080, 8.155], ["M9", 45.080, 10.155],
    ["M9", 45.080, 12.155], ["M9", 45.080, 14.155], ["M9", 45.080, 16.155], ["M9", 45.080, 18.155],
    ["M9", 41.080, 4.155], ["M9", 41.080, 6.155], ["M9", 41.080, 8.155], ["M9", 41.080, 10.155],
    ["M9", 41.080, 12.155], ["M9", 41.080, 14.155], ["M9", 41.080, 16.155], ["M9", 41.080, 18.155],
    ["M9", 37.080, 4.155], ["M9", 37.080, 6.155], ["M9", 37.080, 8.155], ["M9", 37.080, 10.155],
    ["M9", 37.080, 12.155], ["M9", 37.080, 14.155], ["M9", 37.080, 16.155], ["M9", 37.080, 18.155],
    ["M9", 49.080, 54.155], ["M9", 49.080, 56.155], ["M9", 49.080, 58.155], ["M9", 49.080, 60.155],
    ["M9", 49.080, 62.155], ["M9", 49.080, 64.155], ["M9", 49.080, 66.155], ["M9", 49.080, 68.155],
    ["M9", 45.080, 54.155], ["M9", 45.080, 56.155], ["M9", 45.080, 58.155], ["M9", 45.080, 60.155],
    ["M9", 45.080, 62.155], ["M9", 45.080, 64.155], ["M9", 45.080, 66.155], ["M9", 45.080, 68.155],
    ["M9", 41.080, 54.155], ["M9", 41.080, 56.155], ["M9", 41.080, 58.155], ["M9", 41.080, 60.155],
    ["M9", 41.080, 62.155], ["M9", 41.080, 64.155], ["M9", 41.080, 66.155], ["M9", 41.080, 68.155],
    ["M9", 37.080, 54.155], ["M9", 37.080, 56.155], ["M9", 37.080, 58.155], ["M9", 37.080, 60.155],
    ["M9", 37.080, 62.155], ["M9", 37.080, 64.155], ["M9", 37.080, 66.155], ["M9", 37.080, 68.155],
    ["M9", 49.080, 104.155], ["M9", 49.080, 106.155], ["M9", 49.080, 108.155], ["M9", 49.080, 110.155],
    ["M9", 49.080, 112.155], ["M9", 49.080, 114.155], ["M9", 49.080, 116.155], ["M9", 49.080, 118.155],
    ["M9", 45.080, 104.155], ["M9", 45.080, 106.155], ["M9", 45.080, 108.155], ["M9", 45.080, 110.155],
    ["M9", 45.080, 112.155], ["M9", 45.080, 114.155], ["M9", 45.080, 116.155], ["M9", 45.080, 118.155],
    ["M9", 41.080, 104.155], ["M9", 41.080, 106.155], ["M9", 41.080, 108.155], ["M9", 41.080, 110.155],
    ["M9", 41.080, 112.155], ["M9", 41.080, 114.155], ["M9", 41.080, 116.155], ["M9", 41.080, 118.155],
    ["M9", 37.080, 104.155], ["M9", 37.080, 106.155], ["M9", 37.080, 108.155], ["M9", 37.080, 110.155],
    ["M9", 37.080, 112.155], ["M9", 37.080, 114.155], ["M9", 37.080, 116.155], ["M9", 37.080, 118.155],
    ["M9", 97.080, 4.155], ["M9", 97.080, 6.155], ["M9", 97.080, 8.155], ["M9", 97.080, 10.155],
    ["M9", 97.080, 12.155], ["M9", 97.080, 14.155], ["M9", 97.080, 16.155], ["M9", 97.080, 18.155],
    ["M9", 93.080, 4.155], ["M9", 93.080, 6.155], ["M9", 93.080, 8.155], ["M9", 93.080, 10.155],
    ["M9", 93.080, 12.155], ["M9", 93.080, 14.155], ["M9", 93.080, 16.155], ["M9", 93.080, 18.155],
    ["M9", 89.080, 4.155], ["M9", 89.080, 6.155], ["M9", 89.080, 8.155], ["M9", 89.080, 10.155],
    ["M9", 89.080, 12.155], ["M9", 89.080, 14.155], ["M9", 89.080, 16.155], ["M9", 89.080, 18.155],
    ["M9", 85.080, 4.155], ["M9", 85.080, 6.155], ["M9", 85.080, 8.155], ["M9", 85.080, 10.155],
    ["M9", 85.080, 12.155], ["M9", 85.080, 14.155], ["M9", 85.080, 16.155], ["M9", 85.080, 18.155],
    ["M9", 97.080, 54.155], ["M9", 97.080, 56.155], ["M9", 97.080, 58.155], ["M9", 97.080, 60.155],
    ["M9", 97.080, 62.155], ["M9", 97.080, 64.155], ["M9", 97.080, 66.155], ["M9", 97.080, 68.155],
    ["M9", 93.080, 54.155], ["M9", 93.080, 56.155], ["M9", 93.080, 58.155], ["M9", 93.080, 60.155],
    ["M9", 93.080, 62.155], ["M9", 93.080, 64.155], ["M9", 93.080, 66.155], ["M9", 93.080, 68.155],
    ["M9", 89.080, 54.155], ["M9", 89.080, 56.155], ["M9", 89.080, 58.155], ["M9", 89.080, 60.155],
    ["M9", 89.080, 62.155], ["M9", 89.080, 64.155], ["M9", 89.080, 66.155], ["M9", 89.080, 68.155],
    ["M9", 85.080, 54.155], ["M9", 85.080, 56.155], ["M9", 85.080, 58.155], ["M9", 85.080, 60.155],
    ["M9", 85.080, 62.155], ["M9", 85.080, 64.155], ["M9", 85.080, 66.155], ["M9", 85.080, 68.155],
    ["M9", 97.080, 104.155], ["M9", 97.080, 106.155], ["M9", 97.080, 108.155], ["M9", 97.080, 110.155],
    ["M9", 97.080, 112.155], ["M9", 97.080, 114.155], ["M9", 97.080, 116.155], ["M9", 97.080, 118.155],
    ["M9", 93.080, 104.155], ["M9", 93.080, 106.155], ["M9", 93.080, 108.155], ["M9", 93.080, 110.155],
    ["M9", 93.080, 112.155], ["M9", 93.080, 114.155], ["M9", 93.080, 116.155], ["M9", 93.080, 118.155],
    ["M9", 89.080, 104.155], ["M9", 89.080, 106.155], ["M9", 89.080, 108.155], ["M9", 89.080, 110.155],
    ["M9", 89.080, 112.155], ["M9", 89.080, 114.155], ["M9", 89.080, 116.155], ["M9", 89.080, 118.155],
    ["M9", 85.080, 104.155], ["M9", 85.080, 106.155], ["M9", 85.080, 108.155], ["M9", 85.080, 110.155],
    ["M9", 85.080, 112.155], ["M9", 85.080, 114.155], ["M9", 85.080, 116.155], ["M9", 85.080, 118.155],
    ["M9", 149.080, 4.155], ["M9", 149.080, 6.155], ["M9", 149.080, 8.155], ["M9", 149.080, 10.155],
    ["M9", 149.080, 12.155], ["M9", 149.080, 14.155], ["M9", 149.080, 16.155], ["M9", 149.080, 18.155],
    ["M9", 145.080, 4.155], ["M9", 145.080, 6.155], ["M9", 145.080, 8.155], ["M9", 145.080, 10.155],
    ["M9", 145.080, 12.155], ["M9", 145.080, 14.155], ["M9", 145.080, 16.155], ["M9", 145.080, 18.155],
    ["M9", 141.080, 4.155], ["M9", 141.080, 6.155], ["M9", 141.080, 8.155], ["M9", 141.080, 10.155],
    ["M9", 141.080, 12.155], ["M9", 141.080, 14.155], ["M9", 141.080, 16.155], ["M9", 141.080, 18.155],
    ["M9", 137.080, 4.155], ["M9", 137.080, 6.155], ["M9", 137.080, 8.155], ["M9", 137.080, 10.155],
    ["M9", 137.080, 12.155], ["M9", 137.080, 14.155], ["M9", 137.080, 16.155], ["M9", 137.080, 18.155],
    ["M9", 149.080, 54.155], ["M9", 149.080, 56.155], ["M9", 149.080, 58.155], ["M9", 149.080, 60.155],
    ["M9", 149.080, 62.155], ["M9", 149.080, 64.155], ["M9", 149.080, 66.155], ["M9", 149.080, 68.155],
    ["M9", 145.080, 54.155], ["M9", 145.080, 56.155], ["M9", 145.080, 58.155], ["M9", 145.080, 60.155],
    ["M9", 145.080, 62.155], ["M9", 145.080, 64.155], ["M9", 145.080, 66.155], ["M9", 145.080, 68.155],
    ["M9", 141.080, 54.155], ["M9", 141.080, 56.155], ["M9", 141.080, 58.155], ["M9", 141.080, 60.155],
    ["M9", 141.080, 62.155], ["M9", 141.080, 64.155], ["M9", 141.080, 66.155], ["M9", 141.080, 68.155],
    ["M9", 137.080, 54.155], ["M9", 137.080, 56.155], ["M9", 137.080, 58.155], ["M9", 137.080, 60.155],
    ["M9", 137.080, 62.155], ["M9", 137.080, 64.155], ["M9", 137.080, 66.155], ["M9", 137.080, 68.155],
    ["M9", 149.080, 104.155], ["M9", 149.080, 106.155], ["M9", 149.080, 108.155], ["M9", 149.080, 110.155],
    ["M9", 149.080, 112.155], ["M9", 149.080, 114.155], ["M9", 149.080, 116.155], ["M9", 149.080, 118.155],
    ["M9", 145.080, 104.155], ["M9", 145.080, 106.155], ["M9", 145.080, 108.155], ["M9", 145.080, 110.155],
    ["M9", 145.080, 112.155], ["M9", 145.080, 114.155], ["M9", 145.080, 116.155], ["M9", 145.080, 118.155],
    ["M9", 141.080, 104.155], ["M9", 141.080, 106.155], ["M9", 141.080, 108.155], ["M9", 141.080, 110.155],
    ["M9", 141.080, 112.155], ["M9", 141.080, 114.155], ["M9", 141.080, 116.155], ["M9", 141.080, 118.155],
    ["M9", 137.080, 104.155], ["M9", 137.080, 106.155], ["M9", 137.080, 108.155], ["M9", 137.080, 110.155],
    ["M9", 137.080, 112.155], ["M9", 137.080, 114.155], ["M9", 137.080, 116.155], ["M9", 137.080, 118.155],
]
sources.VSS = [
    ["M9", 23.080, 29.155], ["M9", 23.080, 31.155], ["M9", 23.080, 33.155], ["M9", 23.080, 35.155],
    ["M9", 23.080, 37.155], ["M9", 23.080, 39.155], ["M9", 23.080, 41.155], ["M9", 23.080, 43.155],
    ["M9", 19.080, 29.155], ["M9", 19.080, 31.155], ["M9", 19.080, 33.155], ["M9", 19.080, 35.155],
    ["M9", 19.080, 37.155], ["M9", 19.080, 39.155], ["M9", 19.080, 41.155], ["M9", 19.080, 43.155],
    ["M9", 15.080, 29.155], ["M9", 15.080, 31.155], ["M9", 15.080, 33.155], ["M9", 15.080, 35.155],
    ["M9", 15.080, 37.155], ["M9", 15.080, 39.155], ["M9", 15.080, 41.155], ["M9", 15.080, 43.155],
    ["M9", 11.080, 29.155], ["M9", 11.080, 31.155], ["M9", 11.080, 33.155], ["M9", 11.080, 35.155],
    ["M9", 11.080, 37.155], ["M9", 11.080, 39.155], ["M9", 11.080, 41.155], ["M9", 11.080, 43.155],
    ["M9", 23.080, 79.155], ["M9", 23.080, 81.155], ["M9", 23.080, 83.155], ["M9", 23.080, 85.155],
    ["M9", 23.080, 87.155], ["M9", 23.080, 89.155], ["M9", 23.080, 91.155], ["M9", 23.080, 93.155],
    ["M9", 19.080, 79.155], ["M9", 19.080, 81.155], ["M9", 19.080, 83.155], ["M9", 19.080, 85.155],
    ["M9", 19.080, 87.155], ["M9", 19.080, 89.155], ["M9", 19.080, 91.155], ["M9", 19.080, 93.155],
    ["M9", 15.080, 79.155], ["M9", 15.080, 81.155], ["M9", 15.080, 83.155], ["M9", 15.080, 85.155],
    ["M9", 15.080, 87.155], ["M9", 15.080, 89.155], ["M9", 15.080, 91.155], ["M9", 15.080, 93.155],
    ["M9", 11.080, 79.155], ["M9", 11.080, 81.155], ["M9", 11.080, 83.155], ["M9", 11.080, 85.155],
    ["M9", 11.080, 87.155], ["M9", 11.080, 89.155], ["M9", 11.080, 91.155], ["M9", 11.080, 93.155],
    ["M9", 71.080, 29.155], ["M9", 71.080, 31.155], ["M9", 71.080, 33.155], ["M9", 71.080, 35.155],
    ["M9", 71.080, 37.155], ["M9", 71.080, 39.155], ["M9", 71.080, 41.155], ["M9", 71.080, 43.155],
    ["M9", 67.080, 29.155], ["M9", 67.080, 31.155], ["M9", 67.080, 33.155], ["M9", 67.080, 35.155],
    ["M9", 67.080, 37.155], ["M9", 67.080, 39.155], ["M9", 67.080, 41.155], ["M9", 67.080, 43.155],
    ["M9", 63.080, 29.155], ["M9", 63.080, 31.155], ["M9", 63.080, 33.155], ["M9", 63.080, 35.155],
    ["M9", 63.080, 37.155], ["M9", 63.080, 39.155], ["M9", 63.080, 41.155], ["M9", 63.080, 43.155],
    ["M9", 59.080, 29.155], ["M9", 59.080, 31.155], ["M9", 59.080, 33.155], ["M9", 59.080, 35.155],
    ["M9", 59.080, 37.155], ["M9", 59.080, 39.155], ["M9", 59.080, 41.155], ["M9", 59.080, 43.155],
    ["M9", 71.080, 79.155], ["M9", 71.080, 81.155], ["M9", 71.080, 83.155], ["M9", 71.080, 85.155],
    ["M9", 71.080, 87.155], ["M9", 71.080, 89.155], ["M9", 71.080, 91.155], ["M9", 71.080, 93.155],
    ["M9", 67.080, 79.155], ["M9", 67.080, 81.155], ["M9", 67.080, 83.155], ["M9", 67.080, 85.155],
    ["M9", 67.080, 87.155], ["M9", 67.080, 89.155], ["M9", 67.080, 91.155], ["M9", 67.080, 93.155],
    ["M9", 63.080, 79.155], ["M9", 63.080, 81.155], ["M9", 63.080, 83.155], ["M9", 63.080, 85.155],
    ["M9", 63.080, 87.155], ["M9", 63.080, 89.155], ["M9", 63.080, 91.155], ["M9", 63.080, 93.155],
    ["M9", 59.080, 79.155], ["M9", 59.080, 81.155], ["M9", 59.080, 83.155], ["M9", 59.080, 85.155],
    ["M9", 59.080, 87.155], ["M9", 59.080, 89.155], ["M9", 59.080, 91.155], ["M9", 59.080, 93.155],
    ["M9", 123.080, 29.155], ["M9", 123.080, 31.155], ["M9", 123.080, 33.155], ["M9", 123.080, 35.155],
    ["M9", 123.080, 37.155], ["M9", 123.080, 39.155], ["M9", 123.080, 41.155], ["M9", 123.080, 43.155],
    ["M9", 119.080, 29.155], ["M9", 119.080, 31.155], ["M9", 119.080, 33.155], ["M9", 119.080, 35.155],
    ["M9", 119.080, 37.155], ["M9", 119.080, 39.155], ["M9", 119.080, 41.155], ["M9", 119.080, 43.155],
    ["M9", 115.080, 29.155], ["M9", 115.080, 31.155], ["M9", 115.080, 33.155], ["M9", 115.080, 35.155],
    ["M9", 115.080, 37.155], ["M9", 115.080, 39.155], ["M9", 115.080, 41.155], ["M9", 115.080, 43.155],
    ["M9", 111.080, 29.155], ["M9", 111.080, 31.155], ["M9", 111.080, 33.155], ["M9", 111.080, 35.155],
    ["M9", 111.080, 37.155], ["M9", 111.080, 39.155], ["M9", 111.080, 41.155], ["M9", 111.080, 43.155],
    ["M9", 123.080, 79.155], ["M9", 123.080, 81.155], ["M9", 123.080, 83.155], ["M9", 123.080, 85.155],
    ["M9", 123.080, 87.155], ["M9", 123.080, 89.155], ["M9", 123.080, 91.155], ["M9", 123.080, 93.155],
    ["M9", 119.080, 79.155], ["M9", 119.080, 81.155], ["M9", 119.080, 83.155], ["M9", 119.080, 85.155],
    ["M9", 119.080, 87.155], ["M9", 119.080, 89.155], ["M9", 119.080, 91.155], ["M9", 119.080, 93.155],
    ["M9", 115.080, 79.155], ["M9", 115.080, 81.155], ["M9", 115.080, 83.155], ["M9", 115.080, 85.155],
    ["M9", 115.080, 87.155], ["M9", 115.080, 89.155], ["M9", 115.080, 91.155], ["M9", 115.080, 93.155],
    ["M9", 111.080, 79.155], ["M9", 111.080, 81.155], ["M9", 111.080, 83.155], ["M9", 111.080, 85.155],
    ["M9", 111.080, 87.155], ["M9", 111.080, 89.155], ["M9", 111.080, 91.155], ["M9", 111.080, 93.155],
    ["M9", 171.080, 29.155], ["M9", 171.080, 31.155], ["M9", 171.080, 33.155], ["M9", 171.080, 35.155],
    ["M9", 171.080, 37.155], ["M9", 171.080, 39.155], ["M9", 171.080, 41.155], ["M9", 171.080, 43.155],
    ["M9", 167.080, 29.155], ["M9", 167.080, 31.155], ["M9", 167.080, 33.155], ["M9", 167.080, 35.155],
    ["M9", 167.080, 37.155], ["M9", 167.080, 39.155], ["M9", 167.080, 41.155], ["M9", 167.080, 43.155],
    ["M9", 163.080, 29.155], ["M9", 163.080, 31.155], ["M9", 163.080, 33.155], ["M9", 163.080, 35.155],
    ["M9", 163.080, 37.155], ["M9", 163.080, 39.155], ["M9", 163.080, 41.155], ["M9", 163.080, 43.155],
    ["M9", 159.080, 29.155], ["M9", 159.080, 31.155], ["M9", 159.080, 33.155], ["M9", 159.080, 35.155],
    ["M9", 159.080, 37.155], ["M9", 159.080, 39.155], ["M9", 159.080, 41.155], ["M9", 159.080, 43.155],
    ["M9", 171.080, 79.155], ["M9", 171.080, 81.155], ["M9", 171.080, 83.155], ["M9", 171.080, 85.155],
    ["M9", 171.080, 87.155], ["M9", 171.080, 89.155], ["M9", 171.080, 91.155], ["M9", 171.080, 93.155],
    ["M9", 167.080, 79.155], ["M9", 167.080, 81.155], ["M9", 167.080, 83.155], ["M9", 167.080, 85.155],
    ["M9", 167.080, 87.155], ["M9", 167.080, 89.155], ["M9", 167.080, 91.155], ["M9", 167.080, 93.155],
    ["M9", 163.080, 79.155], ["M9", 163.080, 81.155], ["M9", 163.080, 83.155], ["M9", 163.080, 85.155],
    ["M9", 163.080, 87.155], ["M9", 163.080, 89.155], ["M9", 163.080, 91.155], ["M9", 163.080, 93.155],
    ["M9", 159.080, 79.155], ["M9", 159.080, 81.155], ["M9", 159.080, 83.155], ["M9", 159.080, 85.155],
    ["M9", 159.080, 87.155], ["M9", 159.080, 89.155], ["M9", 159.080, 91.155], ["M9", 159.080, 93.155],
]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches pass each scan chain from one clock tree to the next on the opposite edge, so that shift holds across the trees"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register block has no wait states, and the interface specifies apb_pready high at every access"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores the byte-address bits below a word and the protection type, and no register has a field in write-data bits 12 to 15 or 25 to 31"
