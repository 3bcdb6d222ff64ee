# Two-corner set-up of the stages behind the clock trees

source [file join [file dirname [info script]] setup.tcl]

# Read the slow corner for setup and the fast one for hold
proc read_corner_libraries {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(STD_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty -corner slow $::env(STD_LIB_SLOW)
    read_liberty -corner slow $::env(SRAM_LIB_SLOW)
    read_liberty -corner fast $::env(STD_LIB_FAST)
    read_liberty -corner fast $::env(SRAM_LIB_FAST)
}

# Open a stage with both corners. Behind the trees the clocks are propagated and the port budgets
# count from the registers' mean arrival.
proc open_corner_stage {name {tree_built 1}} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
    source $::env(RC_SETTINGS)
    scale_wire_capacitance {slow fast}
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
}

# Arrival of a clock's rising edge at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# Add the SRAMs' own hold margin to the uncertainty at their clock pins, for hold repair alone
proc sram_hold_uncertainty {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::sram_clock_pins {
            set_clock_uncertainty -hold [expr {$::sram_hold_margin + 0.05}] [get_pins [$inst getName]/$pin]
        }
    }
}
