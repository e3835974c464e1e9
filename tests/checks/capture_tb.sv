`timescale 1ns/1ps

module capture_tb;

  logic        eq_clk = 1'b0;
  wire         hclk = eq_clk;
  logic        eq_rst_n = 1'b1;
  logic        hresetn = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  mutare_dfe dut (.*);

  // the tester's 25 MHz clock on both clock ports, rising at 20 ns and every 40 ns after
  always #20 eq_clk = ~eq_clk;

  localparam int Depth = 32768;
  logic [6:0] vectors [Depth];
  int         cycles;
  int         expected_inputs;
  int         taken;
  string      vector_file;
  string      result_file;
  string      outputs_file;
  int         result;
  int         outputs;
  bit         stuck_scan_en;

  initial begin
    // data inputs fixed for the whole test
    taken = 0;
    taken += $value$plusargs("smp_valid=%b", smp_valid);
    taken += $value$plusargs("smp_chan=%b", smp_chan);
    taken += $value$plusargs("smp_i=%b", smp_i);
    taken += $value$plusargs("smp_q=%b", smp_q);
    taken += $value$plusargs("dec_ready=%b", dec_ready);
    taken += $value$plusargs("hsel=%b", hsel);
    taken += $value$plusargs("haddr=%b", haddr);
    taken += $value$plusargs("htrans=%b", htrans);
    taken += $value$plusargs("hwrite=%b", hwrite);
    taken += $value$plusargs("hsize=%b", hsize);
    taken += $value$plusargs("hwdata=%b", hwdata);
    taken += $value$plusargs("hready=%b", hready);
    taken += $value$plusargs("bist_en=%b", bist_en);
    taken += $value$plusargs("bist_sel=%b", bist_sel);
    taken += $value$plusargs("bist_a_addr=%b", bist_a_addr);
    taken += $value$plusargs("bist_a_din=%b", bist_a_din);
    taken += $value$plusargs("bist_a_bm=%b", bist_a_bm);
    taken += $value$plusargs("bist_a_men=%b", bist_a_men);
    taken += $value$plusargs("bist_a_wen=%b", bist_a_wen);
    taken += $value$plusargs("bist_a_ren=%b", bist_a_ren);
    taken += $value$plusargs("bist_b_addr=%b", bist_b_addr);
    taken += $value$plusargs("bist_b_din=%b", bist_b_din);
    taken += $value$plusargs("bist_b_bm=%b", bist_b_bm);
    taken += $value$plusargs("bist_b_men=%b", bist_b_men);
    taken += $value$plusargs("bist_b_wen=%b", bist_b_wen);
    taken += $value$plusargs("bist_b_ren=%b", bist_b_ren);
    if (!$value$plusargs("inputs=%d", expected_inputs) || taken != expected_inputs)
      $fatal(1, "CAPTURE FAIL %0d data inputs set, %0d given", taken, expected_inputs);

    // one word a tester cycle, scan_en above scan_in
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("outputs=%s", outputs_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "CAPTURE FAIL no vector file, result files or cycle count");
    if (cycles < 1 || cycles > Depth)
      $fatal(1, "CAPTURE FAIL %0d cycles, at most %0d", cycles, Depth);
    $readmemb(vector_file, vectors, 0, cycles - 1);
    stuck_scan_en = $test$plusargs("stuck_scan_en");
    result = $fopen(result_file, "w");
    outputs = $fopen(outputs_file, "w");
    if (result == 0 || outputs == 0)
      $fatal(1, "CAPTURE FAIL cannot write %s or %s", result_file, outputs_file);

    // scan_en and scan_in change 5 ns after the rising edge, inside their 0 to 10 ns, and
    // scan_out is read 1 ns before the edge that ends the cycle, with the other outputs
    // in a capture cycle
    @(posedge eq_clk);
    for (int t = 0; t < cycles; t++) begin
      #5;
      {scan_en, scan_in} = vectors[t];
      if (stuck_scan_en)
        scan_en = 1'b1;
      #34;
      $fdisplay(result, "%b", scan_out);
      if (!vectors[t][6]) begin
        $fdisplay(outputs, "%0d dec_valid %b", t, dec_valid);
        $fdisplay(outputs, "%0d dec_chan %b", t, dec_chan);
        $fdisplay(outputs, "%0d dec_i %b", t, dec_i);
        $fdisplay(outputs, "%0d dec_q %b", t, dec_q);
        $fdisplay(outputs, "%0d dec_lock %b", t, dec_lock);
        $fdisplay(outputs, "%0d hreadyout %b", t, hreadyout);
        $fdisplay(outputs, "%0d hresp %b", t, hresp);
        $fdisplay(outputs, "%0d hrdata %b", t, hrdata);
        $fdisplay(outputs, "%0d bist_a_dout %b", t, bist_a_dout);
        $fdisplay(outputs, "%0d bist_b_dout %b", t, bist_b_dout);
      end
      @(posedge eq_clk);
    end
    $fclose(result);
    $fclose(outputs);
    $display("CAPTURE CYCLES %0d", cycles);
    $finish;
  end

endmodule
