# Scan chain check: eight chains, one clock each, every flop once, no synchronizer first stage
# at a chain's end or ahead of a foreign flop

source [file join [file dirname [info script]] layout.tcl]
set sync_first_pattern {(^|[./])sync_first(\[\d+\])?($|\$)}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net past buffers and inverters, as instance terminals
proc loads_of {net {depth 0}} {
    set loads {}
    if {$depth > 32} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[loads_of [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
# An AND gate that lets a chain's end out in scan mode only
proc scan_mode_gate {inst} {
    if {![string match sg13g2_and2* [[$inst getMaster] getName]]} {
        return 0
    }
    set control [[$inst findITerm B] getNet]
    expr {$control ne "NULL" && [reaches_from_port $control scan_mode]}
}
proc reaches_from_port {net name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $name}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_repeater $inst] || [scan_mode_gate $inst])} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
puts "[dict size $flops] scan flops"

# Follow each chain from scan_in to scan_out
set seen {}
for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain == 7 ? "clk_ring" : "clk_core"}]
    set in_term [$block findBTerm scan_in\[$chain\]]
    set out_term [$block findBTerm scan_out\[$chain\]]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$next ne ""} {
                    fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        set name [$next getName]
        if {[dict exists $seen $name]} {
            fail "$name is in chain $chain and in chain [dict get $seen $name]"
            break
        }
        dict set seen $name $chain
        set clock [clock_root [[$next findITerm CLK] getNet]]
        if {$clock ne $want} {
            fail "$name in chain $chain is clocked by '$clock', not $want"
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$last eq "" || $net eq "NULL" || ![reaches_port $net scan_out\[$chain\]]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    } elseif {[regexp $sync_first_pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain ($want): $length flops"
}

# Every flop in a chain, and each synchronizer first stage feeding its own second stage alone
dict for {name inst} $flops {
    if {![dict exists $seen $name]} {
        fail "$name is in no chain"
    }
    if {[regexp $sync_first_pattern $name]} {
        set readers [lsort -unique [lmap iterm [loads_of [[$inst findITerm Q] getNet]] { [$iterm getInst] getName }]]
        if {[llength $readers] != 1} {
            fail "synchronizer stage $name feeds [llength $readers] flops: [lrange $readers 0 3]"
        }
    }
}

finish check_scan
