# Global placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_power_grid
run_hook place_global

set_routing_layers -signal $signal_layers

# Drop the buffers of synthesis, which were chosen before the cells had places
remove_buffers

# Put a buffer at each input and output port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Spread the cells, and more where the routes crowd
# The wide multiplexer trees pack four-input cells so closely that their pins alone fill the
# horizontal tracks above them, so those cells keep three sites free on each side.
set_placement_padding -masters $padded_cells -left 3 -right 3
global_placement -density $place_density -pad_left 1 -pad_right 1 \
    -routability_driven -routability_target_rc_metric $routability_target {*}$outline_place_options {*}$grade_place_options

# Report where the units landed
estimate_parasitics -placement
report_design_area

save_stage 5_place_global
