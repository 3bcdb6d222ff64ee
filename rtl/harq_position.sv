// Lane position unit

module harq_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] beat_length,
  input  logic [10:0] beat_position,
  output logic [87:0] lane_position
);

  localparam int LANES = 8;

  logic [87:0] wrapped;

  // Step each lane from lane 0 and wrap at L
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] stepped;
    logic [11:0] excess;

    assign stepped = {1'b0, beat_position} + 12'(lane);
    assign excess = stepped - {1'b0, beat_length};
    assign wrapped[11*lane+:11] = excess[11] ? stepped[10:0] : excess[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_position <= '0;
    end else begin
      lane_position <= wrapped;
    end
  end

endmodule
