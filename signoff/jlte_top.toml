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
def   = "build/jlte_top/7_final.def"
gds   = "build/jlte_top/7_final.gds"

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
gds  = "build/jlte_tile/jlte_tile.gds"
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
# Structure
# ==============================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored, and the slave ignores the protection bits"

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
# Three feed points across the middle of each bump's 16 um pad, on every
# M9 strap of its own net whose centre lies under the pad. The floorplan
# places the bumps and prints these points.
[power]
sources.VDD = [
    ["M9", 42.380, 85.260], ["M9", 42.380, 91.260], ["M9", 42.380, 97.260],
    ["M9", 48.630, 85.260], ["M9", 48.630, 91.260], ["M9", 48.630, 97.260],
    ["M9", 54.880, 85.260], ["M9", 54.880, 91.260], ["M9", 54.880, 97.260],
    ["M9", 92.380, 35.260], ["M9", 92.380, 41.260], ["M9", 92.380, 47.260],
    ["M9", 92.380, 135.260], ["M9", 92.380, 141.260], ["M9", 92.380, 147.260],
    ["M9", 98.630, 35.260], ["M9", 98.630, 41.260], ["M9", 98.630, 47.260],
    ["M9", 98.630, 135.260], ["M9", 98.630, 141.260], ["M9", 98.630, 147.260],
    ["M9", 104.880, 35.260], ["M9", 104.880, 41.260], ["M9", 104.880, 47.260],
    ["M9", 104.880, 135.260], ["M9", 104.880, 141.260], ["M9", 104.880, 147.260],
    ["M9", 142.380, 85.260], ["M9", 142.380, 91.260], ["M9", 142.380, 97.260],
    ["M9", 148.630, 85.260], ["M9", 148.630, 91.260], ["M9", 148.630, 97.260],
    ["M9", 154.880, 85.260], ["M9", 154.880, 91.260], ["M9", 154.880, 97.260],
    ["M9", 192.380, 35.260], ["M9", 192.380, 41.260], ["M9", 192.380, 47.260],
    ["M9", 192.380, 135.260], ["M9", 192.380, 141.260], ["M9", 192.380, 147.260],
    ["M9", 198.630, 35.260], ["M9", 198.630, 41.260], ["M9", 198.630, 47.260],
    ["M9", 198.630, 135.260], ["M9", 198.630, 141.260], ["M9", 198.630, 147.260],
    ["M9", 204.880, 35.260], ["M9", 204.880, 41.260], ["M9", 204.880, 47.260],
    ["M9", 204.880, 135.260], ["M9", 204.880, 141.260], ["M9", 204.880, 147.260],
    ["M9", 242.380, 85.260], ["M9", 242.380, 91.260], ["M9", 242.380, 97.260],
    ["M9", 248.630, 85.260], ["M9", 248.630, 91.260], ["M9", 248.630, 97.260],
    ["M9", 254.880, 85.260], ["M9", 254.880, 91.260], ["M9", 254.880, 97.260],
    ["M9", 292.380, 35.260], ["M9", 292.380, 41.260], ["M9", 292.380, 47.260],
    ["M9", 292.380, 135.260], ["M9", 292.380, 141.260], ["M9", 292.380, 147.260],
    ["M9", 298.630, 35.260], ["M9", 298.630, 41.260], ["M9", 298.630, 47.260],
    ["M9", 298.630, 135.260], ["M9", 298.630, 141.260], ["M9", 298.630, 147.260],
    ["M9", 304.880, 35.260], ["M9", 304.880, 41.260], ["M9", 304.880, 47.260],
    ["M9", 304.880, 135.260], ["M9", 304.880, 141.260], ["M9", 304.880, 147.260],
    ["M9", 342.380, 85.260], ["M9", 342.380, 91.260], ["M9", 342.380, 97.260],
    ["M9", 348.630, 85.260], ["M9", 348.630, 91.260], ["M9", 348.630, 97.260],
    ["M9", 354.880, 85.260], ["M9", 354.880, 91.260], ["M9", 354.880, 97.260],
    ["M9", 392.380, 35.260], ["M9", 392.380, 41.260], ["M9", 392.380, 47.260],
    ["M9", 392.380, 135.260], ["M9", 392.380, 141.260], ["M9", 392.380, 147.260],
    ["M9", 398.630, 35.260], ["M9", 398.630, 41.260], ["M9", 398.630, 47.260],
    ["M9", 398.630, 135.260], ["M9", 398.630, 141.260], ["M9", 398.630, 147.260],
    ["M9", 404.880, 35.260], ["M9", 404.880, 41.260], ["M9", 404.880, 47.260],
    ["M9", 404.880, 135.260], ["M9", 404.880, 141.260], ["M9", 404.880, 147.260],
    ["M9", 442.380, 85.260], ["M9", 442.380, 91.260], ["M9", 442.380, 97.260],
    ["M9", 448.630, 85.260], ["M9", 448.630, 91.260], ["M9", 448.630, 97.260],
    ["M9", 454.880, 85.260], ["M9", 454.880, 91.260], ["M9", 454.880, 97.260],
    ["M9", 492.380, 35.260], ["M9", 492.380, 41.260], ["M9", 492.380, 47.260],
    ["M9", 492.380, 135.260], ["M9", 492.380, 141.260], ["M9", 492.380, 147.260],
    ["M9", 498.630, 35.260], ["M9", 498.630, 41.260], ["M9", 498.630, 47.260],
    ["M9", 498.630, 135.260], ["M9", 498.630, 141.260], ["M9", 498.630, 147.260],
    ["M9", 504.880, 35.260], ["M9", 504.880, 41.260], ["M9", 504.880, 47.260],
    ["M9", 504.880, 135.260], ["M9", 504.880, 141.260], ["M9", 504.880, 147.260],
]
sources.VSS = [
    ["M9", 45.380, 35.260], ["M9", 45.380, 41.260], ["M9", 45.380, 47.260],
    ["M9", 45.380, 135.260], ["M9", 45.380, 141.260], ["M9", 45.380, 147.260],
    ["M9", 51.630, 35.260], ["M9", 51.630, 41.260], ["M9", 51.630, 47.260],
    ["M9", 51.630, 135.260], ["M9", 51.630, 141.260], ["M9", 51.630, 147.260],
    ["M9", 57.880, 35.260], ["M9", 57.880, 41.260], ["M9", 57.880, 47.260],
    ["M9", 57.880, 135.260], ["M9", 57.880, 141.260], ["M9", 57.880, 147.260],
    ["M9", 95.380, 85.260], ["M9", 95.380, 91.260], ["M9", 95.380, 97.260],
    ["M9", 101.630, 85.260], ["M9", 101.630, 91.260], ["M9", 101.630, 97.260],
    ["M9", 107.880, 85.260], ["M9", 107.880, 91.260], ["M9", 107.880, 97.260],
    ["M9", 145.380, 35.260], ["M9", 145.380, 41.260], ["M9", 145.380, 47.260],
    ["M9", 145.380, 135.260], ["M9", 145.380, 141.260], ["M9", 145.380, 147.260],
    ["M9", 151.630, 35.260], ["M9", 151.630, 41.260], ["M9", 151.630, 47.260],
    ["M9", 151.630, 135.260], ["M9", 151.630, 141.260], ["M9", 151.630, 147.260],
    ["M9", 157.880, 35.260], ["M9", 157.880, 41.260], ["M9", 157.880, 47.260],
    ["M9", 157.880, 135.260], ["M9", 157.880, 141.260], ["M9", 157.880, 147.260],
    ["M9", 195.380, 85.260], ["M9", 195.380, 91.260], ["M9", 195.380, 97.260],
    ["M9", 201.630, 85.260], ["M9", 201.630, 91.260], ["M9", 201.630, 97.260],
    ["M9", 207.880, 85.260], ["M9", 207.880, 91.260], ["M9", 207.880, 97.260],
    ["M9", 245.380, 35.260], ["M9", 245.380, 41.260], ["M9", 245.380, 47.260],
    ["M9", 245.380, 135.260], ["M9", 245.380, 141.260], ["M9", 245.380, 147.260],
    ["M9", 251.630, 35.260], ["M9", 251.630, 41.260], ["M9", 251.630, 47.260],
    ["M9", 251.630, 135.260], ["M9", 251.630, 141.260], ["M9", 251.630, 147.260],
    ["M9", 257.880, 35.260], ["M9", 257.880, 41.260], ["M9", 257.880, 47.260],
    ["M9", 257.880, 135.260], ["M9", 257.880, 141.260], ["M9", 257.880, 147.260],
    ["M9", 295.380, 85.260], ["M9", 295.380, 91.260], ["M9", 295.380, 97.260],
    ["M9", 301.630, 85.260], ["M9", 301.630, 91.260], ["M9", 301.630, 97.260],
    ["M9", 307.880, 85.260], ["M9", 307.880, 91.260], ["M9", 307.880, 97.260],
    ["M9", 345.380, 35.260], ["M9", 345.380, 41.260], ["M9", 345.380, 47.260],
    ["M9", 345.380, 135.260], ["M9", 345.380, 141.260], ["M9", 345.380, 147.260],
    ["M9", 351.630, 35.260], ["M9", 351.630, 41.260], ["M9", 351.630, 47.260],
    ["M9", 351.630, 135.260], ["M9", 351.630, 141.260], ["M9", 351.630, 147.260],
    ["M9", 357.880, 35.260], ["M9", 357.880, 41.260], ["M9", 357.880, 47.260],
    ["M9", 357.880, 135.260], ["M9", 357.880, 141.260], ["M9", 357.880, 147.260],
    ["M9", 395.380, 85.260], ["M9", 395.380, 91.260], ["M9", 395.380, 97.260],
    ["M9", 401.630, 85.260], ["M9", 401.630, 91.260], ["M9", 401.630, 97.260],
    ["M9", 407.880, 85.260], ["M9", 407.880, 91.260], ["M9", 407.880, 97.260],
    ["M9", 445.380, 35.260], ["M9", 445.380, 41.260], ["M9", 445.380, 47.260],
    ["M9", 445.380, 135.260], ["M9", 445.380, 141.260], ["M9", 445.380, 147.260],
    ["M9", 451.630, 35.260], ["M9", 451.630, 41.260], ["M9", 451.630, 47.260],
    ["M9", 451.630, 135.260], ["M9", 451.630, 141.260], ["M9", 451.630, 147.260],
    ["M9", 457.880, 35.260], ["M9", 457.880, 41.260], ["M9", 457.880, 47.260],
    ["M9", 457.880, 135.260], ["M9", 457.880, 141.260], ["M9", 457.880, 147.260],
    ["M9", 495.380, 85.260], ["M9", 495.380, 91.260], ["M9", 495.380, 97.260],
    ["M9", 501.630, 85.260], ["M9", 501.630, 91.260], ["M9", 501.630, 97.260],
    ["M9", 507.880, 85.260], ["M9", 507.880, 91.260], ["M9", 507.880, 97.260],
]
