// Input stage and burst context

module harq_input #(
  parameter int NCHAN = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        llr_valid,
  input  logic        llr_head,
  input  logic [47:0] llr_data,
  output logic [5:0]  lookup_index,
  input  logic [10:0] lookup_entry,
  output logic        head_accepted,
  output logic        head_dropped,
  output logic [47:0] head_data,
  output logic [5:0]  drop_reasons,
  output logic        beat_dropped,
  output logic        burst_open,
  output logic        input_busy,
  output logic        beat_valid,
  output logic        beat_start,
  output logic [5:0]  beat_channel,
  output logic [3:0]  beat_size,
  output logic [10:0] beat_length,
  output logic [9:0]  beat_base,
  output logic [10:0] beat_position,
  output logic        beat_write,
  output logic        beat_overwrite,
  output logic [63:0] beat_values
);

  localparam int LANES = 8;
  localparam logic [6:0] CHANNEL_LIMIT = 7'(NCHAN);

  // Circular-buffer length L for each size code
  function automatic logic [10:0] block_length(input logic [3:0] size);
    case (size)
      4'd0: block_length = 11'd144;
      4'd1: block_length = 11'd216;
      4'd2: block_length = 11'd288;
      4'd3: block_length = 11'd432;
      4'd4: block_length = 11'd576;
      4'd5: block_length = 11'd648;
      4'd6: block_length = 11'd720;
      4'd7: block_length = 11'd864;
      4'd8: block_length = 11'd1080;
      4'd9: block_length = 11'd1152;
      4'd10: block_length = 11'd1296;
      default: block_length = 11'd1440;
    endcase
  endfunction

  // Buffer rows R less one for each size code
  function automatic logic [5:0] last_row_offset(input logic [3:0] size);
    case (size)
      4'd0: last_row_offset = 6'd4;
      4'd1: last_row_offset = 6'd6;
      4'd2: last_row_offset = 6'd8;
      4'd3: last_row_offset = 6'd13;
      4'd4: last_row_offset = 6'd17;
      4'd5: last_row_offset = 6'd20;
      4'd6: last_row_offset = 6'd22;
      4'd7: last_row_offset = 6'd26;
      4'd8: last_row_offset = 6'd33;
      4'd9: last_row_offset = 6'd35;
      4'd10: last_row_offset = 6'd40;
      default: last_row_offset = 6'd44;
    endcase
  endfunction

  logic        in_valid_q;
  logic        in_head_q;
  logic [47:0] in_data_q;

  logic        context_open_q;
  logic [47:0] context_header_q;
  logic        context_fresh_q;
  logic [9:0]  context_base_q;
  logic [10:0] context_length_q;
  logic [10:0] context_position_q;
  logic [7:0]  context_pass_q;
  logic        context_start_q;

  logic        head_accepted_q;
  logic        head_dropped_q;
  logic [5:0]  drop_reasons_q;
  logic        beat_dropped_q;

  logic        beat_valid_q;
  logic        beat_start_q;
  logic [5:0]  beat_channel_q;
  logic [3:0]  beat_size_q;
  logic [10:0] beat_length_q;
  logic [9:0]  beat_base_q;
  logic [10:0] beat_position_q;
  logic        beat_write_q;
  logic        beat_overwrite_q;
  logic [63:0] beat_values_q;

  logic        head_seen;
  logic        data_seen;
  logic        data_taken;
  logic [5:0]  head_channel;
  logic [3:0]  head_size;
  logic [10:0] head_start;
  logic        head_ir;
  logic        head_first;
  logic        head_fill;
  logic [10:0] head_length;
  logic [10:0] head_last_row;
  logic        fresh;
  logic [5:0]  reasons;
  logic        accepted;

  logic [7:0]  context_weight;
  logic        context_fill;
  logic [11:0] position_stepped;
  logic [11:0] position_excess;
  logic [10:0] position_next;
  logic [63:0] weighted;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_head_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= llr_valid;
      in_head_q <= llr_head;
      in_data_q <= llr_data;
    end
  end

  assign head_seen = in_valid_q && in_head_q;
  assign data_seen = in_valid_q && !in_head_q;
  assign data_taken = data_seen && context_open_q;

  // Decode the header
  assign head_channel = in_data_q[5:0];
  assign head_size = in_data_q[9:6];
  assign head_start = in_data_q[20:10];
  assign head_ir = in_data_q[21];
  assign head_first = in_data_q[22];
  assign head_fill = in_data_q[23];
  assign head_length = block_length(head_size);

  // Form fresh in one place, so that lost_first can join it
  assign fresh = head_first;

  // Look up the channel
  assign lookup_index = head_channel;
  assign head_last_row = {1'b0, lookup_entry[9:0]} + {5'd0, last_row_offset(head_size)};

  // Check the header
  assign reasons[0] = {1'b0, head_channel} >= CHANNEL_LIMIT;
  assign reasons[1] = !reasons[0] && !lookup_entry[10];
  assign reasons[2] = head_size > 4'd11;
  assign reasons[3] = !reasons[2] && head_start >= head_length;
  assign reasons[4] = !reasons[0] && !reasons[2] && head_last_row > 11'd1023;
  assign reasons[5] = head_fill && !head_ir;
  assign accepted = reasons == 6'd0;

  // Step the lane-0 position by one beat and wrap at L
  assign position_stepped = {1'b0, context_position_q} + 12'd8;
  assign position_excess = position_stepped - {1'b0, context_length_q};
  assign position_next = position_excess[11] ? position_stepped[10:0] : position_excess[10:0];

  // Weight each lane, round and clamp
  assign context_weight = context_header_q[31:24];
  assign context_fill = context_header_q[23];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [5:0]  sample;
    logic signed [8:0]  gain;
    logic signed [13:0] product;
    logic signed [8:0]  scaled;

    assign sample = in_data_q[6*lane+:6];
    assign gain = {1'b0, context_weight};
    assign product = sample * gain;
    assign scaled = 9'((product + 14'sd16) >>> 5);

    always_comb begin
      if (scaled > 9'sd127) begin
        weighted[8*lane+:8] = 8'sd127;
      end else if (scaled < -9'sd127) begin
        weighted[8*lane+:8] = -8'sd127;
      end else begin
        weighted[8*lane+:8] = scaled[7:0];
      end
    end
  end

  // Update the burst context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_open_q <= 1'b0;
      context_header_q <= '0;
      context_fresh_q <= 1'b0;
      context_base_q <= '0;
      context_length_q <= '0;
      context_position_q <= '0;
      context_pass_q <= '0;
      context_start_q <= 1'b0;
    end else if (head_seen) begin
      context_open_q <= accepted;
      context_header_q <= in_data_q;
      context_fresh_q <= fresh;
      context_base_q <= lookup_entry[9:0];
      context_length_q <= head_length;
      context_position_q <= head_start;
      context_pass_q <= head_length[10:3];
      context_start_q <= 1'b1;
    end else if (data_taken) begin
      context_position_q <= position_next;
      context_pass_q <= context_pass_q - 8'(context_pass_q != 8'd0);
      context_start_q <= 1'b0;
    end
  end

  // Report headers and discarded beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_accepted_q <= 1'b0;
      head_dropped_q <= 1'b0;
      drop_reasons_q <= '0;
      beat_dropped_q <= 1'b0;
    end else begin
      head_accepted_q <= head_seen && accepted;
      head_dropped_q <= head_seen && !accepted;
      drop_reasons_q <= head_seen ? reasons : 6'd0;
      beat_dropped_q <= data_seen && !context_open_q;
    end
  end

  // Register the beat for the steering stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_start_q <= 1'b0;
      beat_channel_q <= '0;
      beat_size_q <= '0;
      beat_length_q <= '0;
      beat_base_q <= '0;
      beat_position_q <= '0;
      beat_write_q <= 1'b0;
      beat_overwrite_q <= 1'b0;
      beat_values_q <= '0;
    end else begin
      beat_valid_q <= data_taken;
      beat_start_q <= context_start_q;
      beat_channel_q <= context_header_q[5:0];
      beat_size_q <= context_header_q[9:6];
      beat_length_q <= context_length_q;
      beat_base_q <= context_base_q;
      beat_position_q <= context_position_q;
      beat_write_q <= !context_fill || context_fresh_q;
      beat_overwrite_q <= context_fresh_q && context_pass_q != 8'd0;
      beat_values_q <= context_fill ? 64'd0 : weighted;
    end
  end

  assign head_accepted = head_accepted_q;
  assign head_dropped = head_dropped_q;
  assign head_data = context_header_q;
  assign drop_reasons = drop_reasons_q;
  assign beat_dropped = beat_dropped_q;
  assign burst_open = context_open_q;
  assign input_busy = in_valid_q || beat_valid_q;

  assign beat_valid = beat_valid_q;
  assign beat_start = beat_start_q;
  assign beat_channel = beat_channel_q;
  assign beat_size = beat_size_q;
  assign beat_length = beat_length_q;
  assign beat_base = beat_base_q;
  assign beat_position = beat_position_q;
  assign beat_write = beat_write_q;
  assign beat_overwrite = beat_overwrite_q;
  assign beat_values = beat_values_q;

endmodule
