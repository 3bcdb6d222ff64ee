# Scan stitching by location

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_spares
run_hook scan_stitch
set block [ord::get_db_block]

# Flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_ring}} {
        error "flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

# Keep each synchronizer's first stage right ahead of its second, so that its output still
# feeds one flop only and no chain ends on it.
proc flop_center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc units_of {flops} {
    global sync_first_pattern
    set follower {}
    foreach inst $flops {
        if {![regexp $sync_first_pattern [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![is_scan_flop [$load getInst]]} {
            error "synchronizer stage [$inst getName] does not feed exactly one flop"
        }
        dict set follower [$inst getName] [$load getInst]
    }
    set second {}
    dict for {name inst} $follower {
        dict set second [$inst getName] 1
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $second [$inst getName]]} continue
        set unit [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend unit [dict get $follower [$inst getName]]
        }
        lappend units [list {*}[flop_center $inst] $unit]
    }
    puts "[dict size $follower] synchronizer pairs kept together"
    return $units
}

# Order units in a U: up the west half of the slice in bands, then down the east half, so that
# a chain starts and ends near its pins on the south edge.
set band_height [expr {4 * $row_height}]
proc snake {units upward} {
    global band_height
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 1] / $band_height))}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set band [lsort -real -index 0 [dict get $bands $key]]
        if {!$east} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set east [expr {!$east}]
    }
    return $order
}
proc u_order {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    concat [snake [lrange $units 0 [expr {$half - 1}]] 1] [snake [lrange $units $half end] 0]
}

# Split the clk_core flops into slices of equal length, west to east
set chains {}
set core_units [lsort -real -index 0 [units_of [dict get $domains clk_core]]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [u_order [lrange $core_units $first $last]]
}
dict set chains $ring_chain [u_order [units_of [dict get $domains clk_ring]]]

# Wire each chain from scan_in to scan_out
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}
set report [open $flow_dir/reports/scan_chains.txt w]
dict for {chain units} $chains {
    set net [port_net scan_in\[$chain\]]

    # Put a delay cell between scan_in and the first flop, beside the flop
    # The port budget counts from the registers' mean clock arrival, so a port that feeds a flop
    # straight has no more hold margin than that flop's lateness against the mean, which a flop
    # behind a clock gate lacks. The delay cell carries the margin on every chain.
    set first [lindex [lindex $units 0] 2 0]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_in_delay_cell] scan_in_delay_$chain]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_delayed_$chain]
    [$delay findITerm X] connect $net
    set box [$first getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1

    set length 0
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
            incr length
        }
    }

    # Free scan_out from the tie cell that the RTL leaves on it
    set out_term [$block findBTerm scan_out\[$chain\]]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[regexp {tie(lo|hi)} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    # Gate the chain's end with scan_mode, so that scan_out stays low outside test as the RTL
    # has it, and needs no budget in the functional mode.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [$block findNet scan_mode]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $gated_net
    set box [[lindex [lindex $units end] 2 end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1

    # Drive the port from a buffer, as every other output port is
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $gated_net
    set out_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm X] connect $out_net
    $out_term connect $out_net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts $report "chain $chain [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}] $length flops"
}
close $report
puts [read [open $flow_dir/reports/scan_chains.txt]]

global_connect
save_stage 7_scan_stitch
