# Common set-up of the metal-only ECO stages

source [file join [file dirname [info script]] corners.tcl]

# A one-fold spare gate drives a new wire up to eco_max_span, and a spare buffer up to
# eco_buffer_reach. The reach is sized for a one-fold buffer, the weakest that the clusters may
# hold, whose 0.3 pF load limit it meets with the 20% margin of the flow's own repair.
set eco_max_span 350.0
set eco_buffer_reach 1000.0

# Spares that timing has turned down, by grade and stage
# At 8.0 ns each new path of the grade must keep eco_path_margin of setup slack at the slow corner,
# timed on the flow's extraction with the grade's wire scale (flow/eco_timing.tcl fails the stage
# otherwise). A spare whose path keeps less is named here under its stage, and the stage then takes
# the next free spare of the kind. Every new path of both stages kept 0.93 ns or more (run
# g125-eco-1), so none is turned down.
set eco_turned_down [dict create \
    base {eco1 {} a1 {}} \
    g125 {eco1 {} a1 {}}]
set eco_path_margin [dict get {base {} g125 0.1} $grade]
if {[info exists ::env(ECO_PATH_MARGIN)]} {
    set eco_path_margin $::env(ECO_PATH_MARGIN)
}
proc turned_down_spares {stage} {
    dict get $::eco_turned_down $::grade $stage
}
set eco_skip {}

set eco_touched [dict create]
set eco_spares {}
set eco_registers {}

# Spare kinds by master name
set spare_kinds {
    inv      {^sg13g2_inv_1$}
    nand2    {^sg13g2_nand2_1$}
    nor2     {^sg13g2_nor2_1$}
    a21oi    {^sg13g2_a21oi_1$}
    mux2     {^sg13g2_mux2_1$}
    buffer   {^sg13g2_buf_\d+$}
    flop     {^sg13g2_sdfrbpq_1$}
}

# Kind of an ordinary gate, for clones
proc gate_kind {inst} {
    set master [[$inst getMaster] getName]
    dict for {kind pattern} $::spare_kinds {
        if {$kind ne "flop" && [regexp $pattern $master]} {
            return $kind
        }
    }
    return ""
}

# Open the routed database that the change starts from, with both corners
proc open_eco_base {path} {
    read_corner_libraries
    read_db $path
    source $::env(RC_SETTINGS)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register whose output net has this name
proc register_of {name} {
    set driver [net_driver [find_net $name]]
    if {$driver eq "" || ![is_scan_flop [$driver getInst]]} {
        error "net $name is not driven by a register"
    }
    return [$driver getInst]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_point {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "net [$net getName] has no driver"
    }
    inst_point [$driver getInst]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]]}
}

