// Natural-order position unit

module harq_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   beat_size,
  input  logic [87:0]  lane_position,
  output logic [87:0]  tag
);

  localparam int SIZES = 12;
  localparam int LANES = 8;

  typedef logic [16*256-1:0][7:0] address_rom_t;

  // Couples per subblock for each size code
  function automatic logic [7:0] couples(input logic [3:0] size);
    case (size)
      4'd0: couples = 8'd24;
      4'd1: couples = 8'd36;
      4'd2: couples = 8'd48;
      4'd3: couples = 8'd72;
      4'd4: couples = 8'd96;
      4'd5: couples = 8'd108;
      4'd6: couples = 8'd120;
      4'd7: couples = 8'd144;
      4'd8: couples = 8'd180;
      4'd9: couples = 8'd192;
      4'd10: couples = 8'd216;
      default: couples = 8'd240;
    endcase
  endfunction

  // Interleaver parameters m and J, IEEE Std 802.16e-2005, section "Subblock interleaving"
  function automatic int interleaver_m(input int size);
    case (size)
      0: interleaver_m = 3;
      1: interleaver_m = 4;
      2: interleaver_m = 4;
      3: interleaver_m = 5;
      4: interleaver_m = 5;
      5: interleaver_m = 5;
      6: interleaver_m = 6;
      7: interleaver_m = 6;
      8: interleaver_m = 6;
      9: interleaver_m = 6;
      10: interleaver_m = 6;
      default: interleaver_m = 7;
    endcase
  endfunction

  function automatic int interleaver_j(input int size);
    case (size)
      5: interleaver_j = 4;
      6: interleaver_j = 2;
      10: interleaver_j = 4;
      11: interleaver_j = 2;
      default: interleaver_j = 3;
    endcase
  endfunction

  // Build AD(j) for every size, keeping tentative addresses below N
  function automatic address_rom_t build_address_rom();
    address_rom_t rom;
    int n;
    int m;
    int j_step;
    int kept;
    int k;
    int reversed;
    int tentative;
    for (int entry = 0; entry < 16 * 256; entry++) begin
      rom[entry] = 8'd0;
    end
    for (int size = 0; size < SIZES; size++) begin
      n = int'(couples(4'(size)));
      m = interleaver_m(size);
      j_step = interleaver_j(size);
      kept = 0;
      k = 0;
      while (kept < n) begin
        reversed = 0;
        for (int bit_index = 0; bit_index < m; bit_index++) begin
          if ((((k / j_step) >> bit_index) & 1) == 1) begin
            reversed = reversed | (1 << (m - 1 - bit_index));
          end
        end
        tentative = (1 << m) * (k % j_step) + reversed;
        if (tentative < n) begin
          rom[size*256+kept] = 8'(tentative);
          kept = kept + 1;
        end
        k = k + 1;
      end
    end
    return rom;
  endfunction

  localparam address_rom_t ADDRESS_ROM = build_address_rom();

  logic [3:0]  lane_size_q;
  logic [7:0]  lane_couples_q [LANES];
  logic [3:0]  index_size_q;
  logic [7:0]  index_couples_q;
  logic [2:0]  index_subblock_q [LANES];
  logic [7:0]  index_q [LANES];
  logic [7:0]  address_couples_q;
  logic [2:0]  address_subblock_q [LANES];
  logic [7:0]  address_q [LANES];
  logic [10:0] natural_q [LANES];
  logic [87:0] natural_tags;
  logic [87:0] relay_q;
  logic [87:0] tag_q;

  logic [10:0] subblock_starts [6];

  // Decode N a cycle ahead of the lanes
  // Each lane gets its own copy, so that the compares against N, 2N and 4N start from a register
  // with a small fan-out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_size_q <= '0;
      index_size_q <= '0;
      index_couples_q <= '0;
      address_couples_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_couples_q[lane] <= '0;
      end
    end else begin
      lane_size_q <= beat_size;
      index_size_q <= lane_size_q;
      index_couples_q <= couples(lane_size_q);
      address_couples_q <= index_couples_q;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_couples_q[lane] <= couples(beat_size);
      end
    end
  end

  // Form s times N once for all lanes
  for (genvar subblock = 0; subblock < 6; subblock++) begin : g_start
    assign subblock_starts[subblock] = 11'(subblock) * {3'd0, address_couples_q};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [10:0] position;
    logic [7:0]  index_b;
    logic [7:0]  index_y;
    logic [7:0]  index_w;
    logic [2:0]  subblock;
    logic [7:0]  index;
    logic [10:0] subblock_start;

    assign position = lane_position[11*lane+:11];

    // Split the position into subblock and index
    // Halving first is exact because 2N and 4N are even, and it keeps the subtractions at 8 bits.
    assign index_b = position[7:0] - lane_couples_q[lane];
    assign index_y = position[8:1] - lane_couples_q[lane];
    assign index_w = position[8:1] - {lane_couples_q[lane][6:0], 1'b0};

    always_comb begin
      if (position >= {1'd0, lane_couples_q[lane], 2'b0}) begin
        subblock = {2'b10, position[0]};
        index = index_w;
      end else if (position >= {2'd0, lane_couples_q[lane], 1'b0}) begin
        subblock = {2'b01, position[0]};
        index = index_y;
      end else if (position >= {3'd0, lane_couples_q[lane]}) begin
        subblock = 3'd1;
        index = index_b;
      end else begin
        subblock = 3'd0;
        index = position[7:0];
      end
    end

    // Look up the interleaver address
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_subblock_q[lane] <= '0;
        index_q[lane] <= '0;
        address_subblock_q[lane] <= '0;
        address_q[lane] <= '0;
      end else begin
        index_subblock_q[lane] <= subblock;
        index_q[lane] <= index;
        address_subblock_q[lane] <= index_subblock_q[lane];
        address_q[lane] <= ADDRESS_ROM[{index_size_q, index_q[lane]}];
      end
    end

    // Add the subblock's start
    always_comb begin
      case (address_subblock_q[lane])
        3'd1: subblock_start = subblock_starts[1];
        3'd2: subblock_start = subblock_starts[2];
        3'd3: subblock_start = subblock_starts[3];
        3'd4: subblock_start = subblock_starts[4];
        3'd5: subblock_start = subblock_starts[5];
        default: subblock_start = subblock_starts[0];
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        natural_q[lane] <= '0;
      end else begin
        natural_q[lane] <= subblock_start + 11'(address_q[lane]);
      end
    end

    assign natural_tags[11*lane+:11] = natural_q[lane];
  end

  // Relay the positions east to meet the values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_q <= '0;
      tag_q <= '0;
    end else begin
      relay_q <= natural_tags;
      tag_q <= relay_q;
    end
  end

  assign tag = tag_q;

endmodule
