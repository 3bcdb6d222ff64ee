# Clock arrivals of the routed netlist in the static timer alone, from the flow's own views
#
# Reads one corner's Liberty, the flow's routed netlist (CLOCK_NETLIST) and the SPEF that the flow's
# final timing wrote and read (CLOCK_SPEF), and writes every register and SRAM clock pin's early
# and late rising arrival to CLOCK_ARRIVALS, in the form that scripts/report_clocks.tcl writes, so
# that scripts/compare_arrivals.py can set the two side by side. A loaded clock net without
# parasitics fails, as in the report.
foreach name {STD_LIB SRAM_LIB CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC} {
    if {![info exists env($name)] || ![file exists $env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
if {![info exists env(CLOCK_ARRIVALS)] || ![info exists env(TOP)]} {
    puts "FAIL: CLOCK_ARRIVALS or TOP is not set"
    exit 1
}
read_liberty $env(STD_LIB)
read_liberty $env(SRAM_LIB)
read_verilog $env(CLOCK_NETLIST)
link_design $env(TOP)
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
read_spef $env(CLOCK_SPEF)
puts "timer: $env(CLOCK_NETLIST) with $env(CLOCK_SPEF)"

# Loaded clock nets without parasitics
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
    if {![llength $net]} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {!$loads} continue
    incr bare_nets
    if {$port} {
        set clock_net [expr {[get_full_name $driver] in $clock_ports}]
    } else {
        set clock_net [expr {[catch {sta::is_clock $driver} carries] ? 0 : $carries}]
    }
    if {$clock_net && [incr bare_clock_nets] <= 5} {
        puts "no parasitics on clock net [get_full_name $net]"
    }
}
puts "loaded nets without parasitics: $bare_nets, of them on a clock tree: $bare_clock_nets"
if {$bare_clock_nets} {
    puts "FAIL: $bare_clock_nets loaded clock nets have no parasitics"
    exit 1
}

# Every register and SRAM clock pin
set out [open $env(CLOCK_ARRIVALS) w]
set count 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        incr unclocked
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : "register"}]
    puts $out "[get_full_name $pin] $clock $kind $early $late"
    incr count
}
close $out
puts "clock pins: $count, without a rising clock arrival: $unclocked"
