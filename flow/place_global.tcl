# Global placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_power_grid
run_hook place_global

set_routing_layers -signal $signal_layers

# Drop the buffers of synthesis, which were chosen before the cells had places
remove_buffers
global_placement -density $place_density -pad_left 1 -pad_right 1

# Report where the units landed
estimate_parasitics -placement
report_design_area

save_stage 5_place_global
