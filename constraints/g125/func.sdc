# Written by scripts/grade_views.py from constraints/func.sdc for speed grade g125 (clk_core at 8.0 ns); edit the source or flow/settings.tcl and write it again
# Functional mode

# Clocks
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {![info exists scan_controls_free] || !$scan_controls_free} {
    # Hold scan shift off, since the chip ties scan_en low outside test.
    set_case_analysis 0 [get_ports scan_en]
    # Hold the reset synchronizers in use, since the chip ties scan_mode low outside test.
    set_case_analysis 0 [get_ports scan_mode]
}

source constraints/g125/common.sdc
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# LLR stream from the detector
set llr_inputs [get_ports {llr_valid llr_head llr_data[*]}]
set_input_delay {*}$core_edge -max 3.4 $llr_inputs
set_input_delay {*}$core_edge -min 0.0 $llr_inputs

# Combined values to the decoder
set out_ports [get_ports {out_valid out_start out_chan[*] out_value[*] out_pos[*]}]
set_output_delay {*}$core_edge -max 3.8 $out_ports
set_output_delay {*}$core_edge -min 0.0 $out_ports

# Register ring
# ring_node_id is a strap that is static from power-up. It keeps the ring budget all the same, so
# that it needs no exception of its own.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Scan data
# Chains 0 to 6 shift on clk_core and chain 7 on clk_ring. While the flow leaves the scan
# controls free, every scan port keeps a quarter of the core period, which also bounds the paths
# from the scan controls to the ring chain's end.
if {[info exists scan_controls_free] && $scan_controls_free} {
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_edge -max 2.0 $core_scan_in
    set_input_delay {*}$core_edge -min 0.0 $core_scan_in
    set_output_delay {*}$core_edge -max 2.0 $core_scan_out
    set_output_delay {*}$core_edge -min 0.0 $core_scan_out
    set_input_delay {*}$ring_edge -max 2.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$ring_edge -max 2.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]
} else {
    # Hold scan_in low, since the chip ties it outside test. scan_out needs no budget here: each
    # chain's end is gated by scan_mode, so it stays low.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Scan controls
# Only while they are left free for placement and repair. They reach registers of both clocks.
if {[info exists scan_controls_free] && $scan_controls_free} {
    set scan_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_edge -max 2.0 $scan_controls
    set_input_delay {*}$core_edge -min 0.0 $scan_controls
    set_input_delay {*}$ring_edge -max 2.0 -add_delay $scan_controls
    set_input_delay {*}$ring_edge -min 0.0 -add_delay $scan_controls
}

# Resets
# rst_core_n and rst_ring_n assert asynchronously and release through a two-flop synchronizer of
# their own clock, so the raw port reaches only clear pins. Bound its spread to a core period,
# clock latency aside, and leave hold unchecked, since the synchronizer takes care of release.
# The zero input delays only give the bound its start.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0.0 [get_ports rst_ring_n]
set resets [get_ports {rst_core_n rst_ring_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
