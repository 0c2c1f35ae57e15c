# ==========================================================================
# dedup_top.toml   Sign-off configuration of the engine top level
# ==========================================================================

include = "signoff/dedup_top.limits.toml"
design  = "designs/dedup_top.json"

patience = 4

# ==========================================================================
# Built files
# ==========================================================================

# The top's final ECO round; make signoff-top passes the flow's
# TOP_FINAL_VARIANT
[vars]
top_variant = "eco7r"

[files]
synth = "build/flow/dedup_top/results/asap7/dedup_top/base/1_2_yosys.v"
odb   = "build/flow/dedup_top/results/asap7/dedup_top/$top_variant/6_final.odb"
gds   = "build/flow/dedup_top/results/asap7/dedup_top/$top_variant/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dedup_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dedup_top_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

# The kit's model ORs each write into the row and starts as X
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane partition, hardened on its own and placed four times
[[macro]]
name = "dedup_lane"
lef  = "build/views/dedup_lane/dedup_lane.lef"
gds  = "build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.gds"
lib  = { slow = "build/views/dedup_lane_boundary/dedup_lane_slow.lib", fast = "build/views/dedup_lane_boundary/dedup_lane_fast.lib", typical = "build/views/dedup_lane_boundary/dedup_lane_typical.lib" }

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement"

# ==========================================================================
# Structure
# ==========================================================================

