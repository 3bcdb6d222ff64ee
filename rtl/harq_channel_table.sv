// Channel table

module harq_channel_table #(
  parameter int NCHAN = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [10:0] write_entry,
  input  logic [5:0]  read_index,
  output logic [10:0] read_entry,
  input  logic [5:0]  lookup_index,
  output logic [10:0] lookup_entry
);

  logic [10:0] entries [NCHAN];

  // Hold each entry on its own gated clock
  // The gate also opens during reset, so that an entry clears on a clock edge even where the
  // reset net is low from the start and never falls, as in a simulation from a random state.
  for (genvar channel = 0; channel < NCHAN; channel++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry_q;

    harq_clock_gate u_gate (
      .clk(clk),
      .enable((write_enable && write_index == 6'(channel)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_entry;
      end
    end

    assign entries[channel] = entry_q;
  end

  // Read for the ring and for the header decode
  // Channels at or above NCHAN read as closed.
  always_comb begin
    read_entry = '0;
    lookup_entry = '0;
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (read_index == 6'(channel)) begin
        read_entry = entries[channel];
      end
      if (lookup_index == 6'(channel)) begin
        lookup_entry = entries[channel];
      end
    end
  end

endmodule
