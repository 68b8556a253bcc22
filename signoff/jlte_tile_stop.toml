# ------------------------------------------------------------------------------
# jlte_tile_stop.toml  Sign-off of the tile's release 1.1 ECO
# ------------------------------------------------------------------------------
include = "signoff/jlte_tile.limits.toml"
design  = "designs/jlte_tile_stop.json"

[files]
synth = "build/jlte_tile_stop/1_synth.v"
def   = "build/jlte_tile_stop/7_final.def"
gds   = "build/jlte_tile_stop/jlte_tile.gds"

# ==============================================================================
# Frozen release layout
# ==============================================================================
# The ECO starts from the routed release database. Fill, added by the final
# stage, is no logic cell and stays out of the comparison.
[frozen]
start  = "build/jlte_tile/6_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_30421_", "remap1898"]
reason = "the functional ECO adds cells in free sites and reroutes only their nets; the excepted cells are the release cells that the patch leaves without loads, listed in eco/stop_on_forbidden/jlte_tile_removed.txt"

# Bounds of the ECO plan in the run records, about four times the expected
# counts of patch and repair
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "nets_rerouted"
max    = 200

# ==============================================================================
# Modes
# ==============================================================================
# Each mode names the speed grade whose values the constraints read from
# constraints/grades/.
[[mode]]
name = "func"
sdc  = ["constraints/jlte_tile_func.sdc"]
vars = { JLTE_GRADE = "1060" }

[[mode]]
name = "shift"
sdc  = ["constraints/jlte_tile_shift.sdc"]
vars = { JLTE_GRADE = "1060" }

# ==============================================================================
# Port budgets
# ==============================================================================
# The spine attach stage registers both sides of every tile port, so each
# port has 330 ps of the core clock outside the tile, in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ==============================================================================
# Macros of the bench
# ==============================================================================
# The tile holds no memory; the top around it in the bench holds the four
# histogram SRAMs, which simulate from the project's single-port model.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ==============================================================================
# Constant and unread ports
# ==============================================================================
# The request format fixes these bits at zero: the reserved field [15:10]
# and the 32 zero bits in the middle of the store data.
[[allow]]
what   = "constant_output"
names  = [
    "freq_data[10]", "freq_data[11]", "freq_data[12]", "freq_data[13]", "freq_data[14]", "freq_data[15]",
    "freq_data[72]", "freq_data[73]", "freq_data[74]", "freq_data[75]", "freq_data[76]", "freq_data[77]",
    "freq_data[78]", "freq_data[79]", "freq_data[80]", "freq_data[81]", "freq_data[82]", "freq_data[83]",
    "freq_data[84]", "freq_data[85]", "freq_data[86]", "freq_data[87]", "freq_data[88]", "freq_data[89]",
    "freq_data[90]", "freq_data[91]", "freq_data[92]", "freq_data[93]", "freq_data[94]", "freq_data[95]",
    "freq_data[96]", "freq_data[97]", "freq_data[98]", "freq_data[99]", "freq_data[100]", "freq_data[101]",
    "freq_data[102]", "freq_data[103]"
]
reason = "request bits [15:10] and [103:72] are zero by the fabric request format"

# Of the 64 response data bits the tile reads the value byte and the pass
# number; the 32 bits between them carry nothing that it uses.
[[allow]]
what   = "unread_input"
names  = [
    "frsp_data[16]", "frsp_data[17]", "frsp_data[18]", "frsp_data[19]", "frsp_data[20]", "frsp_data[21]",
    "frsp_data[22]", "frsp_data[23]", "frsp_data[24]", "frsp_data[25]", "frsp_data[26]", "frsp_data[27]",
    "frsp_data[28]", "frsp_data[29]", "frsp_data[30]", "frsp_data[31]", "frsp_data[32]", "frsp_data[33]",
    "frsp_data[34]", "frsp_data[35]", "frsp_data[36]", "frsp_data[37]", "frsp_data[38]", "frsp_data[39]",
    "frsp_data[40]", "frsp_data[41]", "frsp_data[42]", "frsp_data[43]", "frsp_data[44]", "frsp_data[45]",
    "frsp_data[46]", "frsp_data[47]"
]
reason = "response data bits [39:8] (port bits [47:16]) are not used by the tile, which reads the value byte and the pass number"

