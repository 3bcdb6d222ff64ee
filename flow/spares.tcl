# Spare cells

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_place_global
run_hook spares
set block [ord::get_db_block]
set db [ord::get_db]

# Clock and scan nets
# Spare flops hang on the root net of each clock, which no clock gate follows, so that they
# capture on every cycle once a metal revision wires them up.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$bterm getNet]
}
set core_clock [port_net clk_core]
set ring_clock [port_net clk_ring]
set scan_enable [port_net scan_en]

# Ring domain
# Its rows are those under the bounding box of the placed clk_ring flops' centres.
set ring_box {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk_ring"} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![llength $ring_box]} {
        set ring_box [list $x $y $x $y]
    }
    lassign $ring_box bx0 by0 bx1 by1
    set ring_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
}
if {![llength $ring_box]} {
    error "no flop on clk_ring"
}
# Widen the box by a margin for the moves of legalization.
lassign $ring_box bx0 by0 bx1 by1
set ring_box [list [expr {$bx0 - 10}] [expr {$by0 - 10}] [expr {$bx1 + 10}] [expr {$by1 + 10}]]
puts [format "ring domain box: %.1f %.1f %.1f %.1f" {*}$ring_box]

# Row rectangles and the row each height belongs to
set rects [row_rectangles]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
lassign [ord::get_db_core] core_box
set ring_rects {}
lassign $ring_box bx0 by0 bx1 by1
foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set cx0 [expr {max($rx0, $bx0)}]
    set cy0 [expr {max($ry0, $by0)}]
    set cx1 [expr {min($rx1, $bx1)}]
    set cy1 [expr {min($ry1, $by1)}]
    if {$cx1 > $cx0 && $cy1 > $cy0} {
        lappend ring_rects [list $cx0 $cy0 $cx1 $cy1]
    }
}

# Claim a free box for a cluster with its lower left corner near x y, inside the rectangle
# that holds it. Returns the box or nothing.
set taken {}
proc claim_box {rect x y width height} {
    global taken site_width row_height
    lassign $rect rx0 ry0 rx1 ry1
    set lx [expr {min(max($x, $rx0), $rx1 - $width)}]
    set ly [expr {min(max($y, $ry0), $ry1 - $height)}]
    set lx [expr {round($lx / $site_width) * $site_width}]
    set ly [expr {round($ly / $row_height) * $row_height}]
    set moves {}
    foreach step_y {0 1 -1 2 -2 3 -3 4 -4} {
        foreach step_x {0 1 -1} {
            lappend moves [list $step_x $step_y]
        }
    }
    foreach move $moves {
        lassign $move step_x step_y
        set try_x [expr {$lx + $step_x * ceil($width / $site_width) * $site_width}]
        set try_y [expr {$ly + $step_y * $row_height}]
        if {$try_x < $rx0 - 1e-6 || $try_x + $width > $rx1 + 1e-6} continue
        if {$try_y < $ry0 - 1e-6 || $try_y + $height > $ry1 + 1e-6} continue
        set free 1
        foreach other $taken {
            lassign $other ox0 oy0 ox1 oy1
            if {$try_x < $ox1 - 1e-6 && $try_x + $width > $ox0 + 1e-6 && $try_y < $oy1 - 1e-6 && $try_y + $height > $oy0 + 1e-6} {
                set free 0
                break
            }
        }
        if {$free} {
            set box [list $try_x $try_y [expr {$try_x + $width}] [expr {$try_y + $height}]]
            lappend taken $box
            return $box
        }
    }
    puts [format "no room for a cluster at (%.1f, %.1f)" $x $y]
    return {}
}

proc release_box {box} {
    global taken
    set index [lsearch -exact $taken $box]
    set taken [lreplace $taken $index $index]
}

# Sample points of the rows, at both rails of every row
proc sample_points {rects step} {
    set points {}
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        for {set y $ry0} {$y <= $ry1 + 1e-6} {set y [expr {$y + $::row_height}]} {
            for {set x $rx0} {$x < $rx1} {set x [expr {$x + $step}]} {
                lappend points [list $x $y]
            }
            lappend points [list $rx1 $y]
        }
    }
    return $points
}

