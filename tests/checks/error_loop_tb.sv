`timescale 1ns/1ps

module error_loop_tb;
  import error_loop_record::*;

  logic        eq_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        eq_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_chan = '0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [1:0]  dec_chan;
  logic [3:0]  dec_i;
  logic [3:0]  dec_q;
  logic        dec_lock;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic [7:0]  bist_a_addr = '0;
  logic [31:0] bist_a_din = '0;
  logic [31:0] bist_a_bm = '0;
  logic        bist_a_men = 1'b0;
  logic        bist_a_wen = 1'b0;
  logic        bist_a_ren = 1'b0;
  logic [31:0] bist_a_dout;
  logic [7:0]  bist_b_addr = '0;
  logic [31:0] bist_b_din = '0;
  logic [31:0] bist_b_bm = '0;
  logic        bist_b_men = 1'b0;
  logic        bist_b_wen = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [31:0] bist_b_dout;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  mutare_dfe dut (.*);

  always #3.635 eq_clk = ~eq_clk;
  always #10 hclk = ~hclk;

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
  endtask

  initial begin
    repeat (4) @(posedge hclk);
    eq_rst_n = 1'b1;
    hresetn = 1'b1;

    // channel 0 alone, forced decision-directed, small steps so that the scaled errors are seldom 0
    ahb_write(12'h004, 32'h001A_4205);
    for (int c = 1; c < 4; c++)
      ahb_write(12'h010 + 12'(16 * c), 32'h0000_0008);
    ahb_write(12'h010, 32'h0000_0029);

    // samples faster than the issue rate keep the buffer from running empty
    repeat (200) @(negedge eq_clk);
    for (int n = 0; n < 700; n++) begin
      smp_valid = 1'b1;
      smp_i = 10'($urandom);
      smp_q = 10'($urandom);
      @(negedge eq_clk);
      smp_valid = 1'b0;
      repeat (2) @(negedge eq_clk);
    end
    repeat (100) @(negedge eq_clk);

    foreach (longest[lane])
      $display("%s: longest %0d cycles over %0d updates", lane, longest[lane], timed[lane]);
    if (lanes == 0 || longest.num() != lanes)
      $display("ERROR LOOP FAIL %0d of %0d lanes timed", longest.num(), lanes);
    else if (late != 0 || wrong_values != 0)
      $display("ERROR LOOP FAIL %0d late updates, %0d updates with another error", late, wrong_values);
    else
      $display("ERROR LOOP PASS %0d updates timed, %0d skipped behind an empty slot, %0d errors matched of which %0d not 0",
               timed.sum(), skipped, matched, nonzero);
    $finish;
  end

endmodule
