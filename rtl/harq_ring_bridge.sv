// Ring to core request crossing

module harq_ring_bridge (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [7:0]  start_addr,
  input  logic [31:0] start_wdata,
  output logic        bridge_idle,
  output logic        core_down,
  output logic        done,
  output logic [1:0]  done_code,
  output logic [31:0] done_rdata,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] DONE_OK = 2'd0;
  localparam logic [1:0] DONE_ERROR = 2'd1;
  localparam logic [1:0] DONE_CORE_RESET = 2'd2;

  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        acknowledge_q;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;
  logic        acknowledge_ring;
  logic        core_up_ring;
  logic        request_core;
  logic        take;

  // Synchronize the acknowledge into the ring domain
  harq_sync u_acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_ring)
  );

  // Synchronize the core reset into the ring domain
  // The ring reset is left off this synchronizer so that the core's state is already known at
  // the first edge after a ring reset. Otherwise a request in the first two ring cycles would be
  // answered with code 2 while the core is running.
  harq_sync u_core_reset_sync (
    .clk(clk_ring),
    .rst_n(1'b1),
    .async_in(rst_core_n),
    .sync_out(core_up_ring)
  );

  assign core_down = !core_up_ring;

  // Accept a request once the last handshake has closed
  assign bridge_idle = !request_q && !acknowledge_ring;
  assign take = start && bridge_idle;

  // Finish on the acknowledge, or give up when the core goes into reset
  // A core reset seen in the same cycle as the acknowledge wins, because the answer had not
  // reached the ring side before it.
  assign done = request_q && (acknowledge_ring || core_down);

  always_comb begin
    if (core_down || !acknowledge_ring) begin
      done_code = DONE_CORE_RESET;
    end else if (answer_error_q) begin
      done_code = DONE_ERROR;
    end else begin
      done_code = DONE_OK;
    end
  end

  // Raise the request level and drop it when done
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end
  end

  // Hold the request for the core side
  // These flops have no reset on purpose. A ring reset must not change the address or data under
  // an access that the core side may be performing at that moment.
  always_ff @(posedge clk_ring) begin
    if (take) begin
      request_write_q <= start_write;
      request_addr_q <= start_addr;
      request_wdata_q <= start_wdata;
    end
  end

  // Synchronize the request into the core domain
  harq_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .async_in(request_q),
    .sync_out(request_core)
  );

  // Access once per request, then acknowledge until the request falls
  assign access = request_core && !acknowledge_q;
  assign access_write = request_write_q;
  assign access_addr = request_addr_q;
  assign access_wdata = request_wdata_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core;
    end
  end

  // Hold the answer for the ring side
  // No reset here either, so that a core reset cannot change an answer while the ring side
  // takes it in.
  always_ff @(posedge clk_core) begin
    if (access) begin
      answer_error_q <= access_error;
      answer_rdata_q <= access_rdata;
    end
  end

  assign done_rdata = answer_rdata_q;

  // Check the held request while it is raised
  request_stable: assert property (@(posedge clk_ring) disable iff (!rst_ring_n) request_q |=> $stable({request_write_q, request_addr_q, request_wdata_q}));

  // Check the held answer while it is acknowledged
  answer_stable: assert property (@(posedge clk_core) disable iff (!rst_core_n) acknowledge_q |=> $stable({answer_error_q, answer_rdata_q}));

  // Check that one request is taken at a time
  single_request: assert property (@(posedge clk_ring) disable iff (!rst_ring_n) start |-> bridge_idle);

  // Check that a request rises only after the last acknowledge fell
  request_after_release: assert property (@(posedge clk_ring) disable iff (!rst_ring_n) $rose(request_q) |-> !acknowledge_ring);

  // Check that the core domain does not access while in reset
  access_out_of_reset: assert property (@(posedge clk_core) !rst_core_n |-> !access);

endmodule
