# Power estimate of a layout stage

# Inputs from the environment
foreach name {TECH_LEF STD_LEF SRAM_LEF STD_LIB_TYP SRAM_LIB_TYP POWER_LAYOUT POWER_SDC POWER_SAIF POWER_SLASHED} {
    if {![info exists env($name)] || ![file exists $env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
foreach name {POWER_STAGE POWER_PARASITICS POWER_TABLE POWER_SUMMARY POWER_UNANNOTATED} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![info exists env(POWER_SPEF)] || ($env(POWER_PARASITICS) eq "extraction" ? ![file exists $env(RCX_RULES)] : ![file exists $env(POWER_SPEF)])} {
    puts "FAIL: no POWER_SPEF of the stage, or no RCX_RULES for its extraction"
    exit 1
}
set stage $env(POWER_STAGE)
set min_coverage [expr {[info exists env(POWER_MIN_COVERAGE)] ? $env(POWER_MIN_COVERAGE) : 95.0}]
puts "power estimate of $stage from $env(POWER_LAYOUT), parasitics by $env(POWER_PARASITICS)"

# Read the typical corner and the layout
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB_TYP)
read_liberty $env(SRAM_LIB_TYP)
read_def $env(POWER_LAYOUT)

# Constrain the functional mode with the clocks propagated
set ::clock_tree_built 1
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read a SPEF with '|' as its divider
# Cell names of the adders hold a '/', and with the SPEF's own '/' as divider the timer takes them
# for paths into a hierarchy and leaves their nets without wires.
proc read_flat_spef {path} {
    set source [open $path]
    set target [open $path.flat w]
    set divider_lines 0
    while {[gets $source line] >= 0} {
        if {$line eq "*DIVIDER /"} {
            set line "*DIVIDER |"
            incr divider_lines
        }
        puts $target $line
    }
    close $source
    close $target
    if {$divider_lines != 1} {
        puts "FAIL: $path has $divider_lines divider lines"
        exit 1
    }
    set_hierarchy_separator |
    read_spef $path.flat
    set_hierarchy_separator /
    file delete $path.flat
}

# Add the wires of the stage
# The placement and global-route estimates come as SPEF from the layout tool, which holds the
# stage's global routes. The routed layout is extracted here at the typical corner.
switch $env(POWER_PARASITICS) {
    placement -
    global_routing {
        read_flat_spef $env(POWER_SPEF)
    }
    extraction {
        extract_parasitics -ext_model_file $env(RCX_RULES)
        write_spef $env(POWER_SPEF)
        read_flat_spef $env(POWER_SPEF)
    }
    default {
        puts "FAIL: parasitics by $env(POWER_PARASITICS), expected placement, global_routing or extraction"
        exit 1
    }
}

# Read the workload's activity
read_saif -scope harq_tb/dut $env(POWER_SAIF)
proc pin_activity {path density duty} {
    set pin [get_pins -quiet $path]
    if {[llength $pin] == 1} {
        set_power_activity -pins $pin -density $density -duty $duty
    }
}
source $env(POWER_SLASHED)

# Check that the activity covers the pins
# The timer gives every pin of an ungated clock net its clock's own rate and duty, whatever the
# SAIF says, so those pins count as covered. Behind a clock gate the simulated activity stays.
set pins 0
set origins [dict create saif 0 user 0 clock 0]
set cells [dict create]
set channel [open $env(POWER_UNANNOTATED) w]
foreach inst [get_cells *] {
    dict set cells [get_full_name $inst] [get_property $inst ref_name]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif user clock}} {
            puts $channel "[get_full_name $pin] $origin"
        }
    }
}
close $channel
if {$pins == 0} {
    puts "FAIL: no connected pin in $env(POWER_LAYOUT)"
    exit 1
}
set covered [expr {[dict get $origins saif] + [dict get $origins user] + [dict get $origins clock]}]
set coverage [expr {100.0 * $covered / $pins}]
puts "pins by origin of their activity: $origins"
puts [format "activity on %d of %d pins, %.2f%% (at least %.1f%%)" $covered $pins $coverage $min_coverage]
if {$coverage < $min_coverage} {
    puts "FAIL: the activity covers [format %.2f $coverage]% of pins, under $min_coverage%, see $env(POWER_UNANNOTATED)"
    exit 1
}

# Report each cell
set report $env(POWER_TABLE).report
report_power -instances [get_cells *] -digits 10 > $report
set rows {}
set source [open $report]
while {[gets $source line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
    lassign $line internal switching leakage total name
    set name [string map {\\ {}} $name]
    if {![dict exists $cells $name]} {
        puts "FAIL: the power report names $name, which is not a cell of the layout"
        exit 1
    }
    lappend rows [list $name [dict get $cells $name] $internal $switching $leakage $total]
}
close $source
file delete $report
if {[llength $rows] != [dict size $cells]} {
    puts "FAIL: the power report has [llength $rows] cells of [dict size $cells]"
    exit 1
}

# Write the table in the sign-off's columns
set table [open $env(POWER_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
foreach row [lsort -index 0 $rows] {
    puts $table [join $row \t]
    foreach key {internal switching leakage total} value [lrange $row 2 5] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
}
close $table

# Total by group, which must agree with the sum of the cells
with_output_to_variable groups { report_power -digits 10 }
set summary [open $env(POWER_SUMMARY) w]
puts $summary "stage\t$stage"
puts $summary "layout\t$env(POWER_LAYOUT)"
puts $summary "parasitics\t$env(POWER_PARASITICS)"
puts $summary "activity\t$env(POWER_SAIF)"
puts $summary [format "pins_covered_pct\t%.2f" $coverage]
foreach key {total internal switching leakage} {
    puts $summary [format "%s_mw\t%.4f" $key [expr {1000.0 * [dict get $sums $key]}]]
}
set group_total ""
foreach line [split $groups \n] {
    if {[llength $line] == 6 && [lindex $line 0] in {Sequential Combinational Clock Macro Pad}} {
        puts $summary [format "%s_mw\t%.4f" [string tolower [lindex $line 0]] [expr {1000.0 * [lindex $line 4]}]]
    } elseif {[llength $line] == 6 && [lindex $line 0] eq "Total"} {
        set group_total [lindex $line 4]
    }
}
close $summary
if {$group_total eq "" || abs($group_total - [dict get $sums total]) > 1e-3 * $group_total} {
    puts "FAIL: the cells add up to [dict get $sums total] W, the groups to '$group_total' W"
    exit 1
}
puts $groups
puts [format "power of %s: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $stage \
    [expr {1000 * [dict get $sums total]}] [expr {1000 * [dict get $sums internal]}] \
    [expr {1000 * [dict get $sums switching]}] [expr {1000 * [dict get $sums leakage]}]]
puts "wrote $env(POWER_TABLE) and $env(POWER_SUMMARY)"
puts "power_estimate: PASS"
