`timescale 1ns/1ps

module tb_memory_test;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // cycle k lies between rising edges k and k+1; inputs change just after edge k
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = 3'd0;
  logic        bist_a_men = 1'b0;
  logic        bist_a_wen = 1'b0;
  logic        bist_a_ren = 1'b0;
  logic [7:0]  bist_a_addr = '0;
  logic [31:0] bist_a_din = '0;
  logic [31:0] bist_a_bm = '1;
  logic        bist_b_men = 1'b0;
  logic        bist_b_wen = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [7:0]  bist_b_addr = '0;
  logic [31:0] bist_b_din = '0;
  logic [31:0] bist_b_bm = '1;
  logic [31:0] bist_a_dout;
  logic [31:0] bist_b_dout;

  logic             bist_hold;
  logic             bist_block;
  logic             bist_restart;
  logic             sram_bist_en;
  logic             sram_a_men;
  logic             sram_a_wen;
  logic             sram_a_ren;
  logic [7:0]       sram_a_addr;
  logic [31:0]      sram_a_din;
  logic [31:0]      sram_a_bm;
  logic             sram_b_men;
  logic             sram_b_wen;
  logic             sram_b_ren;
  logic [7:0]       sram_b_addr;
  logic [31:0]      sram_b_din;
  logic [31:0]      sram_b_bm;
  logic [3:0][31:0] sample_a_dout;
  logic [3:0][31:0] sample_b_dout;
  logic [1:0][31:0] context_a_dout;
  logic [1:0][31:0] context_b_dout;

  bist_port u_bist_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_a_addr    (bist_a_addr),
    .bist_a_din     (bist_a_din),
    .bist_a_bm      (bist_a_bm),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_b_addr    (bist_b_addr),
    .bist_b_din     (bist_b_din),
    .bist_b_bm      (bist_b_bm),
    .bist_a_dout    (bist_a_dout),
    .bist_b_dout    (bist_b_dout),
    .bist_hold      (bist_hold),
    .bist_block     (bist_block),
    .bist_restart   (bist_restart),
    .sram_bist_en   (sram_bist_en),
    .sram_a_men     (sram_a_men),
    .sram_a_wen     (sram_a_wen),
    .sram_a_ren     (sram_a_ren),
    .sram_a_addr    (sram_a_addr),
    .sram_a_din     (sram_a_din),
    .sram_a_bm      (sram_a_bm),
    .sram_b_men     (sram_b_men),
    .sram_b_wen     (sram_b_wen),
    .sram_b_ren     (sram_b_ren),
    .sram_b_addr    (sram_b_addr),
    .sram_b_din     (sram_b_din),
    .sram_b_bm      (sram_b_bm),
    .sample_a_dout  (sample_a_dout),
    .sample_b_dout  (sample_b_dout),
    .context_a_dout (context_a_dout),
    .context_b_dout (context_b_dout)
  );

  // sample side with a turn control stand-in that issues whenever it can
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_chan = '0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        hold;
  logic        rd_req;
  logic [1:0]  rd_chan = '0;
  logic [3:0]  not_empty;
  logic [19:0] rd_data;
  logic [3:0]  overflow;
  logic [1:0]  slot = 2'd3;
  logic        issue_on = 1'b0;

  assign rd_req = issue_on & (slot == 2'd3) & ~hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      slot <= 2'd3;
    end else begin
      if (rd_req) begin
        slot <= 2'd0;
      end else if (slot != 2'd3) begin
        slot <= slot + 2'd1;
      end
      if (bist_hold || bist_restart) begin
        hold <= 1'b1;
      end else if ((slot == 2'd2) || (hold && slot == 2'd3)) begin
        hold <= ~issue_on | ~not_empty[rd_chan];
      end
    end
  end

  sample_buffer u_sample_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .chan_enable    (4'hF),
    .hold           (hold),
    .bist_hold      (bist_hold),
    .bist_block     (bist_block),
    .flush          (bist_restart),
    .rd_req         (rd_req),
    .rd_chan        (rd_chan),
    .not_empty      (not_empty),
    .rd_data        (rd_data),
    .overflow       (overflow),
    .overflow_clear (4'd0),
    .bist_en        (sram_bist_en),
    .bist_a_men     (sram_a_men),
    .bist_a_wen     (sram_a_wen),
    .bist_a_ren     (sram_a_ren),
    .bist_a_addr    (sram_a_addr),
    .bist_a_din     (sram_a_din),
    .bist_a_bm      (sram_a_bm),
    .bist_b_men     (sram_b_men),
    .bist_b_wen     (sram_b_wen),
    .bist_b_ren     (sram_b_ren),
    .bist_b_addr    (sram_b_addr),
    .bist_b_din     (sram_b_din),
    .bist_b_bm      (sram_b_bm),
    .bist_a_dout    (sample_a_dout),
    .bist_b_dout    (sample_b_dout)
  );

  // the two context macros, idle on their functional ports
  sram_2p_256x32 u_context_ram [1:0] (
    .clk         (clk),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_ren       (1'b0),
    .a_addr      (8'd0),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (context_a_dout),
    .b_men       (1'b0),
    .b_wen       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (8'd0),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (context_b_dout),
    .bist_en     (sram_bist_en),
    .bist_a_men  (sram_a_men),
    .bist_a_wen  (sram_a_wen),
    .bist_a_ren  (sram_a_ren),
    .bist_a_addr (sram_a_addr),
    .bist_a_din  (sram_a_din),
    .bist_a_bm   (sram_a_bm),
    .bist_b_men  (sram_b_men),
    .bist_b_wen  (sram_b_wen),
    .bist_b_ren  (sram_b_ren),
    .bist_b_addr (sram_b_addr),
    .bist_b_din  (sram_b_din),
    .bist_b_bm   (sram_b_bm)
  );

  int errors = 0;

  task automatic fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // per-cycle record, sampled in the middle of each cycle
  localparam int LOG = 16384;
  logic log_hold [LOG];
  logic log_macro_en [LOG];
  logic log_test_men [LOG];
  logic log_functional_men [LOG];
  logic log_restart [LOG];
  logic [3:0] log_not_empty [LOG];

  always @(negedge clk) begin
    if (cycle < LOG) begin
      log_hold[cycle] = bist_hold;
      log_macro_en[cycle] = sram_bist_en;
      log_test_men[cycle] = sram_a_men | sram_b_men;
      log_functional_men[cycle] = (|u_sample_buffer.a_men) | (|u_sample_buffer.b_men);
      log_restart[cycle] = bist_restart;
      log_not_empty[cycle] = not_empty;
    end
  end

  // samples: every one presented is tracked to its fate
  logic [19:0] expected [4][$];
  int          accepted = 0;
  int          issued = 0;
  logic        check_next = 1'b0;
  logic [19:0] check_word;
  int          present_cycle [$];
  logic [1:0]  present_chan [$];
  logic [19:0] present_word [$];
  logic        drop [int];

  always @(posedge clk) begin
    if (check_next && rd_data !== check_word) begin
      fail($sformatf("issued %h, expected %h", rd_data, check_word));
    end
    check_next = 1'b0;
    if (bist_restart || !rst_n) begin
      for (int c = 0; c < 4; c++) begin
        expected[c].delete();
      end
    end
    if (rd_req && !bist_hold && rst_n) begin
      if (expected[rd_chan].size() == 0) begin
        fail("issue from an empty buffer");
      end else begin
        check_word = expected[rd_chan].pop_front();
        check_next = 1'b1;
        issued++;
      end
    end
    // a sample presented in cycle k is written at the edge ending k+1
    if (present_cycle.size() != 0 && present_cycle[0] == cycle - 1) begin
      if (!drop.exists(present_cycle[0])) begin
        expected[present_chan[0]].push_back(present_word[0]);
        accepted++;
      end
      void'(present_cycle.pop_front());
      void'(present_chan.pop_front());
      void'(present_word.pop_front());
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  int forced_chan = -1;

  task automatic sample_now(input logic dropped);
    smp_valid = 1'b1;
    smp_chan = (forced_chan < 0) ? 2'($urandom) : 2'(forced_chan);
    smp_i = 10'($urandom);
    smp_q = 10'($urandom);
    present_cycle.push_back(cycle);
    present_chan.push_back(smp_chan);
    present_word.push_back({smp_q, smp_i});
    if (dropped) begin
      drop[cycle] = 1'b1;
    end
  endtask

  // one memory-test session: entry at cycle e, a burst of requests, exit at cycle x
  task automatic session(input int length, input logic check_data);
    int e;
    int x;
    logic [31:0] pattern [256];
    e = cycle;
    bist_en = 1'b1;
    // samples up to x+1 are dropped; one presented in e itself
    sample_now(1'b1);
    next_cycle();
    smp_valid = 1'b0;
    next_cycle();
    // a request presented in e+2 is ignored
    bist_a_men = 1'b1;
    bist_a_wen = 1'b1;
    bist_a_addr = 8'hFF;
    bist_a_din = 32'hDEAD_0000;
    next_cycle();
    if (cycle != e + 3) fail("session timing");
    // write a pattern through port A, every macro alike
    for (int k = 0; k < length; k++) begin
      pattern[k] = $urandom;
      bist_a_men = 1'b1;
      bist_a_wen = 1'b1;
      bist_a_ren = 1'b0;
      bist_a_addr = 8'(k);
      bist_a_din = pattern[k];
      bist_a_bm = 32'hFFFF_FFFF;
      next_cycle();
    end
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    // read it back through both ports from every macro, data shows four cycles later
    for (int sel = 0; sel < 8; sel++) begin
      for (int k = 0; k < length; k++) begin
        bist_sel = 3'(sel);
        bist_a_men = 1'b1;
        bist_a_ren = 1'b1;
        bist_a_addr = 8'(k);
        bist_b_men = 1'b1;
        bist_b_ren = 1'b1;
        bist_b_addr = 8'(length - 1 - k);
        next_cycle();
        bist_a_men = 1'b0;
        bist_b_men = 1'b0;
        repeat (3) next_cycle();
        @(negedge clk);
        if (check_data) begin
          if (bist_a_dout !== (sel < 6 ? pattern[k] : 32'd0)) begin
            fail($sformatf("port A of macro %0d word %0d read %h, expected %h", sel, k, bist_a_dout, pattern[k]));
          end
          if (bist_b_dout !== (sel < 6 ? pattern[length - 1 - k] : 32'd0)) begin
            fail($sformatf("port B of macro %0d word %0d read %h", sel, length - 1 - k, bist_b_dout));
          end
        end
        next_cycle();
      end
    end
    // last request in x-1, the exit in x
    bist_a_men = 1'b1;
    bist_a_ren = 1'b1;
    bist_a_addr = 8'd0;
    next_cycle();
    x = cycle;
    bist_en = 1'b0;
    // a request presented in x itself is ignored
    bist_a_men = 1'b1;
    bist_a_wen = 1'b1;
    bist_a_addr = 8'd1;
    bist_a_din = 32'hBAD0_0001;
    sample_now(1'b1);
    next_cycle();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    sample_now(1'b1);
    next_cycle();
    // x+2: accepted again
    sample_now(1'b0);
    next_cycle();
    smp_valid = 1'b0;
    repeat (4) next_cycle();

    // the hand-over, cycle by cycle
    if (log_hold[e + 1] || !log_hold[e + 2]) fail("hold does not rise in e+2");
    if (log_macro_en[e + 2] || !log_macro_en[e + 3]) fail("BIST_EN does not rise in e+3");
    if (log_test_men[e + 3] || !log_test_men[e + 4]) fail("test MEN wrong around e+3");
    for (int k = e + 2; k <= x + 2; k++) begin
      if (log_functional_men[k]) fail($sformatf("functional MEN high in cycle %0d of the test", k));
      if (!log_hold[k]) fail($sformatf("hold low in cycle %0d of the test", k));
    end
    if (!log_test_men[x] || log_test_men[x + 1] || log_test_men[x + 2]) fail("test MEN wrong around x");
    if (!log_macro_en[x + 1] || log_macro_en[x + 2]) fail("BIST_EN does not fall in x+2");
    if (log_hold[x + 3]) fail("hold still high in x+3");
    for (int k = e; k <= x + 3; k++) begin
      if (log_restart[k] != (k == x + 2)) fail($sformatf("restart %0b in cycle %0d", log_restart[k], k));
    end
    if (log_not_empty[x + 3] != 4'd0 || log_not_empty[x + 4] != 4'd0) begin
      fail("buffers not emptied at the exit");
    end
  endtask

  task automatic stream(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      smp_valid = 1'b0;
      if ($urandom_range(99) < 15) begin
        sample_now(1'b0);
      end
      if (slot == 2'd3 && !rd_req && !not_empty[rd_chan]) begin
        rd_chan = rd_chan + 2'd1;
      end
      next_cycle();
    end
    smp_valid = 1'b0;
  endtask

  task automatic drain(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      if (slot == 2'd3 && !rd_req && !not_empty[rd_chan]) begin
        rd_chan = rd_chan + 2'd1;
      end
      next_cycle();
    end
  endtask

  initial begin
    #22;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    issue_on = 1'b1;
    stream(300);
    session(16, 1'b1);
    if (overflow != 4'd0) fail("overflow set by the memory test");
    accepted = 0;
    issued = 0;
    for (int c = 0; c < 4; c++) begin
      accepted += expected[c].size();
    end
    stream(600);
    drain(300);
    if (accepted != issued) fail($sformatf("after the test %0d accepted, %0d issued", accepted, issued));

    // a full buffer and a sample in the entry cycle: dropped without overflow
    issue_on = 1'b0;
    drain(8);
    forced_chan = 2;
    for (int n = 0; n < 256; n++) begin
      sample_now(1'b0);
      next_cycle();
    end
    smp_valid = 1'b0;
    drain(4);
    if (overflow != 4'd0) fail("overflow while filling");

    // a second session with full-length patterns
    session(64, 1'b1);
    forced_chan = -1;
    issue_on = 1'b1;
    if (overflow != 4'd0) fail("overflow from a sample presented at entry");
    stream(200);

    // eq_rst_n during the test abandons it; with bist_en still high, entry starts again
    bist_en = 1'b1;
    repeat (10) next_cycle();
    if (!sram_bist_en) fail("not in test before the reset");
    bist_a_men = 1'b1;
    bist_a_wen = 1'b1;
    #2;
    rst_n = 1'b0;
    #1;
    if (sram_bist_en || bist_hold) fail("BIST_EN or hold survive the reset");
    repeat (3) next_cycle();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    rst_n = 1'b1;
    begin
      int r;
      r = cycle;
      repeat (6) next_cycle();
      if (log_hold[r + 1] || !log_hold[r + 2] || log_macro_en[r + 2] || !log_macro_en[r + 3]) begin
        fail("entry after the reset is not that of a bist_en rising in the first cycle");
      end
    end
    bist_en = 1'b0;
    repeat (8) next_cycle();
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
    end
    accepted = 0;
    issued = 0;
    stream(400);
    drain(300);
    if (accepted != issued) fail($sformatf("after the reset %0d accepted, %0d issued", accepted, issued));

    if (errors == 0) begin
      $display("PASS tb_memory_test");
    end else begin
      $error("FAIL tb_memory_test with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL tb_memory_test: watchdog");
    $finish;
  end

endmodule
