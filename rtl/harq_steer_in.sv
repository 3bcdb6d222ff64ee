// Steering from lanes to banks

module harq_steer_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [5:0]   beat_channel,
  input  logic [10:0]  beat_length,
  input  logic [9:0]   beat_base,
  input  logic [10:0]  beat_position,
  input  logic         beat_write,
  input  logic         beat_overwrite,
  input  logic [63:0]  beat_values,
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

  logic [1:0]  shift;
  logic [8:0]  words;
  logic [8:0]  word [SLOTS];
  logic [9:0]  word_stepped [SLOTS];
  logic [2:0]  bank [SLOTS];
  logic [9:0]  row [SLOTS];
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] select [BANKS];

  logic             valid_q;
  logic             start_q;
  logic [5:0]       channel_q;
  logic             write_q;
  logic             overwrite_q;
  logic [1:0]       shift_q;
  logic [8:0]       bank_q;
  logic [9:0]       row_q [SLOTS];
  logic [SLOTS-1:0] select_q [BANKS];
  logic [95:0]      slot_values_q;
  logic [11:0]      slot_update_q;

  // Find the three words of the beat, wrapping at W
  // A beat touches the word of lane 0 and the next one, and a third when it starts off a word boundary.
  assign shift = beat_position[1:0];
  assign words = beat_length[10:2];
  assign word[0] = beat_position[10:2];
  assign used = {shift != 2'd0, 2'b11};

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_word
    assign word_stepped[slot] = {1'b0, word[0]} + 10'(slot);
    assign word[slot] = word_stepped[slot] >= {1'b0, words} ? 9'(word_stepped[slot] - {1'b0, words}) : word_stepped[slot][8:0];
  end

  assign word_stepped[0] = {1'b0, word[0]};

  // Place each word in its bank and row
  // Only N_EP 216 (W = 162) skews, moving words 160 and 161 by two banks.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic skewed;

    assign skewed = beat_length == SKEWED_LENGTH && word[slot][8:1] == 8'd80;
    assign bank[slot] = word[slot][2:0] + (skewed ? 3'd2 : 3'd0);
    assign row[slot] = beat_base + {4'd0, word[slot][8:3]};
  end

  // Decode which slot each bank takes
  for (genvar target = 0; target < BANKS; target++) begin : g_select
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign select[target][slot] = beat_valid && used[slot] && bank[slot] == 3'(target);
    end
  end

  // Register the slots, so that only a select and the wire to the banks remain for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      channel_q <= '0;
      write_q <= 1'b0;
      overwrite_q <= 1'b0;
      shift_q <= '0;
      bank_q <= '0;
      slot_values_q <= '0;
      slot_update_q <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        row_q[slot] <= '0;
      end
      for (int target = 0; target < BANKS; target++) begin
        select_q[target] <= '0;
      end
    end else begin
      valid_q <= beat_valid;
      start_q <= beat_start;
      channel_q <= beat_channel;
      write_q <= beat_write;
      overwrite_q <= beat_overwrite;
      shift_q <= shift;
      bank_q <= {bank[2], bank[1], bank[0]};
      slot_values_q <= {32'd0, beat_values} << {shift, 3'd0};
      slot_update_q <= beat_write ? {4'd0, 8'hFF} << shift : 12'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        row_q[slot] <= row[slot];
      end
      for (int target = 0; target < BANKS; target++) begin
        select_q[target] <= select[target];
      end
    end
  end

  // Route each slot to its bank
  always_comb begin
    request_valid = '0;
    request_row = '0;
    request_update = '0;
    request_value = '0;
    for (int target = 0; target < BANKS; target++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (select_q[target][slot]) begin
          request_valid[target] = 1'b1;
          request_row[10*target+:10] = row_q[slot];
          request_update[4*target+:4] = slot_update_q[4*slot+:4];
          request_value[32*target+:32] = slot_values_q[32*slot+:32];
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
  assign slot_bank = bank_q;
  assign slot_shift = shift_q;
  assign steer_busy = valid_q;

endmodule
