# Stand-alone SDC check

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

# Check the inputs
foreach name {CHECK_TOP CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_NETLIST CHECK_SPEF CHECK_FLOW_LOG CHECK_TOLERANCE CHECK_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set key [string toupper $corner]
set tolerance $env(CHECK_TOLERANCE)
set libraries {}
foreach name [list STD_LIB_$key SRAM_LIB_$key] {
    if {![info exists env($name)]} {
        puts "FAIL: no $name for the $corner corner"
        exit 1
    }
    lappend libraries $env($name)
}
foreach file [list {*}$libraries $env(CHECK_SDC) $env(CHECK_NETLIST) $env(CHECK_SPEF) $env(CHECK_FLOW_LOG)] {
    if {![file isfile $file]} {
        puts "FAIL: no $file"
        exit 1
    }
}
puts "check_handoff_sdc: $env(CHECK_SDC) at $corner, against $env(CHECK_FLOW_LOG)"

# Refuse an SDC that leans on the sign-off helper
set channel [open $env(CHECK_SDC)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
        fail "$env(CHECK_SDC) line $number needs the sign-off helper: [string trim $line]"
    }
}
close $channel

# Read the flow's worst slack of this mode and corner
set flow_slack {}
set channel [open $env(CHECK_FLOW_LOG)]
while {[gets $channel line] >= 0} {
    if {[regexp "^$mode\\s+$corner\\s+setup WNS\\s+(\\S+)\\s+TNS\\s+\\S+\\s+hold WNS\\s+(\\S+)" $line -> setup hold]} {
        set flow_slack [list $setup $hold]
    }
}
close $channel
if {[llength $flow_slack] != 2 || ![string is double -strict [lindex $flow_slack 0]] || ![string is double -strict [lindex $flow_slack 1]]} {
    puts "FAIL: $env(CHECK_FLOW_LOG) has no summary line of $mode at $corner"
    exit 1
}

# Read the kit's Liberty, the routed netlist and its parasitics, then the SDC
# Every message of these reads is kept, since a warning about an unknown object means that a
# constraint was dropped.
proc read_quietly {label script} {
    if {[catch {with_output_to_variable text $script} message]} {
        fail "$label stopped: $message"
        return
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {^(warning|error)} $line]} {
            fail "$label: $line"
        }
    }
}
foreach library $libraries {
    read_quietly "read_liberty [file tail $library]" [list read_liberty $library]
}
read_quietly "read_verilog" [list read_verilog $env(CHECK_NETLIST)]
read_quietly "link_design" [list link_design $env(CHECK_TOP)]
read_quietly "read_spef" [list read_spef $env(CHECK_SPEF)]
read_quietly "read_sdc" [list read_sdc $env(CHECK_SDC)]
if {$failures} {
    puts "check_handoff_sdc: $failures failures while reading"
    exit 1
}

# Report the worst paths
set report [open $env(CHECK_REPORT) w]
puts $report "$mode $corner: $env(CHECK_SDC), $env(CHECK_NETLIST), $env(CHECK_SPEF)\n"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $env(CHECK_REPORT)

# Compare the worst slack with the flow's
set slack [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach check {setup hold} flow $flow_slack own $slack {
    set difference [expr {$own - $flow}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "off"}]
    puts [format "check_handoff_sdc: %-5s %-4s %-5s flow %7.3f  stand-alone %7.3f  difference %+.3f ns (%s, limit %.3f)" \
        $mode $corner $check $flow $own $difference $verdict $tolerance]
    if {$verdict ne "ok"} {
        fail "$mode $corner $check slack differs from the flow's by [format %.3f $difference] ns"
    }
}

if {$failures} {
    puts "check_handoff_sdc: $failures failures"
    exit 1
}
puts "check_handoff_sdc: $mode $corner PASS"
