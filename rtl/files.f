rtl/harq_sync.sv
rtl/harq_reset_sync.sv
rtl/harq_clock_gate.sv
rtl/harq_sram_bank.sv
rtl/harq_sat_add.sv
rtl/harq_combine.sv
rtl/harq_bank.sv
rtl/harq_channel_table.sv
rtl/harq_input.sv
rtl/harq_position.sv
rtl/harq_tag.sv
rtl/harq_steer_in.sv
rtl/harq_steer_out.sv
rtl/harq_ring_node.sv
rtl/harq_ring_bridge.sv
rtl/harq_regs.sv
rtl/harq_combiner.sv
