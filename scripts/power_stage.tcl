# Views of a stage for the power estimate

# Check the inputs
foreach name {TECH_LEF STD_LEF SRAM_LEF STD_LIB_TYP SRAM_LIB_TYP RC_SETTINGS STAGE_DB STAGE_NETLIST STAGE_DEF STAGE_SPEF STAGE_PARASITICS} {
    if {![info exists env($name)] || ($name in {TECH_LEF STD_LEF SRAM_LEF STD_LIB_TYP SRAM_LIB_TYP RC_SETTINGS STAGE_DB} && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
if {$env(STAGE_PARASITICS) ni {placement global_routing}} {
    puts "FAIL: STAGE_PARASITICS is placement or global_routing, not '$env(STAGE_PARASITICS)'"
    exit 1
}
# Read the stage
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_liberty $env(STD_LIB_TYP)
read_liberty $env(SRAM_LIB_TYP)
read_db $env(STAGE_DB)

# Write the netlist, the DEF and the wires as the flow estimates them
write_verilog $env(STAGE_NETLIST)
write_def $env(STAGE_DEF)
source $env(RC_SETTINGS)
estimate_parasitics -$env(STAGE_PARASITICS) -spef_file $env(STAGE_SPEF)
puts "power_stage: wrote $env(STAGE_NETLIST), $env(STAGE_DEF) and $env(STAGE_SPEF)"
