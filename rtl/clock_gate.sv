module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // the kit's latch-based gate, so that a flop behind it sees the same edge in every simulator
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(en),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule
