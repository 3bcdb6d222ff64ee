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

# Feed each rail over its TopMetal1 stripes, the block's supply pins
set supply 1.2
set limit_pct [expr {[info exists env(IR_LIMIT_PCT)] ? $env(IR_LIMIT_PCT) : 3.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
set report [open $env(IR_REPORT) w]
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
