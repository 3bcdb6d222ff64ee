# Clock tree record and slew check

source [file join [file dirname [info script]] setup.tcl]

# Read the three corners, so that the tree is judged at the typical one as sign-off judges it
define_corners slow typ fast
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
foreach {corner std sram} [list slow $env(STD_LIB_SLOW) $env(SRAM_LIB_SLOW) typ $env(STD_LIB_TYP) $env(SRAM_LIB_TYP) \
    fast $env(STD_LIB_FAST) $env(SRAM_LIB_FAST)] {
    read_liberty -corner $corner $std
    read_liberty -corner $corner $sram
}
read_db $flow_dir/9_clock_tree.odb
source $env(RC_SETTINGS)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Arrival and slew of a clock pin at one corner
proc pin_timing {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    with_output_to_variable text [list report_slews -scene $corner -digits 4 $pin]
    if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "no slew at [get_full_name $pin] at $corner"
    }
    list [expr {($early + $late) / 2}] [tcl::mathfunc::max $rise_late $fall_late]
}

# Buffers by level and kind, sinks a leaf buffer, and the clock pins of registers and SRAMs
set report [open $flow_dir/reports/tree_record.txt w]
set levels {}
set leaf_sinks {}
set register_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name $sram_clock_pins {
            lappend sram_pins [get_pins [$inst getName]/$name]
        }
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq "clk_core"} {
        lappend register_pins [get_pins [$inst getName]/CLK]
        continue
    }
    if {![string match clkbuf* [$inst getName]] && ![string match sram_clock* [$inst getName]]} continue
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [clock_root $net] ne "clk_core"} continue
    set level [tree_level $net]
    dict incr levels "$level [$master getName]"
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers } else { incr sinks }
    }
    if {!$buffers && $sinks} {
        lappend leaf_sinks $sinks
    }
}
puts $report "clk_core tree buffers by level (nets from the port) and cell:"
foreach key [lsort -dictionary [dict keys $levels]] {
    puts $report [format "  level %-3s %-16s %5d" {*}$key [dict get $levels $key]]
}
puts $report [format "leaf buffers %d, %.2f sinks each" [llength $leaf_sinks] \
    [expr {double([tcl::mathop::+ {*}$leaf_sinks]) / [llength $leaf_sinks]}]]

# Clock wire, as the tree builder estimated it
set channel [open $flow_dir/logs/clock_tree.log]
set clock ""
foreach line [split [read $channel] "\n"] {
    regexp {Clock net "(\S+)"$} $line -> clock
    if {[regexp {Latency .* wire (\d+) um} $line -> wire]} {
        puts $report "$clock tree wire by the tree builder's estimate: $wire um"
    }
}
close $channel

# Latency, skew and slew at the clock pins at each corner, and the SRAM lead and hold
set worst_typical_slew 0
foreach corner {slow typ fast} {
    set arrivals {}
    set slews {}
    foreach pin $register_pins {
        lassign [pin_timing $pin $corner] arrival slew
        lappend arrivals $arrival
        lappend slews $slew
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slew_max [tcl::mathfunc::max {*}$slews]
    puts $report [format "%-4s clock pins of registers and gates %d: latency %.3f to %.3f ns, mean %.3f, skew %.3f; slew at most %.1f ps, mean %.1f" \
        $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [expr {1000 * $slew_max}] \
        [expr {1000 * [tcl::mathop::+ {*}$slews] / [llength $slews]}]]
    if {$corner eq "typ"} {
        set worst_typical_slew $slew_max
    }
    if {$corner eq "typ"} continue
    set leads {}
    foreach pin $sram_pins {
        lappend leads [expr {$mean - [lindex [pin_timing $pin $corner] 0]}]
    }
    puts $report [format "%-4s SRAM lead: mean %.3f ns, least %.3f, most %.3f" $corner \
        [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    set sram_inputs [get_pins -of_objects [get_cells -of_objects $sram_pins] -filter "direction == input"]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $sram_inputs -scene $corner] 0] slack]
    puts $report [format "%-4s hold into the SRAMs: %.3f ns" $corner $hold]
}
close $report
puts [read [open $flow_dir/reports/tree_record.txt]]

# Hold the clock pins to the typical slew aim
if {[llength $tree_typical_slew_aim] && $worst_typical_slew > $tree_typical_slew_aim} {
    error [format "clock-pin slew %.1f ps at the typical corner is over the aim of %.0f ps" \
        [expr {1000 * $worst_typical_slew}] [expr {1000 * $tree_typical_slew_aim}]]
}
puts "tree_check: PASS"
