# Scan chain lengths from the layout

foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF CHAIN_ARGS} {
    if {![info exists env($name)] || ($name ne "CHAIN_ARGS" && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

# Next stops of a chain from a net: scan inputs of flops and the gate at the chain's end, also
# behind buffers and inverters that repair may have put on the way. Each stop comes with its
# inversion.
proc next_stops {net inverted depth} {
    set stops {}
    if {$depth > 32} {
        return $stops
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
            lappend stops [list $iterm $inverted]
            continue
        }
        set inputs 0
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                incr inputs
            } elseif {[$other isOutputSignal]} {
                set output [$other getNet]
            }
        }
        if {$inputs != 1 || $output eq "NULL"} continue
        set flip [expr {[string match *inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        lappend stops {*}[next_stops $output $flip [expr {$depth + 1}]]
    }
    return $stops
}

# Ports behind a net, through the buffers that drive the port
proc ports_behind {net depth} {
    set ports [lmap term [$net getBTerms] { $term getName }]
    if {[llength $ports] || $depth > 8} {
        return $ports
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *buf* [[$inst getMaster] getName]]} continue
        lappend ports {*}[ports_behind [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
    return $ports
}

# Follow each chain from scan_in to scan_out, counting the flops on the way
set args {}
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set ended 0
    while {!$ended} {
        set stops [next_stops $net $inverted 0]
        if {[llength $stops] != 1} {
            puts "FAIL: chain $chain has [llength $stops] ways on after $length flops, at net [$net getName]"
            incr failures
            break
        }
        lassign [lindex $stops 0] iterm inverted
        set inst [$iterm getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            set ended 1
            set ports [ports_behind [[$inst findITerm X] getNet] 0]
            if {"scan_out\[$chain\]" ni $ports} {
                puts "FAIL: chain $chain ends on $ports"
                incr failures
            }
            break
        }
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} {
            puts "FAIL: chain $chain is cut after $length flops"
            incr failures
            break
        }
    }
    if {$inverted} {
        puts "FAIL: chain $chain is inverted"
        incr failures
    }
    puts "chain $chain: $length flops"
    lappend args "+chain$chain=$length"
}
if {$failures} {
    exit 1
}
set file [open $env(CHAIN_ARGS) w]
puts $file [join $args " "]
close $file
