include = "signoff/sapele_esm.limits.toml"
design = "design.json"

[files]
synth = "build/syn/sapele_esm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes, the first is the main one
[[mode]]
name = "high"
sdc = ["constraints/sapele_esm_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/sapele_esm_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapele_esm_shift.sdc"]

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
from = ["u_core_ctrl.u_switch.select_q", "u_link_ctrl.u_switch.select_q", "u_core_mux.two_sources.a_closed_q", "u_core_mux.two_sources.b_open_q", "u_link_mux.two_sources.a_closed_q", "u_link_mux.two_sources.b_open_q"]
reason = "clock mux select and gate handshake, single levels that change once a switch and are held while both sources run"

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
# every strap of the net under a bump's 16 um pad. The points are those that
# the layout's feed point stage wrote for the current final database.
[power]
sources.VDD = [
    ["M9", 49.080, 11.155], ["M9", 45.080, 11.155], ["M9", 41.080, 11.155], ["M9", 37.080, 11.155],
    ["M9", 49.080, 61.155], ["M9", 45.080, 61.155], ["M9", 41.080, 61.155], ["M9", 37.080, 61.155],
    ["M9", 49.080, 111.155], ["M9", 45.080, 111.155], ["M9", 41.080, 111.155], ["M9", 37.080, 111.155],
    ["M9", 97.080, 11.155], ["M9", 93.080, 11.155], ["M9", 89.080, 11.155], ["M9", 85.080, 11.155],
    ["M9", 97.080, 61.155], ["M9", 93.080, 61.155], ["M9", 89.080, 61.155], ["M9", 85.080, 61.155],
    ["M9", 97.080, 111.155], ["M9", 93.080, 111.155], ["M9", 89.080, 111.155], ["M9", 85.080, 111.155],
    ["M9", 149.080, 11.155], ["M9", 145.080, 11.155], ["M9", 141.080, 11.155], ["M9", 137.080, 11.155],
    ["M9", 149.080, 61.155], ["M9", 145.080, 61.155], ["M9", 141.080, 61.155], ["M9", 137.080, 61.155],
    ["M9", 149.080, 111.155], ["M9", 145.080, 111.155], ["M9", 141.080, 111.155], ["M9", 137.080, 111.155],
]
sources.VSS = [
    ["M9", 23.080, 36.155], ["M9", 19.080, 36.155], ["M9", 15.080, 36.155], ["M9", 11.080, 36.155],
    ["M9", 23.080, 86.155], ["M9", 19.080, 86.155], ["M9", 15.080, 86.155], ["M9", 11.080, 86.155],
    ["M9", 71.080, 36.155], ["M9", 67.080, 36.155], ["M9", 63.080, 36.155], ["M9", 59.080, 36.155],
    ["M9", 71.080, 86.155], ["M9", 67.080, 86.155], ["M9", 63.080, 86.155], ["M9", 59.080, 86.155],
    ["M9", 123.080, 36.155], ["M9", 119.080, 36.155], ["M9", 115.080, 36.155], ["M9", 111.080, 36.155],
    ["M9", 123.080, 86.155], ["M9", 119.080, 86.155], ["M9", 115.080, 86.155], ["M9", 111.080, 86.155],
    ["M9", 171.080, 36.155], ["M9", 167.080, 36.155], ["M9", 163.080, 36.155], ["M9", 159.080, 36.155],
    ["M9", 171.080, 86.155], ["M9", 167.080, 86.155], ["M9", 163.080, 86.155], ["M9", 159.080, 86.155],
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
