# ------------------------------------------------------------------------------
# jlte_top_compact.toml  Sign-off of the release 2.0 compact top
# ------------------------------------------------------------------------------
include = "signoff/jlte_top.limits.toml"
design  = "designs/jlte_top_compact.json"

# aclk is clk divided by 2 inside the block, so the two keep a fixed phase.
related_clocks = [["clk", "aclk"]]

# Release 1.1's tile views, from make eco-tile
[vars]
tile_views = "build/jlte_tile_stop/views"

[files]
synth = "build/jlte_top_compact/1_synth.v"
def   = "build/jlte_top_compact/7_final.def"
gds   = "build/jlte_top_compact/7_final.gds"

# ==============================================================================
# Release 2.0 targets
# ==============================================================================
# Die area, release 2.0's target
[[goal]]
figure = "die_area_um2"
max    = 92000

# Cells placed, release 2.0's target
[[goal]]
figure = "placed_cells"
max    = 30000

# Worst setup slack, release 2.0's target
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

# Worst hold slack, release 2.0's target
[[goal]]
figure = "hold_slack_ns"
min    = 0.003

# Power over the virus window, no higher than release 1.1's on its present
# layout (run signoff-sram-m7)
[[goal]]
figure = "power_mw"
max    = 64.87

# ==============================================================================
# Modes
# ==============================================================================
# Each mode names the speed grade whose values the constraints read from
# constraints/grades/.
[[mode]]
name = "func"
sdc  = ["constraints/jlte_top_func.sdc"]
vars = { JLTE_GRADE = "1060" }

[[mode]]
name = "shift"
sdc  = ["constraints/jlte_top_shift.sdc"]
vars = { JLTE_GRADE = "1060" }

[[mode]]
name = "mbist"
sdc  = ["constraints/jlte_top_mbist.sdc"]
vars = { JLTE_GRADE = "1060" }

# ==============================================================================
# Port budgets beyond the specification's
# ==============================================================================
# aclk_phase is sampled by the AXI master on clk, like the fabric ports.
[[timing.port]]
name      = "aclk_phase"
output_ns = [0.0, 0.470]

# The scan ports carry data only in shift mode, where they get half the
# shift period; in the other modes the outside keeps a nominal 50 ps.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The asynchronous resets carry a nominal 50 ps arrival, so that the timer
# counts their paths as constrained under the crossing bound.
[[timing.port]]
name     = "*rst_n"
input_ns = [0.0, 0.050]

