`timescale 1ns/1ps

// a port of an SRAM is clocked in exactly the cycles with an access, or every cycle in test mode
module sram_clock_check (
  input logic clk,
  input logic test_en,
  input logic a_men,
  input logic b_men,
  input logic bist_a_men,
  input logic bist_b_men,
  input logic a_clk,
  input logic b_clk
);

  logic a_expected;
  logic b_expected;
  int a_edges = 0;
  int b_edges = 0;
  int cycles = 0;

  // the enables as the rising edge finds them, and the gated clocks a little later in the high phase
  always @(posedge clk) begin
    a_expected = a_men | bist_a_men | test_en;
    b_expected = b_men | bist_b_men | test_en;
    #1.0;
    cycles++;
    if (!$isunknown(a_expected) && a_clk !== a_expected)
      $error("SRAM clock check: %m port A clock %b in a cycle with enable %b at %0.1f ns", a_clk, a_expected, $realtime);
    if (!$isunknown(b_expected) && b_clk !== b_expected)
      $error("SRAM clock check: %m port B clock %b in a cycle with enable %b at %0.1f ns", b_clk, b_expected, $realtime);
    a_edges += a_clk === 1'b1;
    b_edges += b_clk === 1'b1;
  end

  final
    $display("  SRAM clock check %m: port A clocked in %0d, port B in %0d of %0d cycles", a_edges, b_edges, cycles);

endmodule

bind sram_2p_256x32 sram_clock_check u_clock_check (
  .clk(clk),
  .test_en(test_en),
  .a_men(a_men),
  .b_men(b_men),
  .bist_a_men(bist_a_men),
  .bist_b_men(bist_b_men),
  .a_clk(a_clk),
  .b_clk(b_clk)
);
