# Static IR drop of the supply rails

# Read the kit's typical views and the DEF named by CHECK_DEF
foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF STD_LIB_TYP SRAM_LIB_TYP IR_SDC IR_REPORT} {
    if {![info exists env($name)] || ($name ne "IR_REPORT" && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
puts "IR drop of $env(CHECK_DEF) at the typical corner"
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB_TYP)
read_liberty $env(SRAM_LIB_TYP)
read_def $env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $env(IR_SDC)
extract_parasitics -ext_model_file $env(RCX_RULES)

# Sign-off's activity on every pin, with each SRAM priced at its counted power
set notes {}
if {[info exists env(IR_ACTIVITY)] || [info exists env(IR_SRAM_POWER)]} {
    foreach name {IR_ACTIVITY IR_SRAM_POWER} {
        if {![info exists env($name)] || ![file exists $env($name)]} {
            puts "FAIL: $name is not set or names no file"
            exit 1
        }
    }
    # Bring the extraction to the timer, which sees no wires until a SPEF is read. The SPEF is read
    # with '|' as its divider, since with '/' the nets of the adders' cells, whose names hold a '/',
    # stay without wires.
    set spef [file rootname $env(IR_REPORT)].spef
    write_spef $spef
    set written [open $spef]
    set flat [open $spef.flat w]
    set divider_lines 0
    while {[gets $written line] >= 0} {
        if {$line eq "*DIVIDER /"} {
            set line "*DIVIDER |"
            incr divider_lines
        }
        puts $flat $line
    }
    close $written
    close $flat
    if {$divider_lines != 1} {
        puts "FAIL: $spef has $divider_lines divider lines"
        exit 1
    }
    set_hierarchy_separator |
    read_spef $spef.flat
    set_hierarchy_separator /
    file delete $spef $spef.flat

    # The file fills the array ::so::activity and then applies it to every pin and port
    puts "activity of $env(IR_ACTIVITY)"
    namespace eval ::so {}
    source $env(IR_ACTIVITY)
    set tolerance_pct 2.0

    # Read each macro's counted power and each port's access rate and enables
    set table [open $env(IR_SRAM_POWER)]
    set header [split [gets $table] \t]
    array unset target
    array unset ports
    while {[gets $table line] >= 0} {
        foreach field $header value [split $line \t] { set row($field) $value }
        if {$row(instance) in {SRAMs configuration}} continue
        if {$row(port) eq "all"} {
            set target($row(instance)) $row(counted_mw)
        } elseif {$row(wen_duty) > 0 && $row(ren_duty) == 0} {
            lappend ports($row(instance)) $row(port)_WEN [expr {$row(access_rate) / $row(men_duty)}]
        } elseif {$row(ren_duty) > 0 && $row(wen_duty) == 0} {
            lappend ports($row(instance)) $row(port)_REN [expr {$row(access_rate) / $row(men_duty)}]
        } else {
            puts "FAIL: port $row(port) of $row(instance) has no single enable to set"
            exit 1
        }
    }
    close $table

    set master ""
    foreach name [lsort [array names target]] {
        set inst [get_cells -quiet $name]
        if {$inst eq "" || ![info exists ports($name)]} {
            puts "FAIL: $name of the table is not a macro of the layout"
            exit 1
        }
        set master [get_property $inst ref_name]

        # Price the macro with each port's enable off and on; its power is linear in each duty
        set pins {}
        foreach {port weight} $ports($name) {
            set pin [get_pins $name/$port]
            lappend pins $port $pin [lindex [get_property $pin activity] 0] $weight
        }
        foreach {port pin density weight} $pins { sta::set_power_pin_activity $pin $density 0.0 }
        set base [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
        set reach 0.0
        foreach {port pin density weight} $pins {
            sta::set_power_pin_activity $pin $density 1.0
            set slope [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] - $base}]
            set reach [expr {$reach + $slope * $weight}]
            sta::set_power_pin_activity $pin $density 0.0
        }
        if {$reach <= 0.0} {
            puts "FAIL: the enables of $name do not move its power"
            exit 1
        }

        # Scale the enables' duties in the ratio of the counted rates to reach the counted power
        set scale [expr {($target($name) - $base) / $reach}]
        set duties {}
        foreach {port pin density weight} $pins {
            set duty [expr {$scale * $weight}]
            if {$duty < 0.0 || $duty > 1.0} {
                puts [format "FAIL: %s needs duty %.4f on %s" $name $duty $port]
                exit 1
            }
            sta::set_power_pin_activity $pin $density $duty
            lappend duties [format "%s %.4f" $port $duty]
        }
        set priced [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
        lappend notes [format "macro %s priced %.4f mW, counted %.4f mW (%s)" $name $priced $target($name) [join $duties ", "]]
        puts [lindex $notes end]
        if {abs($priced - $target($name)) > $tolerance_pct / 100.0 * $target($name)} {
            puts [format "FAIL: %s is priced %.4f mW, not within %.0f%% of its counted %.4f mW" $name $priced $tolerance_pct $target($name)]
            exit 1
        }
    }

    # Every macro of the layout must have been set
    set macros 0
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $master} { incr macros }
    }
    if {$macros != [array size target]} {
        puts "FAIL: the table counts [array size target] macros, the layout has $macros"
        exit 1
    }
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    lappend notes [format "design power %.3f mW with the counted SRAMs" [expr {1e3 * $total}]]
    puts [lindex $notes end]
}

# Feed each rail over its TopMetal1 stripes, the block's supply pins
set supply 1.2
set limit_pct [expr {[info exists env(IR_LIMIT_PCT)] ? $env(IR_LIMIT_PCT) : 3.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
set report [open $env(IR_REPORT) w]
foreach note $notes { puts $report $note }
foreach net {VDD VSS} {
    set voltages [file rootname $env(IR_REPORT)]_$net.csv
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
    set worst 0.0
    set fd [open $voltages]
    gets $fd
    while {[gets $fd line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
        set worst [expr {max($worst, $drop)}]
    }
    close $fd
    set pct [expr {100.0 * $worst / $supply}]
    set line [format "%s worst static drop %.1f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $worst}] $pct $supply $limit_pct]
    puts $line
    puts $report $line
    if {$pct > $limit_pct} {
        puts "FAIL: $net drops $pct%"
        incr failures
    }
}
close $report
if {$failures} {
    puts "check_ir_drop: $failures failure(s)"
    exit 1
}
puts "check_ir_drop: PASS"
