# Spare cell map

source [file join [file dirname [info script]] layout.tcl]
foreach name {SPARE_REVISION SPARE_DOC SPARE_CSV SPARE_IMAGE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set revision $env(SPARE_REVISION)

# The picture needs a full path, since the viewer does not write relative to the working folder.
set image [file normalize $env(SPARE_IMAGE)]

# Scan input of a flop, or the gate at the end of a chain
proc is_scan_stop {iterm} {
    set pin [[$iterm getMTerm] getName]
    expr {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_gate_* [[$iterm getInst] getName]])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
    }
    expr {$inputs == 1}
}

# Scan stops that a net reaches, also behind repeaters
proc scan_stops {net {depth 0}} {
    set stops {}
    if {$net eq "NULL" || $depth > 32} {
        return $stops
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_scan_stop $iterm]} {
            lappend stops $iterm
        } elseif {[single_input [$iterm getInst]] && [is_repeater [$iterm getInst]]} {
            set output [output_of [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend stops {*}[scan_stops [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $stops
}

# Loads of a net off the scan path, seen through repeaters; a repeater that leads nowhere counts
proc functional_loads {net {depth 0}} {
    set loads {}
    if {$net eq "NULL" || $depth > 32} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_stop $iterm]} continue
        set inst [$iterm getInst]
        set output [output_of $inst]
        if {[single_input $inst] && [is_repeater $inst] && $output ne "NULL"} {
            set behind [functional_loads [$output getNet] [expr {$depth + 1}]]
            if {[llength $behind] || ![llength [scan_stops [$output getNet]]]} {
                lappend loads {*}$behind
                if {![llength $behind]} {
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            continue
        }
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

# Clock port behind a clock pin through the tree's buffers and gates, with the stages passed
proc trace_clock {net} {
    set stages 0
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $stages $gated]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set gated 1
        }
        set input NULL
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq "NULL"} break
        incr stages
        set net [$input getNet]
    }
    return [list "" $stages $gated]
}

# Follow each chain from its scan input and number the flops on the way
set chain_of [dict create]
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    fail "no scan_in port"
}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while {1} {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            fail "chain $chain has [llength $stops] ways on after $position flops"
            break
        }
        set inst [[lindex $stops 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} break
        incr position
        dict set chain_of [$inst getName] [list $chain $position]
        set net [[$inst findITerm Q] getNet]
        if {$position > 100000} {
            fail "chain $chain does not end"
            break
        }
    }
    dict set chain_length $chain $position
    puts "chain $chain: $position flops"
}

# Spares by cluster, with the cluster's tie nets
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        lappend spares [list $cluster [$inst getName] $inst]
    }
}
set spares [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]]
if {![llength $spares]} {
    fail "no spare cell in $env(CHECK_DEF)"
    finish spare_map
}

# Look at every spare: its kind, place, pins and whether an ECO has taken it
set rows {}
foreach spare $spares {
    lassign $spare cluster name inst
    set master [[$inst getMaster] getName]
    regsub {^sg13g2_} $master {} kind
    set ties [list spare_${cluster}_low spare_${cluster}_high]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set flop [regexp {^sg13g2_sdf} $master]
    set tie [regexp {^sg13g2_tie} $master]
    set pins {}
    set reasons {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        lappend pins "$pin=$net_name"
        if {[$iterm isInputSignal]} {
            # Clock, scan enable and scan input belong to the chain and the tree, not to a tie.
            if {$flop && $pin in {CLK SCE SCD}} continue
            if {$net_name ni $ties} {
                lappend reasons "$pin off its tie"
            }
        } elseif {$tie} {
            foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {$load eq $iterm} continue
                if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
                    lappend reasons "$pin drives [[$load getInst] getName]"
                    break
                }
            }
        } else {
            set loads [functional_loads $net]
            if {[llength $loads]} {
                lappend reasons "$pin drives [lindex $loads 0][expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more" : ""}]"
            }
        }
    }
    set clock "-"
    set stages "-"
    set chain "-"
    set position "-"
    if {$flop} {
        lassign [trace_clock [[$inst findITerm CLK] getNet]] port stages gated
        if {$port eq ""} {
            fail "$name has a clock that reaches no port"
            set port "none"
        }
        set clock [expr {$gated ? "$port gated" : $port}]
        set kind "$kind $port"
        if {[dict exists $chain_of $name]} {
            lassign [dict get $chain_of $name] chain position
        }
    }
    lappend rows [list $kind $name $x $y $clock $chain $position [expr {[llength $reasons] > 0}] [join $pins " "] \
        [join $reasons ", "] $stages]
}

# Count by kind
set total {}
set taken {}
foreach row $rows {
    lassign $row kind name x y clock chain position used
    dict incr total $kind
    if {$used} {
        dict incr taken $kind
    }
}
set kind_names [lsort -dictionary [dict keys $total]]
set used_rows [lsearch -all -inline -index 7 $rows 1]
puts "[llength $rows] spare cells, [llength $used_rows] used"

