include = "signoff/rvq_top.limits.toml"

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

# port budgets
# scan inputs take half the period in functional mode, as the reset does, and scan outputs 200 ps;
# the stream ports keep their functional budgets in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.2]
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
# second strap of its own, alternating by row, so bumps of one rail are 43.2 um apart in a row;
# a bump's 16 um pad lands on its strap over 16 um, given as five points 4 um apart
sources.VDD = [["M9", 7.2, 10.36], ["M9", 7.2, 14.36], ["M9", 7.2, 18.36], ["M9", 7.2, 22.36], ["M9", 7.2, 26.36], ["M9", 50.4, 10.36], ["M9", 50.4, 14.36], ["M9", 50.4, 18.36], ["M9", 50.4, 22.36], ["M9", 50.4, 26.36], ["M9", 93.6, 10.36], ["M9", 93.6, 14.36], ["M9", 93.6, 18.36], ["M9", 93.6, 22.36], ["M9", 93.6, 26.36], ["M9", 136.8, 10.36], ["M9", 136.8, 14.36], ["M9", 136.8, 18.36], ["M9", 136.8, 22.36], ["M9", 136.8, 26.36], ["M9", 180.0, 10.36], ["M9", 180.0, 14.36], ["M9", 180.0, 18.36], ["M9", 180.0, 22.36], ["M9", 180.0, 26.36], ["M9", 223.2, 10.36], ["M9", 223.2, 14.36], ["M9", 223.2, 18.36], ["M9", 223.2, 22.36], ["M9", 223.2, 26.36], ["M9", 266.4, 10.36], ["M9", 266.4, 14.36], ["M9", 266.4, 18.36], ["M9", 266.4, 22.36], ["M9", 266.4, 26.36], ["M9", 309.6, 10.36], ["M9", 309.6, 14.36], ["M9", 309.6, 18.36], ["M9", 309.6, 22.36], ["M9", 309.6, 26.36], ["M9", 352.8, 10.36], ["M9", 352.8, 14.36], ["M9", 352.8, 18.36], ["M9", 352.8, 22.36], ["M9", 352.8, 26.36], ["M9", 396.0, 10.36], ["M9", 396.0, 14.36], ["M9", 396.0, 18.36], ["M9", 396.0, 22.36], ["M9", 396.0, 26.36], ["M9", 439.2, 10.36], ["M9", 439.2, 14.36], ["M9", 439.2, 18.36], ["M9", 439.2, 22.36], ["M9", 439.2, 26.36], ["M9", 28.8, 47.08], ["M9", 28.8, 51.08], ["M9", 28.8, 55.08], ["M9", 28.8, 59.08], ["M9", 28.8, 63.08], ["M9", 72.0, 47.08], ["M9", 72.0, 51.08], ["M9", 72.0, 55.08], ["M9", 72.0, 59.08], ["M9", 72.0, 63.08], ["M9", 115.2, 47.08], ["M9", 115.2, 51.08], ["M9", 115.2, 55.08], ["M9", 115.2, 59.08], ["M9", 115.2, 63.08], ["M9", 158.4, 47.08], ["M9", 158.4, 51.08], ["M9", 158.4, 55.08], ["M9", 158.4, 59.08], ["M9", 158.4, 63.08], ["M9", 201.6, 47.08], ["M9", 201.6, 51.08], ["M9", 201.6, 55.08], ["M9", 201.6, 59.08], ["M9", 201.6, 63.08], ["M9", 244.8, 47.08], ["M9", 244.8, 51.08], ["M9", 244.8, 55.08], ["M9", 244.8, 59.08], ["M9", 244.8, 63.08], ["M9", 288.0, 47.08], ["M9", 288.0, 51.08], ["M9", 288.0, 55.08], ["M9", 288.0, 59.08], ["M9", 288.0, 63.08], ["M9", 331.2, 47.08], ["M9", 331.2, 51.08], ["M9", 331.2, 55.08], ["M9", 331.2, 59.08], ["M9", 331.2, 63.08], ["M9", 374.4, 47.08], ["M9", 374.4, 51.08], ["M9", 374.4, 55.08], ["M9", 374.4, 59.08], ["M9", 374.4, 63.08], ["M9", 417.6, 47.08], ["M9", 417.6, 51.08], ["M9", 417.6, 55.08], ["M9", 417.6, 59.08], ["M9", 417.6, 63.08], ["M9", 7.2, 83.80], ["M9", 7.2, 87.80], ["M9", 7.2, 91.80], ["M9", 7.2, 95.80], ["M9", 7.2, 99.80], ["M9", 50.4, 83.80], ["M9", 50.4, 87.80], ["M9", 50.4, 91.80], ["M9", 50.4, 95.80], ["M9", 50.4, 99.80], ["M9", 93.6, 83.80], ["M9", 93.6, 87.80], ["M9", 93.6, 91.80], ["M9", 93.6, 95.80], ["M9", 93.6, 99.80], ["M9", 136.8, 83.80], ["M9", 136.8, 87.80], ["M9", 136.8, 91.80], ["M9", 136.8, 95.80], ["M9", 136.8, 99.80], ["M9", 180.0, 83.80], ["M9", 180.0, 87.80], ["M9", 180.0, 91.80], ["M9", 180.0, 95.80], ["M9", 180.0, 99.80], ["M9", 223.2, 83.80], ["M9", 223.2, 87.80], ["M9", 223.2, 91.80], ["M9", 223.2, 95.80], ["M9", 223.2, 99.80], ["M9", 266.4, 83.80], ["M9", 266.4, 87.80], ["M9", 266.4, 91.80], ["M9", 266.4, 95.80], ["M9", 266.4, 99.80], ["M9", 309.6, 83.80], ["M9", 309.6, 87.80], ["M9", 309.6, 91.80], ["M9", 309.6, 95.80], ["M9", 309.6, 99.80], ["M9", 352.8, 83.80], ["M9", 352.8, 87.80], ["M9", 352.8, 91.80], ["M9", 352.8, 95.80], ["M9", 352.8, 99.80], ["M9", 396.0, 83.80], ["M9", 396.0, 87.80], ["M9", 396.0, 91.80], ["M9", 396.0, 95.80], ["M9", 396.0, 99.80], ["M9", 439.2, 83.80], ["M9", 439.2, 87.80], ["M9", 439.2, 91.80], ["M9", 439.2, 95.80], ["M9", 439.2, 99.80], ["M9", 28.8, 120.52], ["M9", 28.8, 124.52], ["M9", 28.8, 128.52], ["M9", 28.8, 132.52], ["M9", 28.8, 136.52], ["M9", 72.0, 120.52], ["M9", 72.0, 124.52], ["M9", 72.0, 128.52], ["M9", 72.0, 132.52], ["M9", 72.0, 136.52], ["M9", 115.2, 120.52], ["M9", 115.2, 124.52], ["M9", 115.2, 128.52], ["M9", 115.2, 132.52], ["M9", 115.2, 136.52], ["M9", 158.4, 120.52], ["M9", 158.4, 124.52], ["M9", 158.4, 128.52], ["M9", 158.4, 132.52], ["M9", 158.4, 136.52], ["M9", 201.6, 120.52], ["M9", 201.6, 124.52], ["M9", 201.6, 128.52], ["M9", 201.6, 132.52], ["M9", 201.6, 136.52], ["M9", 244.8, 120.52], ["M9", 244.8, 124.52], ["M9", 244.8, 128.52], ["M9", 244.8, 132.52], ["M9", 244.8, 136.52], ["M9", 288.0, 120.52], ["M9", 288.0, 124.52], ["M9", 288.0, 128.52], ["M9", 288.0, 132.52], ["M9", 288.0, 136.52], ["M9", 331.2, 120.52], ["M9", 331.2, 124.52], ["M9", 331.2, 128.52], ["M9", 331.2, 132.52], ["M9", 331.2, 136.52], ["M9", 374.4, 120.52], ["M9", 374.4, 124.52], ["M9", 374.4, 128.52], ["M9", 374.4, 132.52], ["M9", 374.4, 136.52], ["M9", 417.6, 120.52], ["M9", 417.6, 124.52], ["M9", 417.6, 128.52], ["M9", 417.6, 132.52], ["M9", 417.6, 136.52]]
sources.VSS = [["M9", 4.0, 10.36], ["M9", 4.0, 14.36], ["M9", 4.0, 18.36], ["M9", 4.0, 22.36], ["M9", 4.0, 26.36], ["M9", 47.2, 10.36], ["M9", 47.2, 14.36], ["M9", 47.2, 18.36], ["M9", 47.2, 22.36], ["M9", 47.2, 26.36], ["M9", 90.4, 10.36], ["M9", 90.4, 14.36], ["M9", 90.4, 18.36], ["M9", 90.4, 22.36], ["M9", 90.4, 26.36], ["M9", 133.6, 10.36], ["M9", 133.6, 14.36], ["M9", 133.6, 18.36], ["M9", 133.6, 22.36], ["M9", 133.6, 26.36], ["M9", 176.8, 10.36], ["M9", 176.8, 14.36], ["M9", 176.8, 18.36], ["M9", 176.8, 22.36], ["M9", 176.8, 26.36], ["M9", 220.0, 10.36], ["M9", 220.0, 14.36], ["M9", 220.0, 18.36], ["M9", 220.0, 22.36], ["M9", 220.0, 26.36], ["M9", 263.2, 10.36], ["M9", 263.2, 14.36], ["M9", 263.2, 18.36], ["M9", 263.2, 22.36], ["M9", 263.2, 26.36], ["M9", 306.4, 10.36], ["M9", 306.4, 14.36], ["M9", 306.4, 18.36], ["M9", 306.4, 22.36], ["M9", 306.4, 26.36], ["M9", 349.6, 10.36], ["M9", 349.6, 14.36], ["M9", 349.6, 18.36], ["M9", 349.6, 22.36], ["M9", 349.6, 26.36], ["M9", 392.8, 10.36], ["M9", 392.8, 14.36], ["M9", 392.8, 18.36], ["M9", 392.8, 22.36], ["M9", 392.8, 26.36], ["M9", 436.0, 10.36], ["M9", 436.0, 14.36], ["M9", 436.0, 18.36], ["M9", 436.0, 22.36], ["M9", 436.0, 26.36], ["M9", 25.6, 47.08], ["M9", 25.6, 51.08], ["M9", 25.6, 55.08], ["M9", 25.6, 59.08], ["M9", 25.6, 63.08], ["M9", 68.8, 47.08], ["M9", 68.8, 51.08], ["M9", 68.8, 55.08], ["M9", 68.8, 59.08], ["M9", 68.8, 63.08], ["M9", 112.0, 47.08], ["M9", 112.0, 51.08], ["M9", 112.0, 55.08], ["M9", 112.0, 59.08], ["M9", 112.0, 63.08], ["M9", 155.2, 47.08], ["M9", 155.2, 51.08], ["M9", 155.2, 55.08], ["M9", 155.2, 59.08], ["M9", 155.2, 63.08], ["M9", 198.4, 47.08], ["M9", 198.4, 51.08], ["M9", 198.4, 55.08], ["M9", 198.4, 59.08], ["M9", 198.4, 63.08], ["M9", 241.6, 47.08], ["M9", 241.6, 51.08], ["M9", 241.6, 55.08], ["M9", 241.6, 59.08], ["M9", 241.6, 63.08], ["M9", 284.8, 47.08], ["M9", 284.8, 51.08], ["M9", 284.8, 55.08], ["M9", 284.8, 59.08], ["M9", 284.8, 63.08], ["M9", 328.0, 47.08], ["M9", 328.0, 51.08], ["M9", 328.0, 55.08], ["M9", 328.0, 59.08], ["M9", 328.0, 63.08], ["M9", 371.2, 47.08], ["M9", 371.2, 51.08], ["M9", 371.2, 55.08], ["M9", 371.2, 59.08], ["M9", 371.2, 63.08], ["M9", 414.4, 47.08], ["M9", 414.4, 51.08], ["M9", 414.4, 55.08], ["M9", 414.4, 59.08], ["M9", 414.4, 63.08], ["M9", 4.0, 83.80], ["M9", 4.0, 87.80], ["M9", 4.0, 91.80], ["M9", 4.0, 95.80], ["M9", 4.0, 99.80], ["M9", 47.2, 83.80], ["M9", 47.2, 87.80], ["M9", 47.2, 91.80], ["M9", 47.2, 95.80], ["M9", 47.2, 99.80], ["M9", 90.4, 83.80], ["M9", 90.4, 87.80], ["M9", 90.4, 91.80], ["M9", 90.4, 95.80], ["M9", 90.4, 99.80], ["M9", 133.6, 83.80], ["M9", 133.6, 87.80], ["M9", 133.6, 91.80], ["M9", 133.6, 95.80], ["M9", 133.6, 99.80], ["M9", 176.8, 83.80], ["M9", 176.8, 87.80], ["M9", 176.8, 91.80], ["M9", 176.8, 95.80], ["M9", 176.8, 99.80], ["M9", 220.0, 83.80], ["M9", 220.0, 87.80], ["M9", 220.0, 91.80], ["M9", 220.0, 95.80], ["M9", 220.0, 99.80], ["M9", 263.2, 83.80], ["M9", 263.2, 87.80], ["M9", 263.2, 91.80], ["M9", 263.2, 95.80], ["M9", 263.2, 99.80], ["M9", 306.4, 83.80], ["M9", 306.4, 87.80], ["M9", 306.4, 91.80], ["M9", 306.4, 95.80], ["M9", 306.4, 99.80], ["M9", 349.6, 83.80], ["M9", 349.6, 87.80], ["M9", 349.6, 91.80], ["M9", 349.6, 95.80], ["M9", 349.6, 99.80], ["M9", 392.8, 83.80], ["M9", 392.8, 87.80], ["M9", 392.8, 91.80], ["M9", 392.8, 95.80], ["M9", 392.8, 99.80], ["M9", 436.0, 83.80], ["M9", 436.0, 87.80], ["M9", 436.0, 91.80], ["M9", 436.0, 95.80], ["M9", 436.0, 99.80], ["M9", 25.6, 120.52], ["M9", 25.6, 124.52], ["M9", 25.6, 128.52], ["M9", 25.6, 132.52], ["M9", 25.6, 136.52], ["M9", 68.8, 120.52], ["M9", 68.8, 124.52], ["M9", 68.8, 128.52], ["M9", 68.8, 132.52], ["M9", 68.8, 136.52], ["M9", 112.0, 120.52], ["M9", 112.0, 124.52], ["M9", 112.0, 128.52], ["M9", 112.0, 132.52], ["M9", 112.0, 136.52], ["M9", 155.2, 120.52], ["M9", 155.2, 124.52], ["M9", 155.2, 128.52], ["M9", 155.2, 132.52], ["M9", 155.2, 136.52], ["M9", 198.4, 120.52], ["M9", 198.4, 124.52], ["M9", 198.4, 128.52], ["M9", 198.4, 132.52], ["M9", 198.4, 136.52], ["M9", 241.6, 120.52], ["M9", 241.6, 124.52], ["M9", 241.6, 128.52], ["M9", 241.6, 132.52], ["M9", 241.6, 136.52], ["M9", 284.8, 120.52], ["M9", 284.8, 124.52], ["M9", 284.8, 128.52], ["M9", 284.8, 132.52], ["M9", 284.8, 136.52], ["M9", 328.0, 120.52], ["M9", 328.0, 124.52], ["M9", 328.0, 128.52], ["M9", 328.0, 132.52], ["M9", 328.0, 136.52], ["M9", 371.2, 120.52], ["M9", 371.2, 124.52], ["M9", 371.2, 128.52], ["M9", 371.2, 132.52], ["M9", 371.2, 136.52], ["M9", 414.4, 120.52], ["M9", 414.4, 124.52], ["M9", 414.4, 128.52], ["M9", 414.4, 132.52], ["M9", 414.4, 136.52]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
