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

  logic [31:0] memory [256];

  logic        men_a;
  logic        wen_a;
  logic        ren_a;
  logic [7:0]  addr_a;
  logic [31:0] din_a;
  logic [31:0] bm_a;
  logic        men_b;
  logic        wen_b;
  logic        ren_b;
  logic [7:0]  addr_b;
  logic [31:0] din_b;
  logic [31:0] bm_b;

  assign men_a = bist_en ? bist_a_men : a_men;
  assign wen_a = bist_en ? bist_a_wen : a_wen;
  assign ren_a = bist_en ? bist_a_ren : a_ren;
  assign addr_a = bist_en ? bist_a_addr : a_addr;
  assign din_a = bist_en ? bist_a_din : a_din;
  assign bm_a = bist_en ? bist_a_bm : a_bm;
  assign men_b = bist_en ? bist_b_men : b_men;
  assign wen_b = bist_en ? bist_b_wen : b_wen;
  assign ren_b = bist_en ? bist_b_ren : b_ren;
  assign addr_b = bist_en ? bist_b_addr : b_addr;
  assign din_b = bist_en ? bist_b_din : b_din;
  assign bm_b = bist_en ? bist_b_bm : b_bm;

  always_ff @(posedge clk) begin
    if (men_a && wen_a) begin
      memory[addr_a] <= (memory[addr_a] & ~bm_a) | (din_a & bm_a);
    end else if (men_a && ren_a) begin
      a_dout <= memory[addr_a];
    end
    if (men_b && wen_b) begin
      memory[addr_b] <= (memory[addr_b] & ~bm_b) | (din_b & bm_b);
    end else if (men_b && ren_b) begin
      b_dout <= memory[addr_b];
    end
  end

  same_word : assert property (@(posedge clk) !(men_a && men_b && addr_a == addr_b && (wen_a || wen_b)));

endmodule
