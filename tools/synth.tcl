# Synthesis of harq_combiner

set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out

# Libraries at the slow corner
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
set no_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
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
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(FLOW_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
