# Synthesis of harq_combiner

set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out

set power [expr {[info exists env(POWER)] ? $env(POWER) : "base"}]

# Libraries at the slow corner
# Scan flops come in after the floorplan, and clock gates only where the RTL places them, but for
# the low-power layout, whose synthesis adds them on enable registers.
set no_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
if {$power eq "lp"} {
    set no_use [lsearch -all -inline -not -exact $no_use sg13g2_slgcp_1]
}
read_liberty -dont_use $no_use $env(STD_LIB_SLOW)
read_liberty $env(SRAM_LIB_SLOW)
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
set_thread_count $env(THREADS)

# Sources
read_rtl -top $top {*}$env(DESIGN_FILES)

# Registers stay as written, so that the layout can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy harq_sat_add

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Constraints
set scan_controls_free 1
set flow_sdc $env(FLOW_SDC)
set held_exceptions {}

# Clock gating of the low-power layout
# Gates take the scan enable as test enable in layout. gatesyn takes no enable of a register whose
# clear lies on a path exception or is timed to two clocks (SEQ-011 then counts only the registers
# without a reset), and every clear comes through the reset bypass from the reset ports, under a
# max-delay exception, and from scan_mode, which the constraints time to both clocks. So lp's
# synthesis reads a copy of the constraints without the resets' max delay and scan_mode's clk_ring
# budget; its reports time the netlist without them. Layout and sign-off read the constraints whole.
if {$power eq "lp"} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
    set func_sdc [file join $env(CONSTRAINT_DIR) func.sdc]
    set channel [open $func_sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    foreach line $lines {
        if {[regexp {^set_max_delay .*-from \$resets$} $line]
            || [regexp {^\s*set_input_delay \{\*\}\$ring_edge .*-add_delay \$scan_controls$} $line]} {
            lappend held_exceptions [string trim $line]
        } else {
            lappend kept $line
        }
    }
    if {[llength $held_exceptions] != 3} {
        error "expected three lines to hold back in $func_sdc, found [llength $held_exceptions]"
    }
    set channel [open $out/func_gating.sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    set channel [open $flow_sdc]
    set text [read $channel]
    close $channel
    if {![regsub "source $func_sdc\n" $text "source $out/func_gating.sdc\n" text]} {
        error "$flow_sdc does not source $func_sdc"
    }
    set flow_sdc $out/flow_gating.sdc
    set channel [open $flow_sdc w]
    puts -nonewline $channel $text
    close $channel
    foreach line $held_exceptions {
        puts "held back from synthesis: $line"
    }
}
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $flow_sdc

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
