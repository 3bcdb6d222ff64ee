# Layout picture

foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF IMAGE} {
    if {![info exists env($name)] || ($name ne "IMAGE" && ![file exists $env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CHECK_DEF)

# Show cells, macros and wires, without fill and supply
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# IMAGE_WIDTH in pixels, 1200 unless given
set width [expr {[info exists env(IMAGE_WIDTH)] ? $env(IMAGE_WIDTH) : 1200}]
save_image -width $width $env(IMAGE)
