// Steering from lanes to banks

module harq_steer_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [5:0]   beat_channel,
  input  logic [10:0]  beat_length,
  input  logic [9:0]   beat_base,
  input  logic         beat_write,
  input  logic         beat_overwrite,
  input  logic [63:0]  beat_values,
  input  logic [10:0]  position_lane_0,
  input  logic [8:0]   word_lane_4,
  input  logic [8:0]   word_lane_7,
  output logic         steer_busy,
  output logic [7:0]   request_valid,
  output logic [79:0]  request_row,
  output logic         request_write,
  output logic         request_overwrite,
  output logic [31:0]  request_update,
  output logic [255:0] request_value,
  output logic         slot_valid,
  output logic         slot_start,
  output logic [5:0]   slot_channel,
  output logic [8:0]   slot_bank,
  output logic [1:0]   slot_shift
);

  localparam int SLOTS = 3;
  localparam int BANKS = 8;
  localparam logic [10:0] SKEWED_LENGTH = 11'd648;

  logic        valid_q;
  logic        start_q;
  logic [5:0]  channel_q;
  logic [10:0] length_q;
  logic [9:0]  base_q;
  logic        write_q;
  logic        overwrite_q;
  logic [63:0] values_q;

  logic [1:0]  shift;
  logic [8:0]  word [SLOTS];
  logic [2:0]  bank [SLOTS];
  logic [9:0]  row [SLOTS];
  logic [SLOTS-1:0] used;
  logic [95:0] slot_values;
  logic [11:0] slot_carried;

  // Register the beat beside its lane positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      channel_q <= '0;
      length_q <= '0;
      base_q <= '0;
      write_q <= 1'b0;
      overwrite_q <= 1'b0;
      values_q <= '0;
    end else begin
      valid_q <= beat_valid;
      start_q <= beat_start;
      channel_q <= beat_channel;
      length_q <= beat_length;
      base_q <= beat_base;
      write_q <= beat_write;
      overwrite_q <= beat_overwrite;
      values_q <= beat_values;
    end
  end

  // Find the words of lanes 0, 4 and 7
  // Lane 4 always lies in the second word, and lane 7 in the third when the beat starts off a word boundary.
  assign shift = position_lane_0[1:0];
  assign word[0] = position_lane_0[10:2];
  assign word[1] = word_lane_4;
  assign word[2] = word_lane_7;
  assign used = {shift != 2'd0, 2'b11};

  // Place each word in its bank and row
  // Only N_EP 216 (W = 162) skews, moving words 160 and 161 by two banks.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic skewed;

    assign skewed = length_q == SKEWED_LENGTH && word[slot][8:1] == 8'd80;
    assign bank[slot] = word[slot][2:0] + (skewed ? 3'd2 : 3'd0);
    assign row[slot] = base_q + {4'd0, word[slot][8:3]};
  end

  // Shift the lane bytes into the three word slots
  assign slot_values = {32'd0, values_q} << {shift, 3'd0};
  assign slot_carried = {4'd0, 8'hFF} << shift;

  // Route each slot to its bank
  always_comb begin
    request_valid = '0;
    request_row = '0;
    request_update = '0;
    request_value = '0;
    for (int target = 0; target < BANKS; target++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (valid_q && used[slot] && bank[slot] == 3'(target)) begin
          request_valid[target] = 1'b1;
          request_row[10*target+:10] = row[slot];
          request_update[4*target+:4] = write_q ? slot_carried[4*slot+:4] : 4'd0;
          request_value[32*target+:32] = slot_values[32*slot+:32];
        end
      end
    end
  end

  assign request_write = write_q;
  assign request_overwrite = overwrite_q;

  // Tell the output side where the slots went
  assign slot_valid = valid_q;
  assign slot_start = start_q;
  assign slot_channel = channel_q;
  assign slot_bank = {bank[2], bank[1], bank[0]};
  assign slot_shift = shift;
  assign steer_busy = valid_q;

endmodule
