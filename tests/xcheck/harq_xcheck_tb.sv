// Four-state reset check

`timescale 1ns/1ps

module harq_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        llr_valid;
  logic        llr_head;
  logic [47:0] llr_data;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic [3:0]  ring_node_id;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic        out_valid;
  logic        out_start;
  logic [5:0]  out_chan;
  logic [63:0] out_value;
  logic [87:0] out_pos;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;
  int          errors = 0;
  int          checked = 0;

  harq_combiner dut (.*);

  always #4.7165 clk_core = ~clk_core;
  always #25.0 clk_ring = ~clk_ring;

  // Check the control outputs at every core edge once the resets have acted
  task automatic check_controls(input string phase);
    checked++;
    if ($isunknown({out_valid, out_start, ring_out_valid, scan_out})) begin
      errors++;
      $error("%s: unknown control output at %0t ns: out_valid %b out_start %b ring_out_valid %b scan_out %b",
             phase, $time, out_valid, out_start, ring_out_valid, scan_out);
    end
  endtask

  initial begin
    // Start with every input but the clocks unknown
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    llr_valid = 1'bx;
    llr_head = 1'bx;
    llr_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    ring_node_id = 4'd5;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    #3;

    // Assert both resets for their minimum length, 200 ns
    $display("XCHECK: assert both resets");
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    llr_valid = 1'b0;
    ring_in_valid = 1'b0;
    #1;
    check_controls("in reset");
    #199;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Watch the outputs through the release and 40 ring cycles after it
    $display("XCHECK: release, watch 40 ring cycles");
    repeat (40) begin
      @(posedge clk_ring);
      #1;
      check_controls("after reset");
    end

    // Send one header and two data beats, with unknown data in idle cycles
    $display("XCHECK: one burst on a closed channel");
    @(negedge clk_core);
    llr_valid = 1'b1;
    llr_head = 1'b1;
    llr_data = 48'h0000_20_60_0000;
    @(negedge clk_core);
    llr_head = 1'b0;
    llr_data = 48'h1234_5678_9abc;
    @(negedge clk_core);
    @(negedge clk_core);
    llr_valid = 1'b0;
    llr_head = 1'bx;
    llr_data = 'x;
    repeat (20) begin
      @(posedge clk_core);
      #1;
      check_controls("after traffic");
    end

    $display("XCHECK: %0d checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
