# Timing of the routed design

source [file join [file dirname [info script]] setup.tcl]
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set reports $flow_dir/reports

# Read one corner's views, as the sign-off times them
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
if {$corner eq "slow"} {
    read_liberty $env(STD_LIB_SLOW)
    read_liberty $env(SRAM_LIB_SLOW)
} else {
    read_liberty $env(STD_LIB_FAST)
    read_liberty $env(SRAM_LIB_FAST)
}
read_db $flow_dir/final.odb

# Extract the routed wires and hand them to the timer
# The timer sees an extraction only once it is read back from a SPEF, so without write_spef and
# read_spef every net would be timed with no wire at all.
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $flow_dir/final_$corner.spef
read_spef $flow_dir/final_$corner.spef

# Read the constraints on the wired clock arrivals, then the wires again
# The sign-off helper picks the register nearest the mean clock arrival as reference of the port
# budgets when the constraints are read, so they come after the wires. A load that the
# constraints set is timed only once the SPEF is read again.
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
read_spef $flow_dir/final_$corner.spef

# Check that every net with a load has its wires
set bare_nets 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads && [incr bare_nets] <= 5} {
        puts "no parasitics on [get_full_name $net]"
    }
}
if {$bare_nets} {
    error "$bare_nets loaded nets have no parasitics"
}

# Report the worst paths and the totals
set prefix $reports/final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-6s %-5s setup WNS %7s TNS %8s  hold WNS %7s TNS %8s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts [read [open ${prefix}_summary.txt]]
