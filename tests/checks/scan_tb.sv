`timescale 1ns/1ps

module scan_tb;

  logic        eq_clk = 1'b0;
  wire         hclk = eq_clk;
  logic        eq_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_chan = '0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [1:0]  dec_chan;
  logic [3:0]  dec_i;
  logic [3:0]  dec_q;
  logic        dec_lock;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  mutare_dfe dut (.*);

  // the tester's 25 MHz shift clock on both clock ports
  always #20 eq_clk = ~eq_clk;

  int        chains;
  int        length[6];
  bit        invert[6];
  bit        sent[6][$];
  logic      received;
  int        compared[6];
  int        wrong[6];
  bit [15:0] sequence_state[6];

  function automatic bit next_bit(int chain);
    bit out;
    out = sequence_state[chain][0];
    sequence_state[chain] = (sequence_state[chain] >> 1) ^ (out ? 16'hB400 : 16'h0000);
    return out;
  endfunction

  initial begin
    int longest;
    int flush_cycles;
    int total;
    bit failed;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 6) begin
      $display("SCAN FAIL no chain count");
      $finish;
    end
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL no length for chain %0d", c);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", c), invert[c]));
      sequence_state[c] = 16'h0001 + 16'(c * 16'h03C5);
      longest = length[c] > longest ? length[c] : longest;
    end

    // 0011 through every chain, then each chain's own sequence
    flush_cycles = longest + 16;
    total = flush_cycles + longest + 64;
    for (int t = 0; t < total; t++) begin
      @(negedge eq_clk);
      for (int c = 0; c < chains; c++) begin
        scan_in[c] = t < flush_cycles ? t % 4 >= 2 : next_bit(c);
        sent[c].push_back(scan_in[c]);
      end

      // the output just before the edge shows the bit sent length cycles earlier
      #19;
      for (int c = 0; c < chains; c++) begin
        if (t >= length[c]) begin
          received = scan_out[c];
          compared[c]++;
          if (received !== (sent[c][t - length[c]] ^ invert[c])) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, sent %b", c, t, received, sent[c][t - length[c]]);
          end
        end
      end
    end

    failed = 1'b0;
    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], compared[c], wrong[c]);
      failed |= wrong[c] != 0 || compared[c] < 80;
    end
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
