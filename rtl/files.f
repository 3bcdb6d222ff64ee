harq_sync.sv
harq_reset_sync.sv
harq_clock_gate.sv
harq_sram_bank.sv
harq_sat_add.sv
harq_combine.sv
harq_bank.sv
harq_channel_table.sv
harq_input.sv
harq_position.sv
harq_tag.sv
harq_steer_in.sv
harq_steer_out.sv
harq_ring_node.sv
harq_ring_bridge.sv
harq_regs.sv
harq_combiner.sv
