# Clock trees

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 8_place 0
set tree_options $power_tree_options
run_hook clock_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Take the SRAM clock pins off the clock
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $srams {
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk_core"} {
            error "[$inst getName]/$pin is not on clk_core"
        }
        $iterm disconnect
    }
}

# Build a tree for each clock
clock_tree_synthesis -sink_clustering_size $tree_fanout {*}$tree_options

# Time the trees, with the port budgets at their mean arrival
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core slow]
if {$grade_schedule} {
    # A grade's schedule aims the SRAM clock pins at an absolute arrival, since the registers' mean
    # moves with the delays that the schedule adds behind the combine gates
    set sram_target $sram_clock_at
} else {
    set sram_target [expr {$register_mean - $sram_clock_lead}]
}
puts [format "clk_core registers at %.3f ns, SRAM clock pins aimed at %.3f ns" $register_mean $sram_target]

# Tree nets that may feed an SRAM: ungated, on clk_core, from a strong cell with room for one more load
proc tree_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$inst getName]]} continue
        if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> strength] || $strength < $::sram_tap_strength} continue
        if {[llength [$net getITerms]] - 1 >= $::tree_fanout} continue
        if {[clock_root $net] ne "clk_core" || [behind_gate $net]} continue
        lappend drivers $inst
    }
    return $drivers
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of a buffer just outside an SRAM's pin edge, between its clock pins
proc sram_buffer_site {inst} {
    set xs {}
    foreach pin $::sram_clock_pins {
        lassign [centre [[$inst findITerm $pin] getBBox]] x y
        lappend xs $x
    }
    set box [$inst getBBox]
    set offset [expr {$::macro_halo + $::row_height}]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[um [$box yMax]] + $offset}]
    } else {
        set y [expr {[um [$box yMin]] - $offset}]
    }
    list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] $y
}

proc add_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Hang the SRAM clock pins on earlier points of the tree
# Each SRAM gets two buffers of its own: one beside a strong tree cell, so that the tree net gains
# no wire, and one beside the SRAM's clock pins. The tree cell is the one whose arrival, with the
# two buffers and the wire between them, comes nearest the aim.
set report [open $flow_dir/reports/sram_clocks.txt w]
set drivers [tree_drivers]

# Give the SRAMs a branch of their own from the clock port, where the settings ask for it
# The branch buffer stands beside the tree's root cell and feeds every bank's trunk, so that the
# lead does not hang on the tree's shape.
set branch_buffer {}
if {$sram_clock_branch} {
    set port_net [[$block findBTerm clk_core] getNet]
    set root [lindex [lmap iterm [$port_net getITerms] { $iterm getInst }] 0]
    lassign [centre [$root getBBox]] rx ry
    set branch [odb::dbNet_create $block sram_clock_branch]
    $branch setSigType CLOCK
    set branch_buffer [add_buffer $sram_trunk_buffer sram_clock_branch_buffer $port_net $branch $rx [um [[$root getBBox] yMin]]]
    estimate_parasitics -placement
    set drivers [list $branch_buffer]
    puts $report [format "SRAM branch from the clock port beside %s, at %.3f ns" [$root getName] \
        [clock_arrival [get_pins sram_clock_branch_buffer/X] slow]]
}
# A bank of two halves takes one buffer in the channel between their pin edges, amid its four
# clock pins.
set bank_srams [dict create]
foreach inst $srams {
    regexp {u_bank_(\d+)} [$inst getName] -> bank
    dict lappend bank_srams $bank $inst
}
dict for {bank insts} $bank_srams {
    if {[llength $insts] == 1} {
        lassign [sram_buffer_site [lindex $insts 0]] x y
    } else {
        set points {}
        foreach inst $insts {
            foreach pin $sram_clock_pins {
                lappend points [centre [[$inst findITerm $pin] getBBox]]
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    }
    set best {}
    foreach driver $drivers {
        lassign [centre [$driver getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        set arrival [clock_arrival [get_pins [$driver getName]/X] slow]
        set estimate [expr {$arrival + 2 * $sram_stage_delay + $sram_wire_delay * $distance}]
        set miss [expr {abs($estimate - $sram_target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $driver $distance $estimate]
        }
    }
    if {![llength $best]} {
        error "no tree net can feed bank $bank"
    }
    lassign $best miss driver distance estimate
    if {[llength [[[$driver findITerm X] getNet] getITerms]] >= $tree_fanout + ($driver eq $branch_buffer)} {
        set drivers [lsearch -all -inline -not -exact $drivers $driver]
    }

    set trunk [odb::dbNet_create $block sram_clock_trunk_$bank]
    set leaf [odb::dbNet_create $block sram_clock_$bank]
    $trunk setSigType CLOCK
    $leaf setSigType CLOCK
    lassign [centre [$driver getBBox]] dx dy
    set tap_y [um [[$driver getBBox] yMin]]
    add_buffer $sram_trunk_buffer sram_clock_trunk_buffer_$bank [[$driver findITerm X] getNet] $trunk $dx $tap_y
    add_buffer $sram_clock_buffer sram_clock_buffer_$bank $trunk $leaf $x $y
    foreach inst $insts {
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] connect $leaf
        }
    }
    puts $report [format "bank %d: from %s, %.0f um away, estimated at %.3f ns" $bank [$driver getName] $distance $estimate]
}

# A grade's schedule: each bank's combine gate takes its clock through a delay cell
# The read-data registers and the combine registers beside them hang behind the combine gate, so
# they take their clock later than the SRAM by the tap's lead and the cell's delay together. The
# cell sits beside the gate and drives its clock input alone, so its delay does not depend on the
# tree below the gate.
if {$grade_schedule} {
    foreach inst $srams {
        regexp {u_bank_(\d+)} [$inst getName] -> bank
        set gate [$block findInst u_bank_$bank.u_combine_gate.u_cell]
        if {$gate eq "NULL"} {
            error "bank $bank has no combine gate u_bank_$bank.u_combine_gate.u_cell"
        }
        set clock_pin [$gate findITerm CLK]
        set tree_net [$clock_pin getNet]
        if {$tree_net eq "NULL" || [clock_root $tree_net] ne "clk_core" || [behind_gate $tree_net]} {
            error "the combine gate of bank $bank is not on an ungated clk_core tree net"
        }
        set delayed [odb::dbNet_create $block combine_clock_delayed_$bank]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $delayed
        lassign [centre [$gate getBBox]] gx gy
        add_buffer $combine_delay_cell combine_clock_delay_$bank $tree_net $delayed $gx $gy
        puts $report [format "bank %d: combine gate clocked through %s from %s" $bank $combine_delay_cell [$tree_net getName]]
    }
}
global_connect

# Legalize the new buffers and keep them, so that repair leaves the lead and the delays in place
detailed_placement
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]] || [string match combine_clock_delay_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
check_placement -verbose

# Check the spare flops
# They must hang on ungated leaves, so that a metal revision finds them clocked every cycle.
set gated_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[behind_gate $net] || [clock_root $net] ni {clk_core clk_ring}} {
        puts "spare flop [$inst getName] hangs on [$net getName] behind a clock gate"
        incr gated_spares
    }
}
if {$gated_spares} {
    error "$gated_spares spare flops hang behind clock gates"
}