# A spare is free while its data inputs are tied off and its output drives nothing. A spare flop
# drives its scan chain, so only its data input tells.
proc spare_free {inst kind} {
    if {$kind eq "flop"} {
        return [is_tie_net [[$inst findITerm D] getNet]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Spare flops serve only on an ungated leaf of clk_core.
proc spare_on_core_leaf {inst} {
    set clock [[$inst findITerm CLK] getNet]
    expr {$clock ne "NULL" && [clock_root $clock] eq "clk_core" && ![behind_gate $clock]}
}

# Free spares of a kind, nearest first by the summed distance to the points
proc spare_candidates {kind points} {
    set pattern [dict get $::spare_kinds $kind]
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![regexp $pattern [[$inst getMaster] getName]]} continue
        if {![spare_free $inst $kind]} continue
        if {$kind eq "flop" && ![spare_on_core_leaf $inst]} continue
        set here [inst_point $inst]
        set cost 0.0
        foreach point $points {
            set cost [expr {$cost + [distance $here $point]}]
        }
        lappend ranked [list $cost $inst]
    }
    lsort -real -index 0 $ranked
}

# Take the nearest free spare of a kind, skipping the names that timing has turned down
proc take_spare {kind points role} {
    foreach candidate [spare_candidates $kind $points] {
        lassign $candidate cost inst
        if {[lsearch -exact $::eco_skip [$inst getName]] >= 0} {
            puts "skip [$inst getName] for $role"
            continue
        }
        lappend ::eco_spares [list [$inst getName] [[$inst getMaster] getName] $role {*}[inst_point $inst]]
        puts [format "spare %s (%s) for %s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $role {*}[inst_point $inst]]
        return $inst
    }
    error "no free spare of kind $kind for $role"
}

# Move a pin to another net, through the dont-touch marks of spares and tie nets
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    touch $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# Net that carries a net's signal and can take one more load within the fanout limit of 8
# The net itself while it has room. A net at the limit hands the load to the net of its buffer
# tree (from its source down through buffers, so every net of it carries the same value) that has
# room and whose driver lies nearest the point; with none, the net itself, and the fanout check
# then stops the stage.
proc net_with_room {net point} {
    if {[llength [net_loads $net]] < 8} {
        return $net
    }
    set best ""
    set best_distance 0
    set seen [dict create]
    set front [list [buffered_source $net]]
    while {[llength $front]} {
        set next {}
        foreach candidate $front {
            if {[dict exists $seen [$candidate getName]]} continue
            dict set seen [$candidate getName] 1
            set loads [net_loads $candidate]
            if {[llength $loads] < 8 && [net_driver $candidate] ne ""} {
                set d [distance [net_point $candidate] $point]
                if {$best eq "" || $d < $best_distance} {
                    set best $candidate
                    set best_distance $d
                }
            }
            foreach load $loads {
                set inst [$load getInst]
                if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![regexp {^spare_} [$inst getName]]} {
                    set output [gate_output $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    if {$best eq ""} {
        return $net
    }
    puts [format "net %s is at the fanout limit; %s carries its value, %.1f um away" [$net getName] [$best getName] $best_distance]
    return $best
}

# Wire a spare gate: inputs by pin name, output onto a new net
proc wire_gate {inst inputs output_name} {
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        rewire $iterm [net_with_room $net [inst_point $inst]]
    }
    set output [new_net $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            rewire $iterm $output
        }
    }
    return $output
}

# Stop where a net would pass the fanout limit of the constraints
proc check_fanout {net} {
    set loads [llength [net_loads $net]]
    if {$loads > 8} {
        error "net [$net getName] has $loads loads, over the limit of 8"
    }
}

# Lead a long new net through spare buffers, each beside the cell that drives the next stretch.
# Scan inputs stay on the net, which keeps the scan chains as they were.
proc buffer_long_net {net max_span} {
    set driver [net_driver $net]
    set from [inst_point [$driver getInst]]
    set loads [lmap iterm [net_loads $net] { expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm} }]
    set far 0.0
    set target $from
    foreach iterm $loads {
        set span [distance $from [inst_point [$iterm getInst]]]
        if {$span > $far} {
            set far $span
            set target [inst_point [$iterm getInst]]
        }
    }
    if {$far <= $max_span} {
        return
    }
    set steps [expr {int(ceil($far / $::eco_buffer_reach))}]
    set source $net
    set name [$net getName]
    for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $target 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $target 1] - [lindex $from 1])}]
        set buffer [take_spare buffer [list [list $x $y]] "repeater $step of $name"]
        set source [wire_gate $buffer [dict create A $source] ${name}_repeater$step]
    }
    foreach iterm $loads {
        rewire $iterm $source
    }
    puts [format "net %s spans %.0f um, led through %d spare buffers" $name $far $steps]
}

# Lead every long net that a used spare drives through spare buffers
proc buffer_spare_nets {} {
    set block [ord::get_db_block]
    foreach row $::eco_spares {
        set inst [$block findInst [lindex $row 0]]
        set output [gate_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            buffer_long_net [$output getNet] $::eco_max_span
        }
    }
}

# Reroute the touched nets on Metal2 to Metal5
# The detailed router keeps every sound wire but may shift a few neighbours to make way. Antennas
# are cured by metal bridges alone, since no cell may be added.
proc reroute_touched {reports} {
    set block [ord::get_db_block]
    set count 0
    dict for {name _} $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "rerouting $count touched nets"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -bridge_antennas -verbose 1
    return $count
}

