# Common set-up of the layout stages

set flow_dir $env(FLOW_DIR)
set top $env(TOP)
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

# Sites of a checkerboard lattice of pitch a, whose points cover every point of the rectangles
# within a Manhattan distance of a. A shift of 1 takes the other colour of the board. Lattice points just outside a rectangle are pulled onto its
# edge, which keeps them in reach of every point inside it.
proc cover_sites {rects a {shift 0}} {
    set sites {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set i0 [expr {int(floor(($x0 - $a) / $a))}]
        set i1 [expr {int(ceil(($x1 + $a) / $a))}]
        set j0 [expr {int(floor(($y0 - $a) / $a))}]
        set j1 [expr {int(ceil(($y1 + $a) / $a))}]
        for {set j $j0} {$j <= $j1} {incr j} {
            for {set i $i0} {$i <= $i1} {incr i} {
                if {($i + $j + $shift) % 2} continue
                set x [expr {$i * $a}]
                set y [expr {$j * $a}]
                if {$x < $x0 - $a || $x > $x1 + $a || $y < $y0 - $a || $y > $y1 + $a} continue
                set x [expr {min(max($x, $x0), $x1)}]
                set y [expr {min(max($y, $y0), $y1)}]
                set key [format "%.1f,%.1f" $x $y]
                if {![info exists seen($key)]} {
                    set seen($key) 1
                    lappend sites [list $x $y]
                }
            }
        }
    }
    return $sites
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

# Width, height, largest Manhattan offset of a cell centre from the middle, and area of a spare
# cluster given as rows of masters
proc cluster_extent {rows} {
    set width 0.0
    set offset 0.0
    set area 0.0
    set height [expr {[llength $rows] * $::row_height}]
    set y [expr {-$height / 2 + $::row_height / 2}]
    foreach row $rows {
        set widths [lmap name $row { um [[[ord::get_db] findMaster $name] getWidth] }]
        set row_width [tcl::mathop::+ {*}$widths]
        set width [expr {max($width, $row_width)}]
        set x [expr {-$row_width / 2}]
        foreach cell_width $widths {
            set offset [expr {max($offset, abs($x + $cell_width / 2) + abs($y))}]
            set area [expr {$area + $cell_width * $::row_height}]
            set x [expr {$x + $cell_width}]
        }
        set y [expr {$y + $::row_height}]
    }
    return [list $width $height $offset $area]
}

# Lattice pitch that keeps every cell of a cluster in reach, after snapping to sites and rows
proc cluster_pitch {rows} {
    lassign [cluster_extent $rows] width height offset
    expr {$::spare_reach - $offset - ($::site_width + $::row_height) / 2 - 0.1}
}
