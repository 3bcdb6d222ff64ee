// Two-port SRAM model for simulation

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [9:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [9:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [9:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [9:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  // Left uninitialized on purpose: the simulator fills it at random
  logic [31:0] memory [1024];
  logic [31:0] read_data;

  realtime write_time = -1.0;
  logic [9:0] write_address = '0;
  realtime read_time = -2.0;
  logic [9:0] read_address = '0;

  assign A_DOUT = '0;
  assign B_DOUT = read_data;

  // Print the verdict first, because the simulator may stop at the error
  task automatic stop_run(string message);
    $display("BENCH FAIL");
    $error("%m: %s", message);
    $finish;
  endtask

  // Check that both ports run on one clock, as the bank wrapper ties them
  realtime a_rise_time = -1.0;
  realtime b_rise_time = -1.0;

  always @(posedge B_CLK) b_rise_time = $realtime;

  always @(negedge A_CLK) begin
    if (a_rise_time >= 0.0 && a_rise_time != b_rise_time) begin
      stop_run($sformatf("A_CLK rose at %0t and B_CLK at %0t", a_rise_time, b_rise_time));
    end
  end

  // Write on port A with the bit mask
  always @(posedge A_CLK) begin
    a_rise_time = $realtime;
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0) begin
      stop_run($sformatf("A_DLY = %b, A_BIST_EN = %b", A_DLY, A_BIST_EN));
    end
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      write_time = $realtime;
      write_address = A_ADDR;
      if (read_time == write_time && read_address == write_address) begin
        stop_run($sformatf("read and write of row %0d at one edge", A_ADDR));
      end
    end
  end

  // Read on port B; data stays until the next read
  always @(posedge B_CLK) begin
    if (B_DLY !== 1'b1 || B_BIST_EN !== 1'b0) begin
      stop_run($sformatf("B_DLY = %b, B_BIST_EN = %b", B_DLY, B_BIST_EN));
    end
    if (B_MEN && B_WEN) begin
      stop_run("write on port B");
    end
    if (B_MEN && B_REN) begin
      read_data <= memory[B_ADDR];
      read_time = $realtime;
      read_address = B_ADDR;
      if (read_time == write_time && read_address == write_address) begin
        stop_run($sformatf("read and write of row %0d at one edge", B_ADDR));
      end
    end
  end

endmodule
