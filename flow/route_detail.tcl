# Detailed routing

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 11_route_global
run_hook route_detail
set reports $flow_dir/reports

# Route on the tracks and check the rules
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

save_stage 12_route_detail
