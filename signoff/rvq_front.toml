include = "signoff/rvq_front.limits.toml"
design = "designs/rvq_front.json"

[files]
synth = "build/rvq_front/synth.v"
def = "build/rvq_front/final.def"
gds = "build/rvq_front/final.gds"

# port budgets
# each crossing gives 40% of the period to each partition and 20% to the channel,
# so 60% (428.4 ps) lies outside every partition port; shift mode keeps them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rvq_front.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvq_front.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
