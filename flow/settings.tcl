# Layout settings

# Floorplan
set utilization 0.53
set aspect_ratio 2.0
set core_margin_x 10.08
set core_margin_y 11.34
set channel_height 260.0
set macro_gap 40.0
set macro_halo 10.0
set end_rows_reach 120.0
set site CoreSite
set row_height 3.78
set site_width 0.48

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_layer_h Metal5
set strap_layer_v TopMetal1
set strap_width_v 2.2
set strap_pitch_v 37.8
set macro_strap_width 2.0
set macro_strap_pitch 16.0

# Placement
set place_density 0.70
set signal_layers Metal2-Metal5

# Spares
set spare_reach 60.0

# Spare cluster, one list of cells a row, bottom up; the clk_core flop rides with the gates
set spare_gate_rows {
    {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_tielo sg13g2_tiehi}
    {sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4}
    {sg13g2_sdfrbpq_1}
}
set spare_ring_rows {
    {sg13g2_tielo sg13g2_tiehi}
    {sg13g2_sdfrbpq_1}
}

# Scan
set scan_chains 8
set ring_chain 7
set sync_first_pattern {(^|[./])sync_first(\[\d+\])?($|\$)}
