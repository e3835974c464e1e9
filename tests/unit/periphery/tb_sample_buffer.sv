`timescale 1ns/1ps

module tb_sample_buffer;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_chan = '0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [3:0]  chan_enable = 4'hF;
  logic        hold = 1'b1;
  logic        bist_block = 1'b0;
  logic        flush = 1'b0;
  logic        rd_req;
  logic [1:0]  rd_chan = '0;
  logic [3:0]  not_empty;
  logic [19:0] rd_data;
  logic [3:0]  overflow;
  logic [3:0]  overflow_clear = '0;
  logic [3:0][31:0] bist_a_dout;
  logic [3:0][31:0] bist_b_dout;

  sample_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .chan_enable    (chan_enable),
    .hold           (hold),
    .bist_hold      (1'b0),
    .bist_block     (bist_block),
    .flush          (flush),
    .rd_req         (rd_req),
    .rd_chan        (rd_chan),
    .not_empty      (not_empty),
    .rd_data        (rd_data),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .bist_en        (1'b0),
    .bist_a_men     (1'b0),
    .bist_a_wen     (1'b0),
    .bist_a_ren     (1'b0),
    .bist_a_addr    (8'd0),
    .bist_a_din     (32'd0),
    .bist_a_bm      (32'd0),
    .bist_b_men     (1'b0),
    .bist_b_wen     (1'b0),
    .bist_b_ren     (1'b0),
    .bist_b_addr    (8'd0),
    .bist_b_din     (32'd0),
    .bist_b_bm      (32'd0),
    .bist_a_dout    (bist_a_dout),
    .bist_b_dout    (bist_b_dout)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int accepted = 0;
  int issued = 0;
  int discarded = 0;

  // reference: the samples each buffer holds, and the overflow each one should show
  logic [19:0] expected [4][$];
  logic [3:0]  overflow_model = '0;
  logic        port_valid = 1'b0;
  logic [1:0]  port_chan;
  logic [19:0] port_word;
  logic        check_next = 1'b0;
  logic [19:0] check_word;

  // turn control stand-in: one issue per four cycles, hold decided in slot 2
  logic       issuing = 1'b0;
  logic       allow_issue = 1'b0;
  logic [1:0] slot = 2'd3;
  int         extra_hold = 0;

  assign rd_req = issuing & (slot == 2'd3) & ~hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      slot <= 2'd3;
      issuing <= 1'b0;
    end else begin
      if (rd_req) begin
        issuing <= 1'b1;
        slot <= 2'd0;
      end else if (slot != 2'd3) begin
        slot <= slot + 2'd1;
      end
      if ((slot == 2'd2) || (hold && slot == 2'd3)) begin
        hold <= ~allow_issue | ~not_empty[rd_chan] | (extra_hold > 0);
      end
      issuing <= allow_issue;
    end
  end

  always @(posedge clk) begin
    if (extra_hold > 0) begin
      extra_hold <= extra_hold - 1;
    end
  end

  // model and checks, evaluated before the edge moves anything
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int c = 0; c < 4; c++) begin
        expected[c].delete();
      end
      check_next = 1'b0;
      if (!rst_n) begin
        overflow_model = '0;
        port_valid = 1'b0;
      end
    end else begin
      if (check_next && rd_data !== check_word) begin
        $error("issued sample %h, expected %h", rd_data, check_word);
        errors++;
      end
      check_next = 1'b0;
      if (overflow !== overflow_model) begin
        $error("overflow %b, expected %b", overflow, overflow_model);
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        if (not_empty[c] && expected[c].size() == 0) begin
          $error("channel %0d shows a sample it does not hold", c);
          errors++;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (!chan_enable[c]) begin
          expected[c].delete();
        end
      end
      overflow_model = overflow_model & ~overflow_clear;
      if (rd_req) begin
        if (expected[rd_chan].size() == 0) begin
          $error("issue from empty channel %0d", rd_chan);
          errors++;
        end else begin
          check_word = expected[rd_chan].pop_front();
          check_next = 1'b1;
          issued++;
        end
      end
      if (port_valid && chan_enable[port_chan] && !bist_block) begin
        if (expected[port_chan].size() + (rd_req && rd_chan == port_chan ? 1 : 0) >= 256) begin
          overflow_model[port_chan] = 1'b1;
        end else begin
          expected[port_chan].push_back(port_word);
          accepted++;
        end
      end
    end
    port_valid = rst_n && smp_valid;
    port_chan = smp_chan;
    port_word = {smp_q, smp_i};
  end

  task automatic present(input logic [1:0] chan);
    smp_valid = 1'b1;
    smp_chan = chan;
    smp_i = 10'($urandom);
    smp_q = 10'($urandom);
  endtask

  task automatic traffic(input int cycles, input int percent, input logic [3:0] channels);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b0;
      if ($urandom_range(99) < percent) begin
        logic [1:0] chan;
        chan = 2'($urandom);
        if (channels[chan]) begin
          present(chan);
        end
      end
      if (slot == 2'd3 && !rd_req && $urandom_range(99) < 5) begin
        rd_chan = 2'($urandom);
      end
      if (slot == 2'd1 && $urandom_range(99) < 3) begin
        extra_hold = $urandom_range(1, 12);
      end
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
  endtask

  function automatic int held_samples();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  // runs until every buffer is empty, or for the cycles given while issue is off
  task automatic drain(input int cycles);
    for (int n = 0; n < cycles || (allow_issue && held_samples() != 0 && n < 20000); n++) begin
      @(posedge clk);
      #1;
      if (slot == 2'd3 && !rd_req && !not_empty[rd_chan]) begin
        rd_chan = rd_chan + 2'd1;
      end
    end
  endtask

  task automatic expect_equal(input int actual, input int wanted, input string what);
    if (actual != wanted) begin
      $error("%s: %0d, expected %0d", what, actual, wanted);
      for (int c = 0; c < 4; c++) begin
        $display("channel %0d holds %0d, not_empty %0b", c, expected[c].size(), not_empty[c]);
      end
      errors++;
    end
  endtask

  initial begin
    #22;
    rst_n = 1'b1;

    // first sample of an empty buffer: presented in p, written in p+1, issuable in p+3
    @(posedge clk);
    #1;
    present(2'd0);
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    @(negedge clk);
    expect_equal(not_empty[0], 0, "not_empty in the write cycle");
    @(negedge clk);
    expect_equal(not_empty[0], 0, "not_empty one cycle after the write");
    @(negedge clk);
    expect_equal(not_empty[0], 1, "not_empty two cycles after the write");

    // random traffic with issue, hold and channel changes
    allow_issue = 1'b1;
    traffic(3000, 20, 4'hF);
    traffic(400, 60, 4'hF);
    drain(1500);
    expect_equal(accepted, issued, "samples issued against accepted");

    // overflow of channel 1 only, with the others still moving
    allow_issue = 1'b0;
    drain(8);
    for (int n = 0; n < 258; n++) begin
      @(posedge clk);
      #1;
      present(2'd1);
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    drain(4);
    expect_equal(overflow, 4'b0010, "overflow after 258 samples into channel 1");

    // a clear and a drop in one cycle keep the bit
    present(2'd1);
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    overflow_clear = 4'b0010;
    @(posedge clk);
    #1;
    overflow_clear = 4'b0000;
    drain(2);
    expect_equal(overflow[1], 1, "overflow after a drop and a clear in one cycle");
    overflow_clear = 4'b0010;
    @(posedge clk);
    #1;
    overflow_clear = 4'b0000;
    drain(2);
    expect_equal(overflow[1], 0, "overflow after a clear");

    // the full buffer drains in order
    allow_issue = 1'b1;
    rd_chan = 2'd1;
    drain(1200);
    expect_equal(accepted, issued, "samples issued after the full buffer drained");

    // disabled channel and memory-test drops set no flag
    chan_enable = 4'b1011;
    traffic(300, 60, 4'b0100);
    bist_block = 1'b1;
    traffic(300, 60, 4'b1011);
    bist_block = 1'b0;
    chan_enable = 4'hF;
    drain(400);
    expect_equal(overflow, 4'b0000, "overflow after silent drops");
    expect_equal(accepted, issued, "samples issued after silent drops");

    // disabling a channel empties its buffer, and it takes samples again once enabled
    allow_issue = 1'b0;
    traffic(200, 90, 4'b0100);
    @(negedge clk);
    discarded = expected[2].size();
    expect_equal(not_empty[2], 1, "not_empty before the channel is disabled");
    chan_enable = 4'b1011;
    traffic(100, 60, 4'b0100);
    expect_equal(not_empty[2], 0, "not_empty of a disabled channel");
    expect_equal(overflow, 4'b0000, "overflow of a disabled channel");
    chan_enable = 4'hF;
    accepted -= discarded;
    allow_issue = 1'b1;
    traffic(300, 60, 4'b0100);
    drain(400);
    expect_equal(accepted, issued, "samples issued after a channel was disabled");

    // flush empties every buffer, and samples are accepted right after it
    allow_issue = 1'b0;
    traffic(200, 90, 4'hF);
    @(posedge clk);
    #1;
    flush = 1'b1;
    @(posedge clk);
    #1;
    flush = 1'b0;
    accepted = 0;
    issued = 0;
    @(negedge clk);
    expect_equal(not_empty, 0, "not_empty after a flush");
    allow_issue = 1'b1;
    traffic(1000, 40, 4'hF);
    drain(800);
    expect_equal(accepted, issued, "samples issued after a flush");

    // reset in mid-traffic
    fork
      traffic(600, 50, 4'hF);
      begin
        #2003;
        rst_n = 1'b0;
        #20;
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        accepted = 0;
        issued = 0;
      end
    join
    drain(800);
    expect_equal(accepted, issued, "samples issued after a reset");

    $display("accepted %0d issued %0d", accepted, issued);
    if (errors == 0) begin
      $display("PASS tb_sample_buffer");
    end else begin
      $error("FAIL tb_sample_buffer with %0d errors", errors);
    end
    $finish;
  end

endmodule