# In shift mode the functional ports keep their budgets.
[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name       = "tap_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks and resets too
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ==============================================================================
# Macros
# ==============================================================================
# The histogram SRAMs simulate from the project's single-port model, since
# the kit's model ORs each write into the old word.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Release 1.1's tile is hardened on its own and placed eight times. The
# levels check reads its whole run under its configuration's own name.
[[macro]]
name   = "jlte_tile"
lef    = "$tile_views/jlte_tile.lef"
gds    = "build/jlte_tile_stop/jlte_tile.gds"
report = "build/signoff/jlte_tile_stop/report.json"
lib    = { slow = "$tile_views/jlte_tile_SS.lib", typical = "$tile_views/jlte_tile_TT.lib", fast = "$tile_views/jlte_tile_FF.lib" }

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location ahead of the tiles' chains after global placement"

# ==============================================================================
# Structure
# ==============================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored, and the slave ignores the protection bits"

# Each channel's request bits [15:10] and [103:72] are 0 in the request
# format, so the fabric port stage ties them instead of carrying them.
[[allow]]
what   = "constant_output"
names  = [
    "fab_req_data[10]", "fab_req_data[11]", "fab_req_data[12]", "fab_req_data[13]", "fab_req_data[14]", "fab_req_data[15]", "fab_req_data[72]", "fab_req_data[73]",
    "fab_req_data[74]", "fab_req_data[75]", "fab_req_data[76]", "fab_req_data[77]", "fab_req_data[78]", "fab_req_data[79]", "fab_req_data[80]", "fab_req_data[81]",
    "fab_req_data[82]", "fab_req_data[83]", "fab_req_data[84]", "fab_req_data[85]", "fab_req_data[86]", "fab_req_data[87]", "fab_req_data[88]", "fab_req_data[89]",
    "fab_req_data[90]", "fab_req_data[91]", "fab_req_data[92]", "fab_req_data[93]", "fab_req_data[94]", "fab_req_data[95]", "fab_req_data[96]", "fab_req_data[97]",
    "fab_req_data[98]", "fab_req_data[99]", "fab_req_data[100]", "fab_req_data[101]", "fab_req_data[102]", "fab_req_data[103]", "fab_req_data[138]", "fab_req_data[139]",
    "fab_req_data[140]", "fab_req_data[141]", "fab_req_data[142]", "fab_req_data[143]", "fab_req_data[200]", "fab_req_data[201]", "fab_req_data[202]", "fab_req_data[203]",
    "fab_req_data[204]", "fab_req_data[205]", "fab_req_data[206]", "fab_req_data[207]", "fab_req_data[208]", "fab_req_data[209]", "fab_req_data[210]", "fab_req_data[211]",
    "fab_req_data[212]", "fab_req_data[213]", "fab_req_data[214]", "fab_req_data[215]", "fab_req_data[216]", "fab_req_data[217]", "fab_req_data[218]", "fab_req_data[219]",
    "fab_req_data[220]", "fab_req_data[221]", "fab_req_data[222]", "fab_req_data[223]", "fab_req_data[224]", "fab_req_data[225]", "fab_req_data[226]", "fab_req_data[227]",
    "fab_req_data[228]", "fab_req_data[229]", "fab_req_data[230]", "fab_req_data[231]", "fab_req_data[266]", "fab_req_data[267]", "fab_req_data[268]", "fab_req_data[269]",
    "fab_req_data[270]", "fab_req_data[271]", "fab_req_data[328]", "fab_req_data[329]", "fab_req_data[330]", "fab_req_data[331]", "fab_req_data[332]", "fab_req_data[333]",
    "fab_req_data[334]", "fab_req_data[335]", "fab_req_data[336]", "fab_req_data[337]", "fab_req_data[338]", "fab_req_data[339]", "fab_req_data[340]", "fab_req_data[341]",
    "fab_req_data[342]", "fab_req_data[343]", "fab_req_data[344]", "fab_req_data[345]", "fab_req_data[346]", "fab_req_data[347]", "fab_req_data[348]", "fab_req_data[349]",
    "fab_req_data[350]", "fab_req_data[351]", "fab_req_data[352]", "fab_req_data[353]", "fab_req_data[354]", "fab_req_data[355]", "fab_req_data[356]", "fab_req_data[357]",
    "fab_req_data[358]", "fab_req_data[359]", "fab_req_data[394]", "fab_req_data[395]", "fab_req_data[396]", "fab_req_data[397]", "fab_req_data[398]", "fab_req_data[399]",
    "fab_req_data[456]", "fab_req_data[457]", "fab_req_data[458]", "fab_req_data[459]", "fab_req_data[460]", "fab_req_data[461]", "fab_req_data[462]", "fab_req_data[463]",
    "fab_req_data[464]", "fab_req_data[465]", "fab_req_data[466]", "fab_req_data[467]", "fab_req_data[468]", "fab_req_data[469]", "fab_req_data[470]", "fab_req_data[471]",
    "fab_req_data[472]", "fab_req_data[473]", "fab_req_data[474]", "fab_req_data[475]", "fab_req_data[476]", "fab_req_data[477]", "fab_req_data[478]", "fab_req_data[479]",
    "fab_req_data[480]", "fab_req_data[481]", "fab_req_data[482]", "fab_req_data[483]", "fab_req_data[484]", "fab_req_data[485]", "fab_req_data[486]", "fab_req_data[487]",
    "fab_req_data[522]", "fab_req_data[523]", "fab_req_data[524]", "fab_req_data[525]", "fab_req_data[526]", "fab_req_data[527]", "fab_req_data[584]", "fab_req_data[585]",
    "fab_req_data[586]", "fab_req_data[587]", "fab_req_data[588]", "fab_req_data[589]", "fab_req_data[590]", "fab_req_data[591]", "fab_req_data[592]", "fab_req_data[593]",
    "fab_req_data[594]", "fab_req_data[595]", "fab_req_data[596]", "fab_req_data[597]", "fab_req_data[598]", "fab_req_data[599]", "fab_req_data[600]", "fab_req_data[601]",
    "fab_req_data[602]", "fab_req_data[603]", "fab_req_data[604]", "fab_req_data[605]", "fab_req_data[606]", "fab_req_data[607]", "fab_req_data[608]", "fab_req_data[609]",
    "fab_req_data[610]", "fab_req_data[611]", "fab_req_data[612]", "fab_req_data[613]", "fab_req_data[614]", "fab_req_data[615]", "fab_req_data[650]", "fab_req_data[651]",
    "fab_req_data[652]", "fab_req_data[653]", "fab_req_data[654]", "fab_req_data[655]", "fab_req_data[712]", "fab_req_data[713]", "fab_req_data[714]", "fab_req_data[715]",
    "fab_req_data[716]", "fab_req_data[717]", "fab_req_data[718]", "fab_req_data[719]", "fab_req_data[720]", "fab_req_data[721]", "fab_req_data[722]", "fab_req_data[723]",
    "fab_req_data[724]", "fab_req_data[725]", "fab_req_data[726]", "fab_req_data[727]", "fab_req_data[728]", "fab_req_data[729]", "fab_req_data[730]", "fab_req_data[731]",
    "fab_req_data[732]", "fab_req_data[733]", "fab_req_data[734]", "fab_req_data[735]", "fab_req_data[736]", "fab_req_data[737]", "fab_req_data[738]", "fab_req_data[739]",
    "fab_req_data[740]", "fab_req_data[741]", "fab_req_data[742]", "fab_req_data[743]", "fab_req_data[778]", "fab_req_data[779]", "fab_req_data[780]", "fab_req_data[781]",
    "fab_req_data[782]", "fab_req_data[783]", "fab_req_data[840]", "fab_req_data[841]", "fab_req_data[842]", "fab_req_data[843]", "fab_req_data[844]", "fab_req_data[845]",
    "fab_req_data[846]", "fab_req_data[847]", "fab_req_data[848]", "fab_req_data[849]", "fab_req_data[850]", "fab_req_data[851]", "fab_req_data[852]", "fab_req_data[853]",
    "fab_req_data[854]", "fab_req_data[855]", "fab_req_data[856]", "fab_req_data[857]", "fab_req_data[858]", "fab_req_data[859]", "fab_req_data[860]", "fab_req_data[861]",
    "fab_req_data[862]", "fab_req_data[863]", "fab_req_data[864]", "fab_req_data[865]", "fab_req_data[866]", "fab_req_data[867]", "fab_req_data[868]", "fab_req_data[869]",
    "fab_req_data[870]", "fab_req_data[871]", "fab_req_data[906]", "fab_req_data[907]", "fab_req_data[908]", "fab_req_data[909]", "fab_req_data[910]", "fab_req_data[911]",
    "fab_req_data[968]", "fab_req_data[969]", "fab_req_data[970]", "fab_req_data[971]", "fab_req_data[972]", "fab_req_data[973]", "fab_req_data[974]", "fab_req_data[975]",
    "fab_req_data[976]", "fab_req_data[977]", "fab_req_data[978]", "fab_req_data[979]", "fab_req_data[980]", "fab_req_data[981]", "fab_req_data[982]", "fab_req_data[983]",
    "fab_req_data[984]", "fab_req_data[985]", "fab_req_data[986]", "fab_req_data[987]", "fab_req_data[988]", "fab_req_data[989]", "fab_req_data[990]", "fab_req_data[991]",
    "fab_req_data[992]", "fab_req_data[993]", "fab_req_data[994]", "fab_req_data[995]", "fab_req_data[996]", "fab_req_data[997]", "fab_req_data[998]", "fab_req_data[999]",
]
reason = "request bits [15:10] and [103:72] of every channel are 0 in the fabric request format and are tied to 0"

# The tile reads only the value byte and the pass number of a response's
# data, so data bits [39:8] of each channel stop at the port.
[[allow]]
what   = "unread_input"
names  = [
    "fab_rsp_data[16]", "fab_rsp_data[17]", "fab_rsp_data[18]", "fab_rsp_data[19]", "fab_rsp_data[20]", "fab_rsp_data[21]", "fab_rsp_data[22]", "fab_rsp_data[23]",
    "fab_rsp_data[24]", "fab_rsp_data[25]", "fab_rsp_data[26]", "fab_rsp_data[27]", "fab_rsp_data[28]", "fab_rsp_data[29]", "fab_rsp_data[30]", "fab_rsp_data[31]",
    "fab_rsp_data[32]", "fab_rsp_data[33]", "fab_rsp_data[34]", "fab_rsp_data[35]", "fab_rsp_data[36]", "fab_rsp_data[37]", "fab_rsp_data[38]", "fab_rsp_data[39]",
    "fab_rsp_data[40]", "fab_rsp_data[41]", "fab_rsp_data[42]", "fab_rsp_data[43]", "fab_rsp_data[44]", "fab_rsp_data[45]", "fab_rsp_data[46]", "fab_rsp_data[47]",
    "fab_rsp_data[88]", "fab_rsp_data[89]", "fab_rsp_data[90]", "fab_rsp_data[91]", "fab_rsp_data[92]", "fab_rsp_data[93]", "fab_rsp_data[94]", "fab_rsp_data[95]",
    "fab_rsp_data[96]", "fab_rsp_data[97]", "fab_rsp_data[98]", "fab_rsp_data[99]", "fab_rsp_data[100]", "fab_rsp_data[101]", "fab_rsp_data[102]", "fab_rsp_data[103]",
    "fab_rsp_data[104]", "fab_rsp_data[105]", "fab_rsp_data[106]", "fab_rsp_data[107]", "fab_rsp_data[108]", "fab_rsp_data[109]", "fab_rsp_data[110]", "fab_rsp_data[111]",
    "fab_rsp_data[112]", "fab_rsp_data[113]", "fab_rsp_data[114]", "fab_rsp_data[115]", "fab_rsp_data[116]", "fab_rsp_data[117]", "fab_rsp_data[118]", "fab_rsp_data[119]",
    "fab_rsp_data[160]", "fab_rsp_data[161]", "fab_rsp_data[162]", "fab_rsp_data[163]", "fab_rsp_data[164]", "fab_rsp_data[165]", "fab_rsp_data[166]", "fab_rsp_data[167]",
    "fab_rsp_data[168]", "fab_rsp_data[169]", "fab_rsp_data[170]", "fab_rsp_data[171]", "fab_rsp_data[172]", "fab_rsp_data[173]", "fab_rsp_data[174]", "fab_rsp_data[175]",
    "fab_rsp_data[176]", "fab_rsp_data[177]", "fab_rsp_data[178]", "fab_rsp_data[179]", "fab_rsp_data[180]", "fab_rsp_data[181]", "fab_rsp_data[182]", "fab_rsp_data[183]",
    "fab_rsp_data[184]", "fab_rsp_data[185]", "fab_rsp_data[186]", "fab_rsp_data[187]", "fab_rsp_data[188]", "fab_rsp_data[189]", "fab_rsp_data[190]", "fab_rsp_data[191]",
    "fab_rsp_data[232]", "fab_rsp_data[233]", "fab_rsp_data[234]", "fab_rsp_data[235]", "fab_rsp_data[236]", "fab_rsp_data[237]", "fab_rsp_data[238]", "fab_rsp_data[239]",
    "fab_rsp_data[240]", "fab_rsp_data[241]", "fab_rsp_data[242]", "fab_rsp_data[243]", "fab_rsp_data[244]", "fab_rsp_data[245]", "fab_rsp_data[246]", "fab_rsp_data[247]",
    "fab_rsp_data[248]", "fab_rsp_data[249]", "fab_rsp_data[250]", "fab_rsp_data[251]", "fab_rsp_data[252]", "fab_rsp_data[253]", "fab_rsp_data[254]", "fab_rsp_data[255]",
    "fab_rsp_data[256]", "fab_rsp_data[257]", "fab_rsp_data[258]", "fab_rsp_data[259]", "fab_rsp_data[260]", "fab_rsp_data[261]", "fab_rsp_data[262]", "fab_rsp_data[263]",
    "fab_rsp_data[304]", "fab_rsp_data[305]", "fab_rsp_data[306]", "fab_rsp_data[307]", "fab_rsp_data[308]", "fab_rsp_data[309]", "fab_rsp_data[310]", "fab_rsp_data[311]",
    "fab_rsp_data[312]", "fab_rsp_data[313]", "fab_rsp_data[314]", "fab_rsp_data[315]", "fab_rsp_data[316]", "fab_rsp_data[317]", "fab_rsp_data[318]", "fab_rsp_data[319]",
    "fab_rsp_data[320]", "fab_rsp_data[321]", "fab_rsp_data[322]", "fab_rsp_data[323]", "fab_rsp_data[324]", "fab_rsp_data[325]", "fab_rsp_data[326]", "fab_rsp_data[327]",
    "fab_rsp_data[328]", "fab_rsp_data[329]", "fab_rsp_data[330]", "fab_rsp_data[331]", "fab_rsp_data[332]", "fab_rsp_data[333]", "fab_rsp_data[334]", "fab_rsp_data[335]",
    "fab_rsp_data[376]", "fab_rsp_data[377]", "fab_rsp_data[378]", "fab_rsp_data[379]", "fab_rsp_data[380]", "fab_rsp_data[381]", "fab_rsp_data[382]", "fab_rsp_data[383]",
    "fab_rsp_data[384]", "fab_rsp_data[385]", "fab_rsp_data[386]", "fab_rsp_data[387]", "fab_rsp_data[388]", "fab_rsp_data[389]", "fab_rsp_data[390]", "fab_rsp_data[391]",
    "fab_rsp_data[392]", "fab_rsp_data[393]", "fab_rsp_data[394]", "fab_rsp_data[395]", "fab_rsp_data[396]", "fab_rsp_data[397]", "fab_rsp_data[398]", "fab_rsp_data[399]",
    "fab_rsp_data[400]", "fab_rsp_data[401]", "fab_rsp_data[402]", "fab_rsp_data[403]", "fab_rsp_data[404]", "fab_rsp_data[405]", "fab_rsp_data[406]", "fab_rsp_data[407]",
    "fab_rsp_data[448]", "fab_rsp_data[449]", "fab_rsp_data[450]", "fab_rsp_data[451]", "fab_rsp_data[452]", "fab_rsp_data[453]", "fab_rsp_data[454]", "fab_rsp_data[455]",
    "fab_rsp_data[456]", "fab_rsp_data[457]", "fab_rsp_data[458]", "fab_rsp_data[459]", "fab_rsp_data[460]", "fab_rsp_data[461]", "fab_rsp_data[462]", "fab_rsp_data[463]",
    "fab_rsp_data[464]", "fab_rsp_data[465]", "fab_rsp_data[466]", "fab_rsp_data[467]", "fab_rsp_data[468]", "fab_rsp_data[469]", "fab_rsp_data[470]", "fab_rsp_data[471]",
    "fab_rsp_data[472]", "fab_rsp_data[473]", "fab_rsp_data[474]", "fab_rsp_data[475]", "fab_rsp_data[476]", "fab_rsp_data[477]", "fab_rsp_data[478]", "fab_rsp_data[479]",
    "fab_rsp_data[520]", "fab_rsp_data[521]", "fab_rsp_data[522]", "fab_rsp_data[523]", "fab_rsp_data[524]", "fab_rsp_data[525]", "fab_rsp_data[526]", "fab_rsp_data[527]",
    "fab_rsp_data[528]", "fab_rsp_data[529]", "fab_rsp_data[530]", "fab_rsp_data[531]", "fab_rsp_data[532]", "fab_rsp_data[533]", "fab_rsp_data[534]", "fab_rsp_data[535]",
    "fab_rsp_data[536]", "fab_rsp_data[537]", "fab_rsp_data[538]", "fab_rsp_data[539]", "fab_rsp_data[540]", "fab_rsp_data[541]", "fab_rsp_data[542]", "fab_rsp_data[543]",
    "fab_rsp_data[544]", "fab_rsp_data[545]", "fab_rsp_data[546]", "fab_rsp_data[547]", "fab_rsp_data[548]", "fab_rsp_data[549]", "fab_rsp_data[550]", "fab_rsp_data[551]",
]
reason = "response data bits [39:8] (fab_rsp_data [47:16] of every channel) carry nothing that the tile reads"

# ==============================================================================
# Crossings
# ==============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_dr.run_request*"]
reason = "MBIST request from the TAP update register into clk through jlte_sync2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.active*", "u_mbist.done*"]
reason = "MBIST running and done into tck through jlte_sync2_clear, which trst_n clears with the MBIST controller. The two bits never change in the same clk cycle, and the capture shows both at 1 as done"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail*"]
reason = "held word: the fail flags change only at the end of an MBIST, one clk cycle before done rises, and u_tap_dr.fail_held loads them only while the synchronized done is 0, so it takes them at least one tck period after they change and holds them while that done reads 1"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "arst_n"]
reason = "core and AXI resets, both edges synchronized by jlte_rstsync in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["trst_n"]
to     = ["u_reset.u_tap_sync.*"]
reason = "TAP reset into clk through jlte_rstsync, holding MBIST in reset"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap_dr.*"]
reason = "asynchronous clear of the TAP user data register, which 1149.1 requires with TCK stopped"

