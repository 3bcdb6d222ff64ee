# Write a stage's database as DEF, for the open tools that read no database of the flow

# Run in the layout tool as: STAGE_DB=A.odb STAGE_DEF=A.def <tool> -exit scripts/stage_def.tcl
foreach name {TECH_LEF STD_LEF SRAM_LEF STAGE_DB STAGE_DEF} {
    if {![info exists env($name)] || ($name ne "STAGE_DEF" && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
