# Abstract and netlists of the routed block

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $env(HANDOFF_DIR)

# Read the routed design
read_libraries
read_db $flow_dir/final.odb

# Write the abstract
# Every layer that carries metal is blocked over the whole die, so the chip routes over the block on
# TopMetal2 alone, where its grid joins the supply pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
puts "wrote $handoff_dir/$top.lef"

# Write the netlists, with and without supplies
write_verilog $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_power.v
puts "wrote $handoff_dir/$top.v and ${top}_power.v"
