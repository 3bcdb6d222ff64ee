// Ring registers

module harq_regs #(
  parameter int NCHAN = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [10:0] table_wdata,
  input  logic [10:0] table_rdata,
  input  logic        head_accepted,
  input  logic        head_dropped,
  input  logic [47:0] head_data,
  input  logic [5:0]  drop_reasons,
  input  logic        beat_dropped,
  input  logic        burst_open,
  input  logic        pipeline_busy
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_DISCARD_HEADS = 8'h02;
  localparam logic [7:0] ADDRESS_DISCARD_BEATS = 8'h03;
  localparam logic [7:0] ADDRESS_LAST_HEAD_LO = 8'h04;
  localparam logic [7:0] ADDRESS_LAST_HEAD_HI = 8'h05;
  localparam logic [7:0] ADDRESS_LAST_DROP_LO = 8'h06;
  localparam logic [7:0] ADDRESS_LAST_DROP_HI = 8'h07;
  localparam logic [1:0] CHANNEL_PAGE = 2'b01;
  localparam logic [6:0] CHANNEL_COUNT = 7'(NCHAN);
  localparam logic [15:0] ID_CODE = 16'h4843;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic [15:0] discard_heads_q;
  logic [15:0] discard_beats_q;
  logic [47:0] last_head_q;
  logic [15:0] last_head_high_q;
  logic [47:0] drop_head_q;
  logic [5:0]  drop_reasons_q;
  logic        drop_held_q;
  logic [22:0] drop_high_q;

  // Keep the A1 saturation flag's flop and its next state through synthesis
  (* keep *) logic status_reserved_q;
  (* keep *) logic status_reserved_next;

  // Decode the address
  logic select_channel;
  logic mapped;
  logic read_only;
  logic [31:0] read_data;

  assign select_channel = (access_addr[7:6] == CHANNEL_PAGE) && ({1'b0, access_addr[5:0]} < CHANNEL_COUNT);

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    if (select_channel) begin
      read_data = {table_rdata[10], 21'd0, table_rdata[9:0]};
    end else begin
      case (access_addr)
        ADDRESS_ID: begin
          read_only = 1'b1;
          read_data = {ID_CODE, 8'd0, 8'(NCHAN)};
        end
        ADDRESS_STATUS: begin
          read_data = {23'd0, status_reserved_q, 6'd0, pipeline_busy, burst_open};
        end
        ADDRESS_DISCARD_HEADS: begin
          read_data = {16'd0, discard_heads_q};
        end
        ADDRESS_DISCARD_BEATS: begin
          read_data = {16'd0, discard_beats_q};
        end
        ADDRESS_LAST_HEAD_LO: begin
          read_only = 1'b1;
          read_data = last_head_q[31:0];
        end
        ADDRESS_LAST_HEAD_HI: begin
          read_only = 1'b1;
          read_data = {16'd0, last_head_high_q};
        end
        ADDRESS_LAST_DROP_LO: begin
          read_only = 1'b1;
          read_data = drop_head_q[31:0];
        end
        ADDRESS_LAST_DROP_HI: begin
          read_only = 1'b1;
          read_data = {drop_high_q[22], 9'd0, drop_high_q[21:0]};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // Answer in the access cycle
  assign access_error = !mapped || (access_write && read_only);
  assign access_rdata = read_data;

  // Qualify the side effects
  logic access_ok;
  logic write_status;
  logic clear_heads;
  logic clear_beats;
  logic read_head_low;
  logic read_drop_low;

  assign access_ok = access && !access_error;
  assign write_status = access_ok && access_write && (access_addr == ADDRESS_STATUS);
  assign clear_heads = access_ok && access_write && (access_addr == ADDRESS_DISCARD_HEADS);
  assign clear_beats = access_ok && access_write && (access_addr == ADDRESS_DISCARD_BEATS);
  assign read_head_low = access_ok && !access_write && (access_addr == ADDRESS_LAST_HEAD_LO);
  assign read_drop_low = access_ok && !access_write && (access_addr == ADDRESS_LAST_DROP_LO);

  // Write the channel table
  assign table_write = access_ok && access_write && select_channel;
  assign table_index = access_addr[5:0];
  assign table_wdata = {access_wdata[31], access_wdata[9:0]};

  // Clear the reserved status bit on a write of 1
  assign status_reserved_next = status_reserved_q & ~(write_status & access_wdata[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_reserved_q <= 1'b0;
    end else begin
      status_reserved_q <= status_reserved_next;
    end
  end

  // Count discarded headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_heads_q <= 16'd0;
    end else if (clear_heads) begin
      discard_heads_q <= 16'd0;
    end else if (head_dropped && (discard_heads_q != COUNT_MAX)) begin
      discard_heads_q <= discard_heads_q + 16'd1;
    end
  end

  // Count discarded beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_beats_q <= 16'd0;
    end else if (clear_beats) begin
      discard_beats_q <= 16'd0;
    end else if (beat_dropped && (discard_beats_q != COUNT_MAX)) begin
      discard_beats_q <= discard_beats_q + 16'd1;
    end
  end

  // Capture the last accepted header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_head_q <= 48'd0;
    end else if (head_accepted) begin
      last_head_q <= head_data;
    end
  end

  // Latch its upper word on the low read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_head_high_q <= 16'd0;
    end else if (read_head_low) begin
      last_head_high_q <= last_head_q[47:32];
    end
  end

  // Hold the first discarded header until the low read
  // A header discarded in the cycle of the low read is kept as well, because the read has
  // already taken the previous one and releases the hold in that cycle.
  logic keep_drop;

  assign keep_drop = head_dropped && (!drop_held_q || read_drop_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_head_q <= 48'd0;
      drop_reasons_q <= 6'd0;
    end else if (keep_drop) begin
      drop_head_q <= head_data;
      drop_reasons_q <= drop_reasons;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_held_q <= 1'b0;
    end else if (keep_drop) begin
      drop_held_q <= 1'b1;
    end else if (read_drop_low) begin
      drop_held_q <= 1'b0;
    end
  end

  // Latch the upper word, reasons and held flag on the low read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_high_q <= 23'd0;
    end else if (read_drop_low) begin
      drop_high_q <= {drop_held_q, drop_reasons_q, drop_head_q[47:32]};
    end
  end

endmodule
