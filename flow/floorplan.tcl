# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $top
read_sdc $env(FLOW_SDC)
run_hook floorplan
set block [ord::get_db_block]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != $macro_count} {
    error "expected $macro_count SRAM macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
puts [format "netlist: %d instances, cells %.0f um2, macros %.0f um2" [llength [$block getInsts]] $cell_area $macro_area]

# Area of one spare cluster
set spare_cluster_area [lindex [cluster_cells $spare_gate_rows] 2]

# Size the core
# The outline holds cells, spares and macros at the starting utilization, about twice as wide as
# high. The spare count follows the rows, which follow the outline, so settle both in a few rounds.
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set spare_area 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $spare_area + $macro_area) / $utilization}]
    set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]

    # Keep the outline that was frozen at RTL freeze, and show what the netlist alone would give
    if {[llength $frozen_core_um]} {
        puts [format "outline from the netlist: %.2f x %.2f um; frozen: %.2f x %.2f um" \
            $core_width $core_height {*}$frozen_core_um]
        lassign $frozen_core_um core_width core_height
    }
    # The compact outline: the core is as high as the two macro rows and the channel between them
    if {[info exists macro_rows_on_core_edge] && $macro_rows_on_core_edge} {
        set core_width $core_width_um
        set core_height [expr {2 * $macro_height + [snap $channel_height $row_height]}]
        puts [format "outline of the macro rows on the core edge: %.2f x %.2f um" $core_width $core_height]
    }

    # Macro rows face each other across the channel, with their ends in line.
    set row_span [expr {4 * $macro_width + 3 * $macro_gap}]
    set end_width [snap_down [expr {($core_width - $row_span) / 2}] $site_width]
    if {$macro_rows == 2} {
        set block_height [expr {2 * $macro_height + $channel_height}]
    } else {
        set block_height [expr {4 * $macro_height + 2 * [snap $channel_height $row_height] + $macro_back_gap}]
    }
    set band_height [snap_down [expr {($core_height - $block_height) / 2}] $row_height]
    if {$end_width < 40 || $band_height < 0} {
        error "macros do not fit a core of $core_width by $core_height um"
    }
    set x0 $core_margin_x
    set y0 $core_margin_y
    set x1 [expr {$x0 + $core_width}]
    set y1 [expr {$y0 + $core_height}]
    set south_y [expr {$y0 + $band_height}]
    set north_y [expr {$south_y + $macro_height + [snap $channel_height $row_height]}]
    set west_x [expr {$x0 + $end_width}]
    set east_x [expr {$west_x + $row_span}]

    # Rows in the channel and at both ends, clear of the keep-outs
    set channel_y0 [expr {$y0 + [snap_up [expr {$south_y + $macro_height + $macro_halo - $y0}] $row_height]}]
    set channel_y1 [expr {$y0 + [snap_down [expr {$north_y - $macro_halo - $y0}] $row_height]}]
    # Rows at each end reach up and down the macro rows only as far as that end's units need,
    # since every row adds spare cells.
    set west_x1 [expr {$x0 + [snap_down [expr {$west_x - $macro_halo - $x0}] $site_width]}]
    set east_x0 [expr {$x0 + [snap_up [expr {$east_x + $macro_halo - $x0}] $site_width]}]
    set top_y [expr {$y0 + [snap_down [expr {$north_y + $macro_height - $y0}] $row_height]}]
    set row_rects [list [list $x0 $channel_y0 $x1 $channel_y1]]
    foreach {side low high} [list west $x0 $west_x1 east $east_x0 $x1] {
        set reach [snap [dict get $end_rows_reach $side] $row_height]
        if {$reach <= 0 || $macro_rows != 2} continue
        set block_y0 [expr {max($south_y, $channel_y0 - $reach)}]
        set block_y1 [expr {min($top_y, $channel_y1 + $reach)}]
        lappend row_rects [list $low $block_y0 $high $channel_y0] [list $low $channel_y1 $high $block_y1]
    }

    # Four macro rows: two channels, and end columns between them
    # N2 and S1 stand back to back between the channels. The end columns join the channels' ends,
    # so that the input stage at the west end and the output stage at the east end reach both.
    if {$macro_rows == 4} {
        set channel [snap $channel_height $row_height]
        set row_y [dict create S2 $south_y]
        dict set row_y S1 [expr {$south_y + $macro_height + $channel}]
        dict set row_y N2 [expr {[dict get $row_y S1] + $macro_height + $macro_back_gap}]
        dict set row_y N1 [expr {[dict get $row_y N2] + $macro_height + $channel}]
        set north_y [dict get $row_y N1]
        set channels {}
        foreach {lower upper} {S2 S1 N2 N1} {
            set low_y [expr {$y0 + [snap_up [expr {[dict get $row_y $lower] + $macro_height + $macro_halo - $y0}] $row_height]}]
            set high_y [expr {$y0 + [snap_down [expr {[dict get $row_y $upper] - $macro_halo - $y0}] $row_height]}]
            lappend channels [list $low_y $high_y]
        }
        lassign $channels south_channel north_channel
        set channel_y0 [lindex $south_channel 0]
        set channel_y1 [lindex $north_channel 1]
        set row_rects [list [list $x0 [lindex $south_channel 0] $x1 [lindex $south_channel 1]] \
            [list $x0 [lindex $north_channel 0] $x1 [lindex $north_channel 1]] \
            [list [expr {max($x0, $west_x1 - [snap $end_rows_width $site_width])}] [lindex $south_channel 1] $west_x1 [lindex $north_channel 0]] \
            [list $east_x0 [lindex $south_channel 1] [expr {min($x1, $east_x0 + [snap $end_rows_width $site_width])}] [lindex $north_channel 0]]]
    }
    set spare_sites [llength [lattice_sites $row_rects $spare_gate_rows]]
    set spare_area [expr {$spare_sites * $spare_cluster_area}]
}
set row_area 0.0
foreach rect $row_rects {
    lassign $rect rx0 ry0 rx1 ry1
    set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
}

