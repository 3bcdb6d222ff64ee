// Reset synchronizer

module harq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;

  // Assert at once, release after two rising edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Bypass in scan mode so that the pin reaches the flops directly
  assign rst_n = scan_mode ? rst_pin_n : sync_second;

endmodule