# Per-instance table
set file [open $env(SPARE_CSV) w]
puts $file "kind,instance,x_um,y_um,clock,clock_stages,chain,position,used,pins,use"
foreach row $rows {
    lassign $row kind name x y clock chain position used pins reasons stages
    puts $file [join [list $kind $name [format %.2f $x] [format %.2f $y] $clock $stages $chain $position \
        [expr {$used ? "yes" : "no"}] "\"$pins\"" "\"$reasons\""] ,]
}
close $file
puts "wrote $env(SPARE_CSV)"

# Simple reStructuredText table from rows of cells
proc rst_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set index 0
        set cells {}
        foreach cell $row {
            lappend cells [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    join $lines \n
}

# Document
set clusters [llength [lsort -unique [lmap spare $spares { lindex $spare 0 }]]]
set title "Spare cells of revision $revision"
set text [list \
    ".. Generated by scripts/spare_map.tcl from $env(CHECK_DEF). Do not edit, run make spare-map-[string map {" " _} [string tolower $revision]] instead." \
    "" \
    $title \
    [string repeat = [string length $title]] \
    "" \
    "The routed layout of $revision holds [llength $rows] spare cells in $clusters clusters, and [llength $used_rows] of them are\
used. A spare is used when one of its inputs has left the tie nets of its cluster, or when its output has a load. The\
output of a spare flop that leads only to the next scan input of its chain is not a load, and a tie cell is used only\
when it drives a cell outside its cluster." \
    "" \
    "You can find every spare with its place (lower left corner), clock, scan chain and position in the chain in\
[file tail $env(SPARE_CSV)] beside this document." \
    "" \
    ".. image:: images/[file tail $image]" \
    "   :width: 800" \
    "   :alt: layout of revision $revision with its spare cells marked" \
    "" \
    "Unused spare gates and tie cells are marked in yellow, unused spare flops in cyan, and used spares and the nets\
that reach them in red, labelled with their cluster numbers." \
    "" \
    "Kinds" \
    "-----" \
    ""]
set kind_rows [lmap kind $kind_names {
    set count [dict get $total $kind]
    set used [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
    list $kind $count $used [expr {$count - $used}]
}]
lappend text [rst_table {kind cells used unused} $kind_rows] ""

# Spare flops by scan chain
set chain_rows {}
foreach chain $chains {
    set positions {}
    set clocks {}
    foreach row $rows {
        lassign $row kind name x y clock row_chain position
        if {$row_chain ne $chain} continue
        lappend positions $position
        lappend clocks $clock
    }
    if {![llength $positions]} continue
    set positions [lsort -integer $positions]
    lappend chain_rows [list $chain [join [lsort -unique $clocks] ", "] [dict get $chain_length $chain] [llength $positions] \
        "[lindex $positions 0] to [lindex $positions end]"]
}
lappend text "Scan chains" "-----------" "" \
    "Every spare flop is in a scan chain. Positions count from the scan input, which feeds position 1." ""
lappend text [rst_table {chain clock flops spares positions} $chain_rows] ""

# Used spares and their nets
lappend text "Used spares" "-----------" ""
if {![llength $used_rows]} {
    lappend text "No spare cell is used." ""
} else {
    set table {}
    foreach row [lsort -dictionary -index 1 $used_rows] {
        lassign $row kind name x y clock chain position used pins reasons
        lappend table [list "``$name``" $kind [format "%.2f, %.2f" $x $y] $reasons [join [lmap pin $pins { string cat "``" $pin "``" }] " "]]
    }
    lappend text [rst_table {instance kind "x, y (um)" use nets} $table] ""
}
set file [open $env(SPARE_DOC) w]
puts -nonewline $file [join $text \n]
close $file
puts "wrote $env(SPARE_DOC)"

# Picture of cells and macros without wires, the spares highlighted
if {![gui::enabled]} {
    fail "the viewer is not running, start OpenROAD with -gui"
    finish spare_map
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set level 0
foreach row $rows {
    lassign $row kind name x y clock chain position used
    if {!$used} {
        gui::highlight_inst $name [expr {[string match sdf* $kind] ? 2 : 1}]
        continue
    }
    gui::highlight_inst $name 4
    # Show the nets that the ECO brought to the spare, leaving out ties, clock and scan.
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        if {[regexp {^spare_\d+_(low|high|.*_scan)$} [$net getName]]} continue
        gui::highlight_net [$net getName] 4
    }
    # Name each cluster once, staggered over two heights, since clusters can lie 50 um apart.
    regexp {^spare_(\d+)_} $name -> cluster
    if {![info exists labelled($cluster)]} {
        set labelled($cluster) 1
        gui::add_label $x [expr {$y + 10 + 16 * ($level % 2)}] $cluster
        incr level
    }
}
lassign [list [$block getDieArea]] die
file delete $image
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] -width 1600 $image
if {![file exists $image] || ![file size $image]} {
    fail "no picture in $image"
}
puts "wrote $image"

finish spare_map
