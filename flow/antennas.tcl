# Antenna repair

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 12_route_detail
run_hook antennas
set reports $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $signal_layers

# Check the routed nets, and add diodes and route again where any fails
set violations [check_antennas -report_file $reports/antennas_routed.txt]
puts "antenna violations after routing: $violations"
if {$violations} {
    # Free the port nets for the repair alone. They stay dont_touch so that no repair buffers
    # them, but a long port net to its first cell can need a diode, which the repair only adds
    # to a net it may touch.
    set port_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend port_nets $net
        }
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    foreach net $port_nets {
        $net setDoNotTouch 1
    }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/antennas_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    set violations [check_antennas -report_file $reports/antennas_repaired.txt]
    puts "antenna violations after repair: $violations"
}
if {$violations} {
    error "$violations antenna violations are left"
}

save_stage 13_antennas
