# Stand-alone constraints of the routed block in one mode

source [file join [file dirname [info script]] corners.tcl]
set handoff_dir $env(HANDOFF_DIR)
set mode $env(HANDOFF_MODE)
set corners {slow typ fast}

# Read every hand-off corner with its parasitics
# The mode's SDC then takes as reference of the port budgets the register nearest the mean clock
# arrival at all three corners at once, with the routed wires timed.
define_corners {*}$corners
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
foreach corner $corners {
    set key [string toupper $corner]
    read_liberty -corner $corner $env(STD_LIB_$key)
    read_liberty -corner $corner $env(SRAM_LIB_$key)
}
read_db $flow_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc

# Write the constraints as the timer holds them
set written $handoff_dir/work/${mode}_written.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel

# Drop the writer's header and the library of the port driver
# A library name would tie the driver to the slow corner, where the mode's own SDC takes the cell
# from whichever corner is loaded. The zero input transitions are the default.
set body {}
set started 0
foreach line $lines {
    if {!$started} {
        set started [string match "current_design *" $line]
        if {!$started} continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
        regsub -all { -input_transition_(rise|fall) 0\.0+} $line {} line
    }
    lappend body $line
}
if {![llength $body]} {
    error "$written has no current_design line"
}
set text [join $body \n]

# Refuse anything left of the sign-off helper
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        error "$written still holds '$word'"
    }
}

# Find the reference register of each clock's budgets
set references {}
foreach line $body {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock budgets count from [dict size $pins] reference pins: [dict keys $pins]"
    }
}

# Write the hand-off SDC
set sdc $handoff_dir/${top}_$mode.sdc
set channel [open $sdc.part w]
puts $channel "# $top $mode mode, hand-off constraints"
puts $channel "# Written on $flow_dir/final.odb from $constraint_dir/$mode.sdc."
puts $channel "# Port budgets count from the clock arrival at the -reference_pin register of their clock, the"
puts $channel "# register nearest the mean clock arrival at the slow, typical and fast corners."
puts $channel $text
close $channel
file rename -force $sdc.part $sdc
puts "wrote $sdc"

# Report how far each reference register is from its clock's mean
foreach clock [dict keys $references] {
    set pin [lindex [dict keys [dict get $references $clock]] 0]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set arrival [clock_arrival [get_pins $pin] $corner]
        puts [format "%s %s reference %s at %s: arrival %.4f ns, mean %.4f ns, %+.1f ps" \
            $mode $clock $pin $corner $arrival $mean [expr {1000 * ($arrival - $mean)}]]
    }
}
