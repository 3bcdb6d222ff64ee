// HARQ combiner reference model

package harq_model_pkg;

  localparam int SIZE_CODES = 12;
  localparam int BANKS = 8;
  localparam int ROWS = 1024;
  localparam int MAX_COUPLES = 240;

  // FEC block sizes and interleaver parameters
  localparam int SIZE_N_EP [SIZE_CODES] = '{48, 72, 96, 144, 192, 216, 240, 288, 360, 384, 432, 480};
  localparam int SIZE_M [SIZE_CODES] = '{3, 4, 4, 5, 5, 5, 6, 6, 6, 6, 6, 7};
  localparam int SIZE_J [SIZE_CODES] = '{3, 3, 3, 3, 3, 4, 2, 3, 3, 3, 4, 2};
  localparam int SIZE_ROWS [SIZE_CODES] = '{5, 7, 9, 14, 18, 21, 23, 27, 34, 36, 41, 45};

  // Register map
  localparam bit [7:0] REGISTER_ID = 8'h00;
  localparam bit [7:0] REGISTER_STATUS = 8'h01;
  localparam bit [7:0] REGISTER_DISCARD_HEADS = 8'h02;
  localparam bit [7:0] REGISTER_DISCARD_BEATS = 8'h03;
  localparam bit [7:0] REGISTER_LAST_HEAD_LO = 8'h04;
  localparam bit [7:0] REGISTER_LAST_HEAD_HI = 8'h05;
  localparam bit [7:0] REGISTER_LAST_DROP_LO = 8'h06;
  localparam bit [7:0] REGISTER_LAST_DROP_HI = 8'h07;
  localparam bit [7:0] REGISTER_CHAN = 8'h40;

  // Ring commands and error codes
  localparam bit [3:0] COMMAND_READ = 4'h1;
  localparam bit [3:0] COMMAND_WRITE = 4'h2;
  localparam bit [3:0] COMMAND_READ_ANSWER = 4'h9;
  localparam bit [3:0] COMMAND_WRITE_ANSWER = 4'hA;
  localparam bit [3:0] COMMAND_ERROR = 4'hF;
  localparam int ERROR_UNMAPPED = 1;
  localparam int ERROR_RESET = 2;
  localparam int ERROR_BUSY = 3;

  typedef struct packed {
    bit valid;
    bit start;
    bit [5:0] channel;
    bit [63:0] value;
    bit [7:0] known;
    bit [87:0] position;
  } output_beat_t;

  typedef struct packed {
    bit [5:0] channel;
    bit [3:0] size;
    bit [10:0] start;
    bit ir;
    bit first;
    bit fill;
    bit [7:0] weight;
    bit [15:0] reserved;
  } header_t;

  typedef struct packed {
    bit error;
    bit [31:0] data;
  } register_answer_t;

  function automatic bit [47:0] pack_header(header_t header);
    bit [47:0] word;
    word[5:0] = header.channel;
    word[9:6] = header.size;
    word[20:10] = header.start;
    word[21] = header.ir;
    word[22] = header.first;
    word[23] = header.fill;
    word[31:24] = header.weight;
    word[47:32] = header.reserved;
    return word;
  endfunction

  function automatic header_t unpack_header(bit [47:0] word);
    header_t header;
    header.channel = word[5:0];
    header.size = word[9:6];
    header.start = word[20:10];
    header.ir = word[21];
    header.first = word[22];
    header.fill = word[23];
    header.weight = word[31:24];
    header.reserved = word[47:32];
    return header;
  endfunction

  function automatic int size_couples(int size);
    return SIZE_N_EP[size] / 2;
  endfunction

  function automatic int size_length(int size);
    return 3 * SIZE_N_EP[size];
  endfunction

  function automatic int size_words(int size);
    return size_length(size) / 4;
  endfunction

  function automatic int size_rows(int size);
    return (size_words(size) + 7) / 8;
  endfunction

  function automatic int bit_reverse(int value, int width);
    int result = 0;
    for (int i = 0; i < width; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Weight, round to nearest with ties up, clamp to +-127
  function automatic int weigh(bit [5:0] llr, bit [7:0] weight);
    int x = $signed(llr);
    int product = x * int'(weight);
    int value = (product + 16) >>> 5;
    if (value > 127) value = 127;
    if (value < -127) value = -127;
    return value;
  endfunction

  function automatic int saturate(int value);
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  class harq_model;

    int channels;
    bit revision_a1;

    int interleave [SIZE_CODES][MAX_COUPLES];

    // Soft buffer, one entry per bank, row and byte
    bit [7:0] buffer_value [BANKS][ROWS][4];
    bit buffer_known [BANKS][ROWS][4];

    // Channel table
    bit table_open [64];
    bit [9:0] table_base [64];

    // Burst context
    bit burst_open;
    header_t burst;
    bit burst_fresh;
    bit [9:0] burst_base;
    int burst_beats;

    // Registers
    bit [15:0] discard_heads;
    bit [15:0] discard_beats;
    bit [47:0] last_head;
    bit [15:0] last_head_high;
    bit drop_held;
    bit drop_kept;
    bit [47:0] drop_header;
    bit [5:0] drop_reasons;
    bit [31:0] drop_high;
    bit [31:0] drop_high_care;

    // Recent activity, for the pipeline status and the loss at reset
    longint cycle;
    longint last_beat_cycle;
    longint last_output_cycle;
    longint busy_since;
    int flight_bank [8][8];
    int flight_row [8][8];
    int flight_byte [8][8];
    bit flight_write [8];

    // Recently accepted headers, to pair LAST_HEAD_HI with its LO read
    bit [47:0] head_history [$];

    function new(int channels = 32);
      this.channels = channels;
      revision_a1 = 0;
      build_interleaver();
      foreach (buffer_known[bank, row, lane]) begin
        buffer_known[bank][row][lane] = 0;
        buffer_value[bank][row][lane] = 0;
      end
      cycle = 0;
      core_reset();
    endfunction

    // Generate AD(j) by the subblock interleaver's rule
    function void build_interleaver();
      for (int size = 0; size < SIZE_CODES; size++) begin
        int couples = size_couples(size);
        int m = SIZE_M[size];
        int span = SIZE_J[size];
        int kept = 0;
        int k = 0;
        while (kept < couples) begin
          int tentative = (1 << m) * (k % span) + bit_reverse(k / span, m);
          if (tentative < couples) begin
            interleave[size][kept] = tentative;
            kept++;
          end
          k++;
        end
      end
    endfunction

    // Check each size's table row and that AD is a permutation
    function int check_sizes();
      int failures = 0;
      for (int size = 0; size < SIZE_CODES; size++) begin
        int couples = size_couples(size);
        bit seen [MAX_COUPLES];
        if (size_rows(size) != SIZE_ROWS[size]) begin
          $display("MODEL size %0d: %0d rows, table says %0d", size, size_rows(size), SIZE_ROWS[size]);
          failures++;
        end
        if ((1 << SIZE_M[size]) * (SIZE_J[size] - 1) >= couples || (1 << SIZE_M[size]) * SIZE_J[size] < couples) begin
          $display("MODEL size %0d: m and J do not bound N = %0d", size, couples);
          failures++;
        end
        foreach (seen[i]) seen[i] = 0;
        for (int j = 0; j < couples; j++) begin
          int address = interleave[size][j];
          if (address < 0 || address >= couples || seen[address]) begin
            $display("MODEL size %0d: AD(%0d) = %0d repeats or leaves 0 to %0d", size, j, address, couples - 1);
            failures++;
          end else begin
            seen[address] = 1;
          end
        end
      end
      return failures;
    endfunction

    // Compare the start of AD with a sequence typed from the standard
    function int check_sequence(int size, int expected [$]);
      int failures = 0;
      foreach (expected[j]) begin
        if (interleave[size][j] != expected[j]) begin
          $display("MODEL N_EP %0d: AD(%0d) = %0d, standard gives %0d", SIZE_N_EP[size], j, interleave[size][j], expected[j]);
          failures++;
        end
      end
      return failures;
    endfunction

    function int tag_of(int size, int position);
      int couples = size_couples(size);
      int subblock;
      int index;
      if (position < couples) begin
        subblock = 0;
        index = position;
      end else if (position < 2 * couples) begin
        subblock = 1;
        index = position - couples;
      end else if (position < 4 * couples) begin
        subblock = 2 + (position % 2);
        index = (position - 2 * couples) / 2;
      end else begin
        subblock = 4 + (position % 2);
        index = (position - 4 * couples) / 2;
      end
      return subblock * couples + interleave[size][index];
    endfunction

    // Locate a position of a channel in the soft buffer
    function void locate(int size, bit [9:0] base, int position, output int bank, output int row, output int lane);
      int words = size_words(size);
      int word = position / 4;
      int skew = 0;
      if (words % 8 == 2 && word >= words - 2) skew = 2;
      bank = (word + skew) % 8;
      row = int'(base) + word / 8;
      lane = position % 4;
    endfunction

    function void core_reset();
      foreach (table_open[c]) begin
        table_open[c] = 0;
        table_base[c] = 0;
      end
      burst_open = 0;
      burst = '0;
      burst_fresh = 0;
      burst_base = 0;
      burst_beats = 0;
      discard_heads = 0;
      discard_beats = 0;
      last_head = 0;
      last_head_high = 0;
      drop_held = 0;
      drop_kept = 0;
      drop_header = 0;
      drop_reasons = 0;
      drop_high = 0;
      drop_high_care = '1;
      last_beat_cycle = -100;
      last_output_cycle = -100;
      busy_since = 0;
      foreach (flight_write[i]) flight_write[i] = 0;
      head_history.delete();
    endfunction

    // Beats in flight may or may not have written when the core reset hits
    function void core_reset_assert();
      for (int slot = 0; slot < 8; slot++) begin
        if (flight_write[slot]) begin
          for (int lane = 0; lane < 8; lane++) begin
            buffer_known[flight_bank[slot][lane]][flight_row[slot][lane]][flight_byte[slot][lane]] = 0;
          end
        end
      end
      core_reset();
    endfunction

    function bit [5:0] header_reasons(header_t header);
      bit [5:0] reasons = 0;
      bit channel_bad = header.channel >= channels;
      bit size_bad = header.size > 11;
      reasons[0] = channel_bad;
      reasons[1] = !channel_bad && !table_open[header.channel];
      reasons[2] = size_bad;
      reasons[3] = !size_bad && header.start >= size_length(header.size);
      reasons[4] = !channel_bad && !size_bad && int'(table_base[header.channel]) + size_rows(header.size) - 1 > 1023;
      reasons[5] = header.fill && !header.ir;
      return reasons;
    endfunction

    // One rising edge of clk_core; accepted is 0 for an idle or ignored cycle
    function output_beat_t step(bit accepted, bit head, bit [47:0] data);
      output_beat_t beat = '0;
      int slot;
      cycle++;
      slot = int'(cycle % 8);
      flight_write[slot] = 0;
      if (!accepted) return beat;
      if (last_beat_cycle != cycle - 1) busy_since = cycle;
      last_beat_cycle = cycle;
      if (head) begin
        take_header(data);
        return beat;
      end
      if (!burst_open) begin
        if (discard_beats != 16'hFFFF) discard_beats++;
        return beat;
      end
      return take_beat(data, slot);
    endfunction

    function void take_header(bit [47:0] data);
      header_t header = unpack_header(data);
      bit [5:0] reasons = header_reasons(header);
      if (reasons != 0) begin
        if (discard_heads != 16'hFFFF) discard_heads++;
        if (!drop_held) begin
          drop_held = 1;
          drop_kept = 1;
          drop_header = data;
          drop_reasons = reasons;
        end
        burst_open = 0;
        return;
      end
      burst_open = 1;
      burst = header;
      burst_fresh = header.first || (revision_a1 && header.reserved[0]);
      burst_base = table_base[header.channel];
      burst_beats = 0;
      last_head = data;
      head_history.push_back(data);
      if (head_history.size() > 4096) void'(head_history.pop_front());
    endfunction

    function output_beat_t take_beat(bit [47:0] data, int slot);
      output_beat_t beat = '0;
      int size = burst.size;
      int length = size_length(size);
      bit overwrite = burst_fresh && (longint'(burst_beats) * 8 < length);
      bit writes = !burst.fill || burst_fresh;
      beat.valid = 1;
      beat.start = burst_beats == 0;
      beat.channel = burst.channel;
      for (int lane = 0; lane < 8; lane++) begin
        int position = int'((longint'(burst.start) + longint'(burst_beats) * 8 + lane) % length);
        int bank;
        int row;
        int byte_lane;
        int value;
        bit known;
        locate(size, burst_base, position, bank, row, byte_lane);
        beat.position[11 * lane +: 11] = 11'(tag_of(size, position));
        if (burst.fill) begin
          if (burst_fresh) begin
            value = 0;
            known = 1;
          end else begin
            value = $signed(buffer_value[bank][row][byte_lane]);
            known = buffer_known[bank][row][byte_lane];
          end
        end else begin
          int weighted = weigh(data[6 * lane +: 6], burst.weight);
          if (overwrite) begin
            value = weighted;
            known = 1;
          end else begin
            value = saturate(int'($signed(buffer_value[bank][row][byte_lane])) + weighted);
            known = buffer_known[bank][row][byte_lane];
          end
        end
        if (writes) begin
          buffer_value[bank][row][byte_lane] = 8'(value);
          buffer_known[bank][row][byte_lane] = known;
        end
        flight_bank[slot][lane] = bank;
        flight_row[slot][lane] = row;
        flight_byte[slot][lane] = byte_lane;
        beat.value[8 * lane +: 8] = 8'(value);
        beat.known[lane] = known;
      end
      flight_write[slot] = writes;
      last_output_cycle = cycle;
      if (burst_beats < 32'h7fff_ffff) burst_beats++;
      return beat;
    endfunction

    // Pipeline bit of STATUS: 1 or 0 when certain, 2 when it may be either
    function int pipeline_state();
      if (cycle - last_beat_cycle >= 10) return 0;
      if (cycle - last_beat_cycle <= 1 && cycle - busy_since >= 16) return 1;
      if (cycle - last_output_cycle >= 1 && cycle - last_output_cycle <= 5) return 1;
      return 2;
    endfunction

    // Value that a read would give now, and the bits that are certain
    function void register_values(bit [7:0] address, output bit error, output bit [31:0] value, output bit [31:0] care);
      error = 0;
      value = 0;
      care = '1;
      case (address)
        REGISTER_ID: value = {16'h4843, 8'h00, 8'(channels)};
        REGISTER_STATUS: begin
          value[0] = burst_open;
          value[1] = pipeline_state() == 1;
          care[1] = pipeline_state() != 2;
        end
        REGISTER_DISCARD_HEADS: value = {16'h0, discard_heads};
        REGISTER_DISCARD_BEATS: value = {16'h0, discard_beats};
        REGISTER_LAST_HEAD_LO: value = last_head[31:0];
        REGISTER_LAST_HEAD_HI: value = {16'h0, last_head_high};
        REGISTER_LAST_DROP_LO: begin
          value = drop_header[31:0];
          if (!drop_held && drop_kept) care = 0;
        end
        REGISTER_LAST_DROP_HI: begin
          value = drop_high;
          care = drop_high_care;
        end
        default: begin
          if (is_channel_register(address)) begin
            int c = address - REGISTER_CHAN;
            value = {table_open[c], 21'h0, table_base[c]};
          end else begin
            error = 1;
            value = ERROR_UNMAPPED;
          end
        end
      endcase
    endfunction

    // Side effects of a read that answered with value
    function void register_read_done(bit [7:0] address, bit [31:0] value);
      if (address == REGISTER_LAST_HEAD_LO) begin
        last_head_high = last_head[47:32];
        for (int i = head_history.size() - 1; i >= 0; i--) begin
          if (head_history[i][31:0] == value) begin
            last_head_high = head_history[i][47:32];
            break;
          end
        end
      end
      if (address == REGISTER_LAST_DROP_LO) begin
        drop_high = {drop_held, 9'h0, drop_reasons, drop_header[47:32]};
        drop_high_care = '1;
        if (!drop_held && drop_kept) drop_high_care = 32'h8000_0000;
        drop_held = 0;
      end
    endfunction

    function bit is_channel_register(bit [7:0] address);
      return address >= REGISTER_CHAN && int'(address) < int'(REGISTER_CHAN) + channels;
    endfunction

    // Error code of a write, 0 where it succeeds
    function int write_error(bit [7:0] address);
      if (address == REGISTER_STATUS || address == REGISTER_DISCARD_HEADS || address == REGISTER_DISCARD_BEATS) return 0;
      if (is_channel_register(address)) return 0;
      return ERROR_UNMAPPED;
    endfunction

    // Apply a write; returns the error code, 0 for success
    function int register_write(bit [7:0] address, bit [31:0] data);
      case (address)
        REGISTER_STATUS: return 0;
        REGISTER_DISCARD_HEADS: begin
          discard_heads = 0;
          return 0;
        end
        REGISTER_DISCARD_BEATS: begin
          discard_beats = 0;
          return 0;
        end
        default: begin
          if (is_channel_register(address)) begin
            int c = address - REGISTER_CHAN;
            table_open[c] = data[31];
            table_base[c] = data[9:0];
            return 0;
          end
          return ERROR_UNMAPPED;
        end
      endcase
    endfunction

  endclass

endpackage
