// SRAM clock edges by enable state

`timescale 1ns/1ps

module sram_access_counter (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN
);

  // Index {MEN, WEN, REN}; 8 holds edges with an unknown enable
  longint unsigned a_rise [9];
  longint unsigned a_fall [9];
  longint unsigned b_rise [9];
  longint unsigned b_fall [9];

  function automatic int state_of(logic men, logic wen, logic ren);
    if ($isunknown({men, wen, ren})) return 8;
    return int'({men, wen, ren});
  endfunction

  function automatic string counts(longint unsigned edges [9]);
    string line = "";
    for (int state = 0; state < 8; state++) line = {line, $sformatf(" %03b=%0d", state[2:0], edges[state])};
    return {line, $sformatf(" x=%0d", edges[8])};
  endfunction

  initial begin
    foreach (a_rise[state]) begin
      a_rise[state] = 0;
      a_fall[state] = 0;
      b_rise[state] = 0;
      b_fall[state] = 0;
    end
  end

  // Sample the enables as the macro does, before the edge's updates land
  always @(posedge A_CLK) a_rise[state_of(A_MEN, A_WEN, A_REN)]++;
  always @(negedge A_CLK) a_fall[state_of(A_MEN, A_WEN, A_REN)]++;
  always @(posedge B_CLK) b_rise[state_of(B_MEN, B_WEN, B_REN)]++;
  always @(negedge B_CLK) b_fall[state_of(B_MEN, B_WEN, B_REN)]++;

  final begin
    $display("SRAM_COUNT %m A rise%s", counts(a_rise));
    $display("SRAM_COUNT %m A fall%s", counts(a_fall));
    $display("SRAM_COUNT %m B rise%s", counts(b_rise));
    $display("SRAM_COUNT %m B fall%s", counts(b_fall));
    $display("SRAM_COUNT_END %m %.3f", $realtime);
  end

endmodule
