// Byte combine unit

module harq_combine (
  input  logic       forward_newest,
  input  logic       forward_middle,
  input  logic       forward_oldest,
  input  logic [7:0] newest_byte,
  input  logic [7:0] middle_byte,
  input  logic [7:0] oldest_byte,
  input  logic [7:0] read_byte,
  input  logic [7:0] value,
  input  logic       update,
  input  logic       overwrite,
  output logic [7:0] result,
  (* keep *) output logic saturated
);

  logic [7:0] settled_byte;
  logic [7:0] old_byte;
  logic [7:0] sum;
  logic       clamp;

  // Pick the youngest write in flight, else the read data
  // The newest write comes from the write register, so it is the last mux level in the loop.
  always_comb begin
    if (forward_middle) begin
      settled_byte = middle_byte;
    end else if (forward_oldest) begin
      settled_byte = oldest_byte;
    end else begin
      settled_byte = read_byte;
    end
  end

  assign old_byte = forward_newest ? newest_byte : settled_byte;

  // Add with saturation
  harq_sat_add u_sat_add (
    .augend(old_byte),
    .addend(value),
    .sum(sum),
    .clamp(clamp)
  );

  // Overwrite, add or keep the stored byte
  always_comb begin
    if (!update) begin
      result = old_byte;
    end else if (overwrite) begin
      result = value;
    end else begin
      result = sum;
    end
  end

  assign saturated = clamp && update && !overwrite;

endmodule
