# ECO1: lost_first makes a burst fresh

source [file join [file dirname [info script]] eco_setup.tcl]
set eco_skip [turned_down_spares eco1]
open_eco_base $env(ECO_BASE)
run_hook eco_change1
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Open an incremental routing session before any change
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Find the register and the two header bits
set target [register_of u_input.context_fresh_q]
set first_register [register_of {u_input.in_data_q[22]}]
set first [[$first_register findITerm Q] getNet]
set lost_first [[[register_of {u_input.in_data_q[32]}] findITerm Q] getNet]
puts "fresh register [$target getName], first [$first getName], lost_first [$lost_first getName]"

# Find where first enters the gates that feed only the fresh register
# A gate outside that cone which reads first directly is copied onto a spare, so that the
# other registers it feeds keep first alone.
set cone_depth 8
set own [exclusive_cone $target $cone_depth]
puts "gates that feed only [$target getName]: [dict keys $own]"
set entries {}
dict for {name inst} $own {
    foreach iterm [gate_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![net_reaches $net $first_register $cone_depth]} continue
        if {[buffered_source $net] eq $first} {
            lappend entries [list $iterm direct {}]
            continue
        }
        set shared [[net_driver $net] getInst]
        set kind [gate_kind $shared]
        if {$kind eq ""} {
            error "first reaches [$inst getName]/[[$iterm getMTerm] getName] through [$shared getName], which no spare kind can copy"
        }
        set reads_first 0
        foreach input [gate_inputs $shared] {
            if {[buffered_source [$input getNet]] eq $first} {
                incr reads_first
            } elseif {[net_reaches [$input getNet] $first_register $cone_depth]} {
                error "first reaches [$shared getName] by more than one level"
            }
        }
        if {!$reads_first} {
            error "first reaches [$shared getName] only through other gates"
        }
        lappend entries [list $iterm copy $shared]
    }
}
# A register whose enable went into a clock gate may read first on its own data pin
set data [$target findITerm D]
if {![llength $entries] && [$data getNet] ne "NULL" && [buffered_source [$data getNet]] eq $first} {
    lappend entries [list $data direct {}]
}
if {![llength $entries]} {
    error "first does not reach the data input of [$target getName]"
}

# Form first or lost_first
set sinks [lmap entry $entries { inst_point [[lindex $entry 0] getInst] }]
set nor [take_spare nor2 [list [net_point $first] [net_point $lost_first] {*}$sinks] "first nor lost_first"]
set fresh_n [wire_gate $nor [dict create A $first B $lost_first] eco1_fresh_n]
set inv [take_spare inv [list [inst_point $nor] {*}$sinks] "fresh"]
set fresh [wire_gate $inv [dict create A $fresh_n] eco1_fresh]
check_fanout $first
check_fanout $lost_first

# Feed fresh to the cone in place of first
set copies 0
foreach entry $entries {
    lassign $entry iterm how shared
    set sink [$iterm getInst]
    if {$how eq "direct"} {
        puts "[$sink getName]/[[$iterm getMTerm] getName] takes fresh in place of [[$iterm getNet] getName]"
        rewire $iterm $fresh
        continue
    }
    set points [list [inst_point $inv] [inst_point $sink]]
    set inputs [dict create]
    foreach input [gate_inputs $shared] {
        set pin [[$input getMTerm] getName]
        if {[buffered_source [$input getNet]] eq $first} {
            dict set inputs $pin $fresh
        } else {
            dict set inputs $pin [$input getNet]
            lappend points [net_point [$input getNet]]
        }
    }
    set copy [take_spare [gate_kind $shared] $points "copy of [$shared getName] on fresh"]
    set output [wire_gate $copy $inputs eco1_fresh_copy$copies]
    dict for {pin net} $inputs {
        check_fanout $net
    }
    puts "[$sink getName]/[[$iterm getMTerm] getName] takes [$copy getName], a copy of [$shared getName] on fresh"
    rewire $iterm $output
    incr copies
}
check_fanout $fresh

# Lead long new nets through spare buffers
buffer_spare_nets

# Route the touched nets again and check the result
set rerouted [reroute_touched $reports]
set failures [check_eco_layout $reports]
puts "ECO1: [llength $eco_spares] spares, $rerouted nets rerouted"
write_eco_record $reports/eco_change1.tsv
write_register_map $flow_dir/eco_registers.tsv
if {$failures} {
    error "ECO1 layout has $failures failed checks"
}
write_eco_views $flow_dir