# The index interface is 512 bits wide both ways. Requests use bits 291 to 0
# and the type in 511 to 508, and send the bits between as 0; fills carry
# their fields in bits 95 to 0 and the type in 511 to 508 (interface
# specification, sections 4.1 and 4.2).
[[allow]]
what   = "constant_output"
names  = [
  "im_req_data[292]", "im_req_data[293]", "im_req_data[294]", "im_req_data[295]", "im_req_data[296]", "im_req_data[297]",
  "im_req_data[298]", "im_req_data[299]", "im_req_data[300]", "im_req_data[301]", "im_req_data[302]", "im_req_data[303]",
  "im_req_data[304]", "im_req_data[305]", "im_req_data[306]", "im_req_data[307]", "im_req_data[308]", "im_req_data[309]",
  "im_req_data[310]", "im_req_data[311]", "im_req_data[312]", "im_req_data[313]", "im_req_data[314]", "im_req_data[315]",
  "im_req_data[316]", "im_req_data[317]", "im_req_data[318]", "im_req_data[319]", "im_req_data[320]", "im_req_data[321]",
  "im_req_data[322]", "im_req_data[323]", "im_req_data[324]", "im_req_data[325]", "im_req_data[326]", "im_req_data[327]",
  "im_req_data[328]", "im_req_data[329]", "im_req_data[330]", "im_req_data[331]", "im_req_data[332]", "im_req_data[333]",
  "im_req_data[334]", "im_req_data[335]", "im_req_data[336]", "im_req_data[337]", "im_req_data[338]", "im_req_data[339]",
  "im_req_data[340]", "im_req_data[341]", "im_req_data[342]", "im_req_data[343]", "im_req_data[344]", "im_req_data[345]",
  "im_req_data[346]", "im_req_data[347]", "im_req_data[348]", "im_req_data[349]", "im_req_data[350]", "im_req_data[351]",
  "im_req_data[352]", "im_req_data[353]", "im_req_data[354]", "im_req_data[355]", "im_req_data[356]", "im_req_data[357]",
  "im_req_data[358]", "im_req_data[359]", "im_req_data[360]", "im_req_data[361]", "im_req_data[362]", "im_req_data[363]",
  "im_req_data[364]", "im_req_data[365]", "im_req_data[366]", "im_req_data[367]", "im_req_data[368]", "im_req_data[369]",
  "im_req_data[370]", "im_req_data[371]", "im_req_data[372]", "im_req_data[373]", "im_req_data[374]", "im_req_data[375]",
  "im_req_data[376]", "im_req_data[377]", "im_req_data[378]", "im_req_data[379]", "im_req_data[380]", "im_req_data[381]",
  "im_req_data[382]", "im_req_data[383]", "im_req_data[384]", "im_req_data[385]", "im_req_data[386]", "im_req_data[387]",
  "im_req_data[388]", "im_req_data[389]", "im_req_data[390]", "im_req_data[391]", "im_req_data[392]", "im_req_data[393]",
  "im_req_data[394]", "im_req_data[395]", "im_req_data[396]", "im_req_data[397]", "im_req_data[398]", "im_req_data[399]",
  "im_req_data[400]", "im_req_data[401]", "im_req_data[402]", "im_req_data[403]", "im_req_data[404]", "im_req_data[405]",
  "im_req_data[406]", "im_req_data[407]", "im_req_data[408]", "im_req_data[409]", "im_req_data[410]", "im_req_data[411]",
  "im_req_data[412]", "im_req_data[413]", "im_req_data[414]", "im_req_data[415]", "im_req_data[416]", "im_req_data[417]",
  "im_req_data[418]", "im_req_data[419]", "im_req_data[420]", "im_req_data[421]", "im_req_data[422]", "im_req_data[423]",
  "im_req_data[424]", "im_req_data[425]", "im_req_data[426]", "im_req_data[427]", "im_req_data[428]", "im_req_data[429]",
  "im_req_data[430]", "im_req_data[431]", "im_req_data[432]", "im_req_data[433]", "im_req_data[434]", "im_req_data[435]",
  "im_req_data[436]", "im_req_data[437]", "im_req_data[438]", "im_req_data[439]", "im_req_data[440]", "im_req_data[441]",
  "im_req_data[442]", "im_req_data[443]", "im_req_data[444]", "im_req_data[445]", "im_req_data[446]", "im_req_data[447]",
  "im_req_data[448]", "im_req_data[449]", "im_req_data[450]", "im_req_data[451]", "im_req_data[452]", "im_req_data[453]",
  "im_req_data[454]", "im_req_data[455]", "im_req_data[456]", "im_req_data[457]", "im_req_data[458]", "im_req_data[459]",
  "im_req_data[460]", "im_req_data[461]", "im_req_data[462]", "im_req_data[463]", "im_req_data[464]", "im_req_data[465]",
  "im_req_data[466]", "im_req_data[467]", "im_req_data[468]", "im_req_data[469]", "im_req_data[470]", "im_req_data[471]",
  "im_req_data[472]", "im_req_data[473]", "im_req_data[474]", "im_req_data[475]", "im_req_data[476]", "im_req_data[477]",
  "im_req_data[478]", "im_req_data[479]", "im_req_data[480]", "im_req_data[481]", "im_req_data[482]", "im_req_data[483]",
  "im_req_data[484]", "im_req_data[485]", "im_req_data[486]", "im_req_data[487]", "im_req_data[488]", "im_req_data[489]",
  "im_req_data[490]", "im_req_data[491]", "im_req_data[492]", "im_req_data[493]", "im_req_data[494]", "im_req_data[495]",
  "im_req_data[496]", "im_req_data[497]", "im_req_data[498]", "im_req_data[499]", "im_req_data[500]", "im_req_data[501]",
  "im_req_data[502]", "im_req_data[503]", "im_req_data[504]", "im_req_data[505]", "im_req_data[506]", "im_req_data[507]",
]
reason = "request bits 507 to 292 are unused and sent as 0"

