// Saturating byte adder

(* keep_hierarchy *)
module harq_sat_add (
  input  logic [7:0] augend,
  input  logic [7:0] addend,
  output logic [7:0] sum,
  output logic       clamp
);

  logic [8:0] full_sum;
  logic       above;
  logic       below;

  // Add with one guard bit
  assign full_sum = {augend[7], augend} + {addend[7], addend};

  // Clamp to +-127, so -128 is clamped too
  assign above = !full_sum[8] && full_sum[7];
  assign below = full_sum[8] && (!full_sum[7] || full_sum[6:0] == 7'd0);
  assign clamp = above || below;

  always_comb begin
    if (above) begin
      sum = 8'sd127;
    end else if (below) begin
      sum = -8'sd127;
    end else begin
      sum = full_sum[7:0];
    end
  end

endmodule
