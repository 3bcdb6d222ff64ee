# Layer check: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2

source [file join [file dirname [info script]] layout.tcl]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc layers_of_wire {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 11} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

# Signal wires and pins
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        foreach layer [layers_of_wire $wire] {
            if {$layer ni $signal_layers} {
                fail "signal net [$net getName] has wire on $layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $signal_layers} {
                    fail "signal pin [$bterm getName] is on $layer"
                }
            }
        }
    }
}
puts "$wired signal nets carry wires"

# Supply wires and pins
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            incr count
            if {[$wire isVia]} {
                set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
                        fail "[$net getName] has a via to TopMetal2"
                    }
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "[$net getName] has a wire on TopMetal2"
            }
        }
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr pins
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    puts "[$net getName]: $count supply shapes, $pins pins"
    if {!$pins} {
        fail "[$net getName] has no supply pin"
    }
}

finish check_layers
