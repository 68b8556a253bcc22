# Jonkoping-LTE tile, 1.2 GHz grade (release 3.0): limits of the specification
kind = "block"
kit = "asap7"

# Planned size 24,000 cells placed; the ceiling here is twice that
cells = 48000

# Static IR drop: 3% at 1.25 times the power-virus load, which is 2.4% at
# the virus load because drop is linear in current. The tile's share is
# 0.5%; the top holds the other 1.9%, from the bumps.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and IR at the power-virus workload, at the slow corner of the targets
[power]
workload = "test=virus"
# Power over the virus window alone, from its first issue to the end of its
# last drain; set-up and read-back before and after it are not the virus load
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
corner = "SS"

# Core clock, 1.2 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The outline of the 1.06 GHz tile: 129.492 x 58.860 um, 2.2:1, pins on
# the north edge in the same order and places
[[goal]]
figure = "die_area_um2"
max = 7622.0
