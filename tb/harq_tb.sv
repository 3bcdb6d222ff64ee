// HARQ combiner testbench

`timescale 1ns/1ps

module harq_tb;

  import harq_model_pkg::*;

  localparam int NCHAN = 48;
  localparam int ERROR_LIMIT = 10;
  localparam int ANSWER_DUE_CYCLES = 12;
  localparam int ANSWER_TIMEOUT_CYCLES = 200;
  localparam int SETTLE_CYCLES = 8;
  localparam realtime RING_RESET_NS = 100.0;
  localparam realtime CORE_RESET_NS = 200.0;

  typedef struct packed {
    bit valid;
    bit head;
    bit [47:0] data;
  } llr_beat_t;

  typedef struct packed {
    bit valid;
    bit [47:0] data;
  } ring_beat_t;

  typedef enum int {NODE_IDLE, NODE_OUTSTANDING, NODE_SETTLING} node_state_t;
  typedef enum int {CORE_SEEN_RESET, CORE_SEEN_RUNNING, CORE_SEEN_UNSURE} core_view_t;

  // Clocks, resets and ports
  real period_ns = 9.433;
  realtime core_low = 4.717;
  realtime core_high = 4.716;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic llr_valid = 1'b0;
  logic llr_head = 1'b0;
  logic [47:0] llr_data = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic [3:0] ring_node_id = 4'h5;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire out_valid;
  wire out_start;
  wire [5:0] out_chan;
  wire [63:0] out_value;
  wire [87:0] out_pos;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;

  harq_combiner dut (
    .llr_valid(llr_valid),
    .llr_head(llr_head),
    .llr_data(llr_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_chan(out_chan),
    .out_value(out_value),
    .out_pos(out_pos),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "traffic";
  int seed = 1;
  int errors = 0;
  harq_model model;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  // Statistics
  longint beats_checked = 0;
  longint values_checked = 0;
  longint answers_checked = 0;
  longint output_run = 0;
  longint longest_run = 0;

  // Channel bases as written by the testbench
  int channel_base [64];

  //--------------------------------------------------------------------------
  // Helpers

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit [47:0] random48();
    bit [31:0] high = random32();
    bit [31:0] low = random32();
    return {high[15:0], low};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void end_run();
    $display("RESULT %0d output beats, %0d values and %0d ring answers checked, %0d errors",
             beats_checked, values_checked, answers_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) end_run();
  endfunction

  // Split a line into numbers at white space, read in base 16 where hex is set; # starts a comment
  function automatic void split_line(string line, bit hex, ref longint values [$]);
    longint value = 0;
    bit in_token = 0;
    values.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character = i < line.len() ? line.getc(i) : " ";
      if (character == "#") character = " ";
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (in_token) values.push_back(value);
        value = 0;
        in_token = 0;
        if (i < line.len() && line.getc(i) == "#") break;
      end else begin
        int digit = 0;
        if (character >= "0" && character <= "9") digit = character - "0";
        if (character >= "a" && character <= "f") digit = character - "a" + 10;
        value = value * (hex ? 16 : 10) + digit;
        in_token = 1;
      end
    end
  endfunction

  // Tell whether t is 1 ns clear of every edge of both clocks
  function automatic bit clear_of_edges(realtime t);
    real period = core_low + core_high;
    real core_phase = t - period * $floor(t / period);
    real ring_phase = t - 25.0 * $floor(t / 25.0);
    bit core_clear = core_phase > 1.0 && core_phase < period - 1.0 && (core_phase < core_low - 1.0 || core_phase > core_low + 1.0);
    return core_clear && ring_phase > 1.0 && ring_phase < 24.0;
  endfunction

  // Ring master and node state
  ring_beat_t ring_queue [$];
  int ring_noise = 0;
  longint ring_edge = 0;
  longint ring_pop_edge = 0;
  int ring_release_edges = 0;
  int core_change_edges = 100;
  bit ring_sample_valid = 1'b0;
  bit [47:0] ring_sample_data = '0;
  bit ring_sample_accepting = 1'b0;
  bit ring_sample_checked = 1'b0;

  node_state_t node_state = NODE_IDLE;
  int settle_count = 0;
  bit [3:0] request_command = '0;
  bit [7:0] request_address = '0;
  bit [31:0] request_data = '0;
  longint request_edge = 0;
  bit request_reset_allowed = 1'b0;
  bit request_apply = 1'b0;
  bit [31:0] candidate_value [$];
  bit [31:0] candidate_care [$];
  bit candidate_error = 1'b0;
  bit maybe_write_valid = 1'b0;
  bit [7:0] maybe_write_address = '0;
  bit [31:0] maybe_write_data = '0;
  int ring_answers = 0;
  bit [47:0] last_answer = '0;
  int writes_after_ring_reset = 0;
  int writes_lost_in_ring_reset = 0;
  bit [31:0] history_value [8][8];
  bit [31:0] history_care [8][8];
  bit answer_free = 1'b0;

  //--------------------------------------------------------------------------
  // LLR driver, model and output scoreboard

  llr_beat_t llr_queue [$];
  output_beat_t expected [16];
  longint core_edge = 0;
  int core_release_edges = 0;
  logic [63:0] held_value = '0;
  logic [87:0] held_pos = '0;
  logic [5:0] held_chan = '0;
  longint figure_first_edge = -1;
  longint figure_last_edge = -1;
  longint figure_beats = 0;
  bit figure_counting = 1'b0;

  // Step the model at each edge with what the pins carried
  always @(posedge clk_core) begin
    output_beat_t beat;
    bit accepted;
    core_edge++;
    if (!rst_core_n) core_release_edges = 0;
    else if (core_release_edges < 3) core_release_edges++;
    accepted = rst_core_n && core_release_edges >= (scan_mode ? 1 : 3) && llr_valid;
    beat = model.step(accepted, llr_head, llr_data);
    expected[(core_edge + 8) % 16] = beat;
    record_history();
    if (figure_counting && accepted) begin
      if (figure_first_edge < 0) figure_first_edge = core_edge;
      figure_last_edge = core_edge;
      if (beat.valid) figure_beats++;
    end
    collect_candidates();
  end

  // Check the output pins, then drive the next LLR beat
  always @(negedge clk_core) begin
    llr_beat_t next;
    output_beat_t want;
    want = expected[core_edge % 16];
    expected[core_edge % 16] = '0;
    if (core_checking) check_output(want);
    if (out_valid === 1'b1) begin
      output_run++;
      if (output_run > longest_run) longest_run = output_run;
    end else begin
      output_run = 0;
    end
    held_value = out_value;
    held_pos = out_pos;
    held_chan = out_chan;
    if (llr_queue.size() != 0) begin
      next = llr_queue.pop_front();
      llr_valid = next.valid;
      llr_head = next.head;
      llr_data = next.data;
    end else begin
      llr_valid = 1'b0;
      llr_head = random32() % 2;
      llr_data = random48();
    end
  end

  function automatic void check_output(output_beat_t want);
    if (!want.valid) begin
      if (out_valid !== 1'b0) report_error("out_valid is 1 with no beat due");
      if (out_start !== 1'b0) report_error("out_start is 1 while out_valid is 0");
      if (out_value !== held_value) report_error($sformatf("out_value changed from %h to %h while out_valid is 0", held_value, out_value));
      if (out_pos !== held_pos) report_error($sformatf("out_pos changed from %h to %h while out_valid is 0", held_pos, out_pos));
      if (out_chan !== held_chan) report_error($sformatf("out_chan changed from %0d to %0d while out_valid is 0", held_chan, out_chan));
      return;
    end
    beats_checked++;
    if (out_valid !== 1'b1) begin
      report_error($sformatf("missing output beat of channel %0d (tags %h)", want.channel, want.position));
      return;
    end
    if (out_start !== want.start) report_error($sformatf("out_start is %b, model %b", out_start, want.start));
    if (out_chan !== want.channel) report_error($sformatf("out_chan is %0d, model %0d", out_chan, want.channel));
    for (int lane = 0; lane < 8; lane++) begin
      if (out_pos[11 * lane +: 11] !== want.position[11 * lane +: 11]) begin
        report_error($sformatf("lane %0d tag is %0d, model %0d (channel %0d)", lane, out_pos[11 * lane +: 11], want.position[11 * lane +: 11], want.channel));
      end
      if (want.known[lane]) begin
        values_checked++;
        if (out_value[8 * lane +: 8] !== want.value[8 * lane +: 8]) begin
          report_error($sformatf("lane %0d tag %0d value is %0d, model %0d (channel %0d)", lane, want.position[11 * lane +: 11],
                                 $signed(out_value[8 * lane +: 8]), $signed(want.value[8 * lane +: 8]), want.channel));
        end
      end
    end
  endfunction

  // Beats in the pipeline are lost at once, and the held outputs clear
  always @(negedge rst_core_n) begin
    fork
      check_outputs_cleared();
    join_none
    model.core_reset_assert();
    foreach (expected[i]) expected[i] = '0;
    held_value = '0;
    held_pos = '0;
    held_chan = '0;
    core_change_edges = 0;
    if (node_state == NODE_OUTSTANDING) begin
      request_reset_allowed = 1'b1;
      request_apply = 1'b0;
    end
  end

  always @(posedge rst_core_n) core_change_edges = 0;

  // Check that a core reset clears the outputs before the next clock edge
  task automatic check_outputs_cleared();
    #0.5;
    if (rst_core_n !== 1'b0) return;
    if (out_valid !== 1'b0 || out_start !== 1'b0 || out_value !== '0 || out_pos !== '0 || out_chan !== '0) begin
      report_error($sformatf("core reset did not clear the outputs at once: valid %b start %b value %h pos %h chan %0d",
                             out_valid, out_start, out_value, out_pos, out_chan));
    end
  endtask

  function automatic void push_beat(bit valid, bit head, bit [47:0] data);
    llr_beat_t beat;
    beat.valid = valid;
    beat.head = head;
    beat.data = data;
    llr_queue.push_back(beat);
  endfunction

  function automatic void push_idle(int cycles);
    repeat (cycles) push_beat(1'b0, random32() % 2, random48());
  endfunction

  function automatic header_t make_header(int channel, int size, int start, bit ir, bit first, bit fill, int weight);
    header_t header;
    header.channel = channel;
    header.size = size;
    header.start = start;
    header.ir = ir;
    header.first = first;
    header.fill = fill;
    header.weight = weight;
    header.reserved = random32();
    return header;
  endfunction

  // Header, then beats of random LLRs with idle cycles at random
  function automatic void push_burst(header_t header, int beats, int idle_percent = 0);
    push_beat(1'b1, 1'b1, pack_header(header));
    for (int b = 0; b < beats; b++) begin
      while (idle_percent > 0 && chance(idle_percent)) push_idle(1);
      push_beat(1'b1, 1'b0, random48());
    end
  endfunction

  // Wait until the queue is empty and the pipeline has drained
  task automatic llr_wait(int extra = 12);
    while (llr_queue.size() != 0) @(negedge clk_core);
    repeat (extra) @(negedge clk_core);
  endtask

  // Keep the queue short while other work goes on
  task automatic llr_throttle(int limit = 64);
    while (llr_queue.size() > limit) @(negedge clk_core);
  endtask

  //--------------------------------------------------------------------------
  // Ring master, pass-through and answer checks

  always @(posedge clk_ring) begin
    ring_edge++;
    if (!rst_ring_n) ring_release_edges = 0;
    else if (ring_release_edges < 3) ring_release_edges++;
    ring_sample_accepting = rst_ring_n && ring_release_edges >= (scan_mode ? 1 : 3);
    ring_sample_valid = ring_in_valid;
    ring_sample_data = ring_in_data;
    ring_sample_checked = 1'b0;
    if (core_change_edges < 100) core_change_edges++;
  end

  always @(negedge clk_ring) begin
    if (ring_checking) check_ring();
    ring_sample_checked = 1'b1;
    drive_ring();
  end

  // A ring reset drops the request; a write may or may not have taken place
  always @(negedge rst_ring_n) begin
    bit [47:0] sample;
    bit sampled_write;
    sample = ring_sample_data;
    sampled_write = ring_sample_accepting && !ring_sample_checked && ring_sample_valid && node_state != NODE_OUTSTANDING &&
                    sample[47:44] == COMMAND_WRITE && sample[43:40] == ring_node_id;
    if (node_state == NODE_OUTSTANDING && request_command == COMMAND_WRITE && request_apply) begin
      maybe_write_valid = 1'b1;
      maybe_write_address = request_address;
      maybe_write_data = request_data;
    end
    if (sampled_write && rst_core_n) begin
      maybe_write_valid = 1'b1;
      maybe_write_address = sample[39:32];
      maybe_write_data = sample[31:0];
    end
    node_state = NODE_IDLE;
  end

  function automatic core_view_t core_view();
    if (!rst_core_n) return core_change_edges >= 4 ? CORE_SEEN_RESET : CORE_SEEN_UNSURE;
    return core_change_edges >= 6 ? CORE_SEEN_RUNNING : CORE_SEEN_UNSURE;
  endfunction

  function automatic bit [31:0] maybe_write_value();
    if (model.is_channel_register(maybe_write_address)) return {maybe_write_data[31], 21'h0, maybe_write_data[9:0]};
    return 32'h0;
  endfunction

  // Every value the register held while the read was open can be the answer
  function automatic void collect_candidates();
    bit error;
    bit [31:0] value;
    bit [31:0] care;
    if (node_state != NODE_OUTSTANDING || request_command != COMMAND_READ) return;
    model.register_values(request_address, error, value, care);
    candidate_error = error;
    add_candidate(value, care);
    if (maybe_write_valid && maybe_write_address == request_address) add_candidate(maybe_write_value(), '1);
  endfunction

  function automatic void add_candidate(bit [31:0] value, bit [31:0] care);
    foreach (candidate_value[i]) begin
      if (candidate_value[i] == value && candidate_care[i] == care) return;
    end
    candidate_value.push_back(value);
    candidate_care.push_back(care);
  endfunction

  // The core registers lag the model by a stage or two, so a read may see recent values
  function automatic void record_history();
    bit error;
    for (int address = 0; address < 8; address++) begin
      model.register_values(8'(address), error, history_value[core_edge % 8][address], history_care[core_edge % 8][address]);
    end
  endfunction

  function automatic void take_request(bit [47:0] beat, bit unsure);
    node_state = NODE_OUTSTANDING;
    request_command = beat[47:44];
    request_address = beat[39:32];
    request_data = beat[31:0];
    request_edge = ring_edge;
    request_reset_allowed = unsure;
    request_apply = rst_core_n;
    candidate_value.delete();
    candidate_care.delete();
    if (request_command == COMMAND_READ && request_address < 8) begin
      for (int slot = 0; slot < 8; slot++) add_candidate(history_value[slot][request_address], history_care[slot][request_address]);
    end
    collect_candidates();
  endfunction

  function automatic void finish_immediate(bit [47:0] beat);
    ring_answers++;
    last_answer = beat;
    answers_checked++;
  endfunction

  function automatic void check_answer(bit [47:0] beat);
    bit [3:0] command = beat[47:44];
    bit [31:0] data = beat[31:0];
    bit good = 1'b0;
    node_state = NODE_SETTLING;
    settle_count = 0;
    ring_answers++;
    last_answer = beat;
    answers_checked++;
    if (beat[43:40] != ring_node_id || beat[39:32] != request_address) begin
      report_error($sformatf("answer %h does not carry node %h and address %h", beat, ring_node_id, request_address));
      return;
    end
    if (answer_free) return;
    if (request_reset_allowed && command == COMMAND_ERROR && data == ERROR_RESET) return;
    if (request_command == COMMAND_READ) begin
      if (candidate_error) begin
        good = command == COMMAND_ERROR && data == ERROR_UNMAPPED;
      end else if (command == COMMAND_READ_ANSWER) begin
        foreach (candidate_value[i]) begin
          if ((data & candidate_care[i]) == (candidate_value[i] & candidate_care[i])) good = 1'b1;
        end
      end
      if (good && request_apply && !candidate_error) begin
        model.register_read_done(request_address, data);
        if (maybe_write_valid && maybe_write_address == request_address) begin
          bit [31:0] now_value;
          bit [31:0] care;
          bit error;
          model.register_values(request_address, error, now_value, care);
          if (data == maybe_write_value() && data != now_value) begin
            void'(model.register_write(maybe_write_address, maybe_write_data));
            writes_after_ring_reset++;
          end else begin
            writes_lost_in_ring_reset++;
          end
          maybe_write_valid = 1'b0;
        end
      end
      if (!good) begin
        string list = "";
        foreach (candidate_value[i]) list = {list, $sformatf(" %h/%h", candidate_value[i], candidate_care[i])};
        report_error($sformatf("read of %h answered %h, model allows%s", request_address, beat, list));
      end
    end else begin
      int code = model.write_error(request_address);
      if (code != 0) good = command == COMMAND_ERROR && data == 32'(code);
      else good = command == COMMAND_WRITE_ANSWER && data == 0;
      if (good && request_apply && code == 0) begin
        void'(model.register_write(request_address, request_data));
        if (maybe_write_valid && maybe_write_address == request_address) maybe_write_valid = 1'b0;
      end
      if (!good) report_error($sformatf("write of %h to %h answered %h, model gives code %0d", request_data, request_address, beat, code));
    end
  endfunction

  function automatic void check_ring();
    bit [3:0] command = ring_sample_data[47:44];
    bit [3:0] node = ring_sample_data[43:40];
    bit [7:0] address = ring_sample_data[39:32];
    bit request = ring_sample_valid && node == ring_node_id && (command == COMMAND_READ || command == COMMAND_WRITE);
    bit [47:0] busy_beat = {COMMAND_ERROR, ring_node_id, address, 32'(ERROR_BUSY)};
    bit [47:0] reset_beat = {COMMAND_ERROR, ring_node_id, address, 32'(ERROR_RESET)};
    bit empty = ring_out_valid === 1'b0;
    core_view_t view = core_view();

    if (!rst_ring_n || !ring_sample_accepting) begin
      if (ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring_out_valid is 1 with the ring node in reset (%0d edges since release), beat %h",
                               ring_release_edges, ring_out_data));
      end
      return;
    end

    // Request for this node
    if (request) begin
      if (node_state == NODE_OUTSTANDING) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== busy_beat) begin
          report_error($sformatf("request %h while busy gave %b %h, want %h", ring_sample_data, ring_out_valid, ring_out_data, busy_beat));
        end
        finish_immediate(busy_beat);
      end else if (node_state == NODE_SETTLING && ring_out_valid === 1'b1 && ring_out_data === busy_beat) begin
        finish_immediate(busy_beat);
      end else if (view == CORE_SEEN_RESET || (view == CORE_SEEN_UNSURE && !empty)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== reset_beat) begin
          report_error($sformatf("request %h with the core in reset gave %b %h, want %h", ring_sample_data, ring_out_valid, ring_out_data, reset_beat));
        end
        finish_immediate(reset_beat);
      end else if (!empty) begin
        report_error($sformatf("request %h was not taken: ring_out %b %h, core reset pin %b for %0d ring cycles",
                               ring_sample_data, ring_out_valid, ring_out_data, rst_core_n, core_change_edges));
        finish_immediate(ring_out_data);
      end else begin
        take_request(ring_sample_data, view == CORE_SEEN_UNSURE);
      end

    // Beat that passes
    end else if (ring_sample_valid) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== ring_sample_data) begin
        report_error($sformatf("ring beat %h did not pass: ring_out %b %h", ring_sample_data, ring_out_valid, ring_out_data));
      end

    // Empty slot
    end else begin
      if (ring_out_valid === 1'b1) begin
        if (node_state == NODE_OUTSTANDING) check_answer(ring_out_data);
        else report_error($sformatf("ring beat %h with no request outstanding", ring_out_data));
      end else if (ring_out_valid !== 1'b0) begin
        report_error("ring_out_valid is unknown");
      end else if (node_state == NODE_OUTSTANDING && !request_reset_allowed && ring_edge - request_edge > ANSWER_DUE_CYCLES) begin
        report_error($sformatf("answer to %h missed an empty slot %0d cycles after the request", request_address, ring_edge - request_edge));
        node_state = NODE_IDLE;
      end
    end

    if (node_state == NODE_OUTSTANDING && ring_edge - request_edge > ANSWER_TIMEOUT_CYCLES) begin
      report_error($sformatf("no answer to the request for %h", request_address));
      node_state = NODE_IDLE;
    end
    if (node_state == NODE_SETTLING) begin
      settle_count++;
      if (settle_count >= SETTLE_CYCLES) node_state = NODE_IDLE;
    end
  endfunction

  // Beat for other nodes, or a command that this node passes
  function automatic bit [47:0] noise_beat();
    bit [47:0] beat = random48();
    if (beat[43:40] == ring_node_id && (beat[47:44] == COMMAND_READ || beat[47:44] == COMMAND_WRITE)) begin
      beat[43:40] = ring_node_id ^ 4'(random_range(1, 15));
    end
    return beat;
  endfunction

  function automatic void drive_ring();
    ring_beat_t next;
    if (ring_queue.size() != 0) begin
      next = ring_queue.pop_front();
      ring_pop_edge = ring_edge;
      ring_in_valid = next.valid;
      ring_in_data = next.data;
    end else if (ring_noise > 0 && chance(ring_noise)) begin
      ring_in_valid = 1'b1;
      ring_in_data = noise_beat();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = random48();
    end
  endfunction

  function automatic void push_ring(bit valid, bit [47:0] data);
    ring_beat_t beat;
    beat.valid = valid;
    beat.data = data;
    ring_queue.push_back(beat);
  endfunction

  function automatic bit [47:0] request_beat(bit [3:0] command, bit [7:0] address, bit [31:0] data);
    return {command, ring_node_id, address, data};
  endfunction

  task automatic ring_wait_idle();
    while (node_state != NODE_IDLE || ring_queue.size() != 0) @(negedge clk_ring);
  endtask

  // One request, checked against the model; returns the answer beat
  task automatic ring_access(bit [3:0] command, bit [7:0] address, bit [31:0] data, output bit [47:0] answer);
    int start = 0;
    int waited = 0;
    ring_wait_idle();
    start = ring_answers;
    push_ring(1'b1, request_beat(command, address, data));
    while (ring_answers == start && waited < ANSWER_TIMEOUT_CYCLES + 20) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_answers == start) report_error($sformatf("request %h for %h got no answer", command, address));
    answer = last_answer;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    bit [47:0] answer;
    ring_access(COMMAND_READ, address, 32'h0, answer);
    value = answer[31:0];
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [47:0] answer;
    ring_access(COMMAND_WRITE, address, data, answer);
  endtask

  task automatic ring_check(bit [7:0] address);
    bit [31:0] value;
    ring_read(address, value);
  endtask

  task automatic set_channel(int channel, int base, bit open = 1'b1);
    ring_write(REGISTER_CHAN + 8'(channel), {open, 21'h0, 10'(base)});
    channel_base[channel] = base;
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Place a reset edge, or a pulse of at least length ns, so that each of its edges is 1 ns clear
  // of every edge of both clocks, and wait for its start. The start is the first clear time on a
  // 0.5 ns step from now that gives a clear end, as found by stepping there, looked for over
  // PLACE_HORIZON_NS. Where no such start exists (at a clk_core period of 8.0 ns, a pulse 2 ns past
  // a whole number of periods has none), the pulse is lengthened in 0.05 ns steps, up to
  // PLACE_EXTRA_NS, with starts on a 0.05 ns step that are clear by 2 ps more; it is never
  // shortened. A pulse that can't be placed ends the run at once, naming the pulse.
  localparam realtime PLACE_HORIZON_NS = 1000.0;
  localparam realtime PLACE_EXTRA_NS = 50.0;
  localparam realtime PLACE_STEP_NS = 0.05;

  function automatic bit clear_by_margin(realtime t);
    return clear_of_edges(t - 0.002) && clear_of_edges(t) && clear_of_edges(t + 0.002);
  endfunction

  task automatic wait_clear(string name, realtime length, output realtime placed);
    realtime now = $realtime;
    realtime delay = -1.0;
    bit exact = 1'b0;
    placed = length;
    for (realtime offset = 0.0; offset < PLACE_HORIZON_NS; offset += 0.5)
      if (clear_of_edges(now + offset) && clear_of_edges(now + offset + length)) begin
        exact = 1'b1;
        break;
      end
    for (realtime extra = PLACE_STEP_NS; !exact && delay < 0.0 && extra <= PLACE_EXTRA_NS + 0.001; extra += PLACE_STEP_NS)
      for (realtime offset = 0.0; offset < 2.0 * (core_low + core_high) + 25.0; offset += PLACE_STEP_NS)
        if (clear_by_margin(now + offset) && clear_by_margin(now + offset + length + extra)) begin
          delay = offset;
          placed = length + extra;
          break;
        end
    if (!exact && delay < 0.0) begin
      report_error($sformatf("%s: no pulse of %0.3f to %0.3f ns has both edges 1 ns clear of the clocks' edges at a clk_core period of %0.3f ns",
                             name, length, length + PLACE_EXTRA_NS, period_ns));
      end_run();
      return;
    end
    if (exact) begin
      for (int step = 0; !clear_of_edges($realtime) || !clear_of_edges($realtime + length); step++) begin
        if (step > 2.0 * PLACE_HORIZON_NS) begin
          report_error($sformatf("%s: no clear start for a pulse of %0.3f ns was reached", name, length));
          end_run();
          return;
        end
        #0.5;
      end
    end else begin
      $display("  %s: pulse of %0.3f ns lengthened to %0.3f ns, so that both edges are clear of the clocks' edges", name, length, placed);
      #(delay);
    end
    if (!clear_of_edges($realtime) || !clear_of_edges($realtime + placed)) begin
      report_error($sformatf("%s: the placed pulse of %0.3f ns at %0.3f ns is not clear of the clocks' edges", name, placed, $realtime));
      end_run();
      return;
    end
  endtask

  // Place a single reset edge clear of every clock edge
  task automatic wait_clear_edge(string name);
    realtime placed;
    wait_clear(name, 0.0, placed);
  endtask

  // Pulse the chosen resets for at least length, clear of every clock edge
  task automatic reset_pulse(string name, bit core, bit ring, realtime length);
    realtime placed;
    wait_clear(name, length, placed);
    if (core) rst_core_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(placed);
    if (core) rst_core_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
  endtask

  // Wait until both domains accept and the ring sees the core running
  task automatic wait_out_of_reset();
    repeat (8) @(posedge clk_ring);
    repeat (4) @(posedge clk_core);
  endtask

  //--------------------------------------------------------------------------
  // Packets that keep the rule for fresh bursts

  int packet_size [64];
  bit packet_ir [64];
  bit packet_live [64];
  int packet_start [64];
  int packet_beats [64];

  function automatic int random_size(int channel);
    int size;
    do size = random_range(0, SIZE_CODES - 1);
    while (channel_base[channel] + size_rows(size) - 1 > 1023);
    return size;
  endfunction

  // Fresh burst of C values and, where C < L, its fresh fill
  function automatic void push_fresh(int channel, int size, int start, int beats, bit ir, int weight, int idle_percent = 0);
    int length = size_length(size);
    push_burst(make_header(channel, size, start, ir, 1'b1, 1'b0, weight), beats, idle_percent);
    if (beats * 8 < length) begin
      push_burst(make_header(channel, size, (start + beats * 8) % length, 1'b1, 1'b1, 1'b1, random_range(0, 255)),
                 (length - beats * 8) / 8, idle_percent);
    end
  endfunction

  function automatic void push_transmission(int channel, int idle_percent);
    int size;
    int length;
    int weight = chance(50) ? 32 : random_range(0, 255);
    if (!packet_live[channel] || chance(20)) begin
      size = random_size(channel);
      length = size_length(size);
      packet_size[channel] = size;
      packet_ir[channel] = chance(70);
      packet_live[channel] = 1'b1;
      if (packet_ir[channel]) begin
        packet_start[channel] = chance(70) ? 0 : random_range(0, length - 1);
        packet_beats[channel] = chance(70) ? 2 * SIZE_N_EP[size] / 8 : random_range(1, length * 3 / 16);
      end else begin
        packet_start[channel] = random_range(0, length - 1);
        packet_beats[channel] = random_range(length / 8, length / 4);
      end
      push_fresh(channel, size, packet_start[channel], packet_beats[channel], packet_ir[channel], weight, idle_percent);
      return;
    end
    size = packet_size[channel];
    length = size_length(size);
    if (!packet_ir[channel]) begin
      push_burst(make_header(channel, size, packet_start[channel], 1'b0, 1'b0, 1'b0, weight), packet_beats[channel], idle_percent);
    end else if (chance(75)) begin
      push_burst(make_header(channel, size, random_range(0, length - 1), 1'b1, 1'b0, 1'b0, weight),
                 random_range(1, length / 8), idle_percent);
    end else begin
      push_burst(make_header(channel, size, random_range(0, length - 1), 1'b1, 1'b0, 1'b1, weight),
                 random_range(1, length / 8), idle_percent);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Start-up checks of the model

  task automatic check_model();
    int handle;
    string line;
    longint values [$];
    int sequences = 0;
    int failures = 0;
    failures = model.check_sizes();
    handle = $fopen("tests/cases/interleaver_start.txt", "r");
    if (handle == 0) begin
      report_error("cannot read tests/cases/interleaver_start.txt");
      return;
    end
    while ($fgets(line, handle) > 0) begin
      int expected [$];
      split_line(line, 1'b0, values);
      if (values.size() < 3) continue;
      if (SIZE_N_EP[values[0]] != values[1]) failures++;
      for (int i = 2; i < values.size(); i++) expected.push_back(int'(values[i]));
      failures += model.check_sequence(int'(values[0]), expected);
      sequences++;
    end
    $fclose(handle);
    if (sequences != SIZE_CODES) failures++;
    $display("MODEL %0d sizes, %0d interleaver sequences from the standard, %0d failures", SIZE_CODES, sequences, failures);
    if (failures != 0) report_error("the reference model disagrees with the standard");
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Random chase and IR traffic on several channels with register reads
  task automatic test_traffic();
    bit done = 1'b0;
    int channels = 10;
    $display("TEST traffic: chase and IR packets on %0d channels, ring reads and noise", channels);
    for (int c = 0; c < channels; c++) set_channel(c, c < 8 ? c * 100 : 40 + c * 5);
    ring_noise = 30;
    fork
      begin
        for (int i = 0; i < 160; i++) begin
          int channel = random_range(0, channels - 1);
          push_transmission(channel, random_range(0, 1) * 10);
          if (chance(4)) begin
            push_burst(make_header(random_range(21, 63), random_range(0, 15), random_range(0, 2047), random32() % 2, random32() % 2,
                                   random32() % 2, random_range(0, 255)), random_range(0, 3));
          end
          if (chance(10)) push_idle(random_range(1, 20));
          llr_throttle();
        end
        llr_wait();
        done = 1'b1;
      end
      begin
        bit [7:0] readable [] = '{REGISTER_ID, REGISTER_STATUS, REGISTER_DISCARD_HEADS, REGISTER_DISCARD_BEATS,
                                   REGISTER_LAST_HEAD_LO, REGISTER_LAST_HEAD_HI, REGISTER_CHAN + 8'd3};
        while (!done) begin
          ring_check(readable[random_range(0, readable.size() - 1)]);
          if (chance(10)) set_channel(20, random_range(0, 978), random32() % 2);
          repeat (random_range(0, 20)) @(negedge clk_ring);
        end
      end
    join
    ring_check(REGISTER_DISCARD_HEADS);
    ring_check(REGISTER_DISCARD_BEATS);
    ring_check(REGISTER_STATUS);
  endtask

  // Fresh bursts with repetition, wrap and unaligned starts at every size
  task automatic test_repeat();
    int base = 0;
    $display("TEST repeat: fresh bursts with repetition, wrap and unaligned starts at every size");
    for (int size = 0; size < SIZE_CODES; size++) begin
      set_channel(size, base);
      base += size_rows(size);
    end
    ring_noise = 10;
    for (int size = 0; size < SIZE_CODES; size++) begin
      int length = size_length(size);
      int beats = length / 8;
      int start;
      $display("  N_EP %0d: repetition of two and three from start 0", SIZE_N_EP[size]);
      push_burst(make_header(size, size, 0, 1'b1, 1'b1, 1'b0, 32), 2 * beats);
      push_burst(make_header(size, size, 0, 1'b0, 1'b1, 1'b0, random_range(0, 255)), 3 * beats);
      $display("  N_EP %0d: partial wraps from starts 100 and %0d", SIZE_N_EP[size], length - 13);
      push_burst(make_header(size, size, 100, 1'b0, 1'b1, 1'b0, 32), 25);
      push_burst(make_header(size, size, length - 13, 1'b1, 1'b1, 1'b0, 64), beats + beats / 2 + 1, 10);
      start = random_range(0, length - 1) | 1;
      push_burst(make_header(size, size, start, 1'b0, 1'b1, 1'b0, 200), 3 * beats);
      $display("  N_EP %0d: unaligned starts across the wrap", SIZE_N_EP[size]);
      for (int offset = 1; offset <= 8; offset++) begin
        push_burst(make_header(size, size, length - offset, random32() % 2, 1'b0, 1'b0, random_range(0, 255)), 2);
      end
      push_burst(make_header(size, size, length - 6, 1'b1, 1'b0, 1'b1, 0), 3);
      push_burst(make_header(size, size, 3, 1'b1, 1'b0, 1'b1, 0), beats);
      $display("  N_EP %0d: fresh subpacket at an unaligned start with its fill", SIZE_N_EP[size]);
      start = random_range(0, length - 1);
      push_fresh(size, size, start, random_range(1, beats - 1), 1'b1, 32);
      push_burst(make_header(size, size, 0, 1'b1, 1'b0, 1'b1, 0), beats);
      llr_throttle(256);
    end
    llr_wait();
    ring_check(REGISTER_DISCARD_HEADS);
  endtask

  // Tags of every position of every size, at every lane alignment
  task automatic test_sizes();
    int base = 0;
    $display("TEST sizes: tags and values of every position at every size and lane alignment");
    for (int size = 0; size < SIZE_CODES; size++) begin
      set_channel(size, base);
      base += size_rows(size);
    end
    ring_noise = 10;
    for (int size = 0; size < SIZE_CODES; size++) begin
      int length = size_length(size);
      $display("  N_EP %0d: fresh data over the codeword, then fills from starts 0 to 7 and L-7 to L-1", SIZE_N_EP[size]);
      push_burst(make_header(size, size, random_range(0, length - 1), 1'b1, 1'b1, 1'b0, random_range(0, 255)), length / 8);
      for (int start = 0; start < 8; start++) begin
        push_burst(make_header(size, size, start, 1'b1, 1'b0, 1'b1, 0), length / 8);
      end
      for (int start = length - 7; start < length; start++) push_burst(make_header(size, size, start, 1'b1, 1'b0, 1'b1, 0), 2);
      llr_throttle(256);
    end
    llr_wait();
  endtask

  // Two packets on one channel, and both breaches of the rule for fresh bursts
  task automatic packet_pair(int channel, int size);
    int length = size_length(size);
    int beats = length / 8;
    int first_beats = 2 * SIZE_N_EP[size] / 8;
    $display("  N_EP %0d channel %0d: rate-1/2 subpacket, fresh fill, second subpacket, read back", SIZE_N_EP[size], channel);
    push_fresh(channel, size, 0, first_beats, 1'b1, 32);
    push_burst(make_header(channel, size, 2 * SIZE_N_EP[size], 1'b1, 1'b0, 1'b0, 32), first_beats);
    push_burst(make_header(channel, size, 0, 1'b1, 1'b0, 1'b1, 0), beats);
    $display("  N_EP %0d channel %0d: the next packet the same way", SIZE_N_EP[size], channel);
    push_fresh(channel, size, 0, first_beats, 1'b1, 48);
    push_burst(make_header(channel, size, 0, 1'b1, 1'b0, 1'b1, 0), beats);
    push_burst(make_header(channel, size, 2 * SIZE_N_EP[size], 1'b1, 1'b0, 1'b0, 40), first_beats);
    push_burst(make_header(channel, size, 0, 1'b1, 1'b0, 1'b1, 0), beats);
    llr_throttle(256);
  endtask

  task automatic test_packets();
    int sizes [] = '{11, 0, 5, 7};
    $display("TEST packets: packets on one channel, fill passes and the breaches of the fresh-burst rule");
    foreach (sizes[i]) set_channel(i, 100 + 200 * i);
    ring_noise = 10;
    $display("  right after power-up reset");
    foreach (sizes[i]) packet_pair(i, sizes[i]);
    llr_wait();

    $display("  breach: no fill pass, the second subpacket adds to the previous packet");
    foreach (sizes[i]) begin
      int size = sizes[i];
      int first_beats = 2 * SIZE_N_EP[size] / 8;
      push_burst(make_header(i, size, 0, 1'b1, 1'b1, 1'b0, 32), first_beats);
      push_burst(make_header(i, size, 2 * SIZE_N_EP[size], 1'b1, 1'b0, 1'b0, 32), first_beats);
      push_burst(make_header(i, size, 0, 1'b1, 1'b0, 1'b1, 0), size_length(size) / 8);
    end
    llr_wait();

    $display("  breach: a fill pass that overlaps the fresh burst sets the overlap to zero");
    foreach (sizes[i]) begin
      int size = sizes[i];
      int length = size_length(size);
      int first_beats = 2 * SIZE_N_EP[size] / 8;
      push_burst(make_header(i, size, 0, 1'b1, 1'b1, 1'b0, 96), first_beats);
      push_burst(make_header(i, size, (first_beats - 2) * 8, 1'b1, 1'b1, 1'b1, 0), (length - first_beats * 8) / 8 + 2);
      push_burst(make_header(i, size, 0, 1'b1, 1'b0, 1'b1, 0), length / 8);
    end
    llr_wait();

    $display("  chase packet: full fresh burst and two retransmissions");
    push_burst(make_header(1, 0, 17, 1'b0, 1'b1, 1'b0, 32), 18);
    push_burst(make_header(1, 0, 17, 1'b0, 1'b0, 1'b0, 32), 18);
    push_burst(make_header(1, 0, 17, 1'b0, 1'b0, 1'b0, 255), 18);
    llr_wait();

    $display("  core reset, then the same right after it on new rows");
    reset_pulse("forward: core reset", 1'b1, 1'b0, CORE_RESET_NS);
    wait_out_of_reset();
    set_channel(0, 950);
    set_channel(1, 850);
    set_channel(2, 800);
    set_channel(3, 750);
    foreach (sizes[i]) packet_pair(i, sizes[i]);
    llr_wait();
    ring_check(REGISTER_DISCARD_BEATS);
  endtask

  // Forwarding at each distance, every bank, shared rows and the skewed words
  function automatic void forward_case(int writer, int reader, int size, int position, int distance, bit reader_fill, bit reader_fresh);
    int length = size_length(size);
    push_burst(make_header(writer, size, position, 1'b1, 1'b0, 1'b0, random_range(0, 255)), 1);
    push_idle(distance - 2);
    push_burst(make_header(reader, size, (position + random_range(-3, 3) + length) % length, 1'b1, reader_fresh, reader_fill,
                           random_range(0, 255)), 1);
  endfunction

  task automatic test_forward();
    $display("TEST forward: beats that meet on one word at distances 1 to 5, every bank");
    set_channel(0, 0);
    set_channel(1, 0);
    set_channel(2, 100);
    set_channel(3, 200);
    ring_noise = 10;
    push_burst(make_header(0, 2, 0, 1'b1, 1'b1, 1'b0, 32), 36);
    push_burst(make_header(2, 5, 5, 1'b1, 1'b1, 1'b0, 32), 81);
    push_burst(make_header(3, 0, 0, 1'b1, 1'b1, 1'b0, 32), 18);
    llr_wait();

    for (int bank = 0; bank < 8; bank++) begin
      $display("  bank %0d: data, idle, header, fill and data at distances 2 to 5", bank);
      for (int distance = 2; distance <= 5; distance++) begin
        int position = 4 * (8 + bank) + random_range(0, 3);
        forward_case(0, 0, 2, position, distance, 1'b1, 1'b0);
        forward_case(0, 1, 2, position, distance, 1'b1, 1'b0);
        forward_case(1, 0, 2, position, distance, 1'b0, 1'b0);
        forward_case(0, 0, 2, position, distance, 1'b1, 1'b1);
        forward_case(0, 0, 2, position, distance, 1'b0, 1'b0);
        push_idle(6);
      end
      $display("  bank %0d: data, header, idle, fill", bank);
      push_burst(make_header(0, 2, 4 * (16 + bank) + 1, 1'b1, 1'b0, 1'b0, 32), 1);
      push_beat(1'b1, 1'b1, pack_header(make_header(0, 2, 4 * (16 + bank), 1'b1, 1'b0, 1'b1, 0)));
      push_idle(1);
      push_beat(1'b1, 1'b0, random48());
      $display("  bank %0d: distance 1 in_token unaligned bursts", bank);
      for (int offset = 1; offset < 4; offset++) begin
        push_burst(make_header(0, 2, 4 * (24 + bank) + offset, 1'b0, 1'b0, 1'b0, random_range(0, 255)), 3);
        push_burst(make_header(0, 2, 4 * (24 + bank) + offset, 1'b1, 1'b0, 1'b1, 0), 3);
      end
      llr_wait();
    end

    $display("  skewed words of N_EP 216 at every start across the wrap");
    for (int start = 628; start < 648; start++) begin
      push_burst(make_header(2, 5, start, 1'b1, 1'b0, 1'b0, random_range(0, 255)), 3);
      push_burst(make_header(2, 5, (start + 4) % 648, 1'b1, 1'b0, 1'b1, 0), 2);
      if (start % 3 == 0) push_idle(1);
    end
    llr_wait();

    $display("  back-to-back bursts of one channel at unaligned starts");
    for (int i = 0; i < 400; i++) begin
      int channel = random_range(0, 2) == 2 ? 3 : random_range(0, 1);
      int size = channel == 3 ? 0 : 2;
      bit fill = chance(30);
      bit fresh = chance(8);
      push_burst(make_header(channel, size, random_range(0, 40), fill ? 1'b1 : random32() % 2, fresh, fill, random_range(0, 255)),
                 random_range(1, 3));
      if (chance(30)) push_idle(random_range(1, 3));
    end
    llr_wait();
  endtask

  // Invalid headers, discard counters and the held header
  task automatic check_drop(bit expect_held);
    bit [31:0] low;
    bit [31:0] high;
    ring_read(REGISTER_LAST_DROP_LO, low);
    ring_read(REGISTER_LAST_DROP_HI, high);
    if (high[31] != expect_held) report_error($sformatf("LAST_DROP_HI is %h, held flag should be %b", high, expect_held));
  endtask

  // Requests that meet a discard in one core cycle
  //
  // The core cycle of a ring access cannot be chosen from the pins, so each case sweeps one
  // discard over clk_core edges 1 to MEET_OFFSETS after a request whose ring edge always has the
  // same phase to clk_core. The access then lands in the same core cycle of every sweep point,
  // and a discard one sweep point later lands one core cycle later.
  //
  // A read in the same sweep places the access. It returns the register as it stood before its
  // cycle, so it shows the discard at the points before the access cycle and misses it from the
  // access cycle on. The first point that the read misses is therefore the one whose discard
  // meets the access in its own cycle, and the outcome of the write or read under test is checked
  // there and at every other point. The read and the write use the same crossing and ring phase,
  // so both reach the registers in the same core cycle.

  localparam int MEET_OFFSETS = 16;
  localparam int MEET_PRELOAD = 3;
  localparam int MEET_PHASE_EDGES = 1000;

  real meet_phase = 0.0;
  real meet_tolerance = 0.0;

  // Measure the time since the last clk_core rising edge
  function automatic real core_phase(realtime t);
    real period = core_low + core_high;
    real since = t - core_low;
    return since - period * $floor(since / period);
  endfunction

  function automatic real phase_distance(real a, real b);
    real period = core_low + core_high;
    real difference = a - b - period * $floor((a - b) / period);
    return difference < period - difference ? difference : period - difference;
  endfunction

  // Choose, among the phases that ring edges take, the one farthest from a clk_core rising edge
  // at the request's ring edge, the one before it and the next eight, so that no crossing in a
  // whole number of ring cycles can slip by a core cycle between sweep points.
  function automatic void choose_meet_phase();
    real best = -1.0;
    for (int edge_index = 0; edge_index < MEET_PHASE_EDGES; edge_index++) begin
      real phase = core_phase(25.0 + 50.0 * edge_index);
      real nearest = core_low + core_high;
      for (int cycles = -1; cycles <= 8; cycles++) begin
        real distance = phase_distance(phase + 50.0 * cycles, 0.0);
        if (distance < nearest) nearest = distance;
      end
      if (nearest > best) begin
        best = nearest;
        meet_phase = phase;
      end
    end
    meet_tolerance = best / 2.0;
    if (best < 0.1) report_error($sformatf("no ring edge is clear of clk_core by 0.1 ns at %0.3f ns, so no access cycle can be placed", period_ns));
  endfunction

  // Send an unchecked request at the chosen phase with one LLR beat at clk_core edge offset,
  // counted from the first edge after the ring edge before the one that samples the request
  task automatic meet_access(bit [3:0] command, bit [7:0] address, bit [31:0] data, bit head, bit [47:0] word, int offset,
                             output bit [47:0] answer);
    int start;
    int waited = 0;
    llr_wait(4);
    ring_wait_idle();
    do begin
      @(posedge clk_ring);
      waited++;
    end while (phase_distance(core_phase($realtime + 50.0), meet_phase) > meet_tolerance && waited < MEET_PHASE_EDGES);
    if (waited >= MEET_PHASE_EDGES) report_error($sformatf("no ring edge at %0.3f ns after clk_core in %0d cycles", meet_phase, waited));
    waited = 0;
    start = ring_answers;
    answer_free = 1'b1;
    push_ring(1'b1, request_beat(command, address, data));
    @(posedge clk_core);
    push_idle(offset - 1);
    push_beat(1'b1, head, word);
    while (ring_answers == start && waited < ANSWER_TIMEOUT_CYCLES + 20) begin
      @(negedge clk_ring);
      waited++;
    end
    answer_free = 1'b0;
    if (ring_answers == start) report_error($sformatf("request %h for %h got no answer", command, address));
    answer = last_answer;
    llr_wait();
  endtask

  // Read a register without the model's check, leaving the value to the caller
  task automatic ring_read_free(bit [7:0] address, output bit [31:0] value);
    bit [47:0] answer;
    ring_wait_idle();
    answer_free = 1'b1;
    ring_access(COMMAND_READ, address, 32'h0, answer);
    answer_free = 1'b0;
    if (answer[47:44] != COMMAND_READ_ANSWER) report_error($sformatf("read of %h answered %h", address, answer));
    value = answer[31:0];
  endtask

  function automatic bit [47:0] discard_word(bit beats);
    if (beats) return random48();
    return pack_header(make_header(random_range(NCHAN, 63), 0, 0, 1'b1, 1'b1, 1'b0, 32));
  endfunction

  function automatic bit [31:0] drop_high_word(bit [47:0] header);
    return {1'b1, 9'h0, model.header_reasons(unpack_header(header)), header[47:32]};
  endfunction

  function automatic string bits_text(bit values [MEET_OFFSETS]);
    string text = "";
    foreach (values[i]) text = {text, values[i] ? "1" : "0"};
    return text;
  endfunction

  // Find the first sweep point that the placing read misses, or -1 unless it shows one clean step
  function automatic int meet_point(bit seen [MEET_OFFSETS]);
    int same = -1;
    foreach (seen[i]) begin
      if (!seen[i] && same < 0) same = i;
      if (seen[i] && same >= 0) return -1;
    end
    return same > 0 ? same : -1;
  endfunction

  // Sweep a write that clears a counter against a discard that the counter counts
  task automatic meet_counter_write(bit beats);
    bit [7:0] address = beats ? REGISTER_DISCARD_BEATS : REGISTER_DISCARD_HEADS;
    string name = beats ? "DISCARD_BEATS" : "DISCARD_HEADS";
    string event_name = beats ? "beat" : "header";
    bit seen [MEET_OFFSETS];
    bit cleared [MEET_OFFSETS];
    int left [MEET_OFFSETS];
    int same;
    $display("  %s: a read and a write swept against one discarded %s at clk_core edges 1 to %0d", name, event_name, MEET_OFFSETS);
    ring_noise = 0;
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      bit [47:0] answer;
      bit [31:0] value;
      ring_write(address, 0);
      repeat (MEET_PRELOAD) push_beat(1'b1, !beats, discard_word(beats));
      meet_access(COMMAND_READ, address, 0, !beats, discard_word(beats), i + 1, answer);
      value = answer[31:0];
      if (answer[47:44] != COMMAND_READ_ANSWER || (value != MEET_PRELOAD && value != MEET_PRELOAD + 1)) begin
        report_error($sformatf("%s read at offset %0d answered %h, allowed %0d or %0d", name, i + 1, answer,
                               MEET_PRELOAD, MEET_PRELOAD + 1));
      end
      seen[i] = value == MEET_PRELOAD + 1;
      meet_access(COMMAND_WRITE, address, random32(), !beats, discard_word(beats), i + 1, answer);
      if (answer != {COMMAND_WRITE_ANSWER, ring_node_id, address, 32'h0}) report_error($sformatf("%s write at offset %0d answered %h", name, i + 1, answer));
      ring_read_free(address, value);
      left[i] = int'(value);
      cleared[i] = value == 0;
    end
    ring_write(address, 0);
    ring_check(address);
    ring_noise = 20;

    same = meet_point(seen);
    $display("  %s read counts the discard     %s", name, bits_text(seen));
    $display("  %s reads 0 after the write     %s", name, bits_text(cleared));
    if (same < 0) begin
      report_error($sformatf("%s: the read does not place its access cycle inside offsets 2 to %0d (%s)", name, MEET_OFFSETS, bits_text(seen)));
      return;
    end
    $display("  %s: the discard at offset %0d falls in the access cycle", name, same + 1);
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      int want = i > same ? 1 : 0;
      if (left[i] != want) begin
        report_error($sformatf("%s reads %0d after a write %s a discard (offset %0d), interface gives %0d", name, left[i],
                               i < same ? "after" : i == same ? "in the cycle of" : "before", i + 1, want));
      end
    end
  endtask

  // Bring the model and the block to one known held header after unchecked reads
  task automatic meet_drop_settle();
    model.register_read_done(REGISTER_LAST_DROP_LO, 32'h0);
    push_beat(1'b1, 1'b1, discard_word(1'b0));
    llr_wait();
    check_drop(1'b1);
  endtask

  // Sweep a LAST_DROP_LO read against a discarded header
  task automatic meet_drop_read();
    bit seen [MEET_OFFSETS];
    bit kept [MEET_OFFSETS];
    int same;
    $display("  LAST_DROP_LO: reads swept against one discarded header at clk_core edges 1 to %0d", MEET_OFFSETS);
    ring_noise = 0;
    ring_check(REGISTER_LAST_DROP_LO);
    ring_check(REGISTER_LAST_DROP_HI);

    // Place the access with nothing held, so the header is held for either the swept read or the next one
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      bit [47:0] header = pack_header(make_header(0, random_range(12, 15), 0, 1'b1, 1'b1, 1'b0, 32));
      bit [47:0] answer;
      bit [31:0] low [2];
      bit [31:0] high [2];
      meet_access(COMMAND_READ, REGISTER_LAST_DROP_LO, 0, 1'b1, header, i + 1, answer);
      if (answer[47:44] != COMMAND_READ_ANSWER) report_error($sformatf("LAST_DROP_LO read at offset %0d answered %h", i + 1, answer));
      low[0] = answer[31:0];
      ring_read_free(REGISTER_LAST_DROP_HI, high[0]);
      ring_read_free(REGISTER_LAST_DROP_LO, low[1]);
      ring_read_free(REGISTER_LAST_DROP_HI, high[1]);
      seen[i] = high[0][31];
      if (high[0][31] == high[1][31]) begin
        report_error($sformatf("offset %0d: held flags %b then %b, the header must be held for exactly one read",
                               i + 1, high[0][31], high[1][31]));
      end
      for (int read = 0; read < 2; read++) begin
        if (high[read][31] && (low[read] != header[31:0] || high[read] != drop_high_word(header))) begin
          report_error($sformatf("offset %0d read %0d: LAST_DROP %h %h, want %h %h", i + 1, read + 1, high[read], low[read],
                                 drop_high_word(header), header[31:0]));
        end
      end
      meet_drop_settle();
    end

    // Hold a header first, which the read must return while keeping the one discarded in its cycle
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      bit [47:0] first = discard_word(1'b0);
      bit [47:0] header = pack_header(make_header(0, random_range(12, 15), 0, 1'b1, 1'b1, 1'b0, 32));
      bit [47:0] answer;
      bit [31:0] low [2];
      bit [31:0] high [2];
      push_beat(1'b1, 1'b1, first);
      meet_access(COMMAND_READ, REGISTER_LAST_DROP_LO, 0, 1'b1, header, i + 1, answer);
      low[0] = answer[31:0];
      ring_read_free(REGISTER_LAST_DROP_HI, high[0]);
      ring_read_free(REGISTER_LAST_DROP_LO, low[1]);
      ring_read_free(REGISTER_LAST_DROP_HI, high[1]);
      if (answer[47:44] != COMMAND_READ_ANSWER || low[0] != first[31:0] || high[0] != drop_high_word(first)) begin
        report_error($sformatf("offset %0d: the read gave %h %h, want the header held before it, %h %h", i + 1,
                               high[0], low[0], drop_high_word(first), first[31:0]));
      end
      kept[i] = high[1][31];
      if (high[1][31] && (low[1] != header[31:0] || high[1] != drop_high_word(header))) begin
        report_error($sformatf("offset %0d: the header kept after the read is %h %h, want %h %h", i + 1, high[1], low[1],
                               drop_high_word(header), header[31:0]));
      end
      meet_drop_settle();
    end
    ring_noise = 20;

    same = meet_point(seen);
    $display("  LAST_DROP_LO read finds the header held   %s", bits_text(seen));
    $display("  header kept after a read of the held one  %s", bits_text(kept));
    if (same < 0) begin
      report_error($sformatf("LAST_DROP_LO: the read does not place its access cycle inside offsets 2 to %0d (%s)", MEET_OFFSETS, bits_text(seen)));
      return;
    end
    $display("  LAST_DROP_LO: the header at offset %0d is discarded in the access cycle", same + 1);
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      if (kept[i] != (i >= same)) begin
        report_error($sformatf("LAST_DROP_LO read %s a discarded header (offset %0d) %s it, interface gives %s",
                               i < same ? "after" : i == same ? "in the cycle of" : "before", i + 1,
                               kept[i] ? "kept" : "lost", i >= same ? "kept" : "lost"));
      end
    end
  endtask

  task automatic test_headers();
    int handle;
    string line;
    longint values [$];
    int rows = 0;
    $display("TEST headers: discard reasons, counters and the held header");
    ring_noise = 20;

    $display("  data beats before any header after reset");
    push_idle(3);
    for (int b = 0; b < 5; b++) push_beat(1'b1, 1'b0, random48());
    llr_wait();
    ring_check(REGISTER_DISCARD_BEATS);
    ring_check(REGISTER_STATUS);
    check_drop(1'b0);

    set_channel(0, 0);
    set_channel(1, 979);
    set_channel(2, 980);
    set_channel(3, 1000, 1'b0);
    set_channel(4, 1019);
    set_channel(31, 100);

    handle = $fopen("tests/cases/invalid_headers.txt", "r");
    if (handle == 0) begin
      report_error("cannot read tests/cases/invalid_headers.txt");
      return;
    end
    while ($fgets(line, handle) > 0) begin
      header_t header;
      bit [5:0] want = 0;
      bit [5:0] reasons;
      longint hex [$];
      split_line(line, 1'b0, values);
      if (values.size() < 9) continue;
      split_line(line, 1'b1, hex);
      header = make_header(values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
      header.reserved = hex[7];
      for (int n = 0; n < 6; n++) want[n] = (values[8] / (10 ** (5 - n))) % 10;
      reasons = model.header_reasons(header);
      if (reasons != want) report_error($sformatf("model gives reasons %b (6 to 1) for table row %0d, table %06d", reasons, rows, values[8]));
      $display("  header channel %0d size %0d start %0d ir %0d first %0d fill %0d: reasons %06d", header.channel, header.size,
               header.start, header.ir, header.first, header.fill, values[8]);
      push_burst(header, 2);
      llr_wait();
      check_drop(want != 0);
      ring_check(REGISTER_DISCARD_HEADS);
      ring_check(REGISTER_DISCARD_BEATS);
      rows++;
    end
    $fclose(handle);
    $display("  %0d header rows checked", rows);
    if (rows == 0) report_error("tests/cases/invalid_headers.txt holds no header");

    $display("  the first of several discarded headers is held until read");
    push_burst(make_header(40, 0, 0, 1'b1, 1'b1, 1'b0, 32), 1);
    push_burst(make_header(0, 0, 0, 1'b1, 1'b1, 1'b0, 32), 1);
    push_burst(make_header(41, 14, 0, 1'b1, 1'b1, 1'b0, 32), 3);
    push_burst(make_header(3, 0, 0, 1'b1, 1'b1, 1'b0, 32), 2);
    llr_wait();
    check_drop(1'b1);
    check_drop(1'b0);
    push_burst(make_header(5, 0, 0, 1'b1, 1'b1, 1'b0, 32), 1);
    llr_wait();
    check_drop(1'b1);

    $display("  counters clear on a write");
    ring_write(REGISTER_DISCARD_HEADS, random32());
    ring_check(REGISTER_DISCARD_HEADS);
    ring_check(REGISTER_DISCARD_BEATS);
    ring_write(REGISTER_DISCARD_BEATS, 0);
    ring_check(REGISTER_DISCARD_BEATS);

    choose_meet_phase();
    $display("  requests that meet a discard in one core cycle, ring edges %0.3f ns after clk_core", meet_phase);
    meet_counter_write(1'b0);
    push_beat(1'b1, 1'b1, discard_word(1'b0));
    meet_counter_write(1'b1);
    meet_drop_read();

    $display("  both counters run into 0xFFFF and hold");
    ring_write(REGISTER_DISCARD_HEADS, 0);
    ring_write(REGISTER_DISCARD_BEATS, 0);
    for (int i = 0; i < 65540; i++) begin
      push_beat(1'b1, 1'b1, pack_header(make_header(32 + i % 32, 0, 0, 1'b1, 1'b1, 1'b0, 32)));
      push_beat(1'b1, 1'b0, random48());
      if (i % 128 == 0) llr_throttle(256);
      if (i == 65500) begin
        llr_wait();
        ring_check(REGISTER_DISCARD_HEADS);
        ring_check(REGISTER_DISCARD_BEATS);
      end
    end
    llr_wait();
    ring_check(REGISTER_DISCARD_HEADS);
    ring_check(REGISTER_DISCARD_BEATS);
    check_drop(1'b1);
    ring_write(REGISTER_DISCARD_BEATS, 0);
    ring_check(REGISTER_DISCARD_BEATS);
    ring_check(REGISTER_DISCARD_HEADS);
  endtask

  // Ring errors, busy answers, pass-through, a table write during a burst and wide reads
  task automatic test_ring();
    bit [47:0] answer;
    bit [7:0] unmapped [] = '{8'h08, 8'h09, 8'h10, 8'h3F, 8'h60, 8'h61, 8'h7F, 8'h80, 8'hC0, 8'hFF};
    bit [7:0] read_only [] = '{REGISTER_ID, REGISTER_LAST_HEAD_LO, REGISTER_LAST_HEAD_HI, REGISTER_LAST_DROP_LO, REGISTER_LAST_DROP_HI};
    $display("TEST ring: register map, errors, busy answers, beats of other nodes and wide reads");
    ring_noise = 40;

    $display("  every mapped register, unmapped and read-only errors");
    for (int address = 0; address < 8; address++) ring_check(address);
    for (int c = 0; c < NCHAN; c++) ring_check(REGISTER_CHAN + 8'(c));
    foreach (unmapped[i]) begin
      ring_check(unmapped[i]);
      ring_access(COMMAND_WRITE, unmapped[i], random32(), answer);
    end
    foreach (read_only[i]) ring_access(COMMAND_WRITE, read_only[i], random32(), answer);
    ring_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    ring_check(REGISTER_STATUS);
    for (int c = 0; c < NCHAN; c++) begin
      set_channel(c, (c * 37) ^ 10'h2AA, 1'b1);
      ring_check(REGISTER_CHAN + 8'(c));
      set_channel(c, ~((c * 37) ^ 10'h2AA) & 10'h3FF, 1'b0);
      ring_check(REGISTER_CHAN + 8'(c));
      set_channel(c, random_range(0, 1023), random32() % 2);
      ring_check(REGISTER_CHAN + 8'(c));
    end

    $display("  the pipeline bit of STATUS during a long burst");
    set_channel(0, 0);
    push_burst(make_header(0, 11, 0, 1'b1, 1'b1, 1'b0, 32), 400);
    repeat (60) @(negedge clk_core);
    repeat (3) ring_check(REGISTER_STATUS);
    llr_wait();
    ring_write(REGISTER_CHAN + 8'd7, 32'hFFFF_FFFF);
    ring_check(REGISTER_CHAN + 8'd7);
    ring_write(REGISTER_CHAN + 8'd7, 32'h7FFF_FC00);
    ring_check(REGISTER_CHAN + 8'd7);

    $display("  second and third requests while one is outstanding");
    for (int i = 0; i < 6; i++) begin
      ring_wait_idle();
      push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
      push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_CHAN + 8'(i), 0));
      if (i % 2 == 1) push_ring(1'b1, request_beat(COMMAND_WRITE, REGISTER_CHAN + 8'(i), 32'h8000_0000 | 32'(i)));
      repeat (random_range(0, 8)) push_ring(1'b1, noise_beat());
      if (i >= 3) push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_STATUS, 0));
      ring_wait_idle();
    end

    $display("  answers wait for an empty slot");
    ring_wait_idle();
    push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
    repeat (30) push_ring(1'b1, noise_beat());
    push_ring(1'b0, random48());
    ring_wait_idle();

    $display("  other commands and answers for this node pass");
    for (int command = 0; command < 16; command++) begin
      if (command == COMMAND_READ || command == COMMAND_WRITE) continue;
      push_ring(1'b1, {4'(command), ring_node_id, random48() & 40'hFF_FFFF_FFFF});
    end
    for (int node = 0; node < 16; node++) begin
      if (node == ring_node_id) continue;
      push_ring(1'b1, {COMMAND_READ, 4'(node), random32(), 8'h0});
      push_ring(1'b1, {COMMAND_WRITE, 4'(node), random32(), 8'h0});
    end
    ring_wait_idle();

    $display("  table write while that channel's burst is in flight");
    set_channel(3, 50);
    push_burst(make_header(3, 2, 0, 1'b1, 1'b1, 1'b0, 32), 36);
    llr_wait();
    push_burst(make_header(3, 2, 0, 1'b1, 1'b0, 1'b0, 32), 150);
    repeat (20) @(negedge clk_core);
    set_channel(3, 600);
    llr_wait();
    push_burst(make_header(3, 2, 0, 1'b1, 1'b1, 1'b0, 32), 36);
    llr_wait();
    push_burst(make_header(3, 2, 0, 1'b1, 1'b0, 1'b0, 32), 150);
    repeat (20) @(negedge clk_core);
    set_channel(3, 50, 1'b0);
    llr_wait();
    push_burst(make_header(3, 2, 0, 1'b1, 1'b0, 1'b1, 0), 36);
    llr_wait();
    ring_check(REGISTER_DISCARD_HEADS);

    $display("  wide reads during bursts of 6 data beats");
    for (int c = 8; c < 16; c++) set_channel(c, c * 40);
    ring_noise = 20;
    fork
      begin
        for (int i = 0; i < 900; i++) begin
          header_t header = make_header(random_range(8, 15), random_range(0, 11), 0, 1'b1, 1'b0, 1'b0, i % 256);
          header.start = random_range(0, size_length(header.size) - 1);
          header.reserved = 16'(i);
          push_burst(header, 6);
          llr_throttle(32);
        end
        llr_wait();
      end
      begin
        for (int i = 0; i < 40; i++) begin
          ring_check(REGISTER_LAST_HEAD_LO);
          repeat (random_range(0, 6)) @(negedge clk_ring);
          ring_check(REGISTER_LAST_HEAD_HI);
          ring_check(REGISTER_STATUS);
        end
      end
    join
    ring_check(REGISTER_LAST_HEAD_HI);
    ring_check(REGISTER_LAST_HEAD_LO);
    ring_check(REGISTER_LAST_HEAD_HI);
    ring_check(REGISTER_STATUS);

    $display("  requests while the core is in reset");
    wait_clear_edge("ring: core reset asserted");
    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    ring_access(COMMAND_READ, REGISTER_ID, 0, answer);
    if (answer != {COMMAND_ERROR, ring_node_id, REGISTER_ID, 32'(ERROR_RESET)}) report_error($sformatf("read in core reset gave %h", answer));
    ring_access(COMMAND_WRITE, REGISTER_CHAN, 32'h8000_0001, answer);
    repeat (3) push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_STATUS, 0));
    ring_wait_idle();
    wait_clear_edge("ring: core reset released");
    rst_core_n = 1'b1;
    wait_out_of_reset();
    ring_check(REGISTER_CHAN);
    ring_check(REGISTER_ID);
  endtask

  // Each reset alone and together in traffic, and the first cycle after each
  task automatic test_resets();
    bit [31:0] value;
    $display("TEST resets: each reset in mid-traffic at its minimum length, and the first cycle after it");
    for (int c = 0; c < 4; c++) set_channel(c, c * 100);
    ring_noise = 20;
    for (int c = 0; c < 4; c++) push_fresh(c, 2, 0, 36, 1'b1, 32);
    llr_wait();

    $display("  core reset alone in mid-burst");
    push_burst(make_header(0, 2, 5, 1'b1, 1'b0, 1'b0, 32), 200, 5);
    repeat (40) @(negedge clk_core);
    fork
      reset_pulse("resets: core reset alone", 1'b1, 1'b0, CORE_RESET_NS);
      ring_check(REGISTER_ID);
    join
    llr_wait();
    wait_out_of_reset();
    ring_check(REGISTER_DISCARD_BEATS);
    ring_check(REGISTER_DISCARD_HEADS);
    ring_check(REGISTER_STATUS);
    for (int c = 0; c < 4; c++) set_channel(c, c * 100);
    push_burst(make_header(0, 2, 0, 1'b1, 1'b0, 1'b1, 0), 36);
    llr_wait();

    $display("  ring reset alone with a request outstanding and traffic running");
    push_burst(make_header(1, 2, 0, 1'b1, 1'b0, 1'b0, 32), 200, 5);
    repeat (10) @(negedge clk_core);
    ring_wait_idle();
    push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_STATUS, 0));
    while (node_state != NODE_OUTSTANDING) @(negedge clk_ring);
    reset_pulse("resets: ring reset alone", 1'b0, 1'b1, RING_RESET_NS);
    wait_out_of_reset();
    ring_check(REGISTER_STATUS);
    ring_check(REGISTER_LAST_HEAD_LO);
    llr_wait();

    $display("  both resets together");
    push_burst(make_header(2, 2, 3, 1'b1, 1'b0, 1'b0, 32), 100);
    repeat (30) @(negedge clk_core);
    push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
    repeat (2) @(negedge clk_ring);
    reset_pulse("resets: both resets together", 1'b1, 1'b1, CORE_RESET_NS);
    llr_wait();
    wait_out_of_reset();
    ring_check(REGISTER_DISCARD_BEATS);

    for (int phase = 0; phase < 4; phase++) begin
      $display("  first cycle after a core reset, phase %0d", phase);
      ring_write(REGISTER_DISCARD_HEADS, 0);
      repeat (phase) @(negedge clk_core);
      reset_pulse($sformatf("resets: core reset, phase %0d", phase), 1'b1, 1'b0, CORE_RESET_NS + 13.0 * phase);
      @(posedge clk_core);
      push_beat(1'b1, 1'b1, pack_header(make_header(63, 0, 0, 1'b1, 1'b1, 1'b0, 32)));
      push_beat(1'b1, 1'b1, pack_header(make_header(62, 0, 0, 1'b1, 1'b1, 1'b0, 32)));
      push_beat(1'b1, 1'b0, random48());
      llr_wait();
      wait_out_of_reset();
      ring_check(REGISTER_DISCARD_HEADS);
      ring_check(REGISTER_DISCARD_BEATS);
      check_drop(1'b1);

      $display("  first cycle after a ring reset, phase %0d", phase);
      ring_wait_idle();
      repeat (phase) @(negedge clk_core);
      reset_pulse($sformatf("resets: ring reset, phase %0d", phase), 1'b0, 1'b1, RING_RESET_NS + 7.0 * phase);
      @(posedge clk_ring);
      push_ring(1'b1, noise_beat());
      push_ring(1'b1, noise_beat());
      ring_wait_idle();
      reset_pulse($sformatf("resets: second ring reset, phase %0d", phase), 1'b0, 1'b1, RING_RESET_NS);
      @(posedge clk_ring);
      push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_DISCARD_HEADS, 0));
      push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
      ring_wait_idle();
      ring_read(REGISTER_ID, value);
    end

    $display("  both resets at 200 ns with the first access after each");
    reset_pulse("resets: both resets at 200 ns", 1'b1, 1'b1, CORE_RESET_NS);
    fork
      begin
        @(posedge clk_core);
        push_beat(1'b1, 1'b0, random48());
        push_beat(1'b1, 1'b0, random48());
      end
      begin
        @(posedge clk_ring);
        push_ring(1'b1, noise_beat());
        push_ring(1'b1, noise_beat());
      end
    join
    llr_wait();
    wait_out_of_reset();
    ring_check(REGISTER_DISCARD_BEATS);
    for (int c = 0; c < 4; c++) set_channel(c, c * 100);
    for (int c = 0; c < 4; c++) push_fresh(c, 2, 7, 20, 1'b1, 32);
    llr_wait();

    $display("  scan_mode = 1: the core reset pin reaches the registers directly");
    scan_mode = 1'b1;
    reset_pulse("resets: core reset in scan mode", 1'b1, 1'b0, CORE_RESET_NS);
    @(posedge clk_core);
    push_beat(1'b1, 1'b1, pack_header(make_header(63, 0, 0, 1'b1, 1'b1, 1'b0, 32)));
    push_beat(1'b1, 1'b1, pack_header(make_header(62, 0, 0, 1'b1, 1'b1, 1'b0, 32)));
    llr_wait();
    wait_out_of_reset();
    ring_check(REGISTER_DISCARD_HEADS);

    $display("  scan_mode = 1: the ring reset pin reaches the registers directly");
    ring_wait_idle();
    reset_pulse("resets: ring reset in scan mode", 1'b0, 1'b1, RING_RESET_NS);
    @(posedge clk_ring);
    push_ring(1'b1, noise_beat());
    push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
    ring_wait_idle();
    ring_read(REGISTER_ID, value);
    scan_mode = 1'b0;
  endtask

  // Wait for the ring edge that samples the last queued beat. Step past the
  // current time first, because the driver may pop the queue after this task wakes.
  task automatic ring_wait_sampled();
    #0.001;
    while (ring_queue.size() != 0) begin
      @(negedge clk_ring);
      #0.001;
    end
    while (ring_edge < ring_pop_edge + 1) begin
      @(posedge clk_ring);
      #0.001;
    end
  endtask

  // Core reset while a read's acknowledge crosses back (tests/cases/murphi_ring_answer_core_reset.txt)
  task automatic trace_answer_core_reset();
    $display("  trace murphi_ring_answer_core_reset: core reset while the answer to a read of ID crosses");
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int offset = 3; offset < 50; offset += 12) begin
        ring_wait_idle();
        push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_ID, 0));
        ring_wait_sampled();
        repeat (cycle) @(posedge clk_ring);
        #(offset);
        reset_pulse($sformatf("crossing: core reset in the answer trace, cycle %0d, offset %0d", cycle, offset), 1'b1, 1'b0, CORE_RESET_NS);
        wait_out_of_reset();
        ring_wait_idle();
        ring_check(REGISTER_ID);
      end
    end
  endtask

  // Ring reset while the core takes a table write (tests/cases/murphi_ring_request_ring_reset.txt)
  task automatic trace_request_ring_reset();
    $display("  trace murphi_ring_request_ring_reset: ring reset while the core takes a write of CHAN[3]");
    for (int offset = 1; offset < 120; offset += 4) begin
      set_channel(0, 11);
      set_channel(1, 22, 1'b0);
      set_channel(2, 33);
      set_channel(3, 5);
      ring_wait_idle();
      push_ring(1'b1, request_beat(COMMAND_WRITE, REGISTER_CHAN + 8'd3, 32'h8000_0009));
      ring_wait_sampled();
      #(offset);
      reset_pulse($sformatf("crossing: ring reset in the request trace, offset %0d", offset), 1'b0, 1'b1, RING_RESET_NS);
      wait_out_of_reset();
      ring_check(REGISTER_CHAN + 8'd3);
      ring_check(REGISTER_ID);
      ring_check(REGISTER_DISCARD_HEADS);
      ring_check(REGISTER_DISCARD_BEATS);
      for (int c = 0; c < 3; c++) ring_check(REGISTER_CHAN + 8'(c));
    end
  endtask

  // A reset in each ring cycle of a ring-to-core transfer
  task automatic test_crossing();
    string kinds [3] = '{"ring", "core", "both"};
    $display("TEST crossing: each reset in each ring cycle of a transfer");
    ring_noise = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        $display("  %s reset during a %s", kinds[kind], write ? "table write" : "table read");
        for (int cycle = 0; cycle < 12; cycle++) begin
          longint taken;
          set_channel(5, 10 * cycle + kind);
          ring_wait_idle();
          if (write) push_ring(1'b1, request_beat(COMMAND_WRITE, REGISTER_CHAN + 8'd5, 32'h8000_0200 | 32'(cycle)));
          else push_ring(1'b1, request_beat(COMMAND_READ, REGISTER_CHAN + 8'd5, 0));
          while (node_state != NODE_OUTSTANDING) @(negedge clk_ring);
          taken = ring_edge;
          while (ring_edge < taken + cycle) @(posedge clk_ring);
          @(negedge clk_core);
          #1;
          reset_pulse($sformatf("crossing: %s reset during a %s, cycle %0d", kinds[kind], write ? "table write" : "table read", cycle),
                      kind != 0, kind != 1, kind == 0 ? RING_RESET_NS : CORE_RESET_NS);
          wait_out_of_reset();
          ring_wait_idle();
          ring_check(REGISTER_CHAN + 8'd5);
          ring_check(REGISTER_ID);
        end
      end
    end
    trace_answer_core_reset();
    trace_request_ring_reset();
    $display("  writes cut off by a ring reset: %0d took place, %0d did not", writes_after_ring_reset, writes_lost_in_ring_reset);
  endtask

  // Weighting corners and the saturating add
  function automatic void push_llrs(int channel, int size, int start, bit first, int weight, int llrs [8]);
    bit [47:0] data = '0;
    for (int lane = 0; lane < 8; lane++) data[6 * lane +: 6] = 6'(llrs[lane]);
    push_beat(1'b1, 1'b1, pack_header(make_header(channel, size, start, 1'b1, first, 1'b0, weight)));
    push_beat(1'b1, 1'b0, data);
  endfunction

  // Store exact values: a fresh beat at weight 128 gives about 4x, one at weight 32 adds the rest
  function automatic void push_stored(int channel, int size, int start, int values [8]);
    int coarse [8];
    int rest [8];
    for (int lane = 0; lane < 8; lane++) begin
      coarse[lane] = values[lane] / 4;
      rest[lane] = values[lane] - weigh(6'(coarse[lane]), 8'd128);
    end
    push_llrs(channel, size, start, 1'b1, 128, coarse);
    push_llrs(channel, size, start, 1'b0, 32, rest);
  endfunction

  task automatic test_arith();
    int stored [8];
    int added [8];
    int position = 0;
    $display("TEST arith: every LLR at every weight, rounding and clamp, saturating add");
    set_channel(0, 0);
    set_channel(1, 500);
    ring_noise = 10;
    for (int weight = 0; weight < 256; weight++) begin
      bit [47:0] data;
      if (weight % 64 == 0) $display("  weights %0d to %0d: all 64 LLRs, fresh overwrite", weight, weight + 63);
      push_beat(1'b1, 1'b1, pack_header(make_header(0, 11, (weight * 64) % 1440, 1'b1, 1'b1, 1'b0, weight)));
      for (int b = 0; b < 8; b++) begin
        for (int lane = 0; lane < 8; lane++) data[6 * lane +: 6] = 6'(8 * b + lane - 32);
        push_beat(1'b1, 1'b0, data);
      end
      if (weight % 16 == 15) begin
        push_beat(1'b1, 1'b1, pack_header(make_header(0, 11, (weight * 64) % 1440, 1'b1, 1'b0, 1'b0, 255 - weight)));
        for (int b = 0; b < 8; b++) begin
          for (int lane = 0; lane < 8; lane++) data[6 * lane +: 6] = 6'(31 - 8 * b - lane);
          push_beat(1'b1, 1'b0, data);
        end
      end
      llr_throttle(128);
    end
    llr_wait();

    $display("  sums at the clamp: +127, -127 and -128");
    stored = '{100, 127, 126, -100, -127, -126, 120, -96};
    added = '{31, 1, 1, -28, -1, -1, 7, -31};
    for (int round = 0; round < 8; round++) begin
      int size = round % 2 == 0 ? 11 : 5;
      int start = round % 2 == 0 ? 8 * round + round % 4 : 636 + round;
      int wide_llrs [8] = '{31, -32, 31, -32, 0, 1, -1, 31};
      push_stored(1, size, start, stored);
      push_llrs(1, size, start, 1'b0, 32, added);
      push_idle(round % 4);
      push_llrs(1, size, start, 1'b0, 32, added);
      push_llrs(1, size, start, 1'b0, 255, wide_llrs);
      push_beat(1'b1, 1'b1, pack_header(make_header(1, size, start, 1'b1, 1'b0, 1'b1, 0)));
      push_beat(1'b1, 1'b0, random48());
      for (int lane = 0; lane < 8; lane++) begin
        stored[lane] = -stored[lane];
        added[lane] = -added[lane];
      end
    end
    $display("  repeated adds run into both limits");
    push_beat(1'b1, 1'b1, pack_header(make_header(1, 0, 0, 1'b0, 1'b1, 1'b0, 255)));
    for (int b = 0; b < 18 * 4; b++) push_beat(1'b1, 1'b0, {8{b < 36 ? 6'd31 : 6'h20}});
    push_beat(1'b1, 1'b1, pack_header(make_header(1, 0, 0, 1'b0, 1'b0, 1'b0, 16)));
    for (int b = 0; b < 18; b++) push_beat(1'b1, 1'b0, {8{6'h3F}});
    push_beat(1'b1, 1'b1, pack_header(make_header(1, 0, 0, 1'b1, 1'b0, 1'b1, 0)));
    for (int b = 0; b < 18; b++) push_beat(1'b1, 1'b0, random48());
    llr_wait();
  endtask

  // A frame of bursts over many channels, back to back
  task automatic test_workload();
    int channels = 32;
    real peak;
    real frame;
    $display("TEST workload: a frame of bursts with headers and fill passes on %0d channels", channels);
    for (int c = 0; c < channels; c++) set_channel(c, c * 30);
    ring_noise = 10;
    for (int c = 0; c < channels; c++) packet_live[c] = 1'b0;
    llr_wait();
    longest_run = 0;
    figure_counting = 1'b1;
    fork
      begin
        for (int i = 0; i < 260; i++) begin
          push_transmission(random_range(0, channels - 1), 0);
          llr_throttle(256);
        end
        llr_wait(2);
        figure_counting = 1'b0;
        llr_wait();
      end
      begin
        for (int i = 0; i < 12; i++) begin
          ring_check(REGISTER_LAST_HEAD_LO);
          ring_check(REGISTER_LAST_HEAD_HI);
          ring_check(REGISTER_STATUS);
        end
      end
    join
    peak = 8.0 * 1000.0 / period_ns;
    frame = 8.0 * figure_beats * 1000.0 / (period_ns * (figure_last_edge - figure_first_edge + 1));
    $display("  %0d output beats in a frame of %0d cycles, longest run %0d beats", figure_beats,
             figure_last_edge - figure_first_edge + 1, longest_run);
    $display("FIGURE peak_msps %0.1f", longest_run > 0 ? peak : 0.0);
    $display("FIGURE frame_msps %0.1f", frame);
    if (longest_run < 100) report_error("no long run of output beats");
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit = 4_000_000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.433;
    core_low = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_high = period_ns - core_low;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    case (test_name)
      "traffic": ring_node_id = 4'(seed * 7);
      "ring": ring_node_id = 4'hC;
      "workload": ring_node_id = 4'h0;
      "crossing": ring_node_id = 4'h3;
      default: ring_node_id = 4'h5;
    endcase
    model = new(NCHAN);
    foreach (expected[i]) expected[i] = '0;
    record_history();
    for (int slot = 1; slot < 8; slot++) begin
      history_value[slot] = history_value[0];
      history_care[slot] = history_care[0];
    end
    for (int c = 0; c < 64; c++) begin
      channel_base[c] = 0;
      packet_size[c] = 0;
      packet_ir[c] = 1'b0;
      packet_live[c] = 1'b0;
      packet_start[c] = 0;
      packet_beats[c] = 0;
    end
    $display("RUN test %s seed %0d, clk_core %0.3f ns, clk_ring 50 ns, node %0d", test_name, seed, period_ns, ring_node_id);

    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      forever begin
        #25 clk_ring = 1'b1;
        #25 clk_ring = 1'b0;
      end
      begin
        #(limit);
        report_error("watchdog: the run did not finish");
        end_run();
      end
    join_none

    // Assert both resets after time 0, so that the reset flops see an edge
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    check_model();

    // Hold both resets with the clocks running, then release
    #(CORE_RESET_NS);
    core_checking = 1'b1;
    ring_checking = 1'b1;
    #(CORE_RESET_NS);
    wait_clear_edge("release of both resets at the start");
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_out_of_reset();

    case (test_name)
      "traffic": test_traffic();
      "repeat": test_repeat();
      "sizes": test_sizes();
      "packets": test_packets();
      "forward": test_forward();
      "headers": test_headers();
      "ring": test_ring();
      "resets": test_resets();
      "crossing": test_crossing();
      "arith": test_arith();
      "workload": test_workload();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Drain and check that nothing is left over
    ring_noise = 0;
    llr_wait();
    ring_wait_idle();
    repeat (SETTLE_CYCLES + 4) @(negedge clk_ring);
    $display("DONE test %s at %0.1f us", test_name, $realtime / 1000.0);
    end_run();
  end

endmodule
