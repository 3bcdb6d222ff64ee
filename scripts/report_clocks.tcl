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
# The timer sees an extraction only once it is read back from a SPEF (as the flow's final timing
# does), so the extraction is written to CLOCK_SPEF and read back. CLOCK_SPEF_UNREAD=1 leaves the
# extraction unread, as this report did up to release 1.1; it is there only to show the check below
# failing.
set unread [expr {[info exists env(CLOCK_SPEF_UNREAD)] && $env(CLOCK_SPEF_UNREAD) eq "1"}]
if {$routed} {
    if {![info exists env(CLOCK_SPEF)]} {
        puts "FAIL: CLOCK_SPEF is not set"
        exit 1
    }
    extract_parasitics -ext_model_file $env(RCX_RULES)
    if {!$unread} {
        write_spef $env(CLOCK_SPEF)
        read_spef $env(CLOCK_SPEF)
    }
    puts "parasitics: extracted[expr {$unread ? ", not read back" : ", written to and read from $env(CLOCK_SPEF)"}]"

    # Every loaded net of a clock tree must have its wires
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bare_clock_nets 0
    set bare_nets 0
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set port 0
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
            set port 1
        }
        if {![llength $driver]} {
            puts "FAIL: unparsed line of the annotation report: $line"
            exit 1
        }
        if {$port} {
            set net [get_nets -quiet [get_full_name $driver]]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {![llength $net] || $net eq "NULL"} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {!$loads} continue
        incr bare_nets
        # A clock net: its driver carries a clock, or the database marks it as a clock net
        if {$port} {
            set clock_net [expr {[get_full_name $driver] in $clock_ports}]
        } else {
            set clock_net [expr {[catch {sta::is_clock $driver} carries] ? 0 : $carries}]
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
            set clock_net 1
        }
        if {$clock_net && [incr bare_clock_nets] <= 5} {
            puts "no parasitics on clock net [get_full_name $net]"
        }
    }
    puts "loaded nets without parasitics: $bare_nets, of them on a clock tree: $bare_clock_nets"
    if {$bare_clock_nets} {
        puts "FAIL: $bare_clock_nets loaded clock nets have no parasitics, so their arrivals would be timed without wires"
        exit 1
    }
    # The other nets do not set a clock arrival. Read from a DEF, an instance whose name holds a '/'
    # is taken by the timer for a level of hierarchy, so the SPEF does not read back onto the data
    # nets that touch one (about 3,200 on A0); the flow's final timing reads its database and has
    # every net.
} else {
    source $env(RC_SETTINGS)
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Sort clock pins into those of registers, clock gates and SRAMs, with each rising-edge arrival
# midway between early and late
set times {}
set pin_times {}
set unclocked 0
# CLOCK_ARRIVALS, when set, names a file that gets every pin's early and late arrival
set arrivals_file {}
if {[info exists env(CLOCK_ARRIVALS)] && $env(CLOCK_ARRIVALS) ne ""} {
    set arrivals_file [open $env(CLOCK_ARRIVALS) w]
}
proc add_pin {pin kind} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        incr ::unclocked
        return
    }
    dict lappend ::times "$clock $kind" [expr {($early + $late) / 2}]
    dict set ::pin_times [get_full_name $pin] [expr {($early + $late) / 2}]
    if {$::arrivals_file ne ""} {
        puts $::arrivals_file "[get_full_name $pin] $clock $kind $early $late"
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
if {$arrivals_file ne ""} {
    close $arrivals_file
}
puts "clock pins without a rising clock arrival: $unclocked"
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

# Each bank's SRAM clock against its read-data registers
# A bank holds one SRAM, or two halves (u_sram_lo and u_sram_hi), each reported on its own.
for {set bank 0} {$bank < 8} {incr bank} {
    set sram_pins [lsort [lmap name [dict keys $pin_times] {
        expr {[regexp "^u_bank_$bank\\.u_sram_bank\\.u_sram(_lo|_hi)?/B_CLK\$" $name] ? $name : [continue]}
    }]]
    set reads {}
    dict for {name time} $pin_times {
        if {[string match "u_bank_$bank.read_data_q\\\[*/CLK" $name]} {
            lappend reads $time
        }
    }
    if {![llength $sram_pins] || [llength $reads] != 32} {
        puts "FAIL: bank $bank has no clocked SRAM clock pin u_bank_$bank.u_sram_bank.u_sram*/B_CLK or not 32 clocked read-data registers ([llength $reads])"
        exit 1
    }
    set read_mean [expr {[tcl::mathop::+ {*}$reads] / 32.0}]
    foreach sram_pin $sram_pins {
        set sram_time [dict get $pin_times $sram_pin]
        set label $bank
        if {[regexp {_(lo|hi)/B_CLK$} $sram_pin -> half]} {
            append label " $half"
        }
        puts [format "bank %s at %s: SRAM clock %.3f ns, read-data registers %.3f to %.3f ns, %.3f ns after the SRAM" \
            $label $corner $sram_time [tcl::mathfunc::min {*}$reads] [tcl::mathfunc::max {*}$reads] [expr {$read_mean - $sram_time}]]
    }
}
