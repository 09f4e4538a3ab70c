include = "signoff/rvq_front.limits.toml"

# port budgets
# each crossing gives 40% of the period to each partition and 20% to the channel,
# so 60% (428.4 ps) lies outside every partition port; shift mode keeps them. The groups
# whose arrivals need more have figures of their own. The issue credit arrives well after zero and
# takes a minimum above it, which stands ahead of the share, since the share would bind it
# (specification, Port budgets).
[[timing.port]]
name = "issue_credit"
modes = ["func"]
input_ns = [0.007, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "issue_credit"
modes = ["shift"]
input_ns = [0.007, 0.4284]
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

# constant handoff bits
[[allow]]
what = "constant_output"
names = ["out_beams[64]", "out_beams[65]", "out_beams[66]", "out_beams[67]", "out_beams[68]", "out_beams[69]", "out_beams[70]", "out_beams[71]", "out_beams[72]", "out_beams[73]", "out_beams[74]", "out_beams[75]", "out_beams[76]", "out_beams[77]", "out_beams[78]", "out_beams[79]", "out_beams[80]", "out_beams[81]", "out_beams[82]", "out_beams[83]", "out_beams[84]", "out_beams[85]", "out_beams[86]", "out_beams[87]", "out_beams[88]", "out_beams[89]", "out_beams[90]", "out_beams[91]", "out_beams[92]", "out_beams[93]", "out_beams[94]", "out_beams[95]", "out_beams[96]", "out_beams[97]", "out_beams[98]", "out_beams[99]", "out_beams[100]", "out_beams[101]", "out_beams[102]", "out_beams[103]", "out_beams[104]", "out_beams[105]", "out_beams[106]", "out_beams[107]", "out_beams[108]", "out_beams[109]", "out_beams[110]", "out_beams[111]", "out_beams[112]", "out_beams[113]", "out_beams[114]", "out_beams[115]", "out_beams[116]", "out_beams[117]", "out_beams[118]", "out_beams[119]", "out_beams[120]", "out_beams[121]", "out_beams[122]", "out_beams[123]", "out_beams[124]", "out_beams[125]", "out_beams[126]", "out_beams[127]", "out_beams[128]", "out_beams[129]", "out_beams[130]", "out_beams[131]", "out_beams[132]", "out_beams[133]", "out_beams[134]", "out_beams[135]", "out_beams[136]", "out_beams[137]", "out_beams[138]", "out_beams[139]", "out_beams[140]", "out_beams[141]", "out_beams[142]", "out_beams[143]", "out_beams[144]", "out_beams[145]", "out_beams[146]", "out_beams[147]", "out_beams[148]", "out_beams[149]", "out_beams[150]", "out_beams[151]", "out_beams[152]", "out_beams[153]", "out_beams[154]", "out_beams[155]", "out_beams[156]", "out_beams[157]", "out_beams[158]", "out_beams[159]", "out_beams[160]", "out_beams[161]", "out_beams[162]", "out_beams[163]", "out_beams[164]", "out_beams[165]", "out_beams[166]", "out_beams[167]", "out_beams[168]", "out_beams[169]", "out_beams[170]", "out_beams[171]", "out_beams[172]", "out_beams[173]", "out_beams[174]", "out_beams[175]", "out_beams[176]", "out_beams[177]", "out_beams[178]", "out_beams[179]", "out_beams[180]", "out_beams[181]", "out_beams[182]", "out_beams[183]", "out_beams[184]", "out_beams[185]", "out_beams[186]", "out_beams[187]", "out_beams[188]", "out_beams[189]", "out_beams[190]", "out_beams[191]", "out_beams[192]", "out_beams[193]", "out_beams[194]", "out_beams[195]", "out_beams[196]", "out_beams[197]", "out_beams[198]", "out_beams[199]", "out_beams[200]", "out_beams[201]", "out_beams[202]", "out_beams[203]", "out_beams[204]", "out_beams[205]", "out_beams[206]", "out_beams[207]", "out_beams[208]", "out_beams[209]", "out_beams[210]", "out_beams[211]", "out_beams[212]", "out_beams[213]", "out_beams[214]", "out_beams[215]", "out_beams[216]", "out_beams[217]", "out_beams[218]", "out_beams[219]", "out_beams[220]", "out_beams[221]", "out_beams[222]", "out_beams[223]", "out_beams[224]", "out_beams[225]", "out_beams[226]", "out_beams[227]", "out_beams[228]", "out_beams[229]", "out_beams[230]", "out_beams[231]", "out_beams[232]", "out_beams[233]", "out_beams[234]", "out_beams[235]", "out_beams[236]", "out_beams[237]", "out_beams[238]", "out_beams[239]", "out_beams[240]", "out_beams[241]", "out_beams[242]", "out_beams[243]", "out_beams[244]", "out_beams[245]", "out_beams[246]", "out_beams[247]", "out_beams[248]", "out_beams[249]", "out_beams[250]", "out_beams[251]", "out_beams[252]", "out_beams[253]", "out_beams[254]", "out_beams[255]", "out_beams[256]", "out_beams[257]", "out_beams[258]", "out_beams[259]", "out_beams[260]", "out_beams[261]", "out_beams[262]", "out_beams[263]", "out_beams[264]", "out_beams[265]", "out_beams[266]", "out_beams[267]", "out_beams[268]", "out_beams[269]", "out_beams[270]", "out_beams[271]", "out_beams[272]", "out_beams[273]", "out_beams[274]", "out_beams[275]", "out_beams[276]", "out_beams[277]", "out_beams[278]", "out_beams[279]", "out_beams[280]", "out_beams[281]", "out_beams[282]", "out_beams[283]", "out_beams[284]", "out_beams[285]", "out_beams[286]", "out_beams[287]", "out_beams[288]", "out_beams[289]", "out_beams[290]", "out_beams[291]", "out_beams[292]", "out_beams[293]", "out_beams[294]", "out_beams[295]", "out_beams[296]", "out_beams[297]", "out_beams[298]", "out_beams[299]", "out_beams[300]", "out_beams[301]", "out_beams[302]", "out_beams[303]", "out_beams[304]", "out_beams[305]", "out_beams[306]", "out_beams[307]", "out_beams[308]", "out_beams[309]", "out_beams[310]", "out_beams[311]", "out_beams[312]", "out_beams[313]", "out_beams[314]", "out_beams[315]", "out_beams[316]", "out_beams[317]", "out_beams[318]", "out_beams[319]", "out_beams[320]", "out_beams[321]", "out_beams[322]", "out_beams[323]", "out_beams[324]", "out_beams[325]", "out_beams[326]", "out_beams[327]", "out_beams[328]", "out_beams[329]", "out_beams[330]", "out_beams[331]", "out_beams[332]", "out_beams[333]", "out_beams[334]", "out_beams[335]", "out_beams[336]", "out_beams[337]", "out_beams[338]", "out_beams[339]", "out_beams[340]", "out_beams[341]", "out_beams[342]", "out_beams[343]", "out_beams[344]", "out_beams[345]", "out_beams[346]", "out_beams[347]", "out_beams[348]", "out_beams[349]", "out_beams[350]", "out_beams[351]", "out_beams[352]", "out_beams[353]", "out_beams[354]", "out_beams[355]", "out_beams[356]", "out_beams[357]", "out_beams[358]", "out_beams[359]", "out_beams[360]", "out_beams[361]", "out_beams[362]", "out_beams[363]", "out_beams[364]", "out_beams[365]", "out_beams[366]", "out_beams[367]", "out_beams[368]", "out_beams[369]", "out_beams[370]", "out_beams[371]", "out_beams[372]", "out_beams[373]", "out_beams[374]", "out_beams[375]", "out_beams[376]", "out_beams[377]", "out_beams[378]", "out_beams[379]", "out_beams[380]", "out_beams[381]", "out_beams[382]", "out_beams[383]", "out_beams[384]", "out_beams[385]", "out_beams[386]", "out_beams[387]", "out_beams[388]", "out_beams[389]", "out_beams[390]", "out_beams[391]", "out_beams[392]", "out_beams[393]", "out_beams[394]", "out_beams[395]", "out_beams[396]", "out_beams[397]", "out_beams[398]", "out_beams[399]", "out_beams[400]", "out_beams[401]", "out_beams[402]", "out_beams[403]", "out_beams[404]", "out_beams[405]", "out_beams[406]", "out_beams[407]", "out_beams[408]", "out_beams[409]", "out_beams[410]", "out_beams[411]", "out_beams[412]", "out_beams[413]", "out_beams[414]", "out_beams[415]", "out_beams[416]", "out_beams[417]", "out_beams[418]", "out_beams[419]", "out_beams[420]", "out_beams[421]", "out_beams[422]", "out_beams[423]", "out_beams[424]", "out_beams[425]", "out_beams[426]", "out_beams[427]", "out_beams[428]", "out_beams[429]", "out_beams[430]", "out_beams[431]", "out_beams[432]", "out_beams[433]", "out_beams[434]", "out_beams[435]", "out_beams[436]", "out_beams[437]", "out_beams[438]", "out_beams[439]", "out_beams[440]", "out_beams[441]", "out_beams[442]", "out_beams[443]", "out_beams[444]", "out_beams[445]", "out_beams[446]", "out_beams[447]", "out_beams[448]", "out_beams[449]", "out_beams[450]", "out_beams[451]", "out_beams[452]", "out_beams[453]", "out_beams[454]", "out_beams[455]", "out_beams[456]", "out_beams[457]", "out_beams[458]", "out_beams[459]", "out_beams[460]", "out_beams[461]", "out_beams[462]", "out_beams[463]"]
reason = "stage 1 receives one valid beam: beam 0's error and path are 0 and beams 1 to 3 are invalid (error all ones, residual and path 0), so those handoff bits are tied"

[power]
macro_mw.fakeregfile_128x64 = 3.8
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