# Check what a metal-only change must keep: no cell moved, added or removed, and clean routes
proc check_eco_layout {reports} {
    set block [ord::get_db_block]
    set failures 0
    set violations [check_antennas -report_file $reports/eco_antennas.txt]
    puts "antenna violations: $violations"
    if {$violations} {
        incr failures
    }
    detailed_route -check_only -output_drc $reports/eco_drc.rpt
    if {![file exists $reports/eco_drc.rpt]} {
        error "the router's checker wrote no $reports/eco_drc.rpt"
    }
    set text [string trim [read [open $reports/eco_drc.rpt]]]
    set markers [llength [regexp -all -inline -nocase -line {violation} $text]]
    if {$text ne "" && !$markers} {
        set markers 1
    }
    puts "router markers: $markers"
    if {$markers} {
        incr failures
    }
    dict for {name _} $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            puts "FAIL: touched net $name has no wire"
            incr failures
        }
    }
    return $failures
}

# Record the spares and nets of the change
proc write_eco_record {path} {
    set out [open $path w]
    puts $out "# spare\tmaster\trole\tx_um\ty_um"
    foreach row $::eco_spares {
        lassign $row name master role x y
        puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $name $master $role $x $y]
    }
    puts $out "# touched nets: [dict size $::eco_touched]"
    foreach name [lsort [dict keys $::eco_touched]] {
        puts $out "net\t$name"
    }
    close $out
    puts "wrote $path"
}

# Register correspondence: the spare flop that stands for each new RTL register
proc write_register_map {path} {
    set out [open $path w]
    puts $out "# layout_instance\trtl_register"
    foreach pair $::eco_registers {
        puts $out [join $pair \t]
    }
    close $out
    puts "wrote $path"
}

# Write the final views, then a functional netlist for the equivalence check without the scan
# outputs and without the spares left free. Both edits only go to that netlist.
proc write_eco_views {flow_dir} {
    set block [ord::get_db_block]
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v

    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            [$bterm getNet] setDoNotTouch 0
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
    foreach inst [$block getInsts] {
        if {[string match scan_out_gate_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set kind [expr {[is_scan_flop $inst] ? "flop" : "gate"}]
        if {[regexp {tie(lo|hi)} [[$inst getMaster] getName]]} continue
        if {[spare_free $inst $kind]} {
            lappend free $inst
        }
    }
    foreach inst $free {
        set scan_in [$inst findITerm SCD]
        set scan_out [$inst findITerm Q]
        if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
            set source [$scan_in getNet]
            foreach iterm [[$scan_out getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $source
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }

    # Drop the tie cells that now tie nothing
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![regexp {tie(lo|hi)} [[$inst getMaster] getName]]} continue
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        if {$net ne "NULL" && [llength [net_loads $net]]} continue
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    write_verilog $flow_dir/final_functional.v
}

# Net behind any chain of buffers
proc buffered_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc is_gate {inst} {
    expr {![is_scan_flop $inst] && ![[$inst getMaster] isBlock] && ![regexp {tie(lo|hi)} [[$inst getMaster] getName]]}
}

proc gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gate_inputs {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Gates of a net's fan-in, back to registers, ports and macros
proc fanin_gates {net depth} {
    set gates [dict create]
    set front [list $net]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {![is_gate $inst] || [dict exists $gates [$inst getName]]} continue
            dict set gates [$inst getName] $inst
            foreach iterm [gate_inputs $inst] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $gates
}

# Tell whether a register's output reaches a net through gates
proc net_reaches {net register depth} {
    if {[buffered_source $net] eq [[$register findITerm Q] getNet]} {
        return 1
    }
    dict for {name inst} [fanin_gates $net $depth] {
        foreach iterm [gate_inputs $inst] {
            set source [$iterm getNet]
            if {$source ne "NULL" && [net_driver $source] ne "" && [[net_driver $source] getInst] eq $register} {
                return 1
            }
        }
    }
    return 0
}

# Gates of a register's data cone whose every load lies in that cone
proc exclusive_cone {register depth} {
    set data [[$register findITerm D] getNet]
    set cone [fanin_gates $data $depth]
    set own [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        dict for {name inst} $cone {
            if {[dict exists $own $name]} continue
            set output [[gate_output $inst] getNet]
            set inside 1
            foreach iterm [net_loads $output] {
                set load [$iterm getInst]
                if {$load eq $register && [[$iterm getMTerm] getName] eq "D"} continue
                if {[dict exists $own [$load getName]]} continue
                set inside 0
                break
            }
            if {$inside && ![llength [$output getBTerms]]} {
                dict set own $name $inst
                set grown 1
            }
        }
    }
    return $own
}
