// Register ring node

module harq_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        start,
  output logic        start_write,
  output logic [7:0]  start_addr,
  output logic [31:0] start_wdata,
  input  logic        bridge_idle,
  input  logic        core_down,
  input  logic        done,
  input  logic [1:0]  done_code,
  input  logic [31:0] done_rdata
);

  localparam logic [3:0] COMMAND_READ = 4'h1;
  localparam logic [3:0] COMMAND_WRITE = 4'h2;
  localparam logic [3:0] COMMAND_READ_ANSWER = 4'h9;
  localparam logic [3:0] COMMAND_WRITE_ANSWER = 4'hA;
  localparam logic [3:0] COMMAND_ERROR = 4'hF;
  localparam logic [1:0] DONE_OK = 2'd0;
  localparam logic [31:0] ERROR_CORE_RESET = 32'd2;
  localparam logic [31:0] ERROR_BUSY = 32'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_ANSWER,
    STATE_ANSWER_READY,
    STATE_WAIT_BRIDGE
  } state_type;

  state_type state;
  state_type state_next;

  logic        request_write_q;
  logic [7:0]  answer_addr_q;
  logic [3:0]  answer_command_q;
  logic [31:0] answer_data_q;

  // Split the incoming beat
  logic [3:0]  in_command;
  logic [3:0]  in_node;
  logic [7:0]  in_addr;
  logic        request_hit;
  logic        busy;
  logic        send_answer;

  assign in_command = in_data[47:44];
  assign in_node = in_data[43:40];
  assign in_addr = in_data[39:32];
  assign request_hit = in_valid && ((in_command == COMMAND_READ) || (in_command == COMMAND_WRITE)) && (in_node == node_id);

  // Take a request only with no other one outstanding
  assign busy = (state != STATE_IDLE) || !bridge_idle;
  assign start = request_hit && !busy && !core_down;
  assign start_write = (in_command == COMMAND_WRITE);
  assign start_addr = in_addr;
  assign start_wdata = in_data[31:0];

  // Send the answer in the first empty slot
  assign send_answer = (state == STATE_ANSWER_READY) && !in_valid;

  // Track the outstanding request
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_WAIT_ANSWER;
        end
      end
      STATE_WAIT_ANSWER: begin
        if (done) begin
          state_next = STATE_ANSWER_READY;
        end
      end
      STATE_ANSWER_READY: begin
        if (send_answer && bridge_idle) begin
          state_next = STATE_IDLE;
        end else if (send_answer) begin
          state_next = STATE_WAIT_BRIDGE;
        end
      end
      default: begin
        if (bridge_idle) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Keep the request's address and kind for the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_q <= 1'b0;
      answer_addr_q <= 8'd0;
    end else if (start) begin
      request_write_q <= start_write;
      answer_addr_q <= in_addr;
    end
  end

  // Build the answer when the core side is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_command_q <= 4'd0;
      answer_data_q <= 32'd0;
    end else if (done && (done_code != DONE_OK)) begin
      answer_command_q <= COMMAND_ERROR;
      answer_data_q <= {30'd0, done_code};
    end else if (done && request_write_q) begin
      answer_command_q <= COMMAND_WRITE_ANSWER;
      answer_data_q <= 32'd0;
    end else if (done) begin
      answer_command_q <= COMMAND_READ_ANSWER;
      answer_data_q <= done_rdata;
    end
  end

  // Register the outgoing beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 48'd0;
    end else if (request_hit && busy) begin
      out_valid <= 1'b1;
      out_data <= {COMMAND_ERROR, node_id, in_addr, ERROR_BUSY};
    end else if (request_hit && core_down) begin
      out_valid <= 1'b1;
      out_data <= {COMMAND_ERROR, node_id, in_addr, ERROR_CORE_RESET};
    end else if (request_hit) begin
      out_valid <= 1'b0;
      out_data <= in_data;
    end else if (send_answer) begin
      out_valid <= 1'b1;
      out_data <= {answer_command_q, node_id, answer_addr_q, answer_data_q};
    end else begin
      out_valid <= in_valid;
      out_data <= in_data;
    end
  end

  // Check that an answer comes only for the request in flight
  answer_expected: assert property (@(posedge clk) disable iff (!rst_n) done |-> (state == STATE_WAIT_ANSWER));

endmodule
