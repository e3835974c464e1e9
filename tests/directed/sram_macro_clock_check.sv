`timescale 1ns/1ps

// The netlist form of sram_clock_check: bound into the kit's SRAM model, which a synthesized or
// routed netlist keeps as an instance, it fails when a port's clock pin sees a rising edge in an
// eq_clk cycle without an access to that port (functional or memory-test MEN, or test mode), or
// misses one in a cycle with an access. The enables are sampled late in the low phase, where the
// bench changes no input and the registers have settled, and the clock pins early in the high
// phase, after the clock tree and gate of the netlist.
module sram_macro_clock_check (
  input logic a_clk,
  input logic b_clk,
  input logic a_men,
  input logic b_men,
  input logic a_bist_men,
  input logic b_bist_men
);

  // the bench's clock and test-mode pin, by name, since the macro sees only its own pins
  wire clk = tb_directed.eq_clk;
  wire test_en = tb_directed.test_mode;

  localparam realtime SAMPLE_AFTER_FALL = 3.0;
  localparam realtime CHECK_AFTER_RISE = 1.0;

  logic a_expected;
  logic b_expected;
  int a_edges = 0;
  int b_edges = 0;
  int cycles = 0;
  realtime last_rise = 0.0;
  realtime half_period = 0.0;

  always @(posedge clk) begin
    if (last_rise > 0.0)
      half_period = ($realtime - last_rise) / 2.0;
    last_rise = $realtime;
  end

  // the enables 0.6 ns (at most) before the next rising edge
  always @(negedge clk) begin
    #(SAMPLE_AFTER_FALL);
    a_expected = a_men | a_bist_men | test_en;
    b_expected = b_men | b_bist_men | test_en;
  end

  always @(posedge clk) begin
    #(CHECK_AFTER_RISE);
    if (half_period > 0.0 && half_period <= SAMPLE_AFTER_FALL)
      $error("SRAM clock check: %m half period %0.3f ns leaves no time to sample the enables", half_period);
    if (!$isunknown(a_expected) && !$isunknown(b_expected))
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

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_macro_clock_check u_clock_check (
  .a_clk(A_CLK),
  .b_clk(B_CLK),
  .a_men(A_MEN),
  .b_men(B_MEN),
  .a_bist_men(A_BIST_MEN),
  .b_bist_men(B_BIST_MEN)
);
