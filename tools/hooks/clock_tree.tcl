# Tree builder settings of the low-power layout

# Aim the leaves at the slew of the settings, so that their buffers come out smaller
if {$::power eq "lp"} {
    lappend ::tree_options -max_slew $::tree_slow_slew_aim
}
