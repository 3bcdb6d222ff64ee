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

# Place one cluster near a site, inside the rectangle that holds the site and clear of
# clusters already placed. Returns the cluster's box or nothing.
set taken {}
proc place_cluster {number rows rect x y clock} {
    global block db taken row_orient scan_enable site_width row_height
    lassign [cluster_extent $rows] width height
    lassign $rect rx0 ry0 rx1 ry1
    set lx [expr {floor(($x - $width / 2) / $site_width + 0.5) * $site_width}]
    set ly [expr {floor(($y - $height / 2) / $row_height + 0.5) * $row_height}]
    set lx [expr {min(max($lx, $rx0), $rx1 - $width)}]
    set ly [expr {min(max($ly, $ry0), $ry1 - $height)}]
    set lx [expr {ceil($lx / $site_width - 1e-6) * $site_width}]
    set ly [expr {ceil($ly / $row_height - 1e-6) * $row_height}]
    set box {}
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
        set candidate [list $try_x $try_y [expr {$try_x + $width}] [expr {$try_y + $height}]]
        set free 1
        foreach other $taken {
            lassign $other ox0 oy0 ox1 oy1
            if {$try_x < $ox1 && [lindex $candidate 2] > $ox0 && $try_y < $oy1 && [lindex $candidate 3] > $oy0} {
                set free 0
                break
            }
        }
        if {$free} {
            set box $candidate
            set lx $try_x
            set ly $try_y
            break
        }
    }
    if {![llength $box]} {
        puts [format "no room for a cluster at (%.1f, %.1f)" $x $y]
        return {}
    }
    lappend taken $box

    set low [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    set cell_y $ly
    foreach row $rows {
        set cell_x $lx
        set orient [dict get $row_orient [dbu $cell_y]]
        foreach name $row {
            set master [$db findMaster $name]
            regsub {^sg13g2_} $name {} kind
            set inst [odb::dbInst_create $block $master spare_${number}_$kind]
            $inst setOrient $orient
            $inst setLocation [dbu $cell_x] [dbu $cell_y]
            $inst setPlacementStatus FIRM
            set flop [is_scan_flop $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    switch -- $pin {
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
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            set cell_x [expr {$cell_x + [um [$master getWidth]]}]
        }
        set cell_y [expr {$cell_y + $row_height}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $box
}

# The row point farthest from every cluster centre, by buckets of the reach, and its distance
proc farthest_point {rects centres} {
    set size $::spare_reach
    foreach centre $centres {
        lassign $centre x y
        lappend bucket([expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $centre
    }
    set worst 0.0
    set where {}
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        for {set y $ry0} {$y <= $ry1 + 1e-6} {set y [expr {$y + $::row_height}]} {
            for {set x $rx0} {$x <= $rx1 + 1e-6} {set x [expr {min($x + 4.0, $rx1 + ($x < $rx1 ? 0 : 1))}]} {
                set bx [expr {int(floor($x / $size))}]
                set by [expr {int(floor($y / $size))}]
                set best 1e9
                for {set i -1} {$i <= 1} {incr i} {
                    for {set j -1} {$j <= 1} {incr j} {
                        if {![info exists bucket([expr {$bx + $i}],[expr {$by + $j}])]} continue
                        foreach centre $bucket([expr {$bx + $i}],[expr {$by + $j}]) {
                            lassign $centre cx cy
                            set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
                        }
                    }
                }
                if {$best > $worst} {
                    set worst $best
                    set where [list $x $y $rect]
                }
            }
        }
    }
    list $worst $where
}

# Lay clusters on a lattice that keeps every cell within reach of every row point. Clusters that
# had to stand aside, or that sit pressed against a row end, can leave gaps: fill those with
# further clusters until every row point is in reach.
proc lay_clusters {rows rects clock first shift margin} {
    lassign [cluster_extent $rows] width height offset
    set pitch [expr {[cluster_pitch $rows] - $margin}]
    set number $first
    set centres {}
    foreach site [cover_sites $rects $pitch $shift] {
        lassign $site x y
        foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            if {$x >= $rx0 - 1e-6 && $x <= $rx1 + 1e-6 && $y >= $ry0 - 1e-6 && $y <= $ry1 + 1e-6} {
                set box [place_cluster $number $rows $rect $x $y $clock]
                if {[llength $box]} {
                    lassign $box bx0 by0 bx1 by1
                    lappend centres [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
                    incr number
                }
                break
            }
        }
    }
    set lattice [expr {$number - $first}]
    set radius [expr {$::spare_reach - $offset}]
    for {set round 0} {$round < 100} {incr round} {
        lassign [farthest_point $rects $centres] worst where
        if {$worst <= $radius} break
        lassign $where x y rect
        set box [place_cluster $number $rows $rect $x $y $clock]
        if {![llength $box]} break
        lassign $box bx0 by0 bx1 by1
        lappend centres [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
        incr number
    }
    puts [format "%d clusters at a pitch of %.2f um, %d more to fill gaps; farthest row point %.1f um from a centre, %.1f allowed" \
        $lattice $pitch [expr {$number - $first - $lattice}] $worst $radius]
    return $number
}
set next [lay_clusters $spare_gate_rows $rects $core_clock 0 0 0]

# The ring flops take the other colour of the board, between the gate clusters, and a closer
# pitch, since a crowded corner can push one of them a cluster's width aside.
set next [lay_clusters $spare_ring_rows $ring_rects $ring_clock $next 1 10]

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