# Die and core
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
    -core_area [list $x0 $y0 $x1 $y1]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, which the kit's defaults miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Replace the full rows of the floorplan by rows in the channel and at the ends. Rows keep the
# orientation of their place in the core, so that rails line up across the gaps.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
if {$site_master eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $site]
        if {$found ne "NULL"} { set site_master $found }
    }
}
set row_number 0
foreach rect $row_rects {
    lassign $rect rx0 ry0 rx1 ry1
    set sites [expr {round(($rx1 - $rx0) / $site_width)}]
    for {set y $ry0} {$y < $ry1 - 1e-6} {set y [expr {$y + $row_height}]} {
        set index [expr {round(($y - $y0) / $row_height)}]
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$row_number $site_master [dbu $rx0] [dbu $y] $orient HORIZONTAL \
            $sites [dbu $site_width]
        incr row_number
    }
}

# Place the banks
# Banks 0 to 3 stand in the north row and 4 to 7 in the south row, west to east. The north row
# keeps R0 and the south row is mirrored, so that both turn their pins to the channel. With four
# macro rows, each bank's low half stands in the upper and its high half in the lower row of its
# channel's column: the north channel between N1 and N2, the south channel between S1 and S2.
foreach inst $macros {
    if {![regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
        error "macro [$inst getName] belongs to no bank"
    }
    set column [expr {$bank % 4}]
    set x [expr {$west_x + $column * ($macro_width + $macro_gap)}]
    if {$macro_rows == 4} {
        if {![regexp {\.u_sram_(lo|hi)$} [$inst getName] -> half]} {
            error "macro [$inst getName] is neither half of its bank"
        }
        set row [lindex {N1 N2 S1 S2} [expr {2 * ($bank >= 4) + ($half eq "hi")}]]
        set orient [expr {$row in {N1 S1} ? "R0" : "MX"}]
        set y [dict get $row_y $row]
    } elseif {$bank < 4} {
        set orient R0
        set y $north_y
    } else {
        set orient MX
        set y $south_y
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "bank %d: %s at (%.2f, %.2f) %s" $bank [$inst getName] $x $y $orient]
}

# Pins
# LLRs enter west and results leave east, both level with the channel. Ring pins stand on the
# north edge above the west end, where the ring node sits. Clocks, resets and scan come from the
# south through the gaps between the south banks: clk_core at the middle gap, clk_ring at the
# west end beside the ring node, and each chain's pins in the corridor nearest its part of the core.
set corridors [list [list $x0 $west_x1]]
for {set gap 0} {$gap < 3} {incr gap} {
    set gx [expr {$west_x + ($gap + 1) * $macro_width + $gap * $macro_gap}]
    lappend corridors [list $gx [expr {$gx + $macro_gap}]]
}
lappend corridors [list $east_x0 $x1]
proc pin_region {side range pins} {
    lassign $range low high
    set_io_pin_constraint -pin_names $pins -region $side:[format %.2f $low]-[format %.2f $high]
}
pin_region left [list $channel_y0 $channel_y1] [get_ports {llr_*}]
pin_region right [list $channel_y0 $channel_y1] [get_ports {out_*}]
pin_region top [list $x0 $west_x1] [get_ports {ring_*}]
pin_region bottom [lindex $corridors 2] [get_ports {clk_core rst_core_n scan_en scan_mode}]
pin_region bottom [lindex $corridors 0] [get_ports {clk_ring rst_ring_n scan_in[7] scan_out[7]}]
for {set chain 0} {$chain < 7} {incr chain} {
    set corridor [lindex $corridors [expr {int(($chain + 0.5) * 5 / 7)}]]
    pin_region bottom $corridor [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}
if {$pins_shifted} {
    # A0's pins moved as a group on each edge: north and south with the macro columns, west and
    # east to the middle between the channels
    set table [open $pins_reference]
    set reference {}
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
        lappend reference [split $line ,]
    }
    close $table
    set reference_east [tcl::mathfunc::max {*}[lmap pin $reference { lindex $pin 4 }]]
    set reference_north [tcl::mathfunc::max {*}[lmap pin $reference { lindex $pin 5 }]]
    set die_x1 [expr {$x1 + $core_margin_x}]
    set die_y1 [expr {$y1 + $core_margin_y}]
    # Each south or north pin moves with its corridor: an end, or the gap between two columns
    proc corridor_shift {x} {
        set width $::macro_width
        set old_west $::pins_reference_west_x
        set old_gap $::pins_reference_gap
        if {$x < $old_west} {
            set shift [expr {$::west_x - $old_west}]
        } elseif {$x > $old_west + 4 * $width + 3 * $old_gap} {
            set shift [expr {$::east_x - ($old_west + 4 * $width + 3 * $old_gap)}]
        } else {
            set best {}
            for {set gap 1} {$gap <= 3} {incr gap} {
                set old_centre [expr {$old_west + $gap * $width + ($gap - 1) * $old_gap + $old_gap / 2}]
                set new_centre [expr {$::west_x + $gap * $width + ($gap - 1) * $::macro_gap + $::macro_gap / 2}]
                if {![llength $best] || abs($x - $old_centre) < [lindex $best 0]} {
                    set best [list [expr {abs($x - $old_centre)}] [expr {$new_centre - $old_centre}]]
                }
            }
            set shift [lindex $best 1]
        }
        expr {round($shift / $::site_width) * $::site_width}
    }
    set middle_y [expr {([lindex $south_channel 1] + [lindex $north_channel 0]) / 2}]
    set shift_y [expr {round(($middle_y - $pins_reference_middle_y) / 0.42) * 0.42}]
    set derived [open $flow_dir/reports/pins.csv w]
    puts $derived "# Signal pins of the derivative, from A0's table shifted by edge: west and east by [format %.2f $shift_y] um, south and north with their corridors"
    puts $derived "pin,layer,x0_um,y0_um,x1_um,y1_um"
    foreach pin $reference {
        lassign $pin name layer px0 py0 px1 py1
        if {$px0 == 0} {
            set py0 [expr {$py0 + $shift_y}]
            set py1 [expr {$py1 + $shift_y}]
        } elseif {abs($px1 - $reference_east) < 1e-3} {
            set px0 [expr {$die_x1 - ($px1 - $px0)}]
            set px1 $die_x1
            set py0 [expr {$py0 + $shift_y}]
            set py1 [expr {$py1 + $shift_y}]
        } elseif {$py0 == 0} {
            set shift_x [corridor_shift $px0]
            set px0 [expr {$px0 + $shift_x}]
            set px1 [expr {$px1 + $shift_x}]
        } elseif {abs($py1 - $reference_north) < 1e-3} {
            set shift_x [corridor_shift $px0]
            set py0 [expr {$die_y1 - ($py1 - $py0)}]
            set py1 $die_y1
            set px0 [expr {$px0 + $shift_x}]
            set px1 [expr {$px1 + $shift_x}]
        } else {
            error "pin $name of $pins_reference lies on no edge"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin $name of $pins_reference is not a port of the netlist"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]] \
            -pin_size [list [expr {$px1 - $px0}] [expr {$py1 - $py0}]] -placed_status
        puts $derived [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name $layer $px0 $py0 $px1 $py1]
    }
    close $derived
    puts "placed [llength $reference] pins shifted from $pins_reference"
} elseif {![llength $pins_from]} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance 1 -min_distance_in_tracks -corner_avoidance 20
} else {
    # A grade keeps A0's pins: each at its layer and box in A0's table
    set table [open $pins_from]
    set placed 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
        lassign [split $line ,] name layer px0 py0 px1 py1
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin $name of $pins_from is not a port of the netlist"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]] \
            -pin_size [list [expr {$px1 - $px0}] [expr {$py1 - $py0}]] -placed_status
        incr placed
    }
    close $table
    puts "placed $placed pins from $pins_from"
}

