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
# Its rows are those under the bounding box of the placed clk_ring flops.
set ring_box {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk_ring"} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {![llength $ring_box]} {
        set ring_box [list $x $y $x $y]
    }
    lassign $ring_box bx0 by0 bx1 by1
    set ring_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
}
if {![llength $ring_box]} {
    error "no flop on clk_ring"
}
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

# Cluster geometry
proc cluster_extent {rows} {
    set width 0.0
    set offset 0.0
    set height [expr {[llength $rows] * $::row_height}]
    set y [expr {-$height / 2 + $::row_height / 2}]
    foreach row $rows {
        set widths [lmap name $row { um [[[ord::get_db] findMaster $name] getWidth] }]
        set row_width [tcl::mathop::+ {*}$widths]
        set width [expr {max($width, $row_width)}]
        set x [expr {-$row_width / 2}]
        foreach cell_width $widths {
            set offset [expr {max($offset, abs($x + $cell_width / 2) + abs($y))}]
            set x [expr {$x + $cell_width}]
        }
        set y [expr {$y + $::row_height}]
    }
    return [list $width $height $offset]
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
    set box [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
    foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$lx < $ox1 && [lindex $box 2] > $ox0 && $ly < $oy1 && [lindex $box 3] > $oy0} {
            return {}
        }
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

# Lay clusters on a lattice that keeps every cell within reach of every row point
proc lay_clusters {rows rects clock first} {
    global spare_reach site_width row_height
    lassign [cluster_extent $rows] width height offset
    set pitch [expr {$spare_reach - $offset - $site_width - $row_height}]
    set number $first
    foreach site [cover_sites $rects $pitch] {
        lassign $site x y
        foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            if {$x >= $rx0 - 1e-6 && $x <= $rx1 + 1e-6 && $y >= $ry0 - 1e-6 && $y <= $ry1 + 1e-6} {
                if {[llength [place_cluster $number $rows $rect $x $y $clock]]} {
                    incr number
                }
                break
            }
        }
    }
    puts [format "%d clusters at a pitch of %.2f um" [expr {$number - $first}] $pitch]
    return $number
}
set next [lay_clusters $spare_gate_rows $rects $core_clock 0]
set next [lay_clusters $spare_ring_rows $ring_rects $ring_clock $next]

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
