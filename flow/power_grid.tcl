# Power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan_swap
run_hook power_grid
set block [ord::get_db_block]

# Supply connections
# The SRAM's periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows, Metal5 across and TopMetal1 up and down. The TopMetal1 stripes are
# the block's supply pins; TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_v
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Lay each Metal5 strap along the middle of a row, clear of the rails
# A strap over a rail would cover the landing of that rail's stacked vias to TopMetal1. Over a
# rail of the other net that is a short, and over its own rail the vias merge into one along the
# whole strap, a wall across Metal2 to Metal4. The grid generator can't mend either with a
# horizontal layer, so the straps join TopMetal1 alone.
add_pdn_stripe -grid core -layer $strap_layer_h -width $strap_width_h -pitch $strap_pitch_h \
    -offset [expr {2.5 * $row_height}] -spacing [expr {$strap_pitch_h / 2 - $strap_width_h}] -starts_with GROUND
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width_v -pitch $strap_pitch_v -offset [expr {$strap_pitch_v / 4}]
# Keep the rails' stacked vias one cut wide
# A stack as wide as the TopMetal1 stripe closes four Metal2 and Metal4 tracks at every rail, and
# along each stripe those columns left the vertical routes short of room.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_v] -max_columns 1
add_pdn_connect -grid core -layers [list $strap_layer_h $strap_layer_v]

# SRAM grid
# Metal5 straps cross the macro's Metal4 supply pins. The pitch leaves several straps over the
# short VDD! pins at the pin edge as well as over VDDARRAY!.
set sram_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $macro_halo
add_pdn_stripe -grid sram -layer $strap_layer_h -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_h]
add_pdn_connect -grid sram -layers [list $strap_layer_h $strap_layer_v]

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                error "$net has a wire on TopMetal2"
            }
        }
    }
}

save_stage 4_power_grid