# Check the pins and the macros
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] was not placed"
    }
}

# Record the outline
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "die_um %.2f x %.2f" [um [$die_box dx]] [um [$die_box dy]]]
puts $report [format "die_um2 %.0f" [expr {[um [$die_box dx]] * [um [$die_box dy]]}]]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "core_um2 %.0f" [expr {$core_width * $core_height}]]
if {$macro_rows == 4} {
    foreach name {south north} rows [list $south_channel $north_channel] {
        puts $report [format "channel_%s_um %.2f" $name [expr {[lindex $rows 1] - [lindex $rows 0]}]]
    }
    puts $report [format "end_rows_um %.2f" [expr {[lindex $north_channel 0] - [lindex $south_channel 1]}]]
} else {
    puts $report [format "channel_um %.2f" [expr {$channel_y1 - $channel_y0}]]
}
puts $report [format "end_width_um %.2f" $end_width]
puts $report [format "band_um %.2f" $band_height]
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "spare_sites %d" $spare_sites]
puts $report [format "spare_area_um2 %.0f" $spare_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "row_density %.4f" [expr {($cell_area + $spare_area) / $row_area}]]
close $report
puts [read [open $flow_dir/reports/floorplan.txt]]

save_stage 2_floorplan
write_def $flow_dir/2_floorplan.def
