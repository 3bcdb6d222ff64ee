# Hand-off view check

# Run as: tclsh scripts/check_handoff.tcl TOP DEF VIEW...
lassign $argv top def_file
set views [lrange $argv 2 end]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Name up to five members of a list, and how many there are
proc sample {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append text " and [expr {[llength $items] - 5}] more"
    }
    return $text
}

if {[llength $views] == 0 || ![file isfile $def_file]} {
    puts "FAIL: usage: check_handoff.tcl TOP DEF VIEW..., with the routed DEF present"
    exit 1
}

# Check that every view exists and has content
foreach view $views {
    if {![file isfile $view]} {
        fail "no $view"
    } elseif {[file size $view] == 0} {
        fail "$view is empty"
    } else {
        puts [format "%-60s %12d bytes" $view [file size $view]]
    }
}

# Read the die and the ports of the routed DEF
set channel [open $def_file]
set units 0
set die {}
set ports {}
set in_pins 0
while {[gets $channel line] >= 0} {
    if {$in_pins} {
        if {[regexp {^\s*END PINS} $line]} break
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            lappend ports $name
        }
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS\s} $line]} {
        set in_pins 1
    }
}
close $channel
if {!$units || ![llength $die] || ![llength $ports]} {
    fail "$def_file gives no units, die area or pins"
    exit 1
}
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]
puts [format "DEF die %.3f x %.3f um, %d ports" $die_width $die_height [llength $ports]]

# Compare the abstract with the die and the ports
set lef_file [lsearch -inline -glob $views *.lef]
if {$lef_file eq "" || ![file isfile $lef_file]} {
    fail "no LEF among the views"
} else {
    set lef [read_text $lef_file]
    if {![regexp "MACRO $top\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $lef -> lef_width lef_height]} {
        fail "$lef_file has no macro $top with a size"
    } else {
        puts [format "LEF size %s x %s um" $lef_width $lef_height]
        # One database unit of rounding is allowed.
        if {abs($lef_width - $die_width) > 1.0 / $units || abs($lef_height - $die_height) > 1.0 / $units} {
            fail "LEF size $lef_width x $lef_height differs from the DEF die $die_width x $die_height"
        }
    }

    set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef]
    set pins [lmap {match name} $pins { set name }]
    set missing [lsort [lmap port $ports { if {$port in $pins} continue; set port }]]
    set extra [lsort [lmap pin $pins { if {$pin in $ports} continue; set pin }]]
    puts "LEF pins [llength $pins]"
    if {[llength $missing]} {
        fail "[llength $missing] ports have no LEF pin: [sample $missing]"
    }
    if {[llength $extra]} {
        fail "[llength $extra] LEF pins are no port: [sample $extra]"
    }
    if {[llength $pins] != [llength [lsort -unique $pins]]} {
        fail "LEF names a pin twice"
    }

    # Supply pins on TopMetal1, nothing on TopMetal2
    foreach supply {VDD VSS} {
        if {![regexp "\\n\\s*PIN $supply\\s.*?\\n\\s*END $supply\\M" $lef pin_text]} {
            fail "no supply pin $supply in the LEF"
            continue
        }
        set layers [lsort -unique [lmap {match layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} $pin_text] { set layer }]]
        puts "$supply pin on [join $layers {, }]"
        if {$layers ne "TopMetal1"} {
            fail "$supply pin is on $layers, not TopMetal1 alone"
        }
    }
    if {[regexp {LAYER\s+TopMetal2\s*;} $lef]} {
        fail "LEF has shapes on TopMetal2"
    }
}

# Check that each timing view and SPEF describes the block
foreach view $views {
    if {![file isfile $view]} continue
    set channel [open $view]
    set head [read $channel 4096]
    close $channel
    switch [file extension $view] {
        .lib {
            if {![regexp "\\mcell\\s*\\(\\s*\"?$top\"?\\s*\\)" [read_text $view]]} {
                fail "$view has no cell $top"
            }
        }
        .spef {
            if {![regexp "\\*DESIGN\\s+\"$top\"" $head]} {
                fail "$view is no SPEF of $top"
            }
        }
        .v {
            if {![regexp "(^|\\n)module\\s+$top\\s*\\(" $head]} {
                fail "$view has no module $top"
            }
        }
        .sdc {
            if {![regexp "(^|\\n)current_design\\s+$top\\s*\\n" $head]} {
                fail "$view sets no current_design $top"
            }
        }
    }
}

# Check that the corners' clock-to-output delays are in order
# A view written with a slower corner still loaded takes that corner's delay, so a fast view that
# is not faster than the slow one shows a mixed session.
set delays {}
foreach corner {slow typ fast} {
    set view [lsearch -inline -glob $views *_$corner.lib]
    if {$view eq "" || ![file isfile $view]} continue
    set delay ""
    set stage 0
    set channel [open $view]
    while {$delay eq "" && [gets $channel line] >= 0} {
        if {$stage == 0 && [regexp {timing_type\s*:\s*rising_edge} $line]} {
            set stage 1
        } elseif {$stage == 1 && [regexp {cell_rise} $line]} {
            set stage 2
        } elseif {$stage == 2} {
            regexp {values\s*\(\s*"([0-9.eE+-]+)} $line -> delay
        }
    }
    close $channel
    if {$delay eq ""} {
        fail "$view has no clock-to-output arc"
        continue
    }
    dict set delays $corner $delay
    puts "$corner first clock-to-output $delay ns"
}
if {[dict size $delays] == 3} {
    if {!([dict get $delays slow] > [dict get $delays typ] && [dict get $delays typ] > [dict get $delays fast])} {
        fail "clock-to-output is not slowest at slow and fastest at fast: $delays"
    }
} else {
    fail "not every corner has a timing view with a clock-to-output arc"
}

if {$failures} {
    puts "check_handoff: $failures failures"
    exit 1
}
puts "check_handoff: [llength $views] views pass"
