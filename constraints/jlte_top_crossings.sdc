# ------------------------------------------------------------------------------
# jlte_top_crossings.sdc  Asynchronous resets and TCK crossings
# ------------------------------------------------------------------------------
# Each crossing below ends at a synchronizer's first stage or at the held
# MBIST word. Its data path is bounded by one core clock period without the
# clock latencies, and hold is not checked, because the two ends have no
# fixed phase.
source constraints/grade.tcl
set crossing_bound $::grade(period_ps)

# ==============================================================================
# Resets
# ==============================================================================
# rst_n and arst_n are asserted at any time and enter two-flop synchronizers
# in clk. trst_n enters one as well, and clears the TAP user data register
# directly, which 1149.1 requires with TCK stopped.
set async_resets [get_ports {rst_n arst_n trst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# A nominal arrival of 50 ps on the clock that each reset serves lets the
# timer count their paths as constrained; the bound above replaces the
# clock's requirement.
set_input_delay 50 -clock clk [get_ports {rst_n arst_n}]
set_input_delay 50 -clock tck [get_ports trst_n]

# ==============================================================================
# TCK into clk
# ==============================================================================
# MBIST request from the update register, through jlte_sync2
set tck_to_clk [get_cells u_mbist.u_request_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $tck_to_clk
set_false_path -hold -from [get_clocks tck] -to $tck_to_clk

# ==============================================================================
# clk into TCK
# ==============================================================================
# MBIST running and done, through jlte_sync2_clear. The two bits never
# change in the same clk cycle, so a capture never reads them half old and
# half new.
set clk_to_tck [get_cells u_tap_dr.u_status_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_tck
set_false_path -hold -from [get_clocks clk] -to $clk_to_tck

# The four fail flags cross as a held word into fail_held. They change only
# at the end of an MBIST, one clk cycle before done rises. fail_held loads
# them only while the synchronized done is 0, so it takes them at least one
# tck period after they change and holds them while that done reads 1.
set held_word [get_cells u_tap_dr.fail_held*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $held_word
set_false_path -hold -from [get_clocks clk] -to $held_word