# ==============================================================================
# Power sources
# ==============================================================================
# Three feed points across the middle of each bump's 16 um pad, on every
# M9 strap of its own net whose centre lies under the pad. The floorplan
# places the bumps and prints these points. The lists below are the output
# of make compact-power-sources, pasted whole after each new floorplan.
[power]
# ---- begin generated sources ----
# Generated by scripts/power_sources.py from build/jlte_top_compact/logs/2_floorplan.log
sources.VDD = [
    ["M9", 17.380, 52.025], ["M9", 17.380, 58.025], ["M9", 17.380, 64.025],
    ["M9", 23.630, 52.025], ["M9", 23.630, 58.025], ["M9", 23.630, 64.025],
    ["M9", 29.880, 52.025], ["M9", 29.880, 58.025], ["M9", 29.880, 64.025],
    ["M9", 17.380, 152.025], ["M9", 17.380, 158.025], ["M9", 17.380, 164.025],
    ["M9", 23.630, 152.025], ["M9", 23.630, 158.025], ["M9", 23.630, 164.025],
    ["M9", 29.880, 152.025], ["M9", 29.880, 158.025], ["M9", 29.880, 164.025],
    ["M9", 67.380, 2.025], ["M9", 67.380, 8.025], ["M9", 67.380, 14.025],
    ["M9", 73.630, 2.025], ["M9", 73.630, 8.025], ["M9", 73.630, 14.025],
    ["M9", 79.880, 2.025], ["M9", 79.880, 8.025], ["M9", 79.880, 14.025],
    ["M9", 67.380, 102.025], ["M9", 67.380, 108.025], ["M9", 67.380, 114.025],
    ["M9", 73.630, 102.025], ["M9", 73.630, 108.025], ["M9", 73.630, 114.025],
    ["M9", 79.880, 102.025], ["M9", 79.880, 108.025], ["M9", 79.880, 114.025],
    ["M9", 117.380, 52.025], ["M9", 117.380, 58.025], ["M9", 117.380, 64.025],
    ["M9", 123.630, 52.025], ["M9", 123.630, 58.025], ["M9", 123.630, 64.025],
    ["M9", 129.880, 52.025], ["M9", 129.880, 58.025], ["M9", 129.880, 64.025],
    ["M9", 117.380, 152.025], ["M9", 117.380, 158.025], ["M9", 117.380, 164.025],
    ["M9", 123.630, 152.025], ["M9", 123.630, 158.025], ["M9", 123.630, 164.025],
    ["M9", 129.880, 152.025], ["M9", 129.880, 158.025], ["M9", 129.880, 164.025],
    ["M9", 167.380, 2.025], ["M9", 167.380, 8.025], ["M9", 167.380, 14.025],
    ["M9", 173.630, 2.025], ["M9", 173.630, 8.025], ["M9", 173.630, 14.025],
    ["M9", 179.880, 2.025], ["M9", 179.880, 8.025], ["M9", 179.880, 14.025],
    ["M9", 167.380, 102.025], ["M9", 167.380, 108.025], ["M9", 167.380, 114.025],
    ["M9", 173.630, 102.025], ["M9", 173.630, 108.025], ["M9", 173.630, 114.025],
    ["M9", 179.880, 102.025], ["M9", 179.880, 108.025], ["M9", 179.880, 114.025],
    ["M9", 217.380, 52.025], ["M9", 217.380, 58.025], ["M9", 217.380, 64.025],
    ["M9", 223.630, 52.025], ["M9", 223.630, 58.025], ["M9", 223.630, 64.025],
    ["M9", 229.880, 52.025], ["M9", 229.880, 58.025], ["M9", 229.880, 64.025],
    ["M9", 217.380, 152.025], ["M9", 217.380, 158.025], ["M9", 217.380, 164.025],
    ["M9", 223.630, 152.025], ["M9", 223.630, 158.025], ["M9", 223.630, 164.025],
    ["M9", 229.880, 152.025], ["M9", 229.880, 158.025], ["M9", 229.880, 164.025],
    ["M9", 267.380, 2.025], ["M9", 267.380, 8.025], ["M9", 267.380, 14.025],
    ["M9", 273.630, 2.025], ["M9", 273.630, 8.025], ["M9", 273.630, 14.025],
    ["M9", 279.880, 2.025], ["M9", 279.880, 8.025], ["M9", 279.880, 14.025],
    ["M9", 267.380, 102.025], ["M9", 267.380, 108.025], ["M9", 267.380, 114.025],
    ["M9", 273.630, 102.025], ["M9", 273.630, 108.025], ["M9", 273.630, 114.025],
    ["M9", 279.880, 102.025], ["M9", 279.880, 108.025], ["M9", 279.880, 114.025],
    ["M9", 317.380, 52.025], ["M9", 317.380, 58.025], ["M9", 317.380, 64.025],
    ["M9", 323.630, 52.025], ["M9", 323.630, 58.025], ["M9", 323.630, 64.025],
    ["M9", 329.880, 52.025], ["M9", 329.880, 58.025], ["M9", 329.880, 64.025],
    ["M9", 317.380, 152.025], ["M9", 317.380, 158.025], ["M9", 317.380, 164.025],
    ["M9", 323.630, 152.025], ["M9", 323.630, 158.025], ["M9", 323.630, 164.025],
    ["M9", 329.880, 152.025], ["M9", 329.880, 158.025], ["M9", 329.880, 164.025],
    ["M9", 367.380, 2.025], ["M9", 367.380, 8.025], ["M9", 367.380, 14.025],
    ["M9", 373.630, 2.025], ["M9", 373.630, 8.025], ["M9", 373.630, 14.025],
    ["M9", 379.880, 2.025], ["M9", 379.880, 8.025], ["M9", 379.880, 14.025],
    ["M9", 367.380, 102.025], ["M9", 367.380, 108.025], ["M9", 367.380, 114.025],
    ["M9", 373.630, 102.025], ["M9", 373.630, 108.025], ["M9", 373.630, 114.025],
    ["M9", 379.880, 102.025], ["M9", 379.880, 108.025], ["M9", 379.880, 114.025],
    ["M9", 417.380, 52.025], ["M9", 417.380, 58.025], ["M9", 417.380, 64.025],
    ["M9", 423.630, 52.025], ["M9", 423.630, 58.025], ["M9", 423.630, 64.025],
    ["M9", 429.880, 52.025], ["M9", 429.880, 58.025], ["M9", 429.880, 64.025],
    ["M9", 417.380, 152.025], ["M9", 417.380, 158.025], ["M9", 417.380, 164.025],
    ["M9", 423.630, 152.025], ["M9", 423.630, 158.025], ["M9", 423.630, 164.025],
    ["M9", 429.880, 152.025], ["M9", 429.880, 158.025], ["M9", 429.880, 164.025],
    ["M9", 467.380, 2.025], ["M9", 467.380, 8.025], ["M9", 467.380, 14.025],
    ["M9", 473.630, 2.025], ["M9", 473.630, 8.025], ["M9", 473.630, 14.025],
    ["M9", 479.880, 2.025], ["M9", 479.880, 8.025], ["M9", 479.880, 14.025],
    ["M9", 467.380, 102.025], ["M9", 467.380, 108.025], ["M9", 467.380, 114.025],
    ["M9", 473.630, 102.025], ["M9", 473.630, 108.025], ["M9", 473.630, 114.025],
    ["M9", 479.880, 102.025], ["M9", 479.880, 108.025], ["M9", 479.880, 114.025],
    ["M9", 517.380, 52.025], ["M9", 517.380, 58.025], ["M9", 517.380, 64.025],
    ["M9", 523.630, 52.025], ["M9", 523.630, 58.025], ["M9", 523.630, 64.025],
    ["M9", 529.880, 52.025], ["M9", 529.880, 58.025], ["M9", 529.880, 64.025],
    ["M9", 517.380, 152.025], ["M9", 517.380, 158.025], ["M9", 517.380, 164.025],
    ["M9", 523.630, 152.025], ["M9", 523.630, 158.025], ["M9", 523.630, 164.025],
    ["M9", 529.880, 152.025], ["M9", 529.880, 158.025], ["M9", 529.880, 164.025],
]
sources.VSS = [
    ["M9", 20.380, 2.025], ["M9", 20.380, 8.025], ["M9", 20.380, 14.025],
    ["M9", 26.630, 2.025], ["M9", 26.630, 8.025], ["M9", 26.630, 14.025],
    ["M9", 32.880, 2.025], ["M9", 32.880, 8.025], ["M9", 32.880, 14.025],
    ["M9", 20.380, 102.025], ["M9", 20.380, 108.025], ["M9", 20.380, 114.025],
    ["M9", 26.630, 102.025], ["M9", 26.630, 108.025], ["M9", 26.630, 114.025],
    ["M9", 32.880, 102.025], ["M9", 32.880, 108.025], ["M9", 32.880, 114.025],
    ["M9", 70.380, 52.025], ["M9", 70.380, 58.025], ["M9", 70.380, 64.025],
    ["M9", 76.630, 52.025], ["M9", 76.630, 58.025], ["M9", 76.630, 64.025],
    ["M9", 82.880, 52.025], ["M9", 82.880, 58.025], ["M9", 82.880, 64.025],
    ["M9", 70.380, 152.025], ["M9", 70.380, 158.025], ["M9", 70.380, 164.025],
    ["M9", 76.630, 152.025], ["M9", 76.630, 158.025], ["M9", 76.630, 164.025],
    ["M9", 82.880, 152.025], ["M9", 82.880, 158.025], ["M9", 82.880, 164.025],
    ["M9", 120.380, 2.025], ["M9", 120.380, 8.025], ["M9", 120.380, 14.025],
    ["M9", 126.630, 2.025], ["M9", 126.630, 8.025], ["M9", 126.630, 14.025],
    ["M9", 132.880, 2.025], ["M9", 132.880, 8.025], ["M9", 132.880, 14.025],
    ["M9", 120.380, 102.025], ["M9", 120.380, 108.025], ["M9", 120.380, 114.025],
    ["M9", 126.630, 102.025], ["M9", 126.630, 108.025], ["M9", 126.630, 114.025],
    ["M9", 132.880, 102.025], ["M9", 132.880, 108.025], ["M9", 132.880, 114.025],
    ["M9", 170.380, 52.025], ["M9", 170.380, 58.025], ["M9", 170.380, 64.025],
    ["M9", 176.630, 52.025], ["M9", 176.630, 58.025], ["M9", 176.630, 64.025],
    ["M9", 182.880, 52.025], ["M9", 182.880, 58.025], ["M9", 182.880, 64.025],
    ["M9", 170.380, 152.025], ["M9", 170.380, 158.025], ["M9", 170.380, 164.025],
    ["M9", 176.630, 152.025], ["M9", 176.630, 158.025], ["M9", 176.630, 164.025],
    ["M9", 182.880, 152.025], ["M9", 182.880, 158.025], ["M9", 182.880, 164.025],
    ["M9", 220.380, 2.025], ["M9", 220.380, 8.025], ["M9", 220.380, 14.025],
    ["M9", 226.630, 2.025], ["M9", 226.630, 8.025], ["M9", 226.630, 14.025],
    ["M9", 232.880, 2.025], ["M9", 232.880, 8.025], ["M9", 232.880, 14.025],
    ["M9", 220.380, 102.025], ["M9", 220.380, 108.025], ["M9", 220.380, 114.025],
    ["M9", 226.630, 102.025], ["M9", 226.630, 108.025], ["M9", 226.630, 114.025],
    ["M9", 232.880, 102.025], ["M9", 232.880, 108.025], ["M9", 232.880, 114.025],
    ["M9", 270.380, 52.025], ["M9", 270.380, 58.025], ["M9", 270.380, 64.025],
    ["M9", 276.630, 52.025], ["M9", 276.630, 58.025], ["M9", 276.630, 64.025],
    ["M9", 282.880, 52.025], ["M9", 282.880, 58.025], ["M9", 282.880, 64.025],
    ["M9", 270.380, 152.025], ["M9", 270.380, 158.025], ["M9", 270.380, 164.025],
    ["M9", 276.630, 152.025], ["M9", 276.630, 158.025], ["M9", 276.630, 164.025],
    ["M9", 282.880, 152.025], ["M9", 282.880, 158.025], ["M9", 282.880, 164.025],
    ["M9", 320.380, 2.025], ["M9", 320.380, 8.025], ["M9", 320.380, 14.025],
    ["M9", 326.630, 2.025], ["M9", 326.630, 8.025], ["M9", 326.630, 14.025],
    ["M9", 332.880, 2.025], ["M9", 332.880, 8.025], ["M9", 332.880, 14.025],
    ["M9", 320.380, 102.025], ["M9", 320.380, 108.025], ["M9", 320.380, 114.025],
    ["M9", 326.630, 102.025], ["M9", 326.630, 108.025], ["M9", 326.630, 114.025],
    ["M9", 332.880, 102.025], ["M9", 332.880, 108.025], ["M9", 332.880, 114.025],
    ["M9", 370.380, 52.025], ["M9", 370.380, 58.025], ["M9", 370.380, 64.025],
    ["M9", 376.630, 52.025], ["M9", 376.630, 58.025], ["M9", 376.630, 64.025],
    ["M9", 382.880, 52.025], ["M9", 382.880, 58.025], ["M9", 382.880, 64.025],
    ["M9", 370.380, 152.025], ["M9", 370.380, 158.025], ["M9", 370.380, 164.025],
    ["M9", 376.630, 152.025], ["M9", 376.630, 158.025], ["M9", 376.630, 164.025],
    ["M9", 382.880, 152.025], ["M9", 382.880, 158.025], ["M9", 382.880, 164.025],
    ["M9", 420.380, 2.025], ["M9", 420.380, 8.025], ["M9", 420.380, 14.025],
    ["M9", 426.630, 2.025], ["M9", 426.630, 8.025], ["M9", 426.630, 14.025],
    ["M9", 432.880, 2.025], ["M9", 432.880, 8.025], ["M9", 432.880, 14.025],
    ["M9", 420.380, 102.025], ["M9", 420.380, 108.025], ["M9", 420.380, 114.025],
    ["M9", 426.630, 102.025], ["M9", 426.630, 108.025], ["M9", 426.630, 114.025],
    ["M9", 432.880, 102.025], ["M9", 432.880, 108.025], ["M9", 432.880, 114.025],
    ["M9", 470.380, 52.025], ["M9", 470.380, 58.025], ["M9", 470.380, 64.025],
    ["M9", 476.630, 52.025], ["M9", 476.630, 58.025], ["M9", 476.630, 64.025],
    ["M9", 482.880, 52.025], ["M9", 482.880, 58.025], ["M9", 482.880, 64.025],
    ["M9", 470.380, 152.025], ["M9", 470.380, 158.025], ["M9", 470.380, 164.025],
    ["M9", 476.630, 152.025], ["M9", 476.630, 158.025], ["M9", 476.630, 164.025],
    ["M9", 482.880, 152.025], ["M9", 482.880, 158.025], ["M9", 482.880, 164.025],
    ["M9", 520.380, 2.025], ["M9", 520.380, 8.025], ["M9", 520.380, 14.025],
    ["M9", 526.630, 2.025], ["M9", 526.630, 8.025], ["M9", 526.630, 14.025],
    ["M9", 532.880, 2.025], ["M9", 532.880, 8.025], ["M9", 532.880, 14.025],
    ["M9", 520.380, 102.025], ["M9", 520.380, 108.025], ["M9", 520.380, 114.025],
    ["M9", 526.630, 102.025], ["M9", 526.630, 108.025], ["M9", 526.630, 114.025],
    ["M9", 532.880, 102.025], ["M9", 532.880, 108.025], ["M9", 532.880, 114.025],
]
# ---- end generated sources ----
