# Parasitics and timing view of the routed block at one corner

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
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

# Extract the routed wires
extract_parasitics -ext_model_file $env(RCX_RULES)
set nominal_spef $handoff_dir/work/${top}_nominal_$corner.spef
write_spef $nominal_spef

# Scale the wire capacitance to the corner
# The kit's extraction rules hold one nominal model, so the corner's capacitance comes from the
# SPEF's capacitance unit, as sign-off takes it (12% up at slow, 12% down at fast).
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $handoff_dir/${top}_$corner.spef
set source [open $nominal_spef]
set target [open $spef w]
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
if {$header} {
    error "no C_UNIT line in $nominal_spef"
}
file delete $nominal_spef
puts "wrote $spef with C_UNIT $cap_scale"
read_spef $spef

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
