// HARQ combiner top

module harq_combiner #(
  parameter int NCHAN = 48
) (
  input  logic        llr_valid,
  input  logic        llr_head,
  input  logic [47:0] llr_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [5:0]  out_chan,
  output logic [63:0] out_value,
  output logic [87:0] out_pos,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [3:0]  ring_node_id,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains replace the scan drivers in the layout, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         ring_rst_n;

  logic [5:0]   lookup_index;
  logic [10:0]  lookup_entry;
  logic         table_write;
  logic [5:0]   table_index;
  logic [10:0]  table_wdata;
  logic [10:0]  table_rdata;

  logic         head_accepted;
  logic         head_dropped;
  logic [47:0]  head_data;
  logic [5:0]   drop_reasons;
  logic         beat_dropped;
  logic         burst_open;
  logic         input_busy;
  logic         steer_busy;
  logic         output_busy;

  logic         beat_valid;
  logic         beat_start;
  logic [5:0]   beat_channel;
  logic [3:0]   beat_size;
  logic [10:0]  beat_length;
  logic [9:0]   beat_base;
  logic [10:0]  beat_position;
  logic         beat_write;
  logic         beat_overwrite;
  logic [63:0]  beat_values;

  logic [87:0]  lane_position;
  logic [87:0]  tag;

  logic [7:0]   request_valid;
  logic [79:0]  request_row;
  logic         request_write;
  logic         request_overwrite;
  logic [31:0]  request_update;
  logic [255:0] request_value;
  logic [255:0] bank_data;

  logic         slot_valid;
  logic         slot_start;
  logic [5:0]   slot_channel;
  logic [8:0]   slot_bank;
  logic [1:0]   slot_shift;

  logic         ring_start;
  logic         ring_start_write;
  logic [7:0]   ring_start_addr;
  logic [31:0]  ring_start_wdata;
  logic         bridge_idle;
  logic         core_down;
  logic         ring_done;
  logic [1:0]   ring_done_code;
  logic [31:0]  ring_done_rdata;
  logic         access;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         access_error;
  logic [31:0]  access_rdata;

  // Synchronize the resets
  harq_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  harq_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_pin_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n)
  );

  // Decode headers and weight the LLRs
  harq_input #(
    .NCHAN(NCHAN)
  ) u_input (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid),
    .llr_head(llr_head),
    .llr_data(llr_data),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .head_accepted(head_accepted),
    .head_dropped(head_dropped),
    .head_data(head_data),
    .drop_reasons(drop_reasons),
    .beat_dropped(beat_dropped),
    .burst_open(burst_open),
    .input_busy(input_busy),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_channel(beat_channel),
    .beat_size(beat_size),
    .beat_length(beat_length),
    .beat_base(beat_base),
    .beat_position(beat_position),
    .beat_write(beat_write),
    .beat_overwrite(beat_overwrite),
    .beat_values(beat_values)
  );

  harq_channel_table #(
    .NCHAN(NCHAN)
  ) u_table (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_enable(table_write),
    .write_index(table_index),
    .write_entry(table_wdata),
    .read_index(table_index),
    .read_entry(table_rdata),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry)
  );

  // Walk the lanes through the circular buffer
  harq_position u_position (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .beat_length(beat_length),
    .beat_position(beat_position),
    .lane_position(lane_position)
  );

  harq_tag u_tag (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .beat_size(beat_size),
    .lane_position(lane_position),
    .tag(tag)
  );

  // Send the words to the banks
  harq_steer_in u_steer_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_channel(beat_channel),
    .beat_length(beat_length),
    .beat_base(beat_base),
    .beat_position(beat_position),
    .beat_write(beat_write),
    .beat_overwrite(beat_overwrite),
    .beat_values(beat_values),
    .steer_busy(steer_busy),
    .request_valid(request_valid),
    .request_row(request_row),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update),
    .request_value(request_value),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_channel(slot_channel),
    .slot_bank(slot_bank),
    .slot_shift(slot_shift)
  );

  // Combine in the eight banks
  harq_bank u_bank_0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[0]),
    .request_row(request_row[9:0]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[3:0]),
    .request_value(request_value[31:0]),
    .write_data(bank_data[31:0])
  );

  harq_bank u_bank_1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[1]),
    .request_row(request_row[19:10]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[7:4]),
    .request_value(request_value[63:32]),
    .write_data(bank_data[63:32])
  );

  harq_bank u_bank_2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[2]),
    .request_row(request_row[29:20]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[11:8]),
    .request_value(request_value[95:64]),
    .write_data(bank_data[95:64])
  );

  harq_bank u_bank_3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[3]),
    .request_row(request_row[39:30]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[15:12]),
    .request_value(request_value[127:96]),
    .write_data(bank_data[127:96])
  );

  harq_bank u_bank_4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[4]),
    .request_row(request_row[49:40]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[19:16]),
    .request_value(request_value[159:128]),
    .write_data(bank_data[159:128])
  );

  harq_bank u_bank_5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[5]),
    .request_row(request_row[59:50]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[23:20]),
    .request_value(request_value[191:160]),
    .write_data(bank_data[191:160])
  );

  harq_bank u_bank_6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[6]),
    .request_row(request_row[69:60]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[27:24]),
    .request_value(request_value[223:192]),
    .write_data(bank_data[223:192])
  );

  harq_bank u_bank_7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid[7]),
    .request_row(request_row[79:70]),
    .request_write(request_write),
    .request_overwrite(request_overwrite),
    .request_update(request_update[31:28]),
    .request_value(request_value[255:224]),
    .write_data(bank_data[255:224])
  );

  // Gather the results and drive the outputs
  harq_steer_out u_steer_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_channel(slot_channel),
    .slot_bank(slot_bank),
    .slot_shift(slot_shift),
    .bank_data(bank_data),
    .tag(tag),
    .output_busy(output_busy),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_chan(out_chan),
    .out_value(out_value),
    .out_pos(out_pos)
  );

  // Serve the register ring
  harq_ring_node u_ring_node (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .node_id(ring_node_id),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .start(ring_start),
    .start_write(ring_start_write),
    .start_addr(ring_start_addr),
    .start_wdata(ring_start_wdata),
    .bridge_idle(bridge_idle),
    .core_down(core_down),
    .done(ring_done),
    .done_code(ring_done_code),
    .done_rdata(ring_done_rdata)
  );

  harq_ring_bridge u_ring_bridge (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .start(ring_start),
    .start_write(ring_start_write),
    .start_addr(ring_start_addr),
    .start_wdata(ring_start_wdata),
    .bridge_idle(bridge_idle),
    .core_down(core_down),
    .done(ring_done),
    .done_code(ring_done_code),
    .done_rdata(ring_done_rdata),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  harq_regs #(
    .NCHAN(NCHAN)
  ) u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .head_accepted(head_accepted),
    .head_dropped(head_dropped),
    .head_data(head_data),
    .drop_reasons(drop_reasons),
    .beat_dropped(beat_dropped),
    .burst_open(burst_open),
    .pipeline_busy(input_busy || steer_busy || output_busy)
  );

  // Drive the chain outputs low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