# Centres of each covered cell of the clusters, in buckets of the reach
proc bucket_of {x y} {
    list [expr {int(floor($x / $::spare_reach))}] [expr {int(floor($y / $::spare_reach))}]
}
proc add_centres {id box} {
    global centres covered
    lassign $box x y
    foreach cell $covered {
        lassign $cell name dx dy
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        lappend centres($name,[join [bucket_of $cx $cy] ,]) [list $cx $cy $id]
    }
}
proc remove_centres {id box} {
    global centres covered
    lassign $box x y
    foreach cell $covered {
        lassign $cell name dx dy
        set key $name,[join [bucket_of [expr {$x + $dx}] [expr {$y + $dy}]] ,]
        set centres($key) [lsearch -all -inline -not -exact -index 2 $centres($key) $id]
    }
}

# Distance from a point to the nearest centre of a cell, leaving out one cluster
proc nearest {name x y {skip -1}} {
    global centres
    lassign [bucket_of $x $y] bx by
    set best 1e9
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key $name,[expr {$bx + $i}],[expr {$by + $j}]
            if {![info exists centres($key)]} continue
            foreach centre $centres($key) {
                lassign $centre cx cy id
                if {$id == $skip} continue
                set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
            }
        }
    }
    return $best
}

# Row points farther than the limit from their nearest centre, by cell
proc coverage_gaps {points limit} {
    global covered
    set gaps {}
    foreach cell $covered {
        set name [lindex $cell 0]
        foreach point $points {
            lassign $point x y
            set distance [nearest $name $x $y]
            if {$distance > $limit} {
                dict lappend gaps $name [list $x $y $distance]
            }
        }
    }
    return $gaps
}

proc rect_holding {rects x y} {
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x >= $rx0 - 1e-6 && $x <= $rx1 + 1e-6 && $y >= $ry0 - 1e-6 && $y <= $ry1 + 1e-6} {
            return $rect
        }
    }
    return [lindex $rects 0]
}

# Lay the clusters of one kind over row rectangles: staggered lines over each rectangle, further
# clusters where a conflict or a rectangle's end leaves a gap in any cell's coverage, and none
# of those that every cell can spare
proc lay_clusters {rows rects} {
    global centres covered spare_reach
    array unset centres
    lassign [cluster_cells $rows] width height area cells
    set covered [covered_cells $cells]
    set boxes {}
    set lattice 0
    foreach rect [strip_rectangles $rects] {
        set sites [strip_sites $rect $width $height $cells]
        puts [format "lattice over %.1f %.1f %.1f %.1f: %d sites" {*}$rect [llength $sites]]
        foreach site $sites {
            set box [claim_box $rect {*}$site $width $height]
            if {[llength $box]} {
                add_centres [llength $boxes] $box
                lappend boxes $box
                incr lattice
            }
        }
    }

    # Fill gaps, the farthest point first, with the uncovered cell's centre on it
    set step 2.0
    set points [sample_points $rects $step]
    for {set round 0} {$round < 4} {incr round} {
        set gaps [coverage_gaps $points $spare_reach]
        if {![dict size $gaps]} break
        while {[dict size $gaps]} {
            set name [lindex [dict keys $gaps] 0]
            set worst [lindex [lsort -real -decreasing -index 2 [dict get $gaps $name]] 0]
            lassign $worst x y
            set offset [lsearch -inline -index 0 $covered $name]
            set box [claim_box [rect_holding $rects $x $y] [expr {$x - [lindex $offset 1]}] \
                [expr {$y - [lindex $offset 2]}] $width $height]
            if {[llength $box]} {
                add_centres [llength $boxes] $box
                lappend boxes $box
            }
            set left {}
            dict for {other list} $gaps {
                set list [lmap gap $list {
                    lassign $gap gx gy
                    if {($other eq $name && $gx == $x && $gy == $y) || [nearest $other $gx $gy] <= $spare_reach} continue
                    set gap
                }]
                if {[llength $list]} {
                    dict set left $other $list
                }
            }
            set gaps $left
        }
    }
    set filled [expr {[llength $boxes] - $lattice}]

    # Drop clusters whose every cell is in reach from others, with half a sample step in hand
    set limit [expr {$spare_reach - $step / 2}]
    foreach point $points {
        lappend bucket([join [bucket_of {*}$point] ,]) $point
    }
    set kept {}
    set dropped 0
    for {set id [expr {[llength $boxes] - 1}]} {$id >= 0} {incr id -1} {
        set box [lindex $boxes $id]
        lassign $box x y
        set needed 0
        foreach cell $covered {
            lassign $cell name dx dy
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            lassign [bucket_of $cx $cy] bx by
            foreach i {-1 0 1} {
                foreach j {-1 0 1} {
                    set key [expr {$bx + $i}],[expr {$by + $j}]
                    if {![info exists bucket($key)]} continue
                    foreach point $bucket($key) {
                        lassign $point px py
                        if {abs($px - $cx) + abs($py - $cy) > $spare_reach} continue
                        if {[nearest $name $px $py $id] > $limit} {
                            set needed 1
                            break
                        }
                    }
                    if {$needed} break
                }
                if {$needed} break
            }
            if {$needed} break
        }
        if {$needed} {
            lappend kept $box
        } else {
            remove_centres $id $box
            release_box $box
            incr dropped
        }
    }

    # Report the farthest row point of each cell
    foreach cell $covered {
        set name [lindex $cell 0]
        set worst 0.0
        foreach point $points {
            set worst [expr {max($worst, [nearest $name {*}$point])}]
        }
        puts [format "%s: farthest row point %.1f um from a spare" $name $worst]
    }
    puts [format "%d clusters: %d on the lattice, %d to fill gaps, %d dropped as spare" \
        [llength $kept] $lattice $filled $dropped]
    return [lreverse $kept]
}

# Create the cells of a cluster in its box, with its own tie nets. Inputs are tied low where the
# cluster has a low tie cell and high otherwise, and a flop's reset is held off.
proc make_cluster {number rows box clock} {
    global block db row_orient scan_enable
    lassign [cluster_cells $rows] width height area cells
    lassign $box lx ly
    set names [lmap cell $cells { lindex $cell 0 }]
    set high [odb::dbNet_create $block spare_${number}_high]
    set low $high
    if {"sg13g2_tielo" in $names} {
        set low [odb::dbNet_create $block spare_${number}_low]
    }
    foreach cell $cells {
        lassign $cell name cx cy
        set master [$db findMaster $name]
        regsub {^sg13g2_} $name {} kind
        set inst [odb::dbInst_create $block $master spare_${number}_$kind]
        set cell_y [expr {$ly + $cy - $::row_height / 2}]
        $inst setOrient [dict get $row_orient [dbu $cell_y]]
        $inst setLocation [dbu [expr {$lx + $cx - [um [$master getWidth]] / 2}]] [dbu $cell_y]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                switch -- [[$iterm getMTerm] getName] {
                    RESET_B { $iterm connect $high }
                    SCE { $iterm connect $scan_enable }
                    CLK { $iterm connect $clock }
                    SCD { }
                    default { $iterm connect $low }
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$name eq "sg13g2_tielo"} { $iterm connect $low }
                if {$name eq "sg13g2_tiehi"} { $iterm connect $high }
            }
        }
        if {![is_scan_flop $inst]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# Gate clusters with the clk_core flop over every row, then clk_ring clusters over the ring
# domain's rows, clear of the gate clusters
set number 0
foreach box [lay_clusters $spare_gate_rows $rects] {
    make_cluster $number $spare_gate_rows $box $core_clock
    incr number
}
foreach box [lay_clusters $spare_ring_rows $ring_rects] {
    make_cluster $number $spare_ring_rows $box $ring_clock
    incr number
}

# Join the new cells to the supplies
global_connect

# Report the spare area
set spare_area 0.0
set cell_area 0.0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr kinds [$master getName]
    }
}
dict for {kind count} $kinds {
    puts "spare $kind: $count"
}
puts [format "spare area %.0f um2 of %.0f um2 of cells, %.2f%%" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]

save_stage 6_spares
