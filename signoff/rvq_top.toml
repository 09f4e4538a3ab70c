include = "signoff/rvq_top.limits.toml"
design = "designs/rvq_top.json"

[files]
synth = "build/rvq_top/synth.v"
def = "build/rvq_top/final.def"
gds = "build/rvq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rvq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rvq_stage"
lef = "build/rvq_stage/views/rvq_stage.lef"
lib = { slow = "build/rvq_stage/views/rvq_stage_slow.lib", typical = "build/rvq_stage/views/rvq_stage_typical.lib", fast = "build/rvq_stage/views/rvq_stage_fast.lib" }

[[macro]]
name = "rvq_front"
lef = "build/rvq_front/views/rvq_front.lef"
lib = { slow = "build/rvq_front/views/rvq_front_slow.lib", typical = "build/rvq_front/views/rvq_front_typical.lib", fast = "build/rvq_front/views/rvq_front_fast.lib" }

# port budgets
# scan ports take half the period in functional mode, and the stream ports keep
# their functional budgets in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.357]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
