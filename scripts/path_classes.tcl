# Worst slack by path class

# Stop with a FAIL line
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {STD_LIB SRAM_LIB CLASS_NETLIST CLASS_SPEF CLASS_SDC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file isfile $env($name)]} {
        fail "$name names no file: $env($name)"
    }
}
foreach name {CLASS_CORNER CLASS_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $env(CLASS_CORNER)
if {$corner ni {slow fast}} {
    fail "CLASS_CORNER is slow or fast, not '$corner'"
}
set netlist [file normalize $env(CLASS_NETLIST)]
set spef [file normalize $env(CLASS_SPEF)]
set sdc [file normalize $env(CLASS_SDC)]
set report_file [file normalize $env(CLASS_REPORT)]
file mkdir [file dirname $report_file]

# Read the design
# The constraints source the shared ones by paths from the top of the checkout, so the script
# moves there whatever folder it was started in.
cd [file dirname [file dirname [file normalize [info script]]]]
puts "path_classes: $corner corner, $netlist"
read_liberty $env(STD_LIB)
read_liberty $env(SRAM_LIB)
read_verilog $netlist
link_design harq_combiner
puts "path_classes: parasitics from $spef"
read_spef $spef
set ::clock_tree_built 1
puts "path_classes: constraints from $sdc"
read_sdc $sdc

# Check that every loaded net has parasitics
set bare_nets 0
set idle_nets 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "unparsed line of the annotation report: $line"
    }
    if {![llength $net] || $net eq "NULL"} {
        incr idle_nets
        continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {!$loads} {
        incr idle_nets
        continue
    }
    if {[incr bare_nets] <= 5} {
        puts "no parasitics on [get_full_name $net]"
    }
}
puts "path_classes: loaded nets without parasitics $bare_nets, unloaded $idle_nets"
if {$bare_nets} {
    fail "$bare_nets loaded nets have no parasitics in $spef"
}

# Collect the cells and pins of each class
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set read_cells [get_cells -quiet u_bank_*.read_data_q*]
set write_cells [get_cells -quiet u_bank_*.write_data_q*]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_data_pins {}
foreach pin $sram_inputs {
    if {[get_name $pin] ni {A_CLK B_CLK}} {
        lappend sram_data_pins $pin
    }
}
set reset_pins [get_pins -quiet -hierarchical */RESET_B]
set core_cells [all_registers -clock clk_core -cells]
puts "path_classes: [llength $sram_cells] SRAMs with [llength $sram_data_pins] data pins,\
 [llength $read_cells] read_data_q and [llength $write_cells] write_data_q registers,\
 [llength $reset_pins] reset pins, [llength $core_cells] clk_core registers"
foreach {label objects} [list SRAMs $sram_cells read_data_q $read_cells write_data_q $write_cells \
        "reset pins" $reset_pins] {
    if {![llength $objects]} {
        fail "the netlist has no $label"
    }
}

# Index each set by name
proc name_set {objects} {
    set names {}
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}
set sram_names [name_set $sram_cells]
set read_names [name_set $read_cells]
set write_names [name_set $write_cells]
set sram_pin_names [name_set $sram_inputs]
set reset_names [name_set $reset_pins]

# List the data inputs of registers, clock and reset pins aside
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[get_name $pin] in {CLK RESET_B}} continue
        if {[sta::is_clock $pin]} continue
        lappend pins $pin
    }
    return $pins
}
set read_data_pins [data_pins $read_cells]
set write_data_pins [data_pins $write_cells]

# Name the register of an endpoint, bit indices aside
proc register_of {pin_name} {
    set cell [lindex [split $pin_name /] 0]
    regsub {\$_.*$} $cell {} cell
    regsub {(\[\d+\])+$} $cell {} cell
    return $cell
}

# Describe a path end in one line
proc describe {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set role [$path_end check_role]
    if {[$path_end is_path_delay]} {
        set role "max_delay ($role)"
    }
    list [get_property $path_end slack] $role $start $end
}

# Keep the worst path of a class, and the options that report it again
set results {}
set details {}
proc keep {class side found} {
    global results details
    set found [lsort -real -index 0 $found]
    if {![llength $found]} {
        fail "class '$class' selects no path"
    }
    set worst [lindex $found 0]
    lassign $worst slack role start end
    dict set results $class $worst
    puts [format "path_classes: %-38s %8.3f  %s -> %s" $class $slack $start $end]
    # Report a register's start through its output pin, since -from takes only clock pins.
    set via [expr {[llength [get_ports -quiet $start]] ? "-from" : "-through"}]
    lappend details $class [list -path_delay $side $via $start -to $end]
    return $found
}

# Find the paths of one class
proc record {class side args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        if {![$path_end is_unconstrained]} {
            lappend found [describe $path_end]
        }
    }
    keep $class $side $found
}

puts "path_classes: setup"
record "read data into read_data_q" max -from $sram_cells -to $read_data_pins
record "combine, read_data_q to write_data_q" max -from $read_cells -to $write_data_pins
record "into the SRAM pins" max -to $sram_data_pins

