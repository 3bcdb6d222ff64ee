# Constraint and database checks of a placed stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $flow_dir/$env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0
set mode [file rootname [file tail $env(CHECK_SDC)]]
puts "checking $env(CHECK_STAGE) with $env(CHECK_SDC)"

# Constraints: every endpoint timed, no clock or delay missing
read_sdc $env(CHECK_SDC)
source $env(RC_SETTINGS)
estimate_parasitics -placement
set report $flow_dir/reports/check_setup_$mode.txt
check_setup -verbose > $report
set text [read [open $report]]
if {[string trim $text] ne ""} {
    puts $text
    puts "FAIL: check_setup found gaps in $mode"
    incr failures
}
report_checks -unconstrained -format end -group_path_count 20 > $flow_dir/reports/unconstrained_$mode.txt

# Macros: fixed, inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL: macro [$inst getName] is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro [$inst getName] leaves the core"
        incr failures
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            puts "FAIL: macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
}

# Supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_pins] <= 5} {
                puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
incr failures $open_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "ci_checks: $failures failure(s)"
    exit 1
}
puts "ci_checks: PASS"
