# ------------------------------------------------------------------------------
# jlte_tile.toml  Sign-off of the tile, the hardened partition
# ------------------------------------------------------------------------------
include = "signoff/jlte_tile.limits.toml"
design  = "designs/jlte_tile.json"

[files]
synth = "build/jlte_tile/1_synth.v"
def   = "build/jlte_tile/6_final.def"
gds   = "build/jlte_tile/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/jlte_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jlte_tile_shift.sdc"]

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
