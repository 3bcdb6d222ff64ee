# Spare cell check: kinds, clocks, ties, coverage within 60 um and area share
#
# Every kind must stand within 60 um of every row point. A kind whose coverage misses that
# reach fails the check unless signoff/pending (or PENDING_FILE) lists the miss under the kind's
# own key; the check then prints the figure as a miss, and fails if the row is listed but met.
# The clk_ring flops are also held to the reach over the ring node's rows, where the flow lays
# them, whether or not their miss over every row is listed.

source [file join [file dirname [info script]] layout.tcl]
set reach 60.0
# The self-test sets another reach to see a listed miss that is met refused
if {[info exists ::env(SPARE_REACH_SELFTEST)]} {
    set reach $::env(SPARE_REACH_SELFTEST)
    puts [format "self-test: reach %.1f um in place of 60 um" $reach]
}
set tie_reach 60.0
set share_goal 2.0
set step 3.0

# The clock port behind a clock pin, through buffers and inverters; empty behind a clock gate
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Spares by kind, and the box of the ring node's rows from its own flops
set kinds {inv_1 inv nand2_1 nand2 nor2_1 nor2 a21oi_1 aoi21 buf_1 buffer buf_2 buffer buf_4 buffer}
set sites {}
set tied 0
set tie_worst 0.0
set spare_area 0.0
set cell_area 0.0
set ring_box {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {fill|decap} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set flop [regexp {^sg13g2_sdf} [$master getName]]
    set spare [string match spare_* [$inst getName]]
    if {$flop && !$spare && [clock_root [[$inst findITerm CLK] getNet]] eq "clk_ring"} {
        lassign [center $inst] x y
        if {![llength $ring_box]} {
            set ring_box [list $x $y $x $y]
        }
        lassign $ring_box x0 y0 x1 y1
        set ring_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    if {!$spare} continue
    set spare_area [expr {$spare_area + $area}]

    # Tied inputs hang on a tie cell of their own level, within reach
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![regexp {^spare_\d+_(low|high)$} [$net getName] -> level]} continue
        incr tied
        set driver [driver_of $net]
        set tie [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $tie} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] without a $tie driving it"
            continue
        }
        lassign [center $inst] x y
        lassign [center [$driver getInst]] tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        set tie_worst [expr {max($tie_worst, $distance)}]
        if {$distance > $tie_reach} {
            fail [format "%s is %.1f um from the tie cell on %s" [$inst getName] $distance [$net getName]]
        }
    }
    regsub {^sg13g2_} [$master getName] {} cell
    if {$flop} {
        set clock [ungated_root [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            fail "spare flop [$inst getName] is not on an ungated leaf of a clock"
            continue
        }
        set kind flop_$clock
    } elseif {[dict exists $kinds $cell]} {
        set kind [dict get $kinds $cell]
    } else {
        continue
    }
    dict lappend sites $kind [center $inst]
}
if {!$tied} {
    fail "no spare input is tied off"
}
puts [format "%d tied spare inputs, the farthest %.1f um from its tie cell" $tied $tie_worst]
foreach kind {inv nand2 nor2 aoi21 buffer flop_clk_core flop_clk_ring} {
    if {![dict exists $sites $kind]} {
        fail "no spare of kind $kind"
        dict set sites $kind {}
    }
    puts "$kind: [llength [dict get $sites $kind]] spares"
}

# Sample points of every row, and of the rows in the ring node's box
proc row_points {box} {
    set points {}
    foreach row [$::block getRows] {
        set rect [$row getBBox]
        set x0 [um [$rect xMin]]
        set x1 [um [$rect xMax]]
        set y0 [um [$rect yMin]]
        set y1 [um [$rect yMax]]
        if {[llength $box]} {
            lassign $box bx0 by0 bx1 by1
            if {$y1 < $by0 || $y0 > $by1 || $x1 < $bx0 || $x0 > $bx1} continue
            set x0 [expr {max($x0, $bx0)}]
            set x1 [expr {min($x1, $bx1)}]
        }
        foreach y [list $y0 $y1] {
            for {set x $x0} {$x < $x1} {set x [expr {$x + $::step}]} {
                lappend points [list $x $y]
            }
            lappend points [list $x1 $y]
        }
    }
    return $points
}

# Farthest Manhattan distance from a point to its nearest site, by buckets of the reach. A site
# outside the point's bucket and its eight neighbours is more than the reach away, so a point
# with no site within the reach there is measured against every site.
proc worst_distance {points sites} {
    set size $::reach
    foreach site $sites {
        lassign $site x y
        lappend bucket([expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $site
    }
    set worst 0.0
    set where {}
    foreach point $points {
        lassign $point px py
        set bx [expr {int(floor($px / $size))}]
        set by [expr {int(floor($py / $size))}]
        set best 1e9
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                if {![info exists bucket([expr {$bx + $i}],[expr {$by + $j}])]} continue
                foreach site $bucket([expr {$bx + $i}],[expr {$by + $j}]) {
                    lassign $site sx sy
                    set best [expr {min($best, abs($sx - $px) + abs($sy - $py))}]
                }
            }
        }
        if {$best > $::reach} {
            foreach site $sites {
                lassign $site sx sy
                set best [expr {min($best, abs($sx - $px) + abs($sy - $py))}]
            }
        }
        if {$best > $worst} {
            set worst $best
            set where $point
        }
    }
    list $worst $where
}

# Misses listed in the pending list, by key: the key is a row's first word
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[catch {open $pending_file} channel]} {
    fail "cannot read the pending list $pending_file"
    set pending_keys {}
} else {
    set pending_keys [lmap line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        lindex [regexp -inline {^\S+} $line] 0
    }]
    close $channel
}
set miss_keys {flop_clk_ring spare_ring_reach}

set all_points [row_points {}]
set ring_points [row_points $ring_box]
puts "[llength $all_points] row points, [llength $ring_points] in the ring node's rows"
foreach kind {inv nand2 nor2 aoi21 buffer flop_clk_core flop_clk_ring} {
    lassign [worst_distance $all_points [dict get $sites $kind]] worst where
    puts [format "%s: farthest row point %.1f um away, at %s" $kind $worst $where]
    set key [expr {[dict exists $miss_keys $kind] ? [dict get $miss_keys $kind] : ""}]
    set listed [expr {$key ne "" && $key in $pending_keys}]
    if {$worst > $reach && $listed} {
        puts [format "MISS: %s leaves a row point %.1f um from its nearest spare, against %.0f um; open, listed in %s as %s" \
            $kind $worst $reach $pending_file $key]
    } elseif {$worst > $reach} {
        fail [format "%s leaves a row point %.1f um from its nearest spare" $kind $worst]
    } elseif {$listed} {
        fail [format "%s is within %.1f um of every row point, but %s still lists it as %s" $kind $worst $pending_file $key]
    }
}
lassign [worst_distance $ring_points [dict get $sites flop_clk_ring]] worst where
puts [format "flop_clk_ring in the ring node's rows: farthest row point %.1f um away, at %s" $worst $where]
if {$worst > $reach} {
    fail [format "flop_clk_ring leaves a row point of the ring node's rows %.1f um from its nearest spare" $worst]
}

# Area share, a goal that coverage may override
set share [expr {100 * $spare_area / $cell_area}]
puts [format "spare area %.0f um2 of %.0f um2, %.2f%% (goal %.1f%%%s)" $spare_area $cell_area $share $share_goal \
    [expr {$share > $share_goal ? ", missed" : ""}]]

finish check_spares
