# Common set-up of the layout stages

set flow_dir $env(FLOW_DIR)
set top $env(TOP)
# Constraints of the grade: A0's own, or a grade's copy written with its period
set constraint_dir [expr {[info exists ::env(CONSTRAINT_DIR)] ? $::env(CONSTRAINT_DIR) : "constraints"}]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $env(THREADS)

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STD_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(STD_LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
}

# Open the database of an earlier stage, with timing views and constraints.
proc open_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_SETTINGS)
    scale_wire_capacitance {}
}

# Scale the wire capacitance of the kit's estimates by corner, where the grade asks for it
# With no corner given, the one corner of the session takes the slow corner's scale.
proc scale_wire_capacitance {corners} {
    if {![llength $::corner_capacitance_scale]} return
    set channel [open $::env(RC_SETTINGS)]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
        set scale [dict get $::corner_capacitance_scale [expr {$corner eq "" ? "slow" : $corner}]]
        set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set count 0
        foreach line $lines {
            if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc {*}$corner_option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
                incr count
            } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc {*}$corner_option -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
                incr count
            }
        }
        if {$count != 7} {
            error "expected 7 layer and wire capacitances in $::env(RC_SETTINGS), read $count"
        }
        puts "wire capacitance scaled by $scale[expr {$corner eq {} ? {} : " at the $corner corner"}]"
    }
}

