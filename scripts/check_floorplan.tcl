# Floorplan check: outline, utilization, pins, macros and keep-outs

source [file join [file dirname [info script]] layout.tcl]

# Outline and utilization
# DEF carries no core area, so take the die less the flow's core margins.
source [file join [file dirname [info script]] .. flow settings.tcl]
set die [$block getDieArea]
set core [odb::Rect]
$core init [expr {[$die xMin] + round($core_margin_x * $dbu_per_um)}] [expr {[$die yMin] + round($core_margin_y * $dbu_per_um)}] \
    [expr {[$die xMax] - round($core_margin_x * $dbu_per_um)}] [expr {[$die yMax] - round($core_margin_y * $dbu_per_um)}]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {fill|decap} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
# Bars of the outline named by OUTLINE, from the flow's settings
lassign [dict get $outline_bars aspect] aspect_min aspect_max
lassign [dict get $outline_bars utilization] utilization_min utilization_max
puts [format "outline %s: aspect %.2f to %.2f, utilization %.1f%% to %.1f%%" $outline $aspect_min $aspect_max \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
if {$core_width <= $core_height} {
    fail [format "the long side runs south to north (%.2f x %.2f um)" $core_width $core_height]
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail [format "aspect ratio %.2f lies outside %.2f to %.2f of outline %s" $aspect $aspect_min $aspect_max $outline]
}
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%% of outline %s" [expr {100 * $utilization}] \
        [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] $outline]
}

# Macros: the memory's count, fixed, inside the core, on the manufacturing grid, apart, each row
# facing its channel: rows counted from the north alternate R0 and MX
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros, not $macro_count"
}
set row_tops [lsort -integer -decreasing -unique [lmap inst $macros { [$inst getBBox] yMin }]]
if {[llength $row_tops] != $macro_rows} {
    fail "macros stand in [llength $row_tops] rows, not $macro_rows"
}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "$name is off the 5 nm grid"
    }
    set row [lsearch -exact $row_tops [$box yMin]]
    set want [expr {$row % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
        fail "$name in row [expr {$row + 1}] from the north is [$inst getOrient], not $want"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "$name has no keep-out"
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        if {[um [$halo xMin]] < 5 || [um [$halo yMin]] < 5 || [um [$halo xMax]] < 5 || [um [$halo yMax]] < 5} {
            fail "$name has a keep-out under 5 um"
        }
    }
    lappend keepouts [list $name {*}$keepout]
    puts [format "%s at (%.2f, %.2f) %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b1 [$first getBBox]
        set b2 [$second getBBox]
        if {[$b1 xMin] < [$b2 xMax] && [$b2 xMin] < [$b1 xMax] && [$b1 yMin] < [$b2 yMax] && [$b2 yMin] < [$b1 yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# Keep-outs: no row and no cell inside one
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "row [$row getName] enters the keep-out of $name"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}

# Rows only in the channel and at the ends, none in the bands north and south of the banks
set macro_y0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set macro_y1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $macro_y0 || [$box yMax] > $macro_y1} {
        fail "row [$row getName] lies in a band outside the macro rows"
    }
}

# Pins by edge
set west_end [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set sides {llr_ west out_ east ring_ north clk_ south rst_ south scan_ south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set want ""
    dict for {prefix edge} $sides {
        if {[string match $prefix* $name]} {
            set want $edge
        }
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {$want eq ""} {
        fail "pin $name has no edge of its own"
    } elseif {$side ne $want} {
        fail "pin $name is on the $side edge, not $want"
    } elseif {$want eq "north" && [$box xMax] > $west_end} {
        fail "ring pin $name is not above the west end"
    }
}

finish check_floorplan