[[allow]]
what   = "unread_input"
names  = [
  "im_fill_data[96]", "im_fill_data[97]", "im_fill_data[98]", "im_fill_data[99]", "im_fill_data[100]", "im_fill_data[101]",
  "im_fill_data[102]", "im_fill_data[103]", "im_fill_data[104]", "im_fill_data[105]", "im_fill_data[106]", "im_fill_data[107]",
  "im_fill_data[108]", "im_fill_data[109]", "im_fill_data[110]", "im_fill_data[111]", "im_fill_data[112]", "im_fill_data[113]",
  "im_fill_data[114]", "im_fill_data[115]", "im_fill_data[116]", "im_fill_data[117]", "im_fill_data[118]", "im_fill_data[119]",
  "im_fill_data[120]", "im_fill_data[121]", "im_fill_data[122]", "im_fill_data[123]", "im_fill_data[124]", "im_fill_data[125]",
  "im_fill_data[126]", "im_fill_data[127]", "im_fill_data[128]", "im_fill_data[129]", "im_fill_data[130]", "im_fill_data[131]",
  "im_fill_data[132]", "im_fill_data[133]", "im_fill_data[134]", "im_fill_data[135]", "im_fill_data[136]", "im_fill_data[137]",
  "im_fill_data[138]", "im_fill_data[139]", "im_fill_data[140]", "im_fill_data[141]", "im_fill_data[142]", "im_fill_data[143]",
  "im_fill_data[144]", "im_fill_data[145]", "im_fill_data[146]", "im_fill_data[147]", "im_fill_data[148]", "im_fill_data[149]",
  "im_fill_data[150]", "im_fill_data[151]", "im_fill_data[152]", "im_fill_data[153]", "im_fill_data[154]", "im_fill_data[155]",
  "im_fill_data[156]", "im_fill_data[157]", "im_fill_data[158]", "im_fill_data[159]", "im_fill_data[160]", "im_fill_data[161]",
  "im_fill_data[162]", "im_fill_data[163]", "im_fill_data[164]", "im_fill_data[165]", "im_fill_data[166]", "im_fill_data[167]",
  "im_fill_data[168]", "im_fill_data[169]", "im_fill_data[170]", "im_fill_data[171]", "im_fill_data[172]", "im_fill_data[173]",
  "im_fill_data[174]", "im_fill_data[175]", "im_fill_data[176]", "im_fill_data[177]", "im_fill_data[178]", "im_fill_data[179]",
  "im_fill_data[180]", "im_fill_data[181]", "im_fill_data[182]", "im_fill_data[183]", "im_fill_data[184]", "im_fill_data[185]",
  "im_fill_data[186]", "im_fill_data[187]", "im_fill_data[188]", "im_fill_data[189]", "im_fill_data[190]", "im_fill_data[191]",
  "im_fill_data[192]", "im_fill_data[193]", "im_fill_data[194]", "im_fill_data[195]", "im_fill_data[196]", "im_fill_data[197]",
  "im_fill_data[198]", "im_fill_data[199]", "im_fill_data[200]", "im_fill_data[201]", "im_fill_data[202]", "im_fill_data[203]",
  "im_fill_data[204]", "im_fill_data[205]", "im_fill_data[206]", "im_fill_data[207]", "im_fill_data[208]", "im_fill_data[209]",
  "im_fill_data[210]", "im_fill_data[211]", "im_fill_data[212]", "im_fill_data[213]", "im_fill_data[214]", "im_fill_data[215]",
  "im_fill_data[216]", "im_fill_data[217]", "im_fill_data[218]", "im_fill_data[219]", "im_fill_data[220]", "im_fill_data[221]",
  "im_fill_data[222]", "im_fill_data[223]", "im_fill_data[224]", "im_fill_data[225]", "im_fill_data[226]", "im_fill_data[227]",
  "im_fill_data[228]", "im_fill_data[229]", "im_fill_data[230]", "im_fill_data[231]", "im_fill_data[232]", "im_fill_data[233]",
  "im_fill_data[234]", "im_fill_data[235]", "im_fill_data[236]", "im_fill_data[237]", "im_fill_data[238]", "im_fill_data[239]",
  "im_fill_data[240]", "im_fill_data[241]", "im_fill_data[242]", "im_fill_data[243]", "im_fill_data[244]", "im_fill_data[245]",
  "im_fill_data[246]", "im_fill_data[247]", "im_fill_data[248]", "im_fill_data[249]", "im_fill_data[250]", "im_fill_data[251]",
  "im_fill_data[252]", "im_fill_data[253]", "im_fill_data[254]", "im_fill_data[255]", "im_fill_data[256]", "im_fill_data[257]",
  "im_fill_data[258]", "im_fill_data[259]", "im_fill_data[260]", "im_fill_data[261]", "im_fill_data[262]", "im_fill_data[263]",
  "im_fill_data[264]", "im_fill_data[265]", "im_fill_data[266]", "im_fill_data[267]", "im_fill_data[268]", "im_fill_data[269]",
  "im_fill_data[270]", "im_fill_data[271]", "im_fill_data[272]", "im_fill_data[273]", "im_fill_data[274]", "im_fill_data[275]",
  "im_fill_data[276]", "im_fill_data[277]", "im_fill_data[278]", "im_fill_data[279]", "im_fill_data[280]", "im_fill_data[281]",
  "im_fill_data[282]", "im_fill_data[283]", "im_fill_data[284]", "im_fill_data[285]", "im_fill_data[286]", "im_fill_data[287]",
  "im_fill_data[288]", "im_fill_data[289]", "im_fill_data[290]", "im_fill_data[291]", "im_fill_data[292]", "im_fill_data[293]",
  "im_fill_data[294]", "im_fill_data[295]", "im_fill_data[296]", "im_fill_data[297]", "im_fill_data[298]", "im_fill_data[299]",
  "im_fill_data[300]", "im_fill_data[301]", "im_fill_data[302]", "im_fill_data[303]", "im_fill_data[304]", "im_fill_data[305]",
  "im_fill_data[306]", "im_fill_data[307]", "im_fill_data[308]", "im_fill_data[309]", "im_fill_data[310]", "im_fill_data[311]",
  "im_fill_data[312]", "im_fill_data[313]", "im_fill_data[314]", "im_fill_data[315]", "im_fill_data[316]", "im_fill_data[317]",
  "im_fill_data[318]", "im_fill_data[319]", "im_fill_data[320]", "im_fill_data[321]", "im_fill_data[322]", "im_fill_data[323]",
  "im_fill_data[324]", "im_fill_data[325]", "im_fill_data[326]", "im_fill_data[327]", "im_fill_data[328]", "im_fill_data[329]",
  "im_fill_data[330]", "im_fill_data[331]", "im_fill_data[332]", "im_fill_data[333]", "im_fill_data[334]", "im_fill_data[335]",
  "im_fill_data[336]", "im_fill_data[337]", "im_fill_data[338]", "im_fill_data[339]", "im_fill_data[340]", "im_fill_data[341]",
  "im_fill_data[342]", "im_fill_data[343]", "im_fill_data[344]", "im_fill_data[345]", "im_fill_data[346]", "im_fill_data[347]",
  "im_fill_data[348]", "im_fill_data[349]", "im_fill_data[350]", "im_fill_data[351]", "im_fill_data[352]", "im_fill_data[353]",
  "im_fill_data[354]", "im_fill_data[355]", "im_fill_data[356]", "im_fill_data[357]", "im_fill_data[358]", "im_fill_data[359]",
  "im_fill_data[360]", "im_fill_data[361]", "im_fill_data[362]", "im_fill_data[363]", "im_fill_data[364]", "im_fill_data[365]",
  "im_fill_data[366]", "im_fill_data[367]", "im_fill_data[368]", "im_fill_data[369]", "im_fill_data[370]", "im_fill_data[371]",
  "im_fill_data[372]", "im_fill_data[373]", "im_fill_data[374]", "im_fill_data[375]", "im_fill_data[376]", "im_fill_data[377]",
  "im_fill_data[378]", "im_fill_data[379]", "im_fill_data[380]", "im_fill_data[381]", "im_fill_data[382]", "im_fill_data[383]",
  "im_fill_data[384]", "im_fill_data[385]", "im_fill_data[386]", "im_fill_data[387]", "im_fill_data[388]", "im_fill_data[389]",
  "im_fill_data[390]", "im_fill_data[391]", "im_fill_data[392]", "im_fill_data[393]", "im_fill_data[394]", "im_fill_data[395]",
  "im_fill_data[396]", "im_fill_data[397]", "im_fill_data[398]", "im_fill_data[399]", "im_fill_data[400]", "im_fill_data[401]",
  "im_fill_data[402]", "im_fill_data[403]", "im_fill_data[404]", "im_fill_data[405]", "im_fill_data[406]", "im_fill_data[407]",
  "im_fill_data[408]", "im_fill_data[409]", "im_fill_data[410]", "im_fill_data[411]", "im_fill_data[412]", "im_fill_data[413]",
  "im_fill_data[414]", "im_fill_data[415]", "im_fill_data[416]", "im_fill_data[417]", "im_fill_data[418]", "im_fill_data[419]",
  "im_fill_data[420]", "im_fill_data[421]", "im_fill_data[422]", "im_fill_data[423]", "im_fill_data[424]", "im_fill_data[425]",
  "im_fill_data[426]", "im_fill_data[427]", "im_fill_data[428]", "im_fill_data[429]", "im_fill_data[430]", "im_fill_data[431]",
  "im_fill_data[432]", "im_fill_data[433]", "im_fill_data[434]", "im_fill_data[435]", "im_fill_data[436]", "im_fill_data[437]",
  "im_fill_data[438]", "im_fill_data[439]", "im_fill_data[440]", "im_fill_data[441]", "im_fill_data[442]", "im_fill_data[443]",
  "im_fill_data[444]", "im_fill_data[445]", "im_fill_data[446]", "im_fill_data[447]", "im_fill_data[448]", "im_fill_data[449]",
  "im_fill_data[450]", "im_fill_data[451]", "im_fill_data[452]", "im_fill_data[453]", "im_fill_data[454]", "im_fill_data[455]",
  "im_fill_data[456]", "im_fill_data[457]", "im_fill_data[458]", "im_fill_data[459]", "im_fill_data[460]", "im_fill_data[461]",
  "im_fill_data[462]", "im_fill_data[463]", "im_fill_data[464]", "im_fill_data[465]", "im_fill_data[466]", "im_fill_data[467]",
  "im_fill_data[468]", "im_fill_data[469]", "im_fill_data[470]", "im_fill_data[471]", "im_fill_data[472]", "im_fill_data[473]",
  "im_fill_data[474]", "im_fill_data[475]", "im_fill_data[476]", "im_fill_data[477]", "im_fill_data[478]", "im_fill_data[479]",
  "im_fill_data[480]", "im_fill_data[481]", "im_fill_data[482]", "im_fill_data[483]", "im_fill_data[484]", "im_fill_data[485]",
  "im_fill_data[486]", "im_fill_data[487]", "im_fill_data[488]", "im_fill_data[489]", "im_fill_data[490]", "im_fill_data[491]",
  "im_fill_data[492]", "im_fill_data[493]", "im_fill_data[494]", "im_fill_data[495]", "im_fill_data[496]", "im_fill_data[497]",
  "im_fill_data[498]", "im_fill_data[499]", "im_fill_data[500]", "im_fill_data[501]", "im_fill_data[502]", "im_fill_data[503]",
  "im_fill_data[504]", "im_fill_data[505]", "im_fill_data[506]", "im_fill_data[507]",
]
reason = "fill bits 507 to 96 are unused by every fill type"

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# Both resets are asynchronous at the pins and pass a two-stage synchronizer
# before they are registered and distributed
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each through a two-stage synchronizer in its own domain"