# ==============================================================================
# Power sources
# ==============================================================================
# In the top, the tile's M6 supply straps are fed only where the top's M7
# straps cross them: a VDD and a VSS strap every 10.80 um, 1.024 um apart.
# The feed points stand at those crossings, at the phase of the top's grid
# origin.
[power.sources]
VDD = [
    ["M6", 2.160, 54.48], ["M6", 12.960, 54.48], ["M6", 23.760, 54.48], ["M6", 34.560, 54.48],
    ["M6", 45.360, 54.48], ["M6", 56.160, 54.48], ["M6", 66.960, 54.48], ["M6", 77.760, 54.48],
    ["M6", 88.560, 54.48], ["M6", 99.360, 54.48], ["M6", 110.160, 54.48], ["M6", 120.960, 54.48],
    ["M6", 2.160, 50.16], ["M6", 12.960, 50.16], ["M6", 23.760, 50.16], ["M6", 34.560, 50.16],
    ["M6", 45.360, 50.16], ["M6", 56.160, 50.16], ["M6", 66.960, 50.16], ["M6", 77.760, 50.16],
    ["M6", 88.560, 50.16], ["M6", 99.360, 50.16], ["M6", 110.160, 50.16], ["M6", 120.960, 50.16],
    ["M6", 2.160, 45.84], ["M6", 12.960, 45.84], ["M6", 23.760, 45.84], ["M6", 34.560, 45.84],
    ["M6", 45.360, 45.84], ["M6", 56.160, 45.84], ["M6", 66.960, 45.84], ["M6", 77.760, 45.84],
    ["M6", 88.560, 45.84], ["M6", 99.360, 45.84], ["M6", 110.160, 45.84], ["M6", 120.960, 45.84],
    ["M6", 2.160, 41.52], ["M6", 12.960, 41.52], ["M6", 23.760, 41.52], ["M6", 34.560, 41.52],
    ["M6", 45.360, 41.52], ["M6", 56.160, 41.52], ["M6", 66.960, 41.52], ["M6", 77.760, 41.52],
    ["M6", 88.560, 41.52], ["M6", 99.360, 41.52], ["M6", 110.160, 41.52], ["M6", 120.960, 41.52],
    ["M6", 2.160, 37.20], ["M6", 12.960, 37.20], ["M6", 23.760, 37.20], ["M6", 34.560, 37.20],
    ["M6", 45.360, 37.20], ["M6", 56.160, 37.20], ["M6", 66.960, 37.20], ["M6", 77.760, 37.20],
    ["M6", 88.560, 37.20], ["M6", 99.360, 37.20], ["M6", 110.160, 37.20], ["M6", 120.960, 37.20],
    ["M6", 2.160, 32.88], ["M6", 12.960, 32.88], ["M6", 23.760, 32.88], ["M6", 34.560, 32.88],
    ["M6", 45.360, 32.88], ["M6", 56.160, 32.88], ["M6", 66.960, 32.88], ["M6", 77.760, 32.88],
    ["M6", 88.560, 32.88], ["M6", 99.360, 32.88], ["M6", 110.160, 32.88], ["M6", 120.960, 32.88],
    ["M6", 2.160, 28.56], ["M6", 12.960, 28.56], ["M6", 23.760, 28.56], ["M6", 34.560, 28.56],
    ["M6", 45.360, 28.56], ["M6", 56.160, 28.56], ["M6", 66.960, 28.56], ["M6", 77.760, 28.56],
    ["M6", 88.560, 28.56], ["M6", 99.360, 28.56], ["M6", 110.160, 28.56], ["M6", 120.960, 28.56],
    ["M6", 2.160, 24.24], ["M6", 12.960, 24.24], ["M6", 23.760, 24.24], ["M6", 34.560, 24.24],
    ["M6", 45.360, 24.24], ["M6", 56.160, 24.24], ["M6", 66.960, 24.24], ["M6", 77.760, 24.24],
    ["M6", 88.560, 24.24], ["M6", 99.360, 24.24], ["M6", 110.160, 24.24], ["M6", 120.960, 24.24],
    ["M6", 2.160, 19.92], ["M6", 12.960, 19.92], ["M6", 23.760, 19.92], ["M6", 34.560, 19.92],
    ["M6", 45.360, 19.92], ["M6", 56.160, 19.92], ["M6", 66.960, 19.92], ["M6", 77.760, 19.92],
    ["M6", 88.560, 19.92], ["M6", 99.360, 19.92], ["M6", 110.160, 19.92], ["M6", 120.960, 19.92],
    ["M6", 2.160, 15.60], ["M6", 12.960, 15.60], ["M6", 23.760, 15.60], ["M6", 34.560, 15.60],
    ["M6", 45.360, 15.60], ["M6", 56.160, 15.60], ["M6", 66.960, 15.60], ["M6", 77.760, 15.60],
    ["M6", 88.560, 15.60], ["M6", 99.360, 15.60], ["M6", 110.160, 15.60], ["M6", 120.960, 15.60],
    ["M6", 2.160, 11.28], ["M6", 12.960, 11.28], ["M6", 23.760, 11.28], ["M6", 34.560, 11.28],
    ["M6", 45.360, 11.28], ["M6", 56.160, 11.28], ["M6", 66.960, 11.28], ["M6", 77.760, 11.28],
    ["M6", 88.560, 11.28], ["M6", 99.360, 11.28], ["M6", 110.160, 11.28], ["M6", 120.960, 11.28],
    ["M6", 2.160, 6.96], ["M6", 12.960, 6.96], ["M6", 23.760, 6.96], ["M6", 34.560, 6.96],
    ["M6", 45.360, 6.96], ["M6", 56.160, 6.96], ["M6", 66.960, 6.96], ["M6", 77.760, 6.96],
    ["M6", 88.560, 6.96], ["M6", 99.360, 6.96], ["M6", 110.160, 6.96], ["M6", 120.960, 6.96],
    ["M6", 2.160, 2.64], ["M6", 12.960, 2.64], ["M6", 23.760, 2.64], ["M6", 34.560, 2.64],
    ["M6", 45.360, 2.64], ["M6", 56.160, 2.64], ["M6", 66.960, 2.64], ["M6", 77.760, 2.64],
    ["M6", 88.560, 2.64], ["M6", 99.360, 2.64], ["M6", 110.160, 2.64], ["M6", 120.960, 2.64]
]
VSS = [
    ["M6", 3.184, 54.00], ["M6", 13.984, 54.00], ["M6", 24.784, 54.00], ["M6", 35.584, 54.00],
    ["M6", 46.384, 54.00], ["M6", 57.184, 54.00], ["M6", 67.984, 54.00], ["M6", 78.784, 54.00],
    ["M6", 89.584, 54.00], ["M6", 100.384, 54.00], ["M6", 111.184, 54.00], ["M6", 121.984, 54.00],
    ["M6", 3.184, 49.68], ["M6", 13.984, 49.68], ["M6", 24.784, 49.68], ["M6", 35.584, 49.68],
    ["M6", 46.384, 49.68], ["M6", 57.184, 49.68], ["M6", 67.984, 49.68], ["M6", 78.784, 49.68],
    ["M6", 89.584, 49.68], ["M6", 100.384, 49.68], ["M6", 111.184, 49.68], ["M6", 121.984, 49.68],
    ["M6", 3.184, 45.36], ["M6", 13.984, 45.36], ["M6", 24.784, 45.36], ["M6", 35.584, 45.36],
    ["M6", 46.384, 45.36], ["M6", 57.184, 45.36], ["M6", 67.984, 45.36], ["M6", 78.784, 45.36],
    ["M6", 89.584, 45.36], ["M6", 100.384, 45.36], ["M6", 111.184, 45.36], ["M6", 121.984, 45.36],
    ["M6", 3.184, 41.04], ["M6", 13.984, 41.04], ["M6", 24.784, 41.04], ["M6", 35.584, 41.04],
    ["M6", 46.384, 41.04], ["M6", 57.184, 41.04], ["M6", 67.984, 41.04], ["M6", 78.784, 41.04],
    ["M6", 89.584, 41.04], ["M6", 100.384, 41.04], ["M6", 111.184, 41.04], ["M6", 121.984, 41.04],
    ["M6", 3.184, 36.72], ["M6", 13.984, 36.72], ["M6", 24.784, 36.72], ["M6", 35.584, 36.72],
    ["M6", 46.384, 36.72], ["M6", 57.184, 36.72], ["M6", 67.984, 36.72], ["M6", 78.784, 36.72],
    ["M6", 89.584, 36.72], ["M6", 100.384, 36.72], ["M6", 111.184, 36.72], ["M6", 121.984, 36.72],
    ["M6", 3.184, 32.40], ["M6", 13.984, 32.40], ["M6", 24.784, 32.40], ["M6", 35.584, 32.40],
    ["M6", 46.384, 32.40], ["M6", 57.184, 32.40], ["M6", 67.984, 32.40], ["M6", 78.784, 32.40],
    ["M6", 89.584, 32.40], ["M6", 100.384, 32.40], ["M6", 111.184, 32.40], ["M6", 121.984, 32.40],
    ["M6", 3.184, 28.08], ["M6", 13.984, 28.08], ["M6", 24.784, 28.08], ["M6", 35.584, 28.08],
    ["M6", 46.384, 28.08], ["M6", 57.184, 28.08], ["M6", 67.984, 28.08], ["M6", 78.784, 28.08],
    ["M6", 89.584, 28.08], ["M6", 100.384, 28.08], ["M6", 111.184, 28.08], ["M6", 121.984, 28.08],
    ["M6", 3.184, 23.76], ["M6", 13.984, 23.76], ["M6", 24.784, 23.76], ["M6", 35.584, 23.76],
    ["M6", 46.384, 23.76], ["M6", 57.184, 23.76], ["M6", 67.984, 23.76], ["M6", 78.784, 23.76],
    ["M6", 89.584, 23.76], ["M6", 100.384, 23.76], ["M6", 111.184, 23.76], ["M6", 121.984, 23.76],
    ["M6", 3.184, 19.44], ["M6", 13.984, 19.44], ["M6", 24.784, 19.44], ["M6", 35.584, 19.44],
    ["M6", 46.384, 19.44], ["M6", 57.184, 19.44], ["M6", 67.984, 19.44], ["M6", 78.784, 19.44],
    ["M6", 89.584, 19.44], ["M6", 100.384, 19.44], ["M6", 111.184, 19.44], ["M6", 121.984, 19.44],
    ["M6", 3.184, 15.12], ["M6", 13.984, 15.12], ["M6", 24.784, 15.12], ["M6", 35.584, 15.12],
    ["M6", 46.384, 15.12], ["M6", 57.184, 15.12], ["M6", 67.984, 15.12], ["M6", 78.784, 15.12],
    ["M6", 89.584, 15.12], ["M6", 100.384, 15.12], ["M6", 111.184, 15.12], ["M6", 121.984, 15.12],
    ["M6", 3.184, 10.80], ["M6", 13.984, 10.80], ["M6", 24.784, 10.80], ["M6", 35.584, 10.80],
    ["M6", 46.384, 10.80], ["M6", 57.184, 10.80], ["M6", 67.984, 10.80], ["M6", 78.784, 10.80],
    ["M6", 89.584, 10.80], ["M6", 100.384, 10.80], ["M6", 111.184, 10.80], ["M6", 121.984, 10.80],
    ["M6", 3.184, 6.48], ["M6", 13.984, 6.48], ["M6", 24.784, 6.48], ["M6", 35.584, 6.48],
    ["M6", 46.384, 6.48], ["M6", 57.184, 6.48], ["M6", 67.984, 6.48], ["M6", 78.784, 6.48],
    ["M6", 89.584, 6.48], ["M6", 100.384, 6.48], ["M6", 111.184, 6.48], ["M6", 121.984, 6.48],
    ["M6", 3.184, 2.16], ["M6", 13.984, 2.16], ["M6", 24.784, 2.16], ["M6", 35.584, 2.16],
    ["M6", 46.384, 2.16], ["M6", 57.184, 2.16], ["M6", 67.984, 2.16], ["M6", 78.784, 2.16],
    ["M6", 89.584, 2.16], ["M6", 100.384, 2.16], ["M6", 111.184, 2.16], ["M6", 121.984, 2.16]
]