# Report the SRAM lead and the trees
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core slow]
foreach inst $srams {
    foreach pin $sram_clock_pins {
        set arrival [clock_arrival [get_pins [$inst getName]/$pin] slow]
        puts $report [format "%s/%s at %.3f ns, %.3f ns ahead of the registers" \
            [$inst getName] $pin $arrival [expr {$register_mean - $arrival}]]
    }
}
if {$grade_schedule} {
    # The read-data registers' clock against their bank's SRAM
    foreach inst $srams {
        regexp {u_bank_(\d+)} [$inst getName] -> bank
        set sram_arrival [clock_arrival [get_pins [$inst getName]/B_CLK] slow]
        set sum 0.0
        set count 0
        foreach flop [get_cells -quiet "u_bank_$bank.read_data_q*"] {
            set sum [expr {$sum + [clock_arrival [get_pins [get_full_name $flop]/CLK] slow]}]
            incr count
        }
        if {!$count} {
            error "bank $bank has no read-data registers"
        }
        puts $report [format "bank %d: read-data registers at %.3f ns, %.3f ns after the SRAM clock pins" \
            $bank [expr {$sum / $count}] [expr {$sum / $count - $sram_arrival}]]
    }
}
close $report
puts [read [open $flow_dir/reports/sram_clocks.txt]]

# Hold the SRAM lead to its floors, where the settings give them
if {[llength $sram_lead_floor]} {
    set leads {}
    foreach inst $srams {
        foreach pin $sram_clock_pins {
            lappend leads [expr {$register_mean - [clock_arrival [get_pins [$inst getName]/$pin] slow]}]
        }
    }
    set mean_lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    set least_lead [tcl::mathfunc::min {*}$leads]
    puts [format "SRAM lead at the slow corner: mean %.3f ns (floor %.2f), least %.3f ns (floor %.2f)" \
        $mean_lead [dict get $sram_lead_floor mean] $least_lead [dict get $sram_lead_floor pin]]
    if {$mean_lead < [dict get $sram_lead_floor mean] || $least_lead < [dict get $sram_lead_floor pin]} {
        error "the SRAM clock pins lead the registers by too little"
    }
}
report_clock_latency > $flow_dir/reports/clock_tree_latency.txt
report_worst_slack -max
report_worst_slack -min

save_stage 9_clock_tree