# The register ring node passes one access at a time between ring_clk and
# clk by a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_registers.u_ring_node.request_q", "u_ring_registers.u_ring_node.ack_q"]
reason = "request and acknowledge of the ring node, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_registers.u_ring_node.request_write_q", "u_ring_registers.u_ring_node.request_number_q"]
to     = ["u_ring_registers.u_ring_node.register_write", "u_ring_registers.u_ring_node.register_number"]
reason = "held on the ring side while request_q is high, and loaded on the clk side only once request_q has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_registers.u_ring_node.held_data_q"]
to     = ["u_ring_registers.u_ring_node.reply_q"]
reason = "held on the clk side while ack_q is high, and loaded on the ring side only once ack_q has crossed"

# ==========================================================================
# Coverage exclusions
# ==========================================================================

[[coverage.exclude]]
module = "dedup_lane"
text   = ["register_read_data_q <= 32'h00000000;"]
reason = "the ring node answers register numbers 3 and up itself and, in functional mode, strobes only known numbers to the clk side"

[[coverage.exclude]]
module = "top_ring_registers"
text   = ["register_read_data <= 32'd0;"]
reason = "the ring node answers register numbers 4 and up itself and, in functional mode, strobes only known numbers to the clk side"

[[coverage.exclude]]
module = "event_counter"
text   = ["else if (count_q == 32'hFFFFFFFF) begin"]
reason = "the hold at 0xFFFFFFFF needs 2^32 events after a reset or clear, about 4.8 s at 900 MHz, and the counter has no load"

# ==========================================================================
# Port budgets beside the specification's
# ==========================================================================

# In shift mode the functional ports keep their func budgets, which the
# 10 ns shift clock meets with room to spare
[[timing.port]]
name      = "wr*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "vd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "im_*"
modes     = ["shift"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]

# In func mode the scan ports reach only held scan muxes. They take half
# their chain clock's period, the ring_clk chains first.
[[timing.port]]
name      = "scan_in[3]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[11]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[19]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[3]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[11]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[19]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5555]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5555]

# In shift mode scan_en is timed as an input against both clocks, with the
# scan ports' budget
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
