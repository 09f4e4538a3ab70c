include = "signoff/rvq_stage.limits.toml"

# port budgets
# each crossing gives 40% of the period to each partition and 20% to the channel,
# so 60% (428.4 ps) lies outside every partition port; shift mode keeps them. The groups
# whose arrivals need more have figures of their own. The handoff inputs arrive well after zero and
# take a minimum above it, which stands ahead of the share, since the share would bind it
# (specification, Port budgets).
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.012, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.012, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# the chains end at unit ports, 5 ns outside
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [-0.005, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cb_*"
modes = ["shift"]
input_ns = [-0.005, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rvq_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvq_stage.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# unread handoff bits
[[allow]]
what = "unread_input"
names = ["in_beams[108]", "in_beams[109]", "in_beams[110]", "in_beams[111]", "in_beams[112]", "in_beams[113]", "in_beams[114]", "in_beams[115]", "in_beams[224]", "in_beams[225]", "in_beams[226]", "in_beams[227]", "in_beams[228]", "in_beams[229]", "in_beams[230]", "in_beams[231]", "in_beams[340]", "in_beams[341]", "in_beams[342]", "in_beams[343]", "in_beams[344]", "in_beams[345]", "in_beams[346]", "in_beams[347]", "in_beams[456]", "in_beams[457]", "in_beams[458]", "in_beams[459]", "in_beams[460]", "in_beams[461]", "in_beams[462]", "in_beams[463]"]
reason = "a stage shifts its code into the low end of each path, so bits 31 to 24 of every incoming path leave it unread; they are 0 at every stage, whose input paths hold at most three codes"

[power]
macro_mw.fakeram_256x64 = 3.1
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
