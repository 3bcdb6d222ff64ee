# Repair behind the clock trees

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 9_clock_tree
run_hook tree_repair
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both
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
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/tree_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/tree_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_electrical.txt
report_worst_slack -max > $reports/tree_summary.txt
report_tns >> $reports/tree_summary.txt
report_worst_slack -min >> $reports/tree_summary.txt
report_tns -min >> $reports/tree_summary.txt
report_design_area >> $reports/tree_summary.txt
puts [read [open $reports/tree_summary.txt]]

save_stage 10_tree_repair
