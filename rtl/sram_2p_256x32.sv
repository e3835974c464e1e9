module sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm
);

  // each port is clocked only in cycles with an access, since the macro charges its clock pins in idle cycles too
  logic a_clk;
  logic b_clk;

  clock_gate u_a_gate (
    .clk(clk),
    .en(a_men | bist_a_men),
    .test_en(test_en),
    .gclk(a_clk)
  );

  clock_gate u_b_gate (
    .clk(clk),
    .en(b_men | bist_b_men),
    .test_en(test_en),
    .gclk(b_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN(bist_a_din),
    .A_BIST_BM(bist_a_bm),
    .B_CLK(b_clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b_men),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN(bist_b_din),
    .B_BIST_BM(bist_b_bm)
  );

  // the macro allows no access in the cycle before or after BIST_EN changes
  logic functional_access;
  logic any_access;

  assign functional_access = a_men | b_men;
  assign any_access = functional_access | bist_a_men | bist_b_men;

  // a fall forced by reset can follow a test access, so the cycle before a fall is checked where the reset is known
  bist_rise_quiet: assert property (@(posedge clk)
    (!$isunknown($past(bist_en)) && $rose(bist_en)) |-> (!any_access && !$past(any_access)));

  bist_fall_quiet: assert property (@(posedge clk)
    (!$isunknown($past(bist_en)) && $fell(bist_en)) |-> !any_access);

  bist_owns_macro: assert property (@(posedge clk)
    (bist_en === 1'b1) |-> !functional_access);

endmodule
