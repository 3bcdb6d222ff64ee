# Timing of a revision's routed layout at one corner in one mode

source [file join [file dirname [info script]] eco_setup.tcl]
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set corner_key [string toupper $corner]
set layout [expr {[info exists env(TIMING_DB)] ? $env(TIMING_DB) : "$flow_dir/final.odb"}]
set reports $flow_dir/reports
file mkdir $reports

# Read this corner's views alone
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB_$corner_key)
read_liberty $env(SRAM_LIB_$corner_key)
read_db $layout
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc

# Extract the routed wires at the corner's capacitance
# The kit's extraction rules hold one nominal model, so the corner comes from the SPEF's
# capacitance unit, as sign-off takes it: 12% up at slow (maximum RC), 12% down at fast.
extract_parasitics -ext_model_file $env(RCX_RULES)
set nominal $reports/final_${mode}_${corner}_nominal.spef
write_spef $nominal
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $flow_dir/final_$corner.spef
set source [open $nominal]
set target [open $spef.$mode w]
set header 1
while {[gets $source line] >= 0} {
    if {$header && [regexp {^\*C_UNIT\s+\S+\s+(\S+)} $line -> unit]} {
        set line "*C_UNIT $cap_scale $unit"
        set header 0
    }
    puts $target $line
}
close $source
close $target
file delete $nominal
if {$header} {
    error "no C_UNIT line in the extracted SPEF"
}
file rename -force $spef.$mode $spef
read_spef $spef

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

# Report the worst paths, the limits and the totals
set prefix $reports/final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

# Report the paths through the nets of the metal-only changes
set eco_nets [get_nets -quiet {eco1_* a1_*}]
if {[llength $eco_nets]} {
    report_checks -path_delay max -through $eco_nets -group_path_count 20 -format end > ${prefix}_eco.txt
    report_checks -path_delay min -through $eco_nets -group_path_count 20 -format end >> ${prefix}_eco.txt
    report_checks -path_delay max -through $eco_nets -format full_clock_expanded -fields {slew cap fanout} >> ${prefix}_eco.txt
}

# Tabulate each new net with its driver, routed length and worst slacks
set block [ord::get_db_block]
set table [open ${prefix}_eco_nets.txt w]
puts $table [format "%-34s %-22s %-16s %9s %8s %8s" net driver cell length_um setup_ns hold_ns]
set short {}
foreach net [lsort [lmap eco_net $eco_nets { get_full_name $eco_net }]] {
    set db_net [$block findNet $net]
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
    set driver [net_driver $db_net]
    set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
    set driver_cell [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
    set slacks {}
    foreach kind {max min} {
        set worst ""
        foreach path [find_timing_paths -through [get_nets $net] -path_delay $kind] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }
    lassign $slacks setup hold
    puts $table [format "%-34s %-22s %-16s %9.1f %8s %8s" $net $driver_name $driver_cell $length $setup $hold]
    if {$mode eq "func" && $corner eq "slow" && $eco_path_margin ne "" && $setup ne "-" && $setup < $eco_path_margin} {
        lappend short "$net ($driver_name, $setup ns)"
    }
}
close $table

set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-6s %-5s setup WNS %7s TNS %8s  hold WNS %7s TNS %8s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts [read [open ${prefix}_summary.txt]]

# Hold the grade's new paths to their setup margin
if {[llength $short]} {
    error "new paths keep less than $eco_path_margin ns of setup slack at the slow corner: [join $short {, }]"
}
