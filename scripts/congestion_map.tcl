# Congestion map of the global routes, with its figures at the macro gaps and the channel ends

# Run in openroad -gui, offscreen, as:
#   CHECK_DEF=A.def IMAGE=map.png MAP_CSV=map.csv MAP_REPORT=map.txt openroad -gui scripts/congestion_map.tcl
# The placement of the DEF is routed globally again with the flow's layers and adjustments, since
# the flow's own router draws no map. The report gives the largest and the mean usage of the
# routing resources in each macro gap (between the keep-outs of two neighbouring banks, over the
# whole height of the row) and at each end of the channel (150 um from the core's edge), and the
# ten fullest cells of the map.
foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF IMAGE MAP_CSV MAP_REPORT} {
    if {![info exists env($name)] || ($name in {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF} && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# The map: usage of each cell of the routing grid, in percent
gui::dump_heatmap Routing $env(MAP_CSV)
if {![file exists $env(MAP_CSV)]} {
    puts "FAIL: the routing congestion map was not written"
    exit 1
}
set cells {}
set channel [open $env(MAP_CSV)]
gets $channel header
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 5} continue
    lassign $fields x0 y0 x1 y1 value
    lappend cells [list $x0 $y0 $x1 $y1 $value]
}
close $channel
if {![llength $cells]} {
    puts "FAIL: the congestion map holds no cells"
    exit 1
}

# Regions: macro gaps, and the channel's ends
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set core [$block getCoreArea]
set regions {}
set rows [dict create]
foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    dict lappend rows [format %.2f $y0] $macro
}
set channel_y0 0
set channel_y1 0
# Rows north to south N1, N2, S1 and S2 where four rows face two channels
set row_names [dict create]
if {[dict size $rows] == 4} {
    foreach y [lsort -real [dict keys $rows]] name {S2 S1 N2 N1} {
        dict set row_names $y $name
    }
}
dict for {y row} $rows {
    set row [lsort -real -index 1 $row]
    set name [expr {$y > [um [$core yMin]] + [um [$core dy]] / 2 ? "north" : "south"}]
    if {[dict exists $row_names $y]} {
        set name [dict get $row_names $y]
    }
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        lassign [lindex $row $i] - - ry0 gx0 ry1
        lassign [lindex $row [expr {$i + 1}]] - gx1
        lappend regions [list "$name gap [expr {$i + 1}]" [expr {$gx0 + $macro_halo}] $ry0 [expr {$gx1 - $macro_halo}] $ry1]
    }
    if {$name eq "south"} {
        set channel_y0 [expr {[lindex $row 0 4] + $macro_halo}]
    } else {
        set channel_y1 [expr {[lindex $row 0 2] - $macro_halo}]
    }
}
if {[dict size $row_names]} {
    # Each channel between the pin edges of its two rows, and the end columns between the channels
    set edges [dict create]
    foreach macro $macros {
        lassign $macro inst x0 y0 x1 y1
        dict set edges [dict get $row_names [format %.2f $y0]] [list $y0 $y1]
    }
    set south [list [expr {[lindex [dict get $edges S2] 1] + $macro_halo}] [expr {[lindex [dict get $edges S1] 0] - $macro_halo}]]
    set north [list [expr {[lindex [dict get $edges N2] 1] + $macro_halo}] [expr {[lindex [dict get $edges N1] 0] - $macro_halo}]]
    foreach {name span} [list "south channel" $south "north channel" $north] {
        lassign $span cy0 cy1
        lappend regions [list "$name west end" [um [$core xMin]] $cy0 [expr {[um [$core xMin]] + 150}] $cy1]
        lappend regions [list "$name east end" [expr {[um [$core xMax]] - 150}] $cy0 [um [$core xMax]] $cy1]
        lappend regions [list $name [um [$core xMin]] $cy0 [um [$core xMax]] $cy1]
    }
    set x_gaps [lsort -real -unique [lmap macro $macros { lindex $macro 1 }]]
    set west_x [lindex $x_gaps 0]
    set east_x [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]
    foreach {name x0 x1} [list "west end column" [um [$core xMin]] [expr {$west_x - $macro_halo}] \
            "east end column" [expr {$east_x + $macro_halo}] [um [$core xMax]]] {
        lappend regions [list $name $x0 [lindex $south 1] $x1 [lindex $north 0]]
    }
} else {
    lappend regions [list "channel west end" [um [$core xMin]] $channel_y0 [expr {[um [$core xMin]] + 150}] $channel_y1]
    lappend regions [list "channel east end" [expr {[um [$core xMax]] - 150}] $channel_y0 [um [$core xMax]] $channel_y1]
    lappend regions [list "channel" [um [$core xMin]] $channel_y0 [um [$core xMax]] $channel_y1]
}

set report [open $env(MAP_REPORT) w]
puts $report [format "%-24s %-30s %8s %8s %6s" region "box (um)" "max %" "mean %" cells]
foreach region $regions {
    lassign $region name rx0 ry0 rx1 ry1
    set values {}
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1 value
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        if {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        puts "FAIL: no map cell in $name"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-24s %-30s %8.1f %8.1f %6d" $name [format "(%.0f,%.0f)-(%.0f,%.0f)" $rx0 $ry0 $rx1 $ry1] \
        [tcl::mathfunc::max {*}$values] $mean [llength $values]]
}
puts $report "fullest map cells:"
foreach cell [lrange [lsort -real -decreasing -index 4 $cells] 0 9] {
    lassign $cell x0 y0 x1 y1 value
    puts $report [format "  (%.1f,%.1f)-(%.1f,%.1f) %.1f%%" $x0 $y0 $x1 $y1 $value]
}
close $report
puts [read [open $env(MAP_REPORT)]]

# Picture: cells and macros with the map over them
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [$block getDieArea]
file delete $env(IMAGE)
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] -width 1000 $env(IMAGE)
if {![file exists $env(IMAGE)] || ![file size $env(IMAGE)]} {
    puts "FAIL: no picture in $env(IMAGE)"
    exit 1
}
puts "congestion_map: PASS, wrote $env(IMAGE)"
exit 0
