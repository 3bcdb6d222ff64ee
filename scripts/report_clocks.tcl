# Clock insertion delay and skew

# Read the kit's views of one corner and the DEF named by CHECK_DEF
foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF CLOCK_CORNER CLOCK_SDC STD_LIB SRAM_LIB RCX_RULES RC_SETTINGS} {
    if {![info exists env($name)] || ![file exists $env($name)] && $name ne "CLOCK_CORNER"} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
set corner $env(CLOCK_CORNER)
puts "clock trees of $env(CHECK_DEF) at the $corner corner"
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB)
read_liberty $env(SRAM_LIB)
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)

# Extract routed wires, or estimate them on a placed design
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $env(RCX_RULES)
} else {
    source $env(RC_SETTINGS)
    estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? "extracted" : "estimated from placement"}]"

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        return {}
    }
    list $clock [expr {($early + $late) / 2}]
}

# Sort clock pins into those of registers, clock gates and SRAMs
set times {}
proc add_pin {pin kind} {
    set found [arrival $pin]
    if {[llength $found]} {
        lassign $found clock time
        dict lappend ::times "$clock $kind" $time
    }
}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        add_pin $pin sram
        continue
    }
    set gate 0
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other direction] eq "output" && [sta::is_clock $other]} {
            set gate 1
        }
    }
    add_pin $pin [expr {$gate ? "gate" : "register"}]
}
if {![dict size $times]} {
    puts "FAIL: no clock reaches a register"
    exit 1
}

# Report each group
set rows {}
foreach key [lsort [dict keys $times]] {
    lassign $key clock kind
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $kind $mean
    lappend rows [format "%-8s %-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts [format "%-8s %-5s %-8s %6s %8s %8s %8s %8s" clock corner pins count min mean max skew]
foreach row $rows {
    puts $row
}
dict for {clock kinds} $means {
    if {[dict exists $kinds sram] && [dict exists $kinds register]} {
        puts [format "%s SRAM lead at %s: %.3f ns" $clock $corner [expr {[dict get $kinds register] - [dict get $kinds sram]}]]
    }
}
