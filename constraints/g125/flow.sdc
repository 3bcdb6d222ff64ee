# Written by scripts/grade_views.py from constraints/flow.sdc for speed grade g125 (clk_core at 8.0 ns); edit the source or flow/settings.tcl and write it again
# Placement and repair constraints

# Leave scan_en and scan_mode free, so that repair also sees the shift paths and pads them for hold.
set scan_controls_free 1
source constraints/g125/func.sdc

# Planned clock schedule of the speed grade, until the trees are built
# Placement and the repair before the tree see the read paths as the tree will leave them: the
# SRAM clock pins earlier than the registers, and the registers behind each bank's combine gate
# later, by the latencies that flow/settings.tcl plans. Synthesis has no cells by these names
# and skips the block. Once the trees are built every clock is propagated, and the latencies are
# taken off again where a session that set them reads these constraints anew.
if {[info exists clock_tree_built] && $clock_tree_built} {
    unset_clock_latency [get_pins -quiet {u_bank_*.u_sram_bank.u_sram/A_CLK u_bank_*.u_sram_bank.u_sram/B_CLK}]
    unset_clock_latency [all_registers -clock_pins]
} else {
    set schedule_sram_pins [get_pins -quiet {u_bank_*.u_sram_bank.u_sram/A_CLK u_bank_*.u_sram_bank.u_sram/B_CLK}]
    set schedule_combine_pins {}
    foreach gate [get_pins -quiet u_bank_*.u_combine_gate.u_cell/GCLK] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $gate]] {
            if {[get_property $pin direction] eq "input"} {
                lappend schedule_combine_pins $pin
            }
        }
    }
    if {[llength $schedule_sram_pins] && [llength $schedule_combine_pins]} {
        set_clock_latency -0.75 $schedule_sram_pins
        set_clock_latency 0.6 $schedule_combine_pins
    }
}