# Source the placer's own settings for a stage, where there are any.
proc run_hook {stage} {
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        puts "hook $hook"
        uplevel #0 [list source $hook]
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "saved $::flow_dir/$name.odb"
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Merge the rows into rectangles of equal extent, as {x0 y0 x1 y1} in um.
proc row_rectangles {} {
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set rects {}
    dict for {span heights} $spans {
        lassign $span x0 x1
        set heights [lsort -integer -index 0 $heights]
        lassign [lindex $heights 0] y0 y1
        foreach height [lrange $heights 1 end] {
            lassign $height low high
            if {$low == $y1} {
                set y1 $high
                continue
            }
            lappend rects [list [um $x0] [um $y0] [um $x1] [um $y1]]
            lassign $height y0 y1
        }
        lappend rects [list [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    return $rects
}

# Name the clock port that a clock net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Buffers between a clock net and its port
proc tree_level {net} {
    set level 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set driver [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
            }
        }
        if {$driver eq "" || $driver eq "NULL" || [$driver getNet] eq "NULL" || [incr level] > 64} {
            error "no way from [$net getName] back to its clock port"
        }
        set net [$driver getNet]
    }
    return $level
}

# Tell whether the clock path of a net passes a clock gate.
proc behind_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc is_scan_flop {inst} {
    regexp {^sg13g2_sdf} [[$inst getMaster] getName]
}

# Cells of a spare cluster given as rows of masters, bottom up, each row centred on the widest:
# width, height, area, and each cell as {master x y} of its centre from the lower left corner
proc cluster_cells {rows} {
    set widths {}
    foreach row $rows {
        lappend widths [lmap name $row { um [[[ord::get_db] findMaster $name] getWidth] }]
    }
    set width [tcl::mathfunc::max {*}[lmap list $widths { tcl::mathop::+ {*}$list }]]
    set cells {}
    set area 0.0
    set y [expr {$::row_height / 2}]
    foreach row $rows list $widths {
        set x [expr {floor(($width - [tcl::mathop::+ {*}$list]) / 2 / $::site_width + 1e-6) * $::site_width}]
        foreach name $row cell_width $list {
            lappend cells [list $name [expr {$x + $cell_width / 2}] $y]
            set x [expr {$x + $cell_width}]
            set area [expr {$area + $cell_width * $::row_height}]
        }
        set y [expr {$y + $::row_height}]
    }
    list $width [expr {[llength $rows] * $::row_height}] $area $cells
}

# Cells that the coverage counts: all but the tie cells
proc covered_cells {cells} {
    lmap cell $cells { if {[regexp {tie(lo|hi)} [lindex $cell 0]]} continue; set cell }
}

# Largest half spacing h that lines of clusters at the given positions across a strip allow,
# for cells at the given offsets across. Sites of a line lie 2h apart and neighbouring lines are
# staggered by h, so a point at an edge lies h + e from the nearest centre, e being the outer
# line's distance from that edge, and a point between lines d apart lies (h + d) / 2 from it.
proc line_limit {positions span low_offset high_offset} {
    set reach $::spare_reach
    set limit [expr {$reach - [lindex $positions 0] - $high_offset}]
    set limit [expr {min($limit, $reach - ($span - [lindex $positions end] - $low_offset))}]
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        set limit [expr {min($limit, 2 * $reach - ($b - $a))}]
    }
    return $limit
}

# Lines of clusters across a strip: the count and positions that need the fewest sites per
# length, as {h positions}, with positions on the grid across and h on the grid along
proc strip_lines {span grid size offsets along_grid} {
    set reach $::spare_reach
    set low_offset [tcl::mathfunc::min {*}$offsets]
    set high_offset [tcl::mathfunc::max {*}$offsets]
    set middle [expr {($low_offset + $high_offset) / 2}]
    set last [expr {int(floor(($span - $size) / $grid + 1e-6))}]
    set gap [expr {int(ceil($size / $grid - 1e-6))}]
    set best {}
    set best_density 1e9
    for {set count 1} {$count <= 8 && $count * $size <= $span + 1e-6} {incr count} {
        # Start from the continuous optimum, edges e and spacing r + e
        set edge [expr {max(0.0, ($span - ($count - 1) * $reach) / ($count + 1))}]
        set slots {}
        for {set i 0} {$i < $count} {incr i} {
            if {$count == 1} {
                set centre [expr {$span / 2}]
            } else {
                set centre [expr {$edge + $i * ($span - 2 * $edge) / ($count - 1)}]
            }
            lappend slots [expr {min(max(round(($centre - $middle) / $grid), 0), $last)}]
        }

        # Move single lines a site or a row at a time while the limit grows
        set limit [line_limit [lmap slot $slots { expr {$slot * $grid} }] $span $low_offset $high_offset]
        set improved 1
        while {$improved} {
            set improved 0
            for {set i 0} {$i < $count} {incr i} {
                foreach step {-1 1} {
                    set slot [expr {[lindex $slots $i] + $step}]
                    if {$slot < 0 || $slot > $last} continue
                    if {$i > 0 && $slot - [lindex $slots [expr {$i - 1}]] < $gap} continue
                    if {$i < $count - 1 && [lindex $slots [expr {$i + 1}]] - $slot < $gap} continue
                    set trial [lreplace $slots $i $i $slot]
                    set value [line_limit [lmap slot $trial { expr {$slot * $grid} }] $span $low_offset $high_offset]
                    if {$value > $limit + 1e-9} {
                        set slots $trial
                        set limit $value
                        set improved 1
                    }
                }
            }
        }
        set half [expr {floor($limit / $along_grid + 1e-6) * $along_grid}]
        if {$half <= 0} continue
        set density [expr {$count / (2.0 * $half)}]
        if {$density < $best_density} {
            set best_density $density
            set best [list $half [lmap slot $slots { expr {$slot * $grid} }]]
        }
    }
    return $best
}

# Lower left corners of clusters over one row rectangle, in staggered lines along its longer side
proc strip_sites {rect width height cells} {
    lassign $rect x0 y0 x1 y1
    set covered [covered_cells $cells]
    if {$x1 - $x0 >= $y1 - $y0} {
        set offsets [lmap cell $covered { lindex $cell 2 }]
        set lines [strip_lines [expr {$y1 - $y0}] $::row_height $height $offsets $::site_width]
        lassign [list $x0 $x1 $::site_width $width $y0] along_low along_high along_grid along_size across_low
    } else {
        set offsets [lmap cell $covered { lindex $cell 1 }]
        set lines [strip_lines [expr {$x1 - $x0}] $::site_width $width $offsets $::row_height]
        lassign [list $y0 $y1 $::row_height $height $x0] along_low along_high along_grid along_size across_low
    }
    if {![llength $lines]} {
        return {}
    }
    lassign $lines half positions
    set sites {}
    set line 0
    foreach position $positions {
        set across [expr {$across_low + $position}]
        set along [expr {$along_low - floor($along_size / 2 / $along_grid + 1e-6) * $along_grid + ($line % 2) * $half}]
        while {$along + $along_size / 2 - $half < $along_high} {
            set corner [expr {min(max($along, $along_low), $along_high - $along_size)}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set site [list $corner $across]
            } else {
                set site [list $across $corner]
            }
            if {$site ni $sites} {
                lappend sites $site
            }
            set along [expr {$along + 2 * $half}]
        }
        incr line
    }
    return $sites
}

# Cut row rectangles into strips for the lattice: a narrower rectangle that stands on the end of
# a wider one runs on through it as one column, and the wider one is cut back.
proc strip_rectangles {rects} {
    set rects [lsort -real -decreasing -index 2 [lsort -real -index 0 $rects]]
    set wide {}
    set narrow {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend wide $rect
        } else {
            lappend narrow $rect
        }
    }
    set strips {}
    foreach rect $wide {
        lassign $rect x0 y0 x1 y1
        set columns {}
        foreach piece $narrow {
            lassign $piece px0 py0 px1 py1
            if {abs($py1 - $y0) > 1e-6 && abs($py0 - $y1) > 1e-6} continue
            if {abs($px0 - $x0) > 1e-6 && abs($px1 - $x1) > 1e-6} continue
            dict lappend columns [list $px0 $px1] $piece
        }
        dict for {span pieces} $columns {
            lassign $span px0 px1
            set low $y0
            set high $y1
            foreach piece $pieces {
                set low [expr {min($low, [lindex $piece 1])}]
                set high [expr {max($high, [lindex $piece 3])}]
                set narrow [lsearch -all -inline -not -exact $narrow $piece]
            }
            lappend strips [list $px0 $low $px1 $high]
            if {abs($px0 - $x0) < 1e-6} {
                set x0 $px1
            } else {
                set x1 $px0
            }
        }
        lappend strips [list $x0 $y0 $x1 $y1]
    }
    concat $strips $narrow
}

# Lattice sites of a cluster over row rectangles, before any conflict or gap is settled
proc lattice_sites {rects rows} {
    lassign [cluster_cells $rows] width height area cells
    set sites {}
    foreach rect [strip_rectangles $rects] {
        lappend sites {*}[strip_sites $rect $width $height $cells]
    }
    return $sites
}
