// Scan shift testbench

`timescale 1ns / 1ps

module harq_scan_tb;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD = 40.0;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int errors = 0;
  int checked = 0;

  harq_combiner dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .llr_valid(1'b0),
    .llr_head(1'b0),
    .llr_data('0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_node_id('0),
    .out_valid(),
    .out_start(),
    .out_chan(),
    .out_value(),
    .out_pos(),
    .ring_out_valid(),
    .ring_out_data()
  );

  // Both chains' clocks run at the tester's 25 MHz
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  // Bit t of the pattern shifted into a chain
  function automatic logic pattern_bit(int chain, int t);
    int unsigned value = (t + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    return value[13] ^ value[29];
  endfunction

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      $display("chain %0d: %0d flops", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end

    // Drive each bit after the falling edge and read scan_out before the next rising edge
    for (int t = 0; t < longest + PATTERN_BITS; t++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_bit = t - length[chain];
        if (out_bit >= 0 && out_bit < PATTERN_BITS) begin
          checked++;
          if (scan_out[chain] !== pattern_bit(chain, out_bit)) begin
            errors++;
            if (errors <= 10)
              $display("FAIL: chain %0d bit %0d reads %b, shifted in %b", chain, out_bit, scan_out[chain], pattern_bit(chain, out_bit));
          end
        end
        scan_in[chain] = pattern_bit(chain, t);
      end
      if (t % 200 == 0) $display("shifted %0d of %0d bits", t, longest + PATTERN_BITS);
    end

    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors || checked != CHAINS * PATTERN_BITS) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift mismatches");
    end
    $display("SCAN PASS");
    $finish;
  end
endmodule
