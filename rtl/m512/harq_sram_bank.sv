// Soft-buffer SRAM bank of two half macros

module harq_sram_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [9:0]  read_row,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_row,
  input  logic [31:0] write_data
);

  logic        low_read_enable;
  logic        low_write_enable;
  logic [31:0] low_read_data;
  logic        high_read_enable;
  logic        high_write_enable;
  logic [31:0] high_read_data;
  logic        read_high_q;

  logic [31:0] unused_low_write_port_data;
  logic [31:0] unused_high_write_port_data;

  // Enable only the half that holds the row
  assign low_read_enable = read_enable && !read_row[9];
  assign high_read_enable = read_enable && read_row[9];
  assign low_write_enable = write_enable && !write_row[9];
  assign high_write_enable = write_enable && write_row[9];

  // Remember which half was read last
  // Update only on a read, because the macros hold their output until their next read
  // and the bank may take the word after idle cycles.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_high_q <= read_row[9];
    end
  end

  assign read_data = read_high_q ? high_read_data : low_read_data;

  // Rows 0 to 511
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram_lo (
    .A_CLK(clk),
    .A_MEN(low_write_enable),
    .A_WEN(low_write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_row[8:0]),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_low_write_port_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(low_read_enable),
    .B_WEN(1'b0),
    .B_REN(low_read_enable),
    .B_ADDR(read_row[8:0]),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(low_read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Rows 512 to 1023
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram_hi (
    .A_CLK(clk),
    .A_MEN(high_write_enable),
    .A_WEN(high_write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_row[8:0]),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_high_write_port_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(high_read_enable),
    .B_WEN(1'b0),
    .B_REN(high_read_enable),
    .B_ADDR(read_row[8:0]),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(high_read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
