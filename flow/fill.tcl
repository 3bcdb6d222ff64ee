# Fill and final database

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 13_antennas
run_hook fill
set block [ord::get_db_block]

# Fill the gaps in the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that no decap cell went in
foreach inst [$block getInsts] {
    if {[string match *decap* [[$inst getMaster] getName]]} {
        error "decap cell [$inst getName] in the rows"
    }
}

# Count what is left for the router's checker
set reports $flow_dir/reports
detailed_route -check_only -output_drc $reports/final_drc.rpt

save_stage 14_fill

# Write the final views before any extraction, which would drop the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
