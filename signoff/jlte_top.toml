# ------------------------------------------------------------------------------
# jlte_top.toml  Sign-off of the top with eight hardened tiles
# ------------------------------------------------------------------------------
include = "signoff/jlte_top.limits.toml"
design  = "designs/jlte_top.json"

# aclk is clk divided by 2 inside the block, so the two keep a fixed phase.
related_clocks = [["clk", "aclk"]]

# The tile's views, from make BLOCK=jlte_tile views
[vars]
tile_views = "build/jlte_tile/views"

[files]
synth = "build/jlte_top/1_synth.v"
def   = "build/jlte_top/6_final.def"
gds   = "build/jlte_top/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/jlte_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jlte_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jlte_top_mbist.sdc"]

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

# The tile is hardened on its own and placed eight times.
[[macro]]
name = "jlte_tile"
lef  = "$tile_views/jlte_tile.lef"
gds  = "build/jlte_tile/6_final.gds"
lib  = { slow = "$tile_views/jlte_tile_SS.lib", typical = "$tile_views/jlte_tile_TT.lib", fast = "$tile_views/jlte_tile_FF.lib" }

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location ahead of the tiles' chains after global placement"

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
reason = "MBIST running and done into tck through jlte_sync2"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail*"]
reason = "held word: the fail flags are final one clk cycle before done, and the TAP register takes them only while the synchronized done is 1"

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
# Three feed points for each bump of the 50 um array, on its own net's M9
# strap across the middle of the pad. The floorplan places the bumps and
# prints these points.
[power]
sources.VDD = [
    ["M9", 48.530, 85.260], ["M9", 48.530, 91.260], ["M9", 48.530, 97.260],
    ["M9", 98.530, 35.260], ["M9", 98.530, 41.260], ["M9", 98.530, 47.260],
    ["M9", 98.530, 135.260], ["M9", 98.530, 141.260], ["M9", 98.530, 147.260],
    ["M9", 148.530, 85.260], ["M9", 148.530, 91.260], ["M9", 148.530, 97.260],
    ["M9", 198.530, 35.260], ["M9", 198.530, 41.260], ["M9", 198.530, 47.260],
    ["M9", 198.530, 135.260], ["M9", 198.530, 141.260], ["M9", 198.530, 147.260],
    ["M9", 248.530, 85.260], ["M9", 248.530, 91.260], ["M9", 248.530, 97.260],
    ["M9", 298.530, 35.260], ["M9", 298.530, 41.260], ["M9", 298.530, 47.260],
    ["M9", 298.530, 135.260], ["M9", 298.530, 141.260], ["M9", 298.530, 147.260],
    ["M9", 348.530, 85.260], ["M9", 348.530, 91.260], ["M9", 348.530, 97.260],
    ["M9", 398.530, 35.260], ["M9", 398.530, 41.260], ["M9", 398.530, 47.260],
    ["M9", 398.530, 135.260], ["M9", 398.530, 141.260], ["M9", 398.530, 147.260],
    ["M9", 448.530, 85.260], ["M9", 448.530, 91.260], ["M9", 448.530, 97.260],
    ["M9", 498.530, 35.260], ["M9", 498.530, 41.260], ["M9", 498.530, 47.260],
    ["M9", 498.530, 135.260], ["M9", 498.530, 141.260], ["M9", 498.530, 147.260],
]
sources.VSS = [
    ["M9", 51.730, 35.260], ["M9", 51.730, 41.260], ["M9", 51.730, 47.260],
    ["M9", 51.730, 135.260], ["M9", 51.730, 141.260], ["M9", 51.730, 147.260],
    ["M9", 101.730, 85.260], ["M9", 101.730, 91.260], ["M9", 101.730, 97.260],
    ["M9", 151.730, 35.260], ["M9", 151.730, 41.260], ["M9", 151.730, 47.260],
    ["M9", 151.730, 135.260], ["M9", 151.730, 141.260], ["M9", 151.730, 147.260],
    ["M9", 201.730, 85.260], ["M9", 201.730, 91.260], ["M9", 201.730, 97.260],
    ["M9", 251.730, 35.260], ["M9", 251.730, 41.260], ["M9", 251.730, 47.260],
    ["M9", 251.730, 135.260], ["M9", 251.730, 141.260], ["M9", 251.730, 147.260],
    ["M9", 301.730, 85.260], ["M9", 301.730, 91.260], ["M9", 301.730, 97.260],
    ["M9", 351.730, 35.260], ["M9", 351.730, 41.260], ["M9", 351.730, 47.260],
    ["M9", 351.730, 135.260], ["M9", 351.730, 141.260], ["M9", 351.730, 147.260],
    ["M9", 401.730, 85.260], ["M9", 401.730, 91.260], ["M9", 401.730, 97.260],
    ["M9", 451.730, 35.260], ["M9", 451.730, 41.260], ["M9", 451.730, 47.260],
    ["M9", 451.730, 135.260], ["M9", 451.730, 141.260], ["M9", 451.730, 147.260],
    ["M9", 501.730, 85.260], ["M9", 501.730, 91.260], ["M9", 501.730, 97.260],
]
