# Written by scripts/grade_views.py from constraints/common.sdc for speed grade g125 (clk_core at 8.0 ns); edit the source or flow/settings.tcl and write it again
# Shared environment and exceptions

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Fanout limit
# The kit's Liberty gives no fanout limit of its own, and eight loads keep its slew tables in range.
set_max_fanout 8 [current_design]

# Crossings between clk_core and clk_ring
# Every path between the two clocks ends in a two-flop synchronizer or in data that a synchronized
# request or acknowledge qualifies. Bound each one by a core period, clock latency aside, so that
# the data settles before its qualifier arrives. The clocks have no phase relation, so hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
