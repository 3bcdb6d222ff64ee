# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 7_scan_stitch
run_hook place_detail
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Hang every load of an input port behind the port's buffer, then keep the port nets as they are
# Spares and scan stitching join scan_en and scan_mode at their ports, and repair would otherwise
# move loads back onto a port net too, where they meet the port with no buffer between.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match clk_* [$bterm getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer NULL
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer ne "NULL"} {
            set buffered [[$buffer findITerm X] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst ne $buffer && [$iterm isInputSignal]} {
                    set kept [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $buffered
                    $inst setDoNotTouch $kept
                }
            }
        }
    }
    $net setDoNotTouch 1
}

# Repair slew, load and fanout; scan_en and the resets get their buffer trees here
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Legalize around the fixed spares, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement
check_placement -verbose
global_connect

# Timing at the slow corner, clocks ideal
estimate_parasitics -placement
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max > $reports/place_summary.txt
report_tns >> $reports/place_summary.txt
report_worst_slack -min >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
puts [read [open $reports/place_summary.txt]]

save_stage 8_place
write_def $flow_dir/8_place.def
write_verilog $flow_dir/8_place.v

# Write a functional netlist for the equivalence check, without the scan outputs that the RTL
# ties low and without the spare cells, which no output shows
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_out_gate_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue

    # Splice spare flops out of their chains, so that no chain net is left without a driver.
    set scan_in [$inst findITerm SCD]
    set scan_out [$inst findITerm Q]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
        set source [$scan_in getNet]
        foreach iterm [[$scan_out getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $source
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
write_verilog $flow_dir/8_place_functional.v
