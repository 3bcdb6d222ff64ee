# Written by scripts/grade_views.py from constraints/shift.sdc for speed grade g125 (clk_core at 8.0 ns); edit the source or flow/settings.tcl and write it again
# Scan shift mode

# Clocks
# The tester shifts both chains' clocks at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold every flop in shift.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset synchronizers bypassed, so that the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]

source constraints/g125/common.sdc
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Ports of the core chains and of the core's data
# Every port that the tester drives or samples keeps 10 ns of the 40 ns period.
set core_inputs [get_ports {llr_valid llr_head llr_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_valid out_start out_chan[*] out_value[*] out_pos[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports of the ring chain and of the ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Resets
# With the synchronizers bypassed the reset pins reach every clear pin. Bound their spread to a
# core period, clock latency aside, and leave hold unchecked: the tester releases them while the
# clocks stand still.
# The zero input delays only give the bound its start.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0.0 [get_ports rst_ring_n]
set resets [get_ports {rst_core_n rst_ring_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
