// SRAM bank wrapper testbench

`timescale 1ns/1ps

module harq_sram_bank_tb;

  localparam int ROWS = 1024;
  localparam int ERROR_LIMIT = 10;
  localparam realtime PERIOD = 10.0;
  localparam realtime WATCHDOG = 2000000.0;

  // Change inputs 1 ns after the edge and check read_data 0.5 ns before the next one, so that the
  // next cycle's read_row is already on the pins when the held word is compared.
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime CHECK_DELAY = 9.5;

  // Clock and ports
  logic clk = 1'b0;
  logic read_enable = 1'b0;
  logic [9:0] read_row = '0;
  wire [31:0] read_data;
  logic write_enable = 1'b0;
  logic [9:0] write_row = '0;
  logic [31:0] write_data = '0;

  always #(PERIOD / 2) clk = ~clk;

  harq_sram_bank dut (
    .clk(clk),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data)
  );

  // Reference bank and the word that read_data must hold
  logic [31:0] reference [ROWS];
  logic [31:0] expected = '0;
  logic [9:0] expected_row = '0;
  bit expected_valid = 1'b0;
  logic [9:0] last_read_row = '0;

  int cycles = 0;
  int reads = 0;
  int writes = 0;
  int checks = 0;
  int errors = 0;
  int phase_checks = 0;
  string phase = "start";
  string test;

  // Compare read_data at the end of every cycle after the first read
  always @(posedge clk) begin
    #(CHECK_DELAY);
    if (expected_valid) begin
      checks++;
      phase_checks++;
      if (read_data !== expected) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("ERROR %0t %s: read_data %h, expected %h of row %0d (read_row %0d, read_enable %b)",
                   $realtime, phase, read_data, expected, expected_row, read_row, read_enable);
        end
      end
    end
  end

  // Drive one cycle and update the reference at its edge
  task automatic step(bit do_read, logic [9:0] read_at, bit do_write, logic [9:0] write_at,
                      logic [31:0] word);
    if (do_read && do_write && read_at == write_at && test != "conflict") begin
      $display("BANK FAIL: the testbench drove a read and a write of row %0d at one edge", read_at);
      $error("testbench drove a forbidden cycle");
      $finish;
    end
    read_enable = do_read;
    read_row = read_at;
    write_enable = do_write;
    write_row = write_at;
    write_data = word;
    @(posedge clk);
    cycles++;
    if (do_read) begin
      expected = reference[read_at];
      expected_row = read_at;
      expected_valid = 1'b1;
      last_read_row = read_at;
      reads++;
    end
    if (do_write) begin
      reference[write_at] = word;
      writes++;
    end
    #(DRIVE_DELAY);
  endtask

  function automatic logic [9:0] random_row();
    return 10'($urandom_range(ROWS - 1));
  endfunction

  function automatic logic [9:0] row_of_half(bit half);
    return {half, 9'($urandom_range(511))};
  endfunction

  // Pick a row other than the one given
  function automatic logic [9:0] other_row(logic [9:0] row);
    logic [9:0] pick;
    pick = random_row();
    return (pick == row) ? row ^ 10'd1 : pick;
  endfunction

  task automatic read(logic [9:0] row);
    step(1'b1, row, 1'b0, other_row(row), $urandom());
  endtask

  task automatic write(logic [9:0] row, logic [31:0] word);
    step(1'b0, random_row(), 1'b1, row, word);
  endtask

  task automatic read_write(logic [9:0] read_at, logic [9:0] write_at, logic [31:0] word);
    step(1'b1, read_at, 1'b1, write_at, word);
  endtask

  // Idle kinds: 0 no write, 1 a write to the other half, 2 a write to the row read last
  task automatic idle(int count, int kind);
    logic [9:0] opposite;
    for (int i = 0; i < count; i++) begin
      opposite = last_read_row ^ 10'h200;
      case (kind)
        0: step(1'b0, opposite, 1'b0, opposite, $urandom());
        1: step(1'b0, opposite, 1'b1, row_of_half(opposite[9]), $urandom());
        default: step(1'b0, opposite, 1'b1, last_read_row, $urandom());
      endcase
    end
  endtask

  task automatic begin_phase(string name);
    phase = name;
    phase_checks = 0;
    $display("phase %s at %0t", name, $realtime);
  endtask

  task automatic end_phase();
    $display("phase %s done: %0d checks, %0d errors so far", phase, phase_checks, errors);
  endtask

  // Fill every row, reading back rows written before
  task automatic fill();
    begin_phase("fill");
    for (int row = 0; row < ROWS; row++) begin
      if (row == 0) begin
        write(10'(row), $urandom());
      end else begin
        read_write(10'($urandom_range(row - 1)), 10'(row), $urandom());
      end
    end
    end_phase();
  endtask

  // Rows at the ends of both halves
  task automatic boundary_rows();
    logic [9:0] rows [4] = '{10'd511, 10'd512, 10'd0, 10'd1023};
    begin_phase("boundary");
    foreach (rows[i]) write(rows[i], $urandom());
    foreach (rows[i]) read(rows[i]);
    read(10'd511);
    read(10'd512);
    read(10'd511);
    read(10'd1023);
    read(10'd0);
    read(10'd1023);
    foreach (rows[i]) begin
      read(rows[i]);
      idle(2, 0);
    end
    for (int i = 0; i < 16; i++) begin
      write(rows[i % 4], $urandom());
      read(rows[(i + 1) % 4]);
      read(rows[i % 4]);
    end
    end_phase();
  endtask

  // Read one half while the other is written at the same offset
  task automatic same_offset();
    logic [9:0] offsets [8];
    logic [9:0] low;
    logic [9:0] high;
    offsets = '{10'd0, 10'd5, 10'd1, 10'd511, 10'd0, 10'd0, 10'd0, 10'd0};
    for (int i = 4; i < 8; i++) offsets[i] = 10'($urandom_range(511));
    begin_phase("same offset");
    foreach (offsets[i]) begin
      low = offsets[i];
      high = low | 10'h200;
      read_write(low, high, $urandom());
      read_write(high, low, $urandom());
      idle(1, 0);
      read(low);
      read(high);
      read_write(high, low, $urandom());
      idle(2, 1);
      read_write(low, high, $urandom());
      idle(2, 0);
      read(high);
      read(low);
    end
    end_phase();
  endtask

  // Hold read_data through idle cycles
  task automatic hold();
    int counts [3] = '{1, 2, 5};
    begin_phase("hold");
    for (int kind = 0; kind < 3; kind++) begin
      foreach (counts[i]) begin
        for (int half = 0; half < 2; half++) begin
          read(row_of_half(half[0]));
          idle(counts[i], kind);
          read(row_of_half(!half[0]));
          idle(counts[i], kind);
        end
      end
    end
    end_phase();
  endtask

  // Back-to-back reads that alternate halves, with writes elsewhere
  task automatic alternating();
    logic [9:0] row;
    begin_phase("alternating");
    for (int i = 0; i < 256; i++) begin
      row = row_of_half(i[0]);
      if ($urandom_range(1) != 0) begin
        read_write(row, other_row(row), $urandom());
      end else begin
        read(row);
      end
    end
    end_phase();
  endtask

  // Write a row, then read it 1 to 4 cycles later
  task automatic write_then_read();
    logic [9:0] row;
    int gap;
    begin_phase("write then read");
    for (int i = 0; i < 64; i++) begin
      row = (i < 4) ? 10'(i * 511) : random_row();
      gap = i % 4;
      write(row, $urandom());
      idle(gap, 0);
      read(row);
      read(row ^ 10'h200);
      read(row);
    end
    end_phase();
  endtask

  // Random cycles biased to the halves' ends and to same offsets
  function automatic logic [9:0] biased_row();
    logic [9:0] ends [8] = '{10'd0, 10'd1, 10'd510, 10'd511, 10'd512, 10'd513, 10'd1022, 10'd1023};
    case ($urandom_range(3))
      0: return ends[$urandom_range(7)];
      1: return last_read_row ^ 10'h200;
      default: return random_row();
    endcase
  endfunction

  task automatic random_cycles(int count);
    bit do_read;
    bit do_write;
    logic [9:0] read_at;
    logic [9:0] write_at;
    begin_phase("random");
    for (int i = 0; i < count; i++) begin
      do_read = ($urandom_range(2) != 0);
      do_write = ($urandom_range(1) != 0);
      read_at = biased_row();
      write_at = biased_row();
      if (do_read && do_write && read_at == write_at) write_at = write_at ^ 10'h200;
      step(do_read, read_at, do_write, write_at, $urandom());
    end
    end_phase();
  endtask

  // Drive a read and a write of one row at one edge, which the SRAM model must stop
  task automatic conflict(logic [9:0] row);
    begin_phase("conflict");
    write(row, $urandom());
    write(row ^ 10'h200, $urandom());
    read(row);
    read(row ^ 10'h200);
    idle(1, 0);
    $display("conflict: read and write of row %0d at the edge of %0t", row, $realtime + PERIOD - DRIVE_DELAY);
    read_write(row, row, $urandom());
    idle(3, 0);
    errors++;
    $display("ERROR %0t: the run went on after a read and a write of row %0d at one edge", $realtime, row);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("BANK FAIL: watchdog at %0t in phase %s", $realtime, phase);
    $error("watchdog");
    $finish;
  end

  initial begin
    int conflict_row;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "normal";
    if (!$value$plusargs("row=%d", conflict_row)) conflict_row = 600;
    $display("harq_sram_bank_tb: test %s", test);

    case (test)
      "normal": begin
        fill();
        boundary_rows();
        same_offset();
        hold();
        alternating();
        write_then_read();
        random_cycles(4000);
      end
      "conflict": conflict(10'(conflict_row));
      default: begin
        errors++;
        $display("ERROR: unknown test %s", test);
      end
    endcase

    $display("BANK: test %s, %0d cycles, %0d reads, %0d writes, %0d checks, %0d errors",
             test, cycles, reads, writes, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BANK PASS");
    end else begin
      $display("BANK FAIL");
      $error("bank testbench failed");
    end
    $finish;
  end

endmodule
