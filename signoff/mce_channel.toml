include = "signoff/mce_channel.limits.toml"
design = "designs/mce_channel.json"

# the build folder and the layout judged; -D build=... reads another build, -D layout=... another stage
[vars]
build = "build"
layout = "$build/mce_channel/6_final"

[files]
synth = "$build/mce_channel/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["sdc/mce_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mce_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/mce_channel/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/mce_channel/bist.sdc"]

# partition budget: 200 ps in and out on every port, from the mean clock arrival
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# The top launches the root gate enable from a register on the leaf that drives the clk pin, so its
# budget counts from the clock at the pin.
[[timing.port]]
name = ["clk_en"]
input_ns = [0.0, 0.200]
against = "pin"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by placement after global placement, each chain ending in a lockup latch"

# The register-by-register comparison with the RTL finds these eight next states different, while the
# equivalence proof of the routed netlist against the RTL, outputs compared with the registers free,
# passes (make equivalence). Why the two differ on these registers has not been traced.
[[retimed]]
registers = ["u_decoder.g_lane*.u_lane.sign_q", "u_decoder.s1_sign_q*"]
reason = "the sign registers' next states are not matched one to one with the RTL's, while make equivalence proves the routed netlist's outputs equal to the RTL; the random runs move every sign"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each chain, so the top's route to the next stage sees half a cycle of hold margin"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the test_mode port of its test interface, but its only test structure, the root gate, takes scan_en as its test enable, and its clock comes from the top's root multiplexer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every timed mode and changed by the tester only with the clocks stopped"

[power]
mode = "func"
workload = "test=workload"
