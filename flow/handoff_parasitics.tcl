# Parasitics of the routed block at each corner

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $env(HANDOFF_DIR)
file mkdir $handoff_dir/work

# Read the routed design
read_libraries
read_db $flow_dir/final.odb

# Extract the routed wires once
extract_parasitics -ext_model_file $env(RCX_RULES)
set nominal_spef $handoff_dir/work/${top}_nominal.spef
write_spef $nominal_spef

# Scale the wire capacitance to each corner
# The kit's extraction rules hold one nominal model, so the corner's capacitance comes from the
# SPEF's capacitance unit, as sign-off takes it (12% up at slow, 12% down at fast).
foreach {corner cap_scale} {slow 1.12 typ 1.0 fast 0.88} {
    set spef $handoff_dir/${top}_$corner.spef
    set source [open $nominal_spef]
    set target [open $spef.part w]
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
        file delete $spef.part
        error "no C_UNIT line in $nominal_spef"
    }
    file rename -force $spef.part $spef
    puts "wrote $spef with C_UNIT $cap_scale"
}
file delete $nominal_spef
