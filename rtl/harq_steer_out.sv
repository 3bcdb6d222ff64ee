// Steering from banks to lanes and output register

module harq_steer_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_valid,
  input  logic         slot_start,
  input  logic [5:0]   slot_channel,
  input  logic [8:0]   slot_bank,
  input  logic [1:0]   slot_shift,
  input  logic [255:0] bank_data,
  input  logic [87:0]  tag,
  output logic         output_busy,
  output logic         out_valid,
  output logic         out_start,
  output logic [5:0]   out_chan,
  output logic [63:0]  out_value,
  output logic [87:0]  out_pos
);

  localparam int SLOTS = 3;
  localparam int DEPTH = 4;

  // Track each beat from the request registers to the write registers
  logic             track_valid_q [DEPTH];
  logic             track_start_q [DEPTH];
  logic [5:0]       track_channel_q [DEPTH];
  logic [8:0]       track_bank_q [DEPTH];
  logic [1:0]       track_shift_q [DEPTH];

  logic             lane_valid_q;
  logic             lane_start_q;
  logic [5:0]       lane_channel_q;
  logic [63:0]      lane_values_q;

  logic             out_valid_q;
  logic             out_start_q;
  logic [5:0]       out_chan_q;
  logic [63:0]      out_value_q;
  logic [87:0]      out_pos_q;

  logic [95:0]      slot_words;
  logic [63:0]      lane_bytes;
  logic [DEPTH-1:0] track_busy;
  logic             output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        track_valid_q[stage] <= 1'b0;
        track_start_q[stage] <= 1'b0;
        track_channel_q[stage] <= '0;
        track_bank_q[stage] <= '0;
        track_shift_q[stage] <= '0;
      end
    end else begin
      track_valid_q[0] <= slot_valid;
      track_start_q[0] <= slot_start;
      track_channel_q[0] <= slot_channel;
      track_bank_q[0] <= slot_bank;
      track_shift_q[0] <= slot_shift;
      for (int stage = 1; stage < DEPTH; stage++) begin
        track_valid_q[stage] <= track_valid_q[stage-1];
        track_start_q[stage] <= track_start_q[stage-1];
        track_channel_q[stage] <= track_channel_q[stage-1];
        track_bank_q[stage] <= track_bank_q[stage-1];
        track_shift_q[stage] <= track_shift_q[stage-1];
      end
    end
  end

  // Gather the three slot words from their banks
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [2:0] bank;

    assign bank = track_bank_q[DEPTH-1][3*slot+:3];
    assign slot_words[32*slot+:32] = bank_data[32*bank+:32];
  end

  // Shift the slot bytes back to lanes
  assign lane_bytes = 64'(slot_words >> {track_shift_q[DEPTH-1], 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_start_q <= 1'b0;
      lane_channel_q <= '0;
      lane_values_q <= '0;
    end else begin
      lane_valid_q <= track_valid_q[DEPTH-1];
      lane_start_q <= track_start_q[DEPTH-1];
      lane_channel_q <= track_channel_q[DEPTH-1];
      lane_values_q <= lane_bytes;
    end
  end

  // Hold the output data between beats
  // The gate also opens during reset, so that the held data clears on a clock edge even where
  // the reset net is low from the start and never falls, as in a simulation from a random state.
  harq_clock_gate u_output_gate (
    .clk(clk),
    .enable(lane_valid_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
    end else begin
      out_valid_q <= lane_valid_q;
      out_start_q <= lane_valid_q && lane_start_q;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_chan_q <= '0;
      out_value_q <= '0;
      out_pos_q <= '0;
    end else begin
      out_chan_q <= lane_channel_q;
      out_value_q <= lane_values_q;
      out_pos_q <= tag;
    end
  end

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_busy
    assign track_busy[stage] = track_valid_q[stage];
  end

  assign output_busy = |track_busy || lane_valid_q || out_valid_q;

  assign out_valid = out_valid_q;
  assign out_start = out_start_q;
  assign out_chan = out_chan_q;
  assign out_value = out_value_q;
  assign out_pos = out_pos_q;

endmodule
