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

# Drive a port net that diodes could not mend from a buffer at the row nearest its pin
# A south pin's net climbs a macro gap, which has no rows, and may then run along the channel on
# Metal5 to a flop far away. Metal5 is the top signal layer, so no bridge can break that run, and
# where no diode found room the gate at its end stays exposed (run compact-2). With a buffer at
# the channel's edge the long run hangs on the buffer's output and the pin's stub alone on a gate.
proc nearest_row_point {x y} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - [dbu 4.0])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $px [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}
if {$violations} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
        if {[check_antennas -net [$net getName]] == 0} continue
        lappend buffered $bterm
    }
    if {[llength $buffered]} {
        global_route -start_incremental
        foreach bterm $buffered {
            set net [$bterm getNet]
            set box [$bterm getBBox]
            lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
            $net setDoNotTouch 0
            set buffer [insert_buffer -net [$net getName] -buffer_cell $antenna_port_buffer \
                -location [list [um $x] [um $y]] -buffer_name antenna_port_buf -net_name antenna_port_net]
            $net setDoNotTouch 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts [format "port %s: buffer %s at (%.2f, %.2f)" [$bterm getName] [$buffer getName] [um $x] [um $y]]
        }
        detailed_placement
        check_placement -verbose
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $reports/antennas_port_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -bridge_antennas
        set violations [check_antennas -report_file $reports/antennas_ports.txt]
        puts "antenna violations after buffering [llength $buffered] port nets: $violations"
    }
}
if {$violations} {
    error "$violations antenna violations are left"
}

save_stage 13_antennas
