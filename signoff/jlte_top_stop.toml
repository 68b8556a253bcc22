# ------------------------------------------------------------------------------
# jlte_top_stop.toml  Sign-off of the top's release 1.1 ECO
# ------------------------------------------------------------------------------
include = "signoff/jlte_top.limits.toml"
design  = "designs/jlte_top_stop.json"

# aclk is clk divided by 2 inside the block, so the two keep a fixed phase.
related_clocks = [["clk", "aclk"]]

# The ECO tile's views, from make eco-tile
[vars]
tile_views = "build/jlte_tile_stop/views"

[files]
synth = "build/jlte_top_stop/1_synth.v"
def   = "build/jlte_top_stop/7_final.def"
gds   = "build/jlte_top_stop/7_final.gds"

# ==============================================================================
# Frozen release layout
# ==============================================================================
[frozen]
start  = "build/jlte_top/6_route.def"
keep   = ["ports", "pins", "outline", "placement"]
except = ["_23362_", "_25253_", "_25254_", "_26451_", "_34354_", "_34355_", "load_slew19036"]
reason = "the functional ECO adds cells in free sites and reroutes only their nets; the excepted cells are the release cells that the patch leaves without loads, listed in eco/stop_on_forbidden/jlte_top_removed.txt"

# Bounds of the ECO plan in the run records, about four times the expected
# counts of patch and repair
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 600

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

