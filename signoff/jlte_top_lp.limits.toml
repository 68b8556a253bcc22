# Jonkoping-LTE top level, release 2.1 (power and area recovery of the
# compact top at 1.06 GHz): limits of the specification
kind = "block"
kit = "asap7"

# Planned size 14,000 cells of its own; the ceiling here is twice that
cells = 28000

# Static IR drop: 3% at 1.25 times the power-virus load, which is 2.4% at
# the virus load because drop is linear in current. The top's share,
# measured from the bumps, is 1.9%; each tile holds the other 0.5%.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR at the power-virus workload, at the slow corner of the
# targets; SRAM power for IR analysis is 5 mW per macro accessed every cycle
[power]
workload = "test=virus"
# Power over the virus window alone, from its first issue to the end of its
# last drain; set-up and read-back before and after it are not the virus load
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
corner = "SS"
macro_mw.fakeram_256x64 = 5.0

# Core clock, 1.06 GHz functional and MBIST, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, core clock divided by 2
[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
optional = true

# TAP clock, 25 MHz, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]
optional = true

# Fabric ports
[[timing.port]]
name = "fab_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The AXI master samples aclk_phase on clk, like the fabric ports
[[timing.port]]
name = "aclk_phase"
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite ports, on the AXI clock
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# TAP user data register ports, half the TCK period
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The compact outline of release 2.0: 550.26 x 166.05 um
[[goal]]
figure = "die_area_um2"
max = 91372

# Own cells placed: release 2.0's 27,688 less most of the 1,000 hold
# buffers of its 14 ps repeat
[[goal]]
figure = "placed_cells"
max = 27000

# Virus power of the top's own logic over the virus window, without the
# tiles and SRAMs: 5% below release 2.0's 7.49 mW
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 7.11

# Virus power over the virus window with the tiles and SRAMs: no higher than
# release 2.0's 63.94 mW
[[goal]]
figure = "power_mw"
max = 63.94

# Slack kept by the recovery, every mode
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Throughput: 12 issue cycles, 8 cycles of fabric round trip seen at the
# tile and 5 cycles of classification per iteration of eight loads and
# four stores
[[goal]]
figure = "bench_iteration_cycles"
max = 25
