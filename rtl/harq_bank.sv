// Combine bank

module harq_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [9:0]  request_row,
  input  logic        request_write,
  input  logic        request_overwrite,
  input  logic [3:0]  request_update,
  input  logic [31:0] request_value,
  output logic [31:0] write_data
);

  logic        request_valid_q;
  logic [9:0]  request_row_q;
  logic        request_write_q;
  logic        request_overwrite_q;
  logic [3:0]  request_update_q;
  logic [31:0] request_value_q;

  logic        access_valid_q;
  logic [9:0]  access_row_q;
  logic        access_write_q;
  logic        access_overwrite_q;
  logic [3:0]  access_update_q;
  logic [31:0] access_value_q;
  logic        match_newest_q;
  logic        match_middle_q;
  logic        match_oldest_q;

  logic        combine_valid_q;
  logic [9:0]  combine_row_q;
  logic        combine_write_q;
  logic        combine_overwrite_q;
  logic [3:0]  combine_update_q;
  logic [31:0] combine_value_q;
  logic [31:0] read_data_q;
  logic        forward_newest_q;
  logic        forward_middle_q;
  logic        forward_oldest_q;

  logic        write_valid_q;
  logic [9:0]  write_row_q;
  logic        write_write_q;
  logic [31:0] write_data_q;

  logic        middle_written_q;
  logic [31:0] middle_data_q;
  logic [31:0] oldest_data_q;

  logic        request_clk;
  logic        access_clk;
  logic        combine_clk;
  logic        write_clk;
  logic        middle_clk;
  logic        oldest_clk;

  logic        newest_hit;
  logic        middle_hit;
  logic        oldest_hit;
  logic        read_enable;
  logic        write_enable;
  logic [31:0] read_data;
  logic [31:0] result;

  // Keep the clamp nets for revision A1, which registers them on spare flops
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0] bank_saturated;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gate the data registers of each stage
  harq_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  harq_clock_gate u_access_gate (
    .clk(clk),
    .enable(request_valid_q),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  harq_clock_gate u_combine_gate (
    .clk(clk),
    .enable(access_valid_q),
    .test_enable(scan_en),
    .gated_clk(combine_clk)
  );

  harq_clock_gate u_write_gate (
    .clk(clk),
    .enable(combine_valid_q),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  harq_clock_gate u_middle_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  harq_clock_gate u_oldest_gate (
    .clk(clk),
    .enable(middle_written_q),
    .test_enable(scan_en),
    .gated_clk(oldest_clk)
  );

  // Track beats through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
      combine_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      middle_written_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
      access_valid_q <= request_valid_q;
      combine_valid_q <= access_valid_q;
      write_valid_q <= combine_valid_q;
      middle_written_q <= write_enable;
    end
  end

  // Take the request
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_row_q <= '0;
      request_write_q <= 1'b0;
      request_overwrite_q <= 1'b0;
      request_update_q <= '0;
      request_value_q <= '0;
    end else begin
      request_row_q <= request_row;
      request_write_q <= request_write;
      request_overwrite_q <= request_overwrite;
      request_update_q <= request_update;
      request_value_q <= request_value;
    end
  end

  // Match the row against the three writes in flight
  // The beats one, two and three ahead write their words at the next three edges.
  assign newest_hit = access_valid_q && access_write_q && access_row_q == request_row_q;
  assign middle_hit = combine_valid_q && combine_write_q && combine_row_q == request_row_q;
  assign oldest_hit = write_valid_q && write_write_q && write_row_q == request_row_q;

  // Drop the read that meets a write of the same row at the same edge
  // The macro has no conflict handling, and the word comes from forwarding instead.
  assign read_enable = request_valid_q && !oldest_hit;

  // Register the matches with the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_newest_q <= 1'b0;
      match_middle_q <= 1'b0;
      match_oldest_q <= 1'b0;
      forward_newest_q <= 1'b0;
      forward_middle_q <= 1'b0;
      forward_oldest_q <= 1'b0;
    end else begin
      match_newest_q <= newest_hit;
      match_middle_q <= middle_hit;
      match_oldest_q <= oldest_hit;
      forward_newest_q <= match_newest_q;
      forward_middle_q <= match_middle_q;
      forward_oldest_q <= match_oldest_q;
    end
  end

  // Carry the beat through the access stage
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_row_q <= '0;
      access_write_q <= 1'b0;
      access_overwrite_q <= 1'b0;
      access_update_q <= '0;
      access_value_q <= '0;
    end else begin
      access_row_q <= request_row_q;
      access_write_q <= request_write_q;
      access_overwrite_q <= request_overwrite_q;
      access_update_q <= request_update_q;
      access_value_q <= request_value_q;
    end
  end

  // Read and write the macro
  harq_sram_bank u_sram_bank (
    .clk(clk),
    .read_enable(read_enable),
    .read_row(request_row_q),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_row(write_row_q),
    .write_data(write_data_q)
  );

  // Capture the read data beside the macro
  always_ff @(posedge combine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
      combine_row_q <= '0;
      combine_write_q <= 1'b0;
      combine_overwrite_q <= 1'b0;
      combine_update_q <= '0;
      combine_value_q <= '0;
    end else begin
      read_data_q <= read_data;
      combine_row_q <= access_row_q;
      combine_write_q <= access_write_q;
      combine_overwrite_q <= access_overwrite_q;
      combine_update_q <= access_update_q;
      combine_value_q <= access_value_q;
    end
  end

  // Combine each byte
  for (genvar k = 0; k < 4; k++) begin : g_byte
    harq_combine u_combine (
      .forward_newest(forward_newest_q),
      .forward_middle(forward_middle_q),
      .forward_oldest(forward_oldest_q),
      .newest_byte(write_data_q[8*k+:8]),
      .middle_byte(middle_data_q[8*k+:8]),
      .oldest_byte(oldest_data_q[8*k+:8]),
      .read_byte(read_data_q[8*k+:8]),
      .value(combine_value_q[8*k+:8]),
      .update(combine_update_q[k]),
      .overwrite(combine_overwrite_q),
      .result(result[8*k+:8]),
      .saturated(bank_saturated[k])
    );
  end

  // Load the write register
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q <= '0;
      write_write_q <= 1'b0;
      write_data_q <= '0;
    end else begin
      write_row_q <= combine_row_q;
      write_write_q <= combine_write_q;
      write_data_q <= result;
    end
  end

  assign write_enable = write_valid_q && write_write_q;
  assign write_data = write_data_q;

  // Keep the two older writes for forwarding
  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_data_q <= '0;
    end else begin
      middle_data_q <= write_data_q;
    end
  end

  always_ff @(posedge oldest_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_data_q <= '0;
    end else begin
      oldest_data_q <= middle_data_q;
    end
  end

endmodule