# The ECO tile is hardened on its own and placed eight times. The levels
# check reads its whole run under its configuration's own name.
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
# places the bumps and prints these points.
[power]
sources.VDD = [
    ["M9", 42.380, 10.260], ["M9", 42.380, 16.260], ["M9", 42.380, 22.260],
    ["M9", 48.630, 10.260], ["M9", 48.630, 16.260], ["M9", 48.630, 22.260],
    ["M9", 54.880, 10.260], ["M9", 54.880, 16.260], ["M9", 54.880, 22.260],
    ["M9", 42.380, 110.260], ["M9", 42.380, 116.260], ["M9", 42.380, 122.260],
    ["M9", 48.630, 110.260], ["M9", 48.630, 116.260], ["M9", 48.630, 122.260],
    ["M9", 54.880, 110.260], ["M9", 54.880, 116.260], ["M9", 54.880, 122.260],
    ["M9", 92.380, 60.260], ["M9", 92.380, 66.260], ["M9", 92.380, 72.260],
    ["M9", 98.630, 60.260], ["M9", 98.630, 66.260], ["M9", 98.630, 72.260],
    ["M9", 104.880, 60.260], ["M9", 104.880, 66.260], ["M9", 104.880, 72.260],
    ["M9", 92.380, 160.260], ["M9", 92.380, 166.260], ["M9", 92.380, 172.260],
    ["M9", 98.630, 160.260], ["M9", 98.630, 166.260], ["M9", 98.630, 172.260],
    ["M9", 104.880, 160.260], ["M9", 104.880, 166.260], ["M9", 104.880, 172.260],
    ["M9", 142.380, 10.260], ["M9", 142.380, 16.260], ["M9", 142.380, 22.260],
    ["M9", 148.630, 10.260], ["M9", 148.630, 16.260], ["M9", 148.630, 22.260],
    ["M9", 154.880, 10.260], ["M9", 154.880, 16.260], ["M9", 154.880, 22.260],
    ["M9", 142.380, 110.260], ["M9", 142.380, 116.260], ["M9", 142.380, 122.260],
    ["M9", 148.630, 110.260], ["M9", 148.630, 116.260], ["M9", 148.630, 122.260],
    ["M9", 154.880, 110.260], ["M9", 154.880, 116.260], ["M9", 154.880, 122.260],
    ["M9", 192.380, 60.260], ["M9", 192.380, 66.260], ["M9", 192.380, 72.260],
    ["M9", 198.630, 60.260], ["M9", 198.630, 66.260], ["M9", 198.630, 72.260],
    ["M9", 204.880, 60.260], ["M9", 204.880, 66.260], ["M9", 204.880, 72.260],
    ["M9", 192.380, 160.260], ["M9", 192.380, 166.260], ["M9", 192.380, 172.260],
    ["M9", 198.630, 160.260], ["M9", 198.630, 166.260], ["M9", 198.630, 172.260],
    ["M9", 204.880, 160.260], ["M9", 204.880, 166.260], ["M9", 204.880, 172.260],
    ["M9", 242.380, 10.260], ["M9", 242.380, 16.260], ["M9", 242.380, 22.260],
    ["M9", 248.630, 10.260], ["M9", 248.630, 16.260], ["M9", 248.630, 22.260],
    ["M9", 254.880, 10.260], ["M9", 254.880, 16.260], ["M9", 254.880, 22.260],
    ["M9", 242.380, 110.260], ["M9", 242.380, 116.260], ["M9", 242.380, 122.260],
    ["M9", 248.630, 110.260], ["M9", 248.630, 116.260], ["M9", 248.630, 122.260],
    ["M9", 254.880, 110.260], ["M9", 254.880, 116.260], ["M9", 254.880, 122.260],
    ["M9", 292.380, 60.260], ["M9", 292.380, 66.260], ["M9", 292.380, 72.260],
    ["M9", 298.630, 60.260], ["M9", 298.630, 66.260], ["M9", 298.630, 72.260],
    ["M9", 304.880, 60.260], ["M9", 304.880, 66.260], ["M9", 304.880, 72.260],
    ["M9", 292.380, 160.260], ["M9", 292.380, 166.260], ["M9", 292.380, 172.260],
    ["M9", 298.630, 160.260], ["M9", 298.630, 166.260], ["M9", 298.630, 172.260],
    ["M9", 304.880, 160.260], ["M9", 304.880, 166.260], ["M9", 304.880, 172.260],
    ["M9", 342.380, 10.260], ["M9", 342.380, 16.260], ["M9", 342.380, 22.260],
    ["M9", 348.630, 10.260], ["M9", 348.630, 16.260], ["M9", 348.630, 22.260],
    ["M9", 354.880, 10.260], ["M9", 354.880, 16.260], ["M9", 354.880, 22.260],
    ["M9", 342.380, 110.260], ["M9", 342.380, 116.260], ["M9", 342.380, 122.260],
    ["M9", 348.630, 110.260], ["M9", 348.630, 116.260], ["M9", 348.630, 122.260],
    ["M9", 354.880, 110.260], ["M9", 354.880, 116.260], ["M9", 354.880, 122.260],
    ["M9", 392.380, 60.260], ["M9", 392.380, 66.260], ["M9", 392.380, 72.260],
    ["M9", 398.630, 60.260], ["M9", 398.630, 66.260], ["M9", 398.630, 72.260],
    ["M9", 404.880, 60.260], ["M9", 404.880, 66.260], ["M9", 404.880, 72.260],
    ["M9", 392.380, 160.260], ["M9", 392.380, 166.260], ["M9", 392.380, 172.260],
    ["M9", 398.630, 160.260], ["M9", 398.630, 166.260], ["M9", 398.630, 172.260],
    ["M9", 404.880, 160.260], ["M9", 404.880, 166.260], ["M9", 404.880, 172.260],
    ["M9", 442.380, 10.260], ["M9", 442.380, 16.260], ["M9", 442.380, 22.260],
    ["M9", 448.630, 10.260], ["M9", 448.630, 16.260], ["M9", 448.630, 22.260],
    ["M9", 454.880, 10.260], ["M9", 454.880, 16.260], ["M9", 454.880, 22.260],
    ["M9", 442.380, 110.260], ["M9", 442.380, 116.260], ["M9", 442.380, 122.260],
    ["M9", 448.630, 110.260], ["M9", 448.630, 116.260], ["M9", 448.630, 122.260],
    ["M9", 454.880, 110.260], ["M9", 454.880, 116.260], ["M9", 454.880, 122.260],
    ["M9", 492.380, 60.260], ["M9", 492.380, 66.260], ["M9", 492.380, 72.260],
    ["M9", 498.630, 60.260], ["M9", 498.630, 66.260], ["M9", 498.630, 72.260],
    ["M9", 504.880, 60.260], ["M9", 504.880, 66.260], ["M9", 504.880, 72.260],
    ["M9", 492.380, 160.260], ["M9", 492.380, 166.260], ["M9", 492.380, 172.260],
    ["M9", 498.630, 160.260], ["M9", 498.630, 166.260], ["M9", 498.630, 172.260],
    ["M9", 504.880, 160.260], ["M9", 504.880, 166.260], ["M9", 504.880, 172.260],
]
sources.VSS = [
    ["M9", 45.380, 60.260], ["M9", 45.380, 66.260], ["M9", 45.380, 72.260],
    ["M9", 51.630, 60.260], ["M9", 51.630, 66.260], ["M9", 51.630, 72.260],
    ["M9", 57.880, 60.260], ["M9", 57.880, 66.260], ["M9", 57.880, 72.260],
    ["M9", 45.380, 160.260], ["M9", 45.380, 166.260], ["M9", 45.380, 172.260],
    ["M9", 51.630, 160.260], ["M9", 51.630, 166.260], ["M9", 51.630, 172.260],
    ["M9", 57.880, 160.260], ["M9", 57.880, 166.260], ["M9", 57.880, 172.260],
    ["M9", 95.380, 10.260], ["M9", 95.380, 16.260], ["M9", 95.380, 22.260],
    ["M9", 101.630, 10.260], ["M9", 101.630, 16.260], ["M9", 101.630, 22.260],
    ["M9", 107.880, 10.260], ["M9", 107.880, 16.260], ["M9", 107.880, 22.260],
    ["M9", 95.380, 110.260], ["M9", 95.380, 116.260], ["M9", 95.380, 122.260],
    ["M9", 101.630, 110.260], ["M9", 101.630, 116.260], ["M9", 101.630, 122.260],
    ["M9", 107.880, 110.260], ["M9", 107.880, 116.260], ["M9", 107.880, 122.260],
    ["M9", 145.380, 60.260], ["M9", 145.380, 66.260], ["M9", 145.380, 72.260],
    ["M9", 151.630, 60.260], ["M9", 151.630, 66.260], ["M9", 151.630, 72.260],
    ["M9", 157.880, 60.260], ["M9", 157.880, 66.260], ["M9", 157.880, 72.260],
    ["M9", 145.380, 160.260], ["M9", 145.380, 166.260], ["M9", 145.380, 172.260],
    ["M9", 151.630, 160.260], ["M9", 151.630, 166.260], ["M9", 151.630, 172.260],
    ["M9", 157.880, 160.260], ["M9", 157.880, 166.260], ["M9", 157.880, 172.260],
    ["M9", 195.380, 10.260], ["M9", 195.380, 16.260], ["M9", 195.380, 22.260],
    ["M9", 201.630, 10.260], ["M9", 201.630, 16.260], ["M9", 201.630, 22.260],
    ["M9", 207.880, 10.260], ["M9", 207.880, 16.260], ["M9", 207.880, 22.260],
    ["M9", 195.380, 110.260], ["M9", 195.380, 116.260], ["M9", 195.380, 122.260],
    ["M9", 201.630, 110.260], ["M9", 201.630, 116.260], ["M9", 201.630, 122.260],
    ["M9", 207.880, 110.260], ["M9", 207.880, 116.260], ["M9", 207.880, 122.260],
    ["M9", 245.380, 60.260], ["M9", 245.380, 66.260], ["M9", 245.380, 72.260],
    ["M9", 251.630, 60.260], ["M9", 251.630, 66.260], ["M9", 251.630, 72.260],
    ["M9", 257.880, 60.260], ["M9", 257.880, 66.260], ["M9", 257.880, 72.260],
    ["M9", 245.380, 160.260], ["M9", 245.380, 166.260], ["M9", 245.380, 172.260],
    ["M9", 251.630, 160.260], ["M9", 251.630, 166.260], ["M9", 251.630, 172.260],
    ["M9", 257.880, 160.260], ["M9", 257.880, 166.260], ["M9", 257.880, 172.260],
    ["M9", 295.380, 10.260], ["M9", 295.380, 16.260], ["M9", 295.380, 22.260],
    ["M9", 301.630, 10.260], ["M9", 301.630, 16.260], ["M9", 301.630, 22.260],
    ["M9", 307.880, 10.260], ["M9", 307.880, 16.260], ["M9", 307.880, 22.260],
    ["M9", 295.380, 110.260], ["M9", 295.380, 116.260], ["M9", 295.380, 122.260],
    ["M9", 301.630, 110.260], ["M9", 301.630, 116.260], ["M9", 301.630, 122.260],
    ["M9", 307.880, 110.260], ["M9", 307.880, 116.260], ["M9", 307.880, 122.260],
    ["M9", 345.380, 60.260], ["M9", 345.380, 66.260], ["M9", 345.380, 72.260],
    ["M9", 351.630, 60.260], ["M9", 351.630, 66.260], ["M9", 351.630, 72.260],
    ["M9", 357.880, 60.260], ["M9", 357.880, 66.260], ["M9", 357.880, 72.260],
    ["M9", 345.380, 160.260], ["M9", 345.380, 166.260], ["M9", 345.380, 172.260],
    ["M9", 351.630, 160.260], ["M9", 351.630, 166.260], ["M9", 351.630, 172.260],
    ["M9", 357.880, 160.260], ["M9", 357.880, 166.260], ["M9", 357.880, 172.260],
    ["M9", 395.380, 10.260], ["M9", 395.380, 16.260], ["M9", 395.380, 22.260],
    ["M9", 401.630, 10.260], ["M9", 401.630, 16.260], ["M9", 401.630, 22.260],
    ["M9", 407.880, 10.260], ["M9", 407.880, 16.260], ["M9", 407.880, 22.260],
    ["M9", 395.380, 110.260], ["M9", 395.380, 116.260], ["M9", 395.380, 122.260],
    ["M9", 401.630, 110.260], ["M9", 401.630, 116.260], ["M9", 401.630, 122.260],
    ["M9", 407.880, 110.260], ["M9", 407.880, 116.260], ["M9", 407.880, 122.260],
    ["M9", 445.380, 60.260], ["M9", 445.380, 66.260], ["M9", 445.380, 72.260],
    ["M9", 451.630, 60.260], ["M9", 451.630, 66.260], ["M9", 451.630, 72.260],
    ["M9", 457.880, 60.260], ["M9", 457.880, 66.260], ["M9", 457.880, 72.260],
    ["M9", 445.380, 160.260], ["M9", 445.380, 166.260], ["M9", 445.380, 172.260],
    ["M9", 451.630, 160.260], ["M9", 451.630, 166.260], ["M9", 451.630, 172.260],
    ["M9", 457.880, 160.260], ["M9", 457.880, 166.260], ["M9", 457.880, 172.260],
    ["M9", 495.380, 10.260], ["M9", 495.380, 16.260], ["M9", 495.380, 22.260],
    ["M9", 501.630, 10.260], ["M9", 501.630, 16.260], ["M9", 501.630, 22.260],
    ["M9", 507.880, 10.260], ["M9", 507.880, 16.260], ["M9", 507.880, 22.260],
    ["M9", 495.380, 110.260], ["M9", 495.380, 116.260], ["M9", 495.380, 122.260],
    ["M9", 501.630, 110.260], ["M9", 501.630, 116.260], ["M9", 501.630, 122.260],
    ["M9", 507.880, 110.260], ["M9", 507.880, 116.260], ["M9", 507.880, 122.260],
]
