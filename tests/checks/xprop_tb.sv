`timescale 1ns/1ps

module xprop_tb;

  logic        eq_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        eq_rst_n;
  logic        hresetn;
  logic        smp_valid;
  logic [1:0]  smp_chan;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        dec_valid;
  logic        dec_ready;
  logic [1:0]  dec_chan;
  logic [3:0]  dec_i;
  logic [3:0]  dec_q;
  logic        dec_lock;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic [7:0]  bist_a_addr;
  logic [31:0] bist_a_din;
  logic [31:0] bist_a_bm;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [31:0] bist_a_dout;
  logic [7:0]  bist_b_addr;
  logic [31:0] bist_b_din;
  logic [31:0] bist_b_bm;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [31:0] bist_b_dout;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  mutare_dfe dut (.*);

  // clocks start once both resets are asserted
  bit clocks_on = 1'b0;

  always #3.635 if (clocks_on) eq_clk = ~eq_clk;
  always #10 if (clocks_on) hclk = ~hclk;

  int  errors = 0;
  int  decisions = 0;
  int  reads = 0;
  bit  watching = 1'b0;
  bit  read_data_phase = 1'b0;

  task automatic unknown(input string what);
    errors++;
    if (errors <= 20)
      $display("X %s at %0t", what, $realtime);
  endtask

  // controls are sampled just before each rising edge
  always @(posedge eq_clk) begin
    if (watching) begin
      if ($isunknown({dec_valid, dec_chan, dec_lock}))
        unknown($sformatf("dec_valid %b dec_chan %b dec_lock %b", dec_valid, dec_chan, dec_lock));
      if (dec_valid === 1'b1) begin
        decisions++;
        if ($isunknown({dec_i, dec_q}))
          unknown($sformatf("dec_i %b dec_q %b", dec_i, dec_q));
      end
    end
  end

  always @(posedge hclk) begin
    if (watching) begin
      if ($isunknown({hreadyout, hresp}))
        unknown($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
      if (read_data_phase && $isunknown(hrdata))
        unknown($sformatf("hrdata %h in a read data phase", hrdata));
    end
  end

  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    read_data_phase = 1'b1;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    reads++;
    @(negedge hclk);
    read_data_phase = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // every input unknown at first, then idle with both resets asserted
    {eq_rst_n, hresetn, smp_valid, smp_chan, smp_i, smp_q, dec_ready} = 'x;
    {hsel, haddr, htrans, hwrite, hsize, hwdata, hready} = 'x;
    {bist_en, bist_sel, bist_a_addr, bist_a_din, bist_a_bm, bist_a_men, bist_a_wen, bist_a_ren} = 'x;
    {bist_b_addr, bist_b_din, bist_b_bm, bist_b_men, bist_b_wen, bist_b_ren} = 'x;
    {scan_en, test_mode, scan_in} = 'x;
    #25;
    eq_rst_n = 1'b0;
    hresetn = 1'b0;
    {smp_valid, smp_chan, smp_i, smp_q} = '0;
    dec_ready = 1'b1;
    {hsel, haddr, htrans, hwrite, hwdata} = '0;
    hsize = 3'd2;
    hready = 1'b1;
    {bist_en, bist_sel, bist_a_addr, bist_a_din, bist_a_bm, bist_a_men, bist_a_wen, bist_a_ren} = '0;
    {bist_b_addr, bist_b_din, bist_b_bm, bist_b_men, bist_b_wen, bist_b_ren} = '0;
    {scan_en, test_mode, scan_in} = '0;
    #5 clocks_on = 1'b1;

    // both resets released just after a rising edge of their own clock
    repeat (8) @(posedge eq_clk);
    #0.5 eq_rst_n = 1'b1;
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
    watching = 1'b1;

    // a few samples on channels 0 and 1
    fork
      begin
        for (int n = 0; n < 48; n++) begin
          @(negedge eq_clk);
          smp_valid = 1'b1;
          smp_chan = 2'(n % 2);
          smp_i = 10'($urandom);
          smp_q = 10'($urandom);
          @(negedge eq_clk);
          smp_valid = 1'b0;
        end
      end
      begin
        ahb_read(12'h000);
        ahb_read(12'h00C);
        ahb_read(12'h018);
      end
    join
    repeat (3000) @(posedge eq_clk);
    ahb_read(12'h010);

    if (decisions == 0 || reads != 4)
      $display("XPROP FAIL no traffic: %0d decisions, %0d reads", decisions, reads);
    else if (errors != 0)
      $display("XPROP FAIL %0d unknown control outputs", errors);
    else
      $display("XPROP PASS %0d decisions, %0d reads", decisions, reads);
    $finish;
  end

endmodule
