// Two-port 512-word SRAM model for simulation

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input  [31:0] A_BM,
  input         A_DLY,
  output [31:0] A_DOUT,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input  [31:0] B_BM,
  input         B_DLY,
  output [31:0] B_DOUT,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Leave the array uninitialized so that the simulator fills it at random
  logic [31:0] array [512];
  logic [31:0] read_word;

  realtime last_write_time = -1.0;
  logic [8:0] last_write_address = '0;
  realtime last_read_time = -2.0;
  logic [8:0] last_read_address = '0;
  realtime a_edge_time = -1.0;
  realtime b_edge_time = -1.0;

  assign A_DOUT = '0;
  assign B_DOUT = read_word;

  // Stop the run, printing the verdict before the error ends it
  task automatic fail(string message);
    $display("BENCH FAIL");
    $error("%m: %s", message);
    $finish;
  endtask

  // Check that one edge clocks both ports
  always @(posedge B_CLK) b_edge_time = $realtime;

  always @(negedge A_CLK) begin
    if (a_edge_time >= 0.0 && a_edge_time != b_edge_time) begin
      fail($sformatf("A_CLK rose at %0t and B_CLK at %0t", a_edge_time, b_edge_time));
    end
  end

  // Write on port A through the bit mask
  always @(posedge A_CLK) begin
    a_edge_time = $realtime;
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0) begin
      fail($sformatf("A_DLY = %b, A_BIST_EN = %b", A_DLY, A_BIST_EN));
    end
    if (A_MEN && A_WEN) begin
      array[A_ADDR] <= (array[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      last_write_time = $realtime;
      last_write_address = A_ADDR;
      if (last_read_time == last_write_time && last_read_address == last_write_address) begin
        fail($sformatf("read and write of row %0d at one edge", A_ADDR));
      end
    end
  end

  // Read on port B and hold the word until the next read
  always @(posedge B_CLK) begin
    if (B_DLY !== 1'b1 || B_BIST_EN !== 1'b0) begin
      fail($sformatf("B_DLY = %b, B_BIST_EN = %b", B_DLY, B_BIST_EN));
    end
    if (B_MEN && B_WEN) begin
      fail("write on port B");
    end
    if (B_MEN && B_REN) begin
      read_word <= array[B_ADDR];
      last_read_time = $realtime;
      last_read_address = B_ADDR;
      if (last_read_time == last_write_time && last_read_address == last_write_address) begin
        fail($sformatf("read and write of row %0d at one edge", B_ADDR));
      end
    end
  end

endmodule
