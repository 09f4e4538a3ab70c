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
gds = "build/rvq_stage/final.gds"
lib = { slow = "build/rvq_stage/views/rvq_stage_slow.lib", typical = "build/rvq_stage/views/rvq_stage_typical.lib", fast = "build/rvq_stage/views/rvq_stage_fast.lib" }

[[macro]]
name = "rvq_front"
lef = "build/rvq_front/views/rvq_front.lef"
gds = "build/rvq_front/final.gds"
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

# bumps
# a staggered array on the M9 straps: rows 36.72 um apart, and each rail's bumps on every
# second strap of its own, alternating by row, so bumps of one rail are 43.2 um apart in a row
sources.VDD = [["M9", 7.2, 18.36], ["M9", 50.4, 18.36], ["M9", 93.6, 18.36], ["M9", 136.8, 18.36], ["M9", 180.0, 18.36], ["M9", 223.2, 18.36], ["M9", 266.4, 18.36], ["M9", 309.6, 18.36], ["M9", 352.8, 18.36], ["M9", 396.0, 18.36], ["M9", 439.2, 18.36], ["M9", 28.8, 55.08], ["M9", 72.0, 55.08], ["M9", 115.2, 55.08], ["M9", 158.4, 55.08], ["M9", 201.6, 55.08], ["M9", 244.8, 55.08], ["M9", 288.0, 55.08], ["M9", 331.2, 55.08], ["M9", 374.4, 55.08], ["M9", 417.6, 55.08], ["M9", 7.2, 91.8], ["M9", 50.4, 91.8], ["M9", 93.6, 91.8], ["M9", 136.8, 91.8], ["M9", 180.0, 91.8], ["M9", 223.2, 91.8], ["M9", 266.4, 91.8], ["M9", 309.6, 91.8], ["M9", 352.8, 91.8], ["M9", 396.0, 91.8], ["M9", 439.2, 91.8], ["M9", 28.8, 128.52], ["M9", 72.0, 128.52], ["M9", 115.2, 128.52], ["M9", 158.4, 128.52], ["M9", 201.6, 128.52], ["M9", 244.8, 128.52], ["M9", 288.0, 128.52], ["M9", 331.2, 128.52], ["M9", 374.4, 128.52], ["M9", 417.6, 128.52]]
sources.VSS = [["M9", 4.0, 18.36], ["M9", 47.2, 18.36], ["M9", 90.4, 18.36], ["M9", 133.6, 18.36], ["M9", 176.8, 18.36], ["M9", 220.0, 18.36], ["M9", 263.2, 18.36], ["M9", 306.4, 18.36], ["M9", 349.6, 18.36], ["M9", 392.8, 18.36], ["M9", 436.0, 18.36], ["M9", 25.6, 55.08], ["M9", 68.8, 55.08], ["M9", 112.0, 55.08], ["M9", 155.2, 55.08], ["M9", 198.4, 55.08], ["M9", 241.6, 55.08], ["M9", 284.8, 55.08], ["M9", 328.0, 55.08], ["M9", 371.2, 55.08], ["M9", 414.4, 55.08], ["M9", 4.0, 91.8], ["M9", 47.2, 91.8], ["M9", 90.4, 91.8], ["M9", 133.6, 91.8], ["M9", 176.8, 91.8], ["M9", 220.0, 91.8], ["M9", 263.2, 91.8], ["M9", 306.4, 91.8], ["M9", 349.6, 91.8], ["M9", 392.8, 91.8], ["M9", 436.0, 91.8], ["M9", 25.6, 128.52], ["M9", 68.8, 128.52], ["M9", 112.0, 128.52], ["M9", 155.2, 128.52], ["M9", 198.4, 128.52], ["M9", 241.6, 128.52], ["M9", 284.8, 128.52], ["M9", 328.0, 128.52], ["M9", 371.2, 128.52], ["M9", 414.4, 128.52]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
