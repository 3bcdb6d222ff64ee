# Global routing

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 10_tree_repair
run_hook route_global
set block [ord::get_db_block]
set reports $flow_dir/reports

# Route on Metal2 to Metal5, with room left on the lower layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup {*}$setup_repair_options
sram_hold_uncertainty
if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
}
detailed_placement
global_route -end_incremental

# Protect the gates of long nets with diodes
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/route_global_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/route_global_hold.txt
report_worst_slack -max > $reports/route_global_summary.txt
report_tns >> $reports/route_global_summary.txt
report_worst_slack -min >> $reports/route_global_summary.txt
report_tns -min >> $reports/route_global_summary.txt
report_design_area >> $reports/route_global_summary.txt
puts [read [open $reports/route_global_summary.txt]]

save_stage 11_route_global
