include = ["signoff/mce_top.limits.toml", "signoff/mce_top.bumps.toml"]
design = "designs/mce_top.json"

# The design rule check of the merged layout of eight partitions may outlast the one-hour time-out, and
# the coverage builds of the whole top and of the top alone take about 95 and 100 minutes each, so each
# tool gets three.
patience = 3

# the build folder and the layout judged; -D build=... reads another build, -D layout=... another stage
[vars]
build = "build"
layout = "$build/mce_top/6_final"

[files]
synth = "$build/mce_top/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["sdc/mce_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mce_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/mce_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/mce_top/bist.sdc"]

# drivers and loads of every port; the link, AHB-Lite and tap budgets are the specification's
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

# in the scan modes the tester drives and strobes every pin that test_clk times, a quarter of its period from the edge;
# the links keep their own budgets, and in capture the specification's entries for them bind first
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "mce_channel"
lef = "$build/mce_channel/routed_views/mce_channel.lef"
gds = "$build/mce_channel/6_final.gds"
lib = { slow = "$build/mce_channel/routed_views/mce_channel_slow.lib", typical = "$build/mce_channel/routed_views/mce_channel_typical.lib", fast = "$build/mce_channel/routed_views/mce_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by placement after global placement; chains 0 to 191 pass straight to the partitions, 24 each, and 192 to 217 are the top's 26, of which 192 holds the tap's own flops in rtl"

[[allow]]
what = "unread_input"
names = ["haddr*", "hburst*", "hprot*", "htrans[0]"]
reason = "the AHB-Lite slave decodes only haddr[11:2] of its 4 KiB window and treats every transfer alone, so the upper and byte address bits, the burst type, the protection attributes and the NONSEQ/SEQ distinction (htrans[0]; htrans[1] marks a transfer) are not used"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each chain and where a chain passes between clock branches"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asynchronous at its port and synchronized on the core root in u_clock_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.ahb_reset_n_q"]
reason = "copy of the AHB-Lite reset, registered on hclk and synchronized into clk for the register access crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_reset_n_q*"]
reason = "core reset state synchronized into hclk, so that an access during core reset ends with ERROR"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the tap state, instruction, BIST_CTRL and tdo flops, which must act with tck stopped; test_mode holds it inactive in the scan modes"

# ahb-lite register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.access_request_q"]
reason = "access request, held on hclk until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.access_address_q", "u_ahb_regs.access_write_q", "u_ahb_regs.access_data_q"]
reason = "access words loaded on hclk no later than the edge that raises the request and held, through hresetn as well, until the next access; taken on clk at the first edge that sees the synchronized request, two or more clk edges after it rose"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.command_acknowledge_q"]
reason = "access acknowledge, held on clk until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_response_data_q", "u_ahb_regs.command_response_error_q"]
reason = "response words held on clk while the acknowledge is up, taken on hclk on the synchronized acknowledge"

# bist control and results between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.g_async[8].u_flop.u_flop", "u_tap.g_async[9].u_flop.u_flop"]
reason = "BIST_CTRL mode and start, levels from the tap synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel*.bist_done", "u_channel*.bist_fail"]
reason = "done and fail bits of each channel, every bit synchronized into tck on its own; rst_n clears them at one clk edge, so the result register takes a channel's bits only where two successive synchronized samples agree"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "scan_in*"]
reason = "test controls held by case analysis in every timed mode and changed by the tester only with the clocks stopped; scan inputs held outside shift"

[power]
mode = "func"
workload = "test=workload"
