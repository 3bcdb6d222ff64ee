# Timing view of the routed block at one corner

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)
set corner_key [string toupper $corner]

# Read this corner's views alone
# With a second corner loaded, the model would take the slow clock-to-output for the fast corner too
# and hide hold misses at the chip.
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB_$corner_key)
read_liberty $env(SRAM_LIB_$corner_key)
read_db $flow_dir/final.odb
read_spef $handoff_dir/${top}_$corner.spef
read_sdc $env(HANDOFF_SDC)

# Check that every net with a load has its wires
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_nets 0
foreach line [split $annotation \n] {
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
    if {$loads} {
        incr bare_nets
    }
}
if {$bare_nets} {
    error "$bare_nets loaded nets have no parasitics at $corner"
}

# Write the timing view
set liberty $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
puts "wrote $liberty"

# Report the worst slack that the view was written with
puts [format "%s setup WNS %s hold WNS %s" $corner \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
