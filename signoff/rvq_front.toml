include = "signoff/rvq_front.limits.toml"
design = "designs/rvq_front.json"

[files]
synth = "build/rvq_front/synth.v"
def = "build/rvq_front/final.def"
gds = "build/rvq_front/final.gds"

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
