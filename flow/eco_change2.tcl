# A1: sticky saturation flag on STATUS bit 8

source [file join [file dirname [info script]] eco_setup.tcl]
set eco_skip [turned_down_spares a1]
open_eco_base $env(ECO_BASE)
run_hook eco_change2
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Open an incremental routing session before any change
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Find the status flag's register and its kept next state
set status [register_of u_regs.status_reserved_q]
set status_next [find_net u_regs.status_reserved_next]
if {[[$status findITerm D] getNet] ne $status_next} {
    error "[$status getName]/D is not on [$status_next getName]"
}
set status_point [inst_point $status]

# Find each bank's kept clamp nets and its combine valid register
set clamps [dict create]
foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {[regexp {^(u_bank_\d+)\.g_byte\[(\d+)\]\.u_combine\.saturated$} $name -> bank byte]} {
        dict set clamps $bank $byte $net
    }
}
if {![dict size $clamps]} {
    error "no kept clamp nets"
}
puts "banks with clamp nets: [lsort [dict keys $clamps]]"

# Register a clamp of a valid combine beat in each bank
# flag = valid and (c0 or c1 or c2 or c3) = a21oi(nor2(c0, c1), nor2(c2, c3), inv(valid))
set flags {}
foreach bank [lsort -dictionary [dict keys $clamps]] {
    set bytes [dict get $clamps $bank]
    if {[dict size $bytes] != 4} {
        error "$bank has [dict size $bytes] clamp nets, not 4"
    }
    lassign [lmap byte {0 1 2 3} { dict get $bytes $byte }] c0 c1 c2 c3
    set valid [[[register_of $bank.combine_valid_q] findITerm Q] getNet]
    set sources [list [net_point $c0] [net_point $c1] [net_point $c2] [net_point $c3] [net_point $valid]]

    set flop [take_spare flop [list {*}$sources $status_point] "$bank.saturation_q"]
    set flop_point [inst_point $flop]
    set low [take_spare nor2 [list [net_point $c0] [net_point $c1] $flop_point] "$bank clamps 0 and 1"]
    set low_n [wire_gate $low [dict create A $c0 B $c1] a1_${bank}_clamp_low_n]
    set high [take_spare nor2 [list [net_point $c2] [net_point $c3] $flop_point] "$bank clamps 2 and 3"]
    set high_n [wire_gate $high [dict create A $c2 B $c3] a1_${bank}_clamp_high_n]
    set inv [take_spare inv [list [net_point $valid] $flop_point] "$bank valid"]
    set valid_n [wire_gate $inv [dict create A $valid] a1_${bank}_valid_n]
    set gate [take_spare a21oi [list [inst_point $low] [inst_point $high] [inst_point $inv] $flop_point] "$bank saturation"]
    set flag_d [wire_gate $gate [dict create A1 $low_n A2 $high_n B1 $valid_n] a1_${bank}_saturation_d]
    rewire [$flop findITerm D] $flag_d
    foreach net [list $c0 $c1 $c2 $c3 $valid] {
        check_fanout $net
    }

    lappend eco_registers [list [$flop getName] $bank.saturation_q]
    lappend flags [[$flop findITerm Q] getNet]
}

# Gather the bank flags into the status flag, nearest pairs first from the far end
# Levels of nor2 and nand2 alternate, so each level turns the polarity; an odd one out passes an
# inverter to keep in step.
set level 0
set active_high 1
while {[llength $flags] > 1} {
    set kind [expr {$active_high ? "nor2" : "nand2"}]
    set sorted [lsort -real -decreasing -index 0 [lmap net $flags { list [distance [net_point $net] $status_point] $net }]]
    set remaining [lmap item $sorted { lindex $item 1 }]
    set next {}
    set index 0
    while {[llength $remaining]} {
        set first [lindex $remaining 0]
        set remaining [lrange $remaining 1 end]
        if {![llength $remaining]} {
            set inv [take_spare inv [list [net_point $first] $status_point] "flag tree level $level pass"]
            lappend next [wire_gate $inv [dict create A $first] a1_flags_${level}_$index]
            incr index
            break
        }
        set best 0
        set best_distance 1e12
        for {set i 0} {$i < [llength $remaining]} {incr i} {
            set d [distance [net_point $first] [net_point [lindex $remaining $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set second [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        set gate [take_spare $kind [list [net_point $first] [net_point $second] $status_point] "flag tree level $level"]
        lappend next [wire_gate $gate [dict create A $first B $second] a1_flags_${level}_$index]
        incr index
    }
    set flags $next
    set active_high [expr {!$active_high}]
    incr level
}
set any_flag [lindex $flags 0]

# Set wins over clear: D = status_reserved_next | any flag
set keep_n [take_spare inv [list [net_point $status_next] $status_point] "status next"]
set status_next_n [wire_gate $keep_n [dict create A $status_next] a1_status_next_n]
if {$active_high} {
    set any_n [take_spare inv [list [net_point $any_flag] $status_point] "any flag"]
    set any_flag [wire_gate $any_n [dict create A $any_flag] a1_flags_n]
}
set merge [take_spare nand2 [list [inst_point $keep_n] [net_point $any_flag] $status_point] "status flag"]
set status_d [wire_gate $merge [dict create A $status_next_n B $any_flag] a1_status_d]
rewire [$status findITerm D] $status_d
check_fanout $status_next

# Lead long new nets through spare buffers
buffer_spare_nets

# Route the touched nets again and check the result
set rerouted [reroute_touched $reports]
set failures [check_eco_layout $reports]
puts "A1: [llength $eco_spares] spares, $rerouted nets rerouted"
write_eco_record $reports/eco_change2.tsv
write_register_map $flow_dir/eco_registers.tsv
if {$failures} {
    error "A1 layout has $failures failed checks"
}
write_eco_views $flow_dir