# Search the other register-to-register paths of clk_core
# Every clk_core endpoint is searched with its worst path from a clk_core register. The read and
# write registers are searched again from the starts that the classes above leave out, since their
# worst path may belong to a class and hide a slower one that does not.
set core_no_sram {}
set core_no_read {}
foreach cell $core_cells {
    set name [get_full_name $cell]
    if {![dict exists $sram_names $name]} {
        lappend core_no_sram $cell
    }
    if {![dict exists $read_names $name]} {
        lappend core_no_read $cell
    }
}
set endpoint_total [sta::endpoint_count]
set others {}
foreach {search from to} [list all $core_cells [get_clocks clk_core] read $core_no_sram $read_data_pins \
        write $core_no_read $write_data_pins] {
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count $endpoint_total \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $ends {
        if {[$path_end is_unconstrained] || [$path_end check_role] ne "setup"} continue
        set end_pin [get_property $path_end endpoint]
        if {[get_property $end_pin is_port]} continue
        if {[get_name [get_property $path_end endpoint_clock]] ne "clk_core"} continue
        set end [get_full_name $end_pin]
        if {[dict exists $sram_pin_names $end] || [dict exists $reset_names $end]} continue
        set end_cell [lindex [split $end /] 0]
        if {$search eq "all" && ([dict exists $read_names $end_cell] || [dict exists $write_names $end_cell])} continue
        lappend others [describe $path_end]
    }
}
set others [keep "other clk_core register to register" max $others]
set worst_registers {}
foreach other $others {
    set register [register_of [lindex $other 3]]
    if {[dict exists $worst_registers $register]} continue
    dict set worst_registers $register $other
    if {[dict size $worst_registers] == 3} break
}

# Time the crossings between the clocks
record "crossing clk_core to clk_ring" max -from [get_clocks clk_core] -to [get_clocks clk_ring]
record "crossing clk_ring to clk_core" max -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Time the reset recovery
record "reset recovery" max -to $reset_pins

puts "path_classes: hold"
record "hold into the SRAM pins" min -to $sram_data_pins
record "hold, everything" min

# Take the clock arrivals, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    list $clock $early $late [expr {($early + $late) / 2.0}]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
puts "path_classes: clock arrivals"
set register_times {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $sram_names $cell]} continue
    lappend register_times [lindex [arrival $pin] 3]
}
set register_mean [mean $register_times]
set bank_lines {}
foreach sram $sram_cells {
    set bank [lindex [split [get_full_name $sram] .] 0]
    set label $bank
    if {[regexp {_(lo|hi)$} [get_full_name $sram] -> half]} {
        append label " $half"
    }
    lassign [arrival [get_pins [get_full_name $sram]/B_CLK]] clock early late sram_time
    set read_times {}
    foreach cell [get_cells $bank.read_data_q*] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $pin] eq "CLK"} {
                lappend read_times [lindex [arrival $pin] 3]
            }
        }
    }
    if {![llength $read_times]} {
        fail "$bank has no read_data_q clock pins"
    }
    set read_mean [mean $read_times]
    lappend bank_lines [format "%-9s %8.3f %8.3f %8.3f %10.3f %8.3f" $label $early $late $sram_time $read_mean \
        [expr {$read_mean - $sram_time}]]
}

# Write the report
set period [get_property [get_clocks clk_core] period]
set out [open $report_file w]
puts $out "Path classes of harq_combiner, $corner corner, clk_core period [format %.3f $period] ns"
puts $out "netlist     $netlist"
puts $out "parasitics  $spef"
puts $out "constraints $sdc"
puts $out ""
puts $out [format "%-38s %-20s %8s  %s" class check slack "startpoint -> endpoint"]
dict for {class worst} $results {
    lassign $worst slack role start end
    puts $out [format "%-38s %-20s %8.3f  %s -> %s" $class $role $slack $start $end]
}
puts $out ""
puts $out "Worst distinct registers of the other clk_core paths"
dict for {register worst} $worst_registers {
    lassign $worst slack role start end
    puts $out [format "%-38s %-20s %8.3f  %s -> %s" $register $role $slack $start $end]
}
puts $out ""
puts $out "Clock arrivals of clk_core in ns, midway between early and late"
puts $out [format "register clock pins, SRAMs aside: %.3f mean of %d" $register_mean [llength $register_times]]
puts $out [format "%-9s %8s %8s %8s %10s %8s" bank "B_CLK" "" "" read_data_q offset]
puts $out [format "%-9s %8s %8s %8s %10s %8s" "" early late midway mean ""]
foreach line $bank_lines {
    puts $out $line
}
puts $out ""
puts $out "Worst path of each class"
foreach {class options} $details {
    puts $out ""
    puts $out "== $class"
    with_output_to_variable text [list report_checks {*}$options -format full_clock_expanded -digits 3]
    puts $out [string trim $text]
}
close $out
puts "path_classes: report in $report_file"
puts "path_classes: PASS"
