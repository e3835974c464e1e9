`timescale 1ns/10fs

module tb_directed #(
  parameter real EQ_PERIOD = 7.27
);

  localparam int DEPTH = 4096;
  localparam int TURN_PERIOD = 556;
  localparam int ROTATION = 4 * TURN_PERIOD;
  localparam int ERROR_LIMIT = 20;
  localparam int TURN_SYMBOLS = 128;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RATE = 6.952;
  localparam int SAMPLE_CYCLES = int'($ceil(1000.0 / (RATE * EQ_PERIOD)));

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] RESET_MSE = 32'h0000_FFFF;

  // a backlogged channel is sent a sample while it has fewer than this many samples undecided, so its buffer never
  // fills
  localparam int BACKLOG = 250;

  // the overflow bit reads 1 again at most this many hclk cycles after its clear
  localparam int REFILL_LIMIT = 32;

  logic eq_clk;
  logic eq_rst_n;
  logic hclk;
  logic hresetn;
  logic smp_valid;
  logic [1:0] smp_chan;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic dec_valid;
  logic dec_ready;
  logic [1:0] dec_chan;
  logic [3:0] dec_i;
  logic [3:0] dec_q;
  logic dec_lock;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic bist_en;
  logic [2:0] bist_sel;
  logic [7:0] bist_a_addr;
  logic [31:0] bist_a_din;
  logic [31:0] bist_a_bm;
  logic bist_a_men;
  logic bist_a_wen;
  logic bist_a_ren;
  logic [31:0] bist_a_dout;
  logic [7:0] bist_b_addr;
  logic [31:0] bist_b_din;
  logic [31:0] bist_b_bm;
  logic bist_b_men;
  logic bist_b_wen;
  logic bist_b_ren;
  logic [31:0] bist_b_dout;
  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  mutare_dfe dut (
    .eq_clk(eq_clk),
    .eq_rst_n(eq_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_chan(smp_chan),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_chan(dec_chan),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .dec_lock(dec_lock),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_bm(bist_a_bm),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_dout(bist_a_dout),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_bm(bist_b_bm),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_dout(bist_b_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign hready = hreadyout;

  // clocks
  // hclk is offset by a quarter picosecond, so that none of its edges meets an eq_clk edge at any period in whole
  // picoseconds
  longint eq_cycle = 0;
  longint h_cycle = 0;

  initial begin
    eq_clk = 1'b0;
    forever #(EQ_PERIOD / 2.0) eq_clk = ~eq_clk;
  end

  initial begin
    hclk = 1'b0;
    #3.13725;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge eq_clk)
    eq_cycle <= eq_cycle + 1;

  always @(posedge hclk)
    h_cycle <= h_cycle + 1;

  // failures
  int error_count = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    $display("DIRECTED FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("DIRECTED FAIL [%s] stopped after %0d failures", test_name, error_count);
      $finish;
    end
  endfunction

  real watchdog_ns = 4.0e6;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("DIRECTED FAIL [%s] watchdog expired at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  // vectors of one case
  string case_dir = "tests/cases/";
  logic [19:0] sample_store [4 * DEPTH];
  logic [8:0] decision_store [4 * DEPTH];
  logic [47:0] write_store [64];
  logic [15:0] length_store [4];
  int case_length [4];

  task automatic load_case(input string name);
    $readmemh({case_dir, name, "_len.hex"}, length_store);
    $readmemh({case_dir, name, "_cfg.hex"}, write_store);
    for (int c = 0; c < 4; c++) begin
      case_length[c] = $isunknown(length_store[c]) ? 0 : int'(length_store[c]);
      if (case_length[c] == 0 || case_length[c] > DEPTH)
        fail($sformatf("case %s: channel %0d length %h unusable", name, c, length_store[c]));
      $readmemh($sformatf("%s%s_ch%0d_smp.hex", case_dir, name, c), sample_store, c * DEPTH);
      $readmemh($sformatf("%s%s_ch%0d_dec.hex", case_dir, name, c), decision_store, c * DEPTH);
    end
  endtask

  // sample streams, one sample a cycle at most
  bit feed_on [4];
  bit flooding [4];
  bit noisy [4];
  bit backlogged [4];
  int unsigned feed_step [4];
  int unsigned feed_phase [4];
  int feed_next [4];
  int feed_stop [4];
  int round_robin = 0;

  // decisions; a channel whose samples may have been dropped is counted, not compared
  bit compared [4];
  int accepted [4];
  int received [4];
  int checked [4];
  logic [8:0] last_word [4];
  bit stall = 1'b0;
  int mismatches = 0;
  int last_chan = -1;
  int turn_changes = 0;

  function automatic void set_rate(int c, real msym);
    feed_step[c] = int'(longint'(msym * EQ_PERIOD / 1000.0 * 4294967296.0));
  endfunction

  function automatic void fresh_channel(int c);
    feed_on[c] = 1'b0;
    flooding[c] = 1'b0;
    noisy[c] = 1'b0;
    backlogged[c] = 1'b0;
    feed_next[c] = 0;
    feed_phase[c] = 32'(c) << 30;
    compared[c] = 1'b1;
    accepted[c] = 0;
    received[c] = 0;
    checked[c] = 0;
    last_word[c] = 9'h0;
    set_rate(c, RATE);
  endfunction

  function automatic void drive_samples();
    int chosen;
    logic [32:0] sum;
    logic [19:0] word;
    chosen = -1;
    smp_valid = 1'b0;
    smp_chan = 2'd0;
    smp_i = 10'd0;
    smp_q = 10'd0;
    for (int k = 0; k < 4; k++) begin
      int c;
      c = (round_robin + k) % 4;
      if (!feed_on[c] || feed_next[c] >= feed_stop[c])
        continue;
      if (flooding[c]) begin
        if (chosen < 0)
          chosen = c;
        continue;
      end
      if (backlogged[c]) begin
        if (chosen < 0 && accepted[c] - received[c] < BACKLOG)
          chosen = c;
        continue;
      end
      sum = {1'b0, feed_phase[c]} + {1'b0, feed_step[c]};
      feed_phase[c] = sum[31:0];
      if (sum[32] && chosen < 0)
        chosen = c;
      else if (sum[32])
        feed_phase[c] = feed_phase[c] - feed_step[c];
    end
    if (chosen >= 0) begin
      word = sample_store[chosen * DEPTH + feed_next[chosen] % case_length[chosen]];
      if (noisy[chosen])
        word = 20'($urandom);
      smp_valid = 1'b1;
      smp_chan = 2'(chosen);
      smp_i = word[9:0];
      smp_q = word[19:10];
      feed_next[chosen]++;
      accepted[chosen]++;
      round_robin = (chosen + 1) % 4;
    end
  endfunction

  // turns at the decision port: with every buffer backlogged each turn gives 128 decisions and the next turn's first
  // decision follows 556 cycles after this turn's
  bit check_turns = 1'b0;
  string epoch_name = "";
  int first_chan = 0;
  int turn_chan = -1;
  int turn_decisions = 0;
  int turns_seen = 0;
  int turns_checked = 0;
  longint turn_start = 0;
  longint restart_end = 0;
  longint first_decision = 0;

  function automatic void watch_turn(int c);
    if (turn_chan >= 0 && c == turn_chan) begin
      turn_decisions++;
      return;
    end
    if (turn_chan < 0 && first_chan >= 0 && c != first_chan)
      fail($sformatf("%s: first turn on channel %0d, expected channel %0d", epoch_name, c, first_chan));
    if (turn_chan < 0)
      first_decision = eq_cycle - restart_end;
    // a first turn of any channel may have started before the samples did
    if (turn_chan >= 0 && (turns_seen > 1 || first_chan >= 0)) begin
      if (turn_decisions != TURN_SYMBOLS || eq_cycle - turn_start != TURN_PERIOD || c != (turn_chan + 1) % 4)
        fail($sformatf("%s: turn %0d on channel %0d gave %0d decisions, then channel %0d after %0d cycles", epoch_name,
                       turns_seen - 1, turn_chan, turn_decisions, c, eq_cycle - turn_start));
      turns_checked++;
    end
    turn_chan = c;
    turn_decisions = 1;
    turn_start = eq_cycle;
    turns_seen++;
  endfunction

  function automatic void take_decision(int c, logic [8:0] word);
    if (compared[c]) begin
      if (received[c] >= accepted[c])
        fail($sformatf("channel %0d: decision %0d (%03h) without a sample", c, received[c], word));
      else if (received[c] < case_length[c]) begin
        if (word !== decision_store[c * DEPTH + received[c]]) begin
          mismatches++;
          fail($sformatf("channel %0d: decision %0d is %03h, the model's %03h", c, received[c], word,
                         decision_store[c * DEPTH + received[c]]));
        end
        checked[c]++;
      end
    end
    if (c != last_chan)
      turn_changes++;
    if (check_turns)
      watch_turn(c);
    last_chan = c;
    received[c]++;
    last_word[c] = word;
  endfunction

  bit monitor_on = 1'b0;

  always @(negedge eq_clk) begin
    drive_samples();
    dec_ready = !stall;
    if (monitor_on && eq_rst_n === 1'b1 && $isunknown(dec_valid))
      fail("dec_valid unknown");
    if (monitor_on && eq_rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready)
      take_decision(int'(dec_chan), {dec_lock, dec_q, dec_i});
  end

  // AHB master, one transfer at a time from a falling edge
  function automatic logic [11:0] ctrl_addr(int c);
    return 12'h010 + 12'(16 * c);
  endfunction

  function automatic logic [11:0] mse_addr(int c);
    return 12'h018 + 12'(16 * c);
  endfunction

  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  endtask

  // the caller stands at the falling edge before the address phase; address_edge is that rising edge's count
  task automatic ahb_at_edge(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                             output bit error, output longint address_edge);
    address_edge = h_cycle + 1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = wdata;
    error = 1'b0;
    rdata = hrdata;
    if (hreadyout === 1'b0 && hresp === 1'b1) begin
      error = 1'b1;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        fail($sformatf("second ERROR cycle at %h: hreadyout %b hresp %b", addr, hreadyout, hresp));
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("%h: hreadyout %b hresp %b", addr, hreadyout, hresp));
    end
    @(negedge hclk);
    hwdata = 32'h0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                              input bit expect_error = 1'b0);
    bit error;
    longint address_edge;
    @(negedge hclk);
    ahb_at_edge(write, addr, wdata, rdata, error, address_edge);
    if (error != expect_error)
      fail($sformatf("%0s %h: %0s, expected %0s", write ? "write" : "read", addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  // a write, then a read of the same register in its data phase; returns the data-phase edge of the write
  task automatic ahb_write_then_read(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                                     output longint write_edge);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("write %h: hreadyout %b hresp %b", addr, hreadyout, hresp));
    hwrite = 1'b0;
    hwdata = data;
    write_edge = h_cycle + 1;
    @(negedge hclk);
    ahb_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("read %h after its write: hreadyout %b hresp %b", addr, hreadyout, hresp));
    rdata = hrdata;
    @(negedge hclk);
  endtask

  task automatic write_case_config();
    int k;
    k = 0;
    while (k < 64 && write_store[k][47:32] != 16'hFFFF) begin
      ahb_write(write_store[k][43:32], write_store[k][31:0]);
      k++;
    end
  endtask

  // waits
  task automatic eq_clocks(input int count);
    repeat (count) @(posedge eq_clk);
  endtask

  task automatic h_clocks(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_decisions(input int c, input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (received[c] < count && waited < limit_cycles) begin
      @(posedge eq_clk);
      waited++;
    end
    if (received[c] < count)
      fail($sformatf("channel %0d: %0d decisions after %0d cycles, waited for %0d", c, received[c], limit_cycles, count));
  endtask

  // a new turn has just shown its first decision
  task automatic wait_turn_change();
    int seen;
    int waited;
    seen = turn_changes;
    waited = 0;
    while (turn_changes == seen && waited < 2 * ROTATION) begin
      @(posedge eq_clk);
      waited++;
    end
    if (turn_changes == seen)
      fail("no turn change seen at the decision port");
  endtask

  // every sample of the streams decided, and the last decision of each channel taken
  task automatic wait_drained();
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge eq_clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (feed_on[c] && (feed_next[c] < feed_stop[c] || received[c] < accepted[c]))
          done = 1'b0;
    end while (!done && waited < 64 * DEPTH);
    if (!done)
      fail("streams not drained");
    eq_clocks(TURN_PERIOD);
  endtask

  // a fresh epoch on every channel: streams from sample 0, decisions compared from decision 0
  task automatic start_streams(input int count);
    @(negedge eq_clk);
    for (int c = 0; c < 4; c++) begin
      fresh_channel(c);
      feed_stop[c] = count < case_length[c] ? count : case_length[c];
      feed_on[c] = 1'b1;
    end
  endtask

  task automatic stop_streams();
    @(negedge eq_clk);
    for (int c = 0; c < 4; c++)
      feed_on[c] = 1'b0;
  endtask

  // the decisions of every channel so far equal the model's and reached the given count
  task automatic check_bit_exact(input int count, input string what);
    for (int c = 0; c < 4; c++) begin
      if (!compared[c])
        continue;
      if (checked[c] < count)
        fail($sformatf("%s: channel %0d has %0d decisions compared, expected at least %0d", what, c, checked[c], count));
    end
    $display("  %s: %0d %0d %0d %0d decisions compared with the model", what, checked[0], checked[1], checked[2], checked[3]);
  endtask

  // resets
  longint release_h_cycle = 0;

  task automatic start_both(input bit configure = 1'b1);
    eq_rst_n = 1'b0;
    hresetn = 1'b0;
    h_clocks(4);
    @(negedge hclk);
    hresetn = 1'b1;
    if (configure)
      write_case_config();
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
    monitor_on = 1'b1;
    // the configuration crosses and is taken at a turn boundary
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
  endtask

  // eq_rst_n alone, released at a falling eq_clk edge
  task automatic pulse_eq_reset(input int low_cycles);
    @(negedge eq_clk);
    #1.713;
    eq_rst_n = 1'b0;
    for (int c = 0; c < 4; c++)
      feed_on[c] = 1'b0;
    eq_clocks(low_cycles);
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
    release_h_cycle = h_cycle;
  endtask

  // stand at the falling hclk edge before the given rising edge after the eq_rst_n release
  task automatic wait_h_edge_after_release(input int edge_number);
    int waited;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (h_cycle < release_h_cycle + edge_number - 1 && waited < 64);
    if (h_cycle != release_h_cycle + edge_number - 1)
      fail($sformatf("hclk edge %0d after the release already passed", edge_number));
  endtask

  function automatic string register_name(int k);
    return k == 0 ? "STATUS" : $sformatf("CH%0d_MSE", k - 1);
  endfunction

  function automatic logic [11:0] register_addr(int k);
    return k == 0 ? ADDR_STATUS : mse_addr(k - 1);
  endfunction

  function automatic logic [31:0] register_reset(int k);
    return k == 0 ? 32'h0 : RESET_MSE;
  endfunction

  // flood a channel until its buffer drops samples, so that its overflow bit is set
  task automatic flood(input int c, input int count);
    @(negedge eq_clk);
    compared[c] = 1'b0;
    flooding[c] = 1'b1;
    feed_stop[c] = feed_next[c] + count;
    feed_on[c] = 1'b1;
    while (feed_next[c] < feed_stop[c])
      @(posedge eq_clk);
    @(negedge eq_clk);
    flooding[c] = 1'b0;
    feed_on[c] = 1'b0;
  endtask

  // STATUS with lock, DD and an overflow bit set, and every CHc_MSE below its reset value
  task automatic check_live_status(input logic [3:0] flooded, input string what);
    logic [31:0] status;
    logic [31:0] mse;
    h_clocks(40);
    ahb_read(ADDR_STATUS, status);
    if (status[7:4] !== flooded || (status[3:0] | flooded) !== 4'hF || (status[11:8] | flooded) !== 4'hF)
      fail($sformatf("%s: STATUS %h, expected every channel locked and DD, overflow %b", what, status, flooded));
    for (int c = 0; c < 4; c++) begin
      ahb_read(mse_addr(c), mse);
      if (mse[31:16] !== 16'h0 || (mse[15:0] >= 16'h0080 && !flooded[c]) || mse === RESET_MSE)
        fail($sformatf("%s: CH%0d_MSE %h, expected below the lock threshold", what, c, mse));
    end
    $display("  %s: STATUS %h", what, status);
  endtask

  // P4: eq_rst_n alone in mid-traffic, each status register read at the first edge that answers, then a fresh epoch
  task automatic run_eq_reset();
    logic [31:0] data;
    bit error;
    longint edge_count;
    load_case("mod16");
    start_both();
    for (int k = 0; k < 5; k++) begin
      start_streams(600);
      for (int c = 0; c < 4; c++)
        wait_decisions(c, 300, 8 * ROTATION);
      check_bit_exact(300, $sformatf("round %0d before eq_rst_n", k));
      flood(k % 4, 400);
      check_live_status(4'b0001 << (k % 4), $sformatf("round %0d before eq_rst_n", k));
      for (int c = 0; c < 4; c++)
        if (c != k % 4)
          feed_on[c] = 1'b1;
      eq_clocks(37 * k + 5);
      pulse_eq_reset(8 + k);
      // status accesses are refused up to the third hclk edge after the release
      wait_h_edge_after_release(4);
      ahb_at_edge(1'b0, register_addr(k), 32'h0, data, error, edge_count);
      if (error || edge_count != release_h_cycle + 4)
        fail($sformatf("%s after eq_rst_n: %0s at edge %0d after the release, expected OKAY at edge 4", register_name(k),
                       error ? "ERROR" : "OKAY", edge_count - release_h_cycle));
      if (data !== register_reset(k))
        fail($sformatf("%s at the first edge that answers after eq_rst_n alone: %h, expected %h", register_name(k), data,
                       register_reset(k)));
      $display("  round %0d: %s %h at hclk edge %0d after the eq_rst_n release", k, register_name(k), data,
               edge_count - release_h_cycle);
      // every other status register also reads its reset value until the channels run again
      for (int j = 0; j < 5; j++) begin
        ahb_read(register_addr(j), data);
        if (data !== register_reset(j))
          fail($sformatf("%s after eq_rst_n alone: %h, expected %h", register_name(j), data, register_reset(j)));
      end
      h_clocks(20);
      eq_clocks(TURN_PERIOD + 16);
    end
    start_streams(600);
    wait_drained();
    check_bit_exact(600, "after the last eq_rst_n");
    check_live_status(4'h0, "end");
  endtask

  // P4: hresetn alone in mid-traffic; the equalizer runs on and its status shows again within 32 hclk cycles
  task automatic run_h_reset();
    logic [31:0] data;
    bit error;
    longint edge_count;
    load_case("mod16");
    start_both();
    start_streams(case_length[0]);
    for (int c = 0; c < 4; c++)
      wait_decisions(c, 300, 8 * ROTATION);
    flood(1, 400);
    for (int k = 0; k < 5; k++) begin
      check_live_status(4'b0010, $sformatf("round %0d before hresetn", k));
      @(negedge hclk);
      #2.291;
      hresetn = 1'b0;
      h_clocks(3 + k);
      @(negedge hclk);
      hresetn = 1'b1;
      release_h_cycle = h_cycle;
      ahb_at_edge(1'b0, register_addr(k), 32'h0, data, error, edge_count);
      if (error || edge_count != release_h_cycle + 1)
        fail($sformatf("%s after hresetn: %0s at edge %0d after the release, expected OKAY at edge 1", register_name(k),
                       error ? "ERROR" : "OKAY", edge_count - release_h_cycle));
      if (data !== register_reset(k))
        fail($sformatf("%s at the first edge after hresetn alone: %h, expected %h", register_name(k), data,
                       register_reset(k)));
      $display("  round %0d: %s %h at hclk edge %0d after the hresetn release", k, register_name(k), data,
               edge_count - release_h_cycle);
      // the register file is back at its reset values, so the case's values are written again inside one turn
      wait_turn_change();
      write_case_config();
    end
    check_live_status(4'b0010, "after the last hresetn");
    wait_drained();
    compared[1] = 1'b0;
    check_bit_exact(case_length[0], "hresetn alone");
  endtask

  // memory test
  task automatic bist_quiet();
    bist_sel = 3'd0;
    bist_a_addr = 8'h0;
    bist_a_din = 32'h0;
    bist_a_bm = 32'h0;
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_b_addr = 8'h0;
    bist_b_din = 32'h0;
    bist_b_bm = 32'h0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
  endtask

  task automatic bist_quiet_requests();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
  endtask

  function automatic logic [31:0] pattern(int pass, int addr);
    logic [7:0] a;
    a = 8'(addr);
    case (pass)
      0: return {a, ~a, a ^ 8'h5A, a ^ 8'hC3};
      1: return ~{a ^ 8'h96, a, ~a, a ^ 8'h3C};
      default: return {4{a[0] ? 8'hAA : 8'h55}};
    endcase
  endfunction

  logic [31:0] image [256];
  int bist_reads = 0;

  task automatic bist_write_all(input bit port_b, input int pass, input logic [31:0] mask);
    for (int a = 0; a < 256; a++) begin
      @(negedge eq_clk);
      if (port_b) begin
        bist_b_men = 1'b1;
        bist_b_wen = 1'b1;
        bist_b_ren = 1'b0;
        bist_b_addr = 8'(a);
        bist_b_din = pattern(pass, a);
        bist_b_bm = mask;
      end else begin
        bist_a_men = 1'b1;
        bist_a_wen = 1'b1;
        bist_a_ren = 1'b0;
        bist_a_addr = 8'(a);
        bist_a_din = pattern(pass, a);
        bist_a_bm = mask;
      end
      image[a] = (image[a] & ~mask) | (pattern(pass, a) & mask);
    end
    @(negedge eq_clk);
    bist_quiet();
  endtask

  // a read presented in cycle t shows in cycle t+4; selects 6 and 7 read 0
  task automatic bist_read_all(input bit port_b, input int sel);
    logic [31:0] expected [4];
    bit pending [4];
    for (int k = 0; k < 4; k++)
      pending[k] = 1'b0;
    for (int a = 0; a < 256 + 4; a++) begin
      @(negedge eq_clk);
      if (pending[a % 4]) begin
        logic [31:0] got;
        got = port_b ? bist_b_dout : bist_a_dout;
        if (got !== expected[a % 4])
          fail($sformatf("memory test: SRAM %0d port %s address %0d read %h, expected %h", sel, port_b ? "B" : "A", a - 4,
                         got, expected[a % 4]));
        bist_reads++;
      end
      bist_sel = 3'(sel);
      bist_a_men = 1'b0;
      bist_a_ren = 1'b0;
      bist_b_men = 1'b0;
      bist_b_ren = 1'b0;
      if (a < 256) begin
        if (port_b) begin
          bist_b_men = 1'b1;
          bist_b_wen = 1'b0;
          bist_b_ren = 1'b1;
          bist_b_addr = 8'(a);
        end else begin
          bist_a_men = 1'b1;
          bist_a_wen = 1'b0;
          bist_a_ren = 1'b1;
          bist_a_addr = 8'(a);
        end
        expected[a % 4] = sel < 6 ? image[a] : 32'h0;
        pending[a % 4] = 1'b1;
      end else begin
        pending[a % 4] = 1'b0;
      end
    end
  endtask

  // reads presented in the last four cycles before x, whose data shows in x to x+3 after bist_en has fallen
  task automatic bist_exit_reads(input bit port_b, input int sel);
    logic [31:0] expected [4];
    for (int a = 0; a < 8; a++) begin
      @(negedge eq_clk);
      if (a >= 4) begin
        logic [31:0] got;
        got = port_b ? bist_b_dout : bist_a_dout;
        if (got !== expected[a % 4])
          fail($sformatf("memory test: SRAM %0d port %s address %0d read at x%0d shows %h in x+%0d, expected %h", sel,
                         port_b ? "B" : "A", 17 * a, a - 8, got, a - 4, expected[a % 4]));
        bist_reads++;
      end
      bist_sel = 3'(sel);
      bist_quiet_requests();
      if (a < 4) begin
        if (port_b) begin
          bist_b_men = 1'b1;
          bist_b_ren = 1'b1;
          bist_b_addr = 8'(17 * a);
        end else begin
          bist_a_men = 1'b1;
          bist_a_ren = 1'b1;
          bist_a_addr = 8'(17 * a);
        end
        expected[a] = image[17 * a];
      end
      if (a == 4)
        bist_en = 1'b0;
    end
    bist_quiet();
  endtask

  // P4: memory test entry in mid-traffic, every SRAM written and read back through both ports, exit, and a fresh epoch
  task automatic run_memory();
    logic [31:0] data;
    load_case("mod16");
    start_both();
    for (int round = 0; round < 2; round++) begin
      start_streams(600);
      for (int c = 0; c < 4; c++)
        wait_decisions(c, 300, 8 * ROTATION);
      check_bit_exact(300, $sformatf("round %0d before the memory test", round));
      flood(2, 400);
      check_live_status(4'b0100, $sformatf("round %0d before the memory test", round));
      for (int c = 0; c < 4; c++)
        if (c != 2)
          feed_on[c] = 1'b1;
      eq_clocks(3 * round + 11);
      // cycle e, the first write in e+3
      @(negedge eq_clk);
      bist_en = 1'b1;
      repeat (2) @(negedge eq_clk);
      bist_write_all(1'b0, round, 32'hFFFF_FFFF);
      for (int s = 0; s < 8; s++)
        bist_read_all(1'b1, s);
      bist_write_all(1'b1, round + 1, 32'hFFFF_FFFF);
      for (int s = 0; s < 8; s++)
        bist_read_all(1'b0, s);
      bist_write_all(1'b0, 2, 32'h0F0F_00FF);
      for (int s = 0; s < 6; s++)
        bist_read_all(1'b1, s);
      bist_exit_reads(round == 1, 4 + round);
      @(negedge eq_clk);
      for (int c = 0; c < 4; c++)
        feed_on[c] = 1'b0;
      eq_clocks(8);
      // every channel restarts from the reset record, the overflow bit is kept, and the restart sets the loss
      // bits of the four locked channels
      h_clocks(40);
      ahb_read(ADDR_STATUS, data);
      if (data !== 32'h0000_F040)
        fail($sformatf("round %0d: STATUS %h after the memory test, expected 0000f040", round, data));
      for (int c = 0; c < 4; c++) begin
        ahb_read(mse_addr(c), data);
        if (data !== RESET_MSE)
          fail($sformatf("round %0d: CH%0d_MSE %h after the memory test, expected %h", round, c, data, RESET_MSE));
      end
      ahb_write(ADDR_STATUS, 32'h0000_F040);
    end
    $display("  %0d memory-test reads compared", bist_reads);
    if (bist_reads != 2 * (16 * 256 + 6 * 256 + 4))
      fail($sformatf("memory test: %0d reads compared", bist_reads));
    start_streams(600);
    wait_drained();
    check_bit_exact(600, "after the memory test");
    check_live_status(4'h0, "end");
  endtask

  // P3: a long FEC stall overflows the buffers; each clear is followed by further drops, and the bit reads 1 again
  // within 32 hclk cycles of the clear
  task automatic run_stall_overflow();
    logic [31:0] status;
    longint clear_edge;
    longint seen_edge;
    bit error;
    int clears;
    int latest;
    load_case("mod16");
    start_both();
    start_streams(case_length[0]);
    for (int c = 0; c < 4; c++)
      feed_stop[c] = DEPTH;
    for (int c = 0; c < 4; c++)
      wait_decisions(c, 100, 8 * ROTATION);
    check_bit_exact(100, "before the stall");
    for (int c = 0; c < 4; c++)
      compared[c] = 1'b0;
    stall = 1'b1;
    // a buffer of 256 samples, the output FIFO and the pipeline fill in about 270 sample periods
    eq_clocks(320 * SAMPLE_CYCLES);
    h_clocks(40);
    ahb_read(ADDR_STATUS, status);
    if (status[7:4] !== 4'hF)
      fail($sformatf("stall: STATUS %h, expected every overflow bit set", status));
    clears = 0;
    latest = 0;
    for (int round = 0; round < 12; round++) begin
      logic [3:0] cleared;
      cleared = round < 8 ? 4'b0001 << (round % 4) : 4'hF;
      ahb_write_then_read(ADDR_STATUS, {24'h0, cleared, 4'h0}, status, clear_edge);
      if ((status[7:4] & cleared) !== 4'h0)
        fail($sformatf("round %0d: STATUS %h in the address phase after clearing %b", round, status, cleared));
      clears++;
      // poll until the bit shows again
      seen_edge = -1;
      while (seen_edge < 0 && h_cycle - clear_edge < 4 * REFILL_LIMIT) begin
        longint address_edge;
        @(negedge hclk);
        ahb_at_edge(1'b0, ADDR_STATUS, 32'h0, status, error, address_edge);
        if (error)
          fail($sformatf("round %0d: STATUS read refused", round));
        if ((status[7:4] & cleared) === cleared)
          seen_edge = address_edge;
      end
      if (seen_edge < 0 || seen_edge - clear_edge > REFILL_LIMIT)
        fail($sformatf("round %0d: overflow %b cleared at hclk edge %0d, read 1 again %0s", round, cleared, clear_edge,
                       seen_edge < 0 ? "never" : $sformatf("%0d edges later", seen_edge - clear_edge)));
      else if (int'(seen_edge - clear_edge) > latest)
        latest = int'(seen_edge - clear_edge);
      h_clocks(round);
    end
    $display("  %0d clears under the stall, the bit set again at most %0d hclk edges after its clear", clears, latest);
    stall = 1'b0;
    stop_streams();
    eq_clocks(2 * ROTATION);
    ahb_write(ADDR_STATUS, 32'h0000_00F0);
    h_clocks(REFILL_LIMIT + 8);
    ahb_read(ADDR_STATUS, status);
    if (status[7:4] !== 4'h0)
      fail($sformatf("after the stall: STATUS %h, expected no overflow", status));
  endtask

  // loss of lock, STATUS[15:12]
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [31:0] THRESH_CASE = 32'h0050_015E;
  localparam logic [31:0] THRESH_LOW = 32'h0001_015E;
  localparam logic [31:0] LOCKED = 32'h0000_0F0F;
  // A snapshot is taken at most 6 eq_clk and 6 hclk cycles after the one before, so a dip of that length or longer
  // always meets one: 23 cycles at 7.27 ns and 25 at 6.666 ns. The sweep starts one dip at each eq_clk edge of the
  // longest handshake.
  localparam int DIP_CYCLES = int'($ceil((6 * EQ_PERIOD + 6 * HCLK_PERIOD) / EQ_PERIOD));
  localparam int PHASES = DIP_CYCLES;
  // hclk cycles in which a take and a turn of every channel follow a write, with margin
  localparam int TAKE_LIMIT = int'(4 * ROTATION * EQ_PERIOD / HCLK_PERIOD);

  function automatic logic [31:0] loss_bit(int c);
    return 32'h0000_1000 << c;
  endfunction

  // the dips and the fall that meets a clear reach registers that a netlist keeps as flat nets, under NETLIST by
  // those names; the RTL forces the snapshot's lock alias, because a released variable would keep the forced value
  logic [3:0] dip_mask = 4'h0;

  function automatic logic lock_copy(int c);
`ifdef NETLIST
    case (c)
      0: return dut.\u_config_sync.status_lock_h[0] ;
      1: return dut.\u_config_sync.status_lock_h[1] ;
      2: return dut.\u_config_sync.status_lock_h[2] ;
      default: return dut.\u_config_sync.status_lock_h[3] ;
    endcase
`else
    return dut.u_config_sync.status_lock_h[c];
`endif
  endfunction

  function automatic logic snapshot_taken();
`ifdef NETLIST
    return dut.\u_config_sync.status_ack ;
`else
    return dut.u_config_sync.status_ack;
`endif
  endfunction

  task automatic lock_dip(input int c, input int cycles);
`ifdef NETLIST
    case (c)
      0: force dut.\u_config_sync.snapshot[64]  = 1'b0;
      1: force dut.\u_config_sync.snapshot[65]  = 1'b0;
      2: force dut.\u_config_sync.snapshot[66]  = 1'b0;
      default: force dut.\u_config_sync.snapshot[67]  = 1'b0;
    endcase
    eq_clocks(cycles);
    case (c)
      0: release dut.\u_config_sync.snapshot[64] ;
      1: release dut.\u_config_sync.snapshot[65] ;
      2: release dut.\u_config_sync.snapshot[66] ;
      default: release dut.\u_config_sync.snapshot[67] ;
    endcase
`else
    dip_mask = 4'b0001 << c;
    force dut.u_config_sync.snapshot_lock = dut.u_config_sync.snapshot[67:64] & ~dip_mask;
    eq_clocks(cycles);
    release dut.u_config_sync.snapshot_lock;
`endif
  endtask

  // stand at the first eq_clk edge after the hclk side has taken a snapshot
  task automatic wait_snapshot();
    int waited;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (snapshot_taken() !== 1'b0 && waited < 64);
    while (snapshot_taken() !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= 64)
      fail("no status handshake within 64 hclk cycles");
    @(posedge eq_clk);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
  endtask

  // a clearing write and the read in its data phase, which sees the cleared value
  task automatic clear_loss(input logic [31:0] data, input logic [31:0] expected, input string what);
    logic [31:0] status;
    longint write_edge;
    ahb_write_then_read(ADDR_STATUS, data, status, write_edge);
    if (status !== expected)
      fail($sformatf("%s: STATUS %h in the address phase after writing %h, expected %h", what, status, data, expected));
    expect_status(expected, {what, ", read again"});
  endtask

  // a STATUS read, and hrdata 0 in the two IDLE cycles after its data phase
  task automatic expect_status_then_idle(input logic [31:0] expected, input string what);
    expect_status(expected, what);
    for (int k = 0; k < 2; k++) begin
      if (hrdata !== 32'h0)
        fail($sformatf("%s: hrdata %h in IDLE cycle %0d after a STATUS read", what, hrdata, k + 1));
      @(negedge hclk);
    end
  endtask

  // a refused status access from the falling edge before its address phase, hrdata 0 in both ERROR cycles
  task automatic expect_refused(input bit write, input logic [31:0] wdata, input string what);
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = wdata;
    if (hreadyout !== 1'b0 || hresp !== 1'b1 || hrdata !== 32'h0)
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the first ERROR cycle with hrdata 0", what,
                     hreadyout, hresp, hrdata));
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0)
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the second ERROR cycle with hrdata 0", what,
                     hreadyout, hresp, hrdata));
    hwdata = 32'h0;
  endtask

  // polls STATUS until the masked bits show the value
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    longint start;
    start = h_cycle;
    do begin
      h_clocks(16);
      ahb_read(ADDR_STATUS, status);
    end while ((status & mask) !== value && h_cycle - start < limit);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS %h after %0d hclk cycles, expected %h in %h", what, status, h_cycle - start, value, mask));
  endtask

  // each step starts with every bit cleared, so that a failing step leaves no bit set for the next
  task automatic clear_every_loss();
    ahb_write(ADDR_STATUS, 32'h0000_F000);
  endtask

  // a dip of one channel's lock, starting k eq_clk edges after a snapshot was taken
  task automatic dip_at_phase(input int c, input int k, input logic [31:0] kept = 32'h0);
    wait_snapshot();
    eq_clocks(k);
    lock_dip(c, DIP_CYCLES);
    h_clocks(24);
    expect_status(LOCKED | kept | loss_bit(c), $sformatf("dip of channel %0d at phase %0d", c, k));
  endtask

  // STATUS writes back to back, whose data clears channel c's bit only in the data phase that ends at the edge
  // where the fall of the hclk copy sets it; the read in that edge's address phase must see the bit set
  task automatic clear_at_fall(input int c);
    logic previous;
    bit fell;
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = 32'h0;
    fork
      begin
        @(posedge eq_clk);
        lock_dip(c, DIP_CYCLES);
      end
    join_none
    previous = lock_copy(c);
    fell = 1'b0;
    waited = 0;
    while (!fell && waited < 64) begin
      @(negedge hclk);
      waited++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("fall and clear: write to STATUS answered hreadyout %b hresp %b", hreadyout, hresp));
      fell = previous === 1'b1 && lock_copy(c) === 1'b0;
      previous = lock_copy(c);
      hwdata = fell ? loss_bit(c) : 32'h0;
      hwrite = !fell;
    end
    if (!fell)
      fail($sformatf("fall and clear: the lock copy of channel %0d did not fall", c));
    @(negedge hclk);
    ahb_idle();
    if (hrdata !== ((LOCKED & ~(32'h1 << c)) | loss_bit(c)))
      fail($sformatf("fall and clear of channel %0d at one edge: STATUS %h in the address phase of that edge, expected %h",
                     c, hrdata, (LOCKED & ~(32'h1 << c)) | loss_bit(c)));
    wait fork;
    h_clocks(24);
    expect_status(LOCKED | loss_bit(c), $sformatf("fall and clear of channel %0d at one edge, read later", c));
    clear_loss(loss_bit(c), LOCKED, "clear after the fall and clear");
  endtask

  task automatic run_loss();
    logic [31:0] status;
    bit error;
    longint edge_count;
    int noise_end;
    int errors_before;
    load_case("mod16");
    start_both();

    // acquisition sets nothing
    start_streams(600);
    for (int c = 0; c < 4; c++)
      wait_decisions(c, 300, 8 * ROTATION);
    ahb_read(ADDR_STATUS, status);
    if (status[15:12] !== 4'h0)
      fail($sformatf("acquisition: STATUS %h, expected no loss", status));
    wait_drained();
    check_bit_exact(600, "acquisition");
    expect_status(LOCKED, "after acquisition");
    stop_streams();

    // a dip at every phase of the status handshake; a failing dip ends the sweep, so that the later
    // steps still run
    errors_before = error_count;
    for (int k = 0; k < PHASES && error_count == errors_before; k++) begin
      dip_at_phase(k % 4, k);
      clear_loss(loss_bit(k % 4), LOCKED, $sformatf("clear after the dip at phase %0d", k));
    end
    $display("  %0d dips of %0d eq_clk cycles, one at each phase of the status handshake", PHASES, DIP_CYCLES);

    clear_every_loss();
    errors_before = error_count;
    for (int c = 0; c < 4 && error_count == errors_before; c++)
      clear_at_fall(c);
    $display("  a fall and a clear at one edge on every channel");

    // hresetn alone
    clear_every_loss();
    dip_at_phase(0, 5);
    dip_at_phase(3, 9, loss_bit(0));
    expect_status(LOCKED | loss_bit(0) | loss_bit(3), "before hresetn");
    @(negedge hclk);
    #2.291;
    hresetn = 1'b0;
    h_clocks(4);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_at_edge(1'b0, ADDR_STATUS, 32'h0, status, error, edge_count);
    if (error || status !== 32'h0)
      fail($sformatf("hresetn: STATUS %h (%0s) at the first edge after the release, expected 00000000", status,
                     error ? "ERROR" : "OKAY"));
    write_case_config();
    h_clocks(40);
    expect_status(LOCKED, "hresetn, lock shown again");
    $display("  hresetn: STATUS %h after the release, %h once the status shows again", status, LOCKED);

    // eq_rst_n alone, entered with every channel locked and two bits set
    clear_every_loss();
    dip_at_phase(1, 13);
    dip_at_phase(2, 17, loss_bit(1));
    expect_status(LOCKED | loss_bit(1) | loss_bit(2), "before eq_rst_n");
    // the fall reaches hclk through a synchronizer, so edges 1 to 3 may still answer and edge 4 on refuses
    @(negedge hclk);
    edge_count = h_cycle;
    eq_rst_n = 1'b0;
    for (int k = 1; k <= 3; k += 2)
      window_access(1'b0, 1'b1, 1'b1, LOCKED | loss_bit(1) | loss_bit(2),
                    $sformatf("STATUS read at edge %0d after the eq_rst_n fall", k), error);
    if (h_cycle != edge_count + 4)
      fail($sformatf("eq_rst_n fall: at edge %0d, not at the fourth", h_cycle - edge_count));
    expect_refused(1'b0, 32'h0, "STATUS read at the fifth edge after the eq_rst_n fall");
    for (int k = 0; k < 3; k++) begin
      @(negedge hclk);
      expect_refused(1'b1, 32'h0000_F000, "clearing write during eq_rst_n");
      @(negedge hclk);
      expect_refused(1'b0, 32'h0, "STATUS read during eq_rst_n");
    end
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
    release_h_cycle = h_cycle;
    wait_h_edge_after_release(3);
    expect_refused(1'b0, 32'h0, "STATUS read at the third edge after the eq_rst_n release");
    // the next address phase after the ERROR response is the fifth edge
    ahb_at_edge(1'b0, ADDR_STATUS, 32'h0, status, error, edge_count);
    if (error || status !== 32'h0 || edge_count != release_h_cycle + 5)
      fail($sformatf("STATUS %h (%0s) at edge %0d after the eq_rst_n release, expected 00000000 at edge 5", status,
                     error ? "ERROR" : "OKAY", edge_count - release_h_cycle));
    for (int k = 0; k < 4; k++) begin
      expect_status(32'h0, $sformatf("read %0d after the eq_rst_n release", k));
      h_clocks(10);
    end
    $display("  eq_rst_n: ERROR with hrdata 0 during it, STATUS 00000000 after it");

    // a new epoch after eq_rst_n
    start_streams(600);
    wait_drained();
    check_bit_exact(600, "after eq_rst_n");
    expect_status(LOCKED, "after eq_rst_n and acquisition");
    stop_streams();

    // memory test: the status holds while it runs, and the restart at its exit sets every bit
    clear_every_loss();
    @(negedge eq_clk);
    bist_en = 1'b1;
    repeat (2) @(negedge eq_clk);
    fork
      begin
        bist_write_all(1'b0, 0, 32'hFFFF_FFFF);
        bist_read_all(1'b1, 0);
      end
      begin
        h_clocks(20);
        expect_status(LOCKED, "during the memory test");
        h_clocks(60);
        expect_status(LOCKED, "later in the memory test");
      end
    join
    @(negedge eq_clk);
    bist_quiet();
    bist_en = 1'b0;
    h_clocks(40);
    expect_status_then_idle(32'h0000_F000, "after the memory test");
    clear_loss(32'h0000_F000, 32'h0, "clear after the memory test");

    // restart: bist_en high for one cycle
    start_streams(600);
    wait_drained();
    check_bit_exact(600, "after the memory test");
    expect_status(LOCKED, "after the memory test and acquisition");
    stop_streams();
    clear_every_loss();
    @(negedge eq_clk);
    bist_en = 1'b1;
    @(negedge eq_clk);
    bist_en = 1'b0;
    h_clocks(40);
    expect_status(32'h0000_F000, "after a restart");
    clear_loss(32'h0000_F000, 32'h0, "clear after the restart");

    // lower lock_threshold, with the streams running from here on
    start_streams(600);
    for (int c = 0; c < 4; c++)
      feed_stop[c] = DEPTH;
    for (int c = 0; c < 4; c++)
      wait_decisions(c, 400, 8 * ROTATION);
    check_bit_exact(400, "after the restart");
    expect_status(LOCKED, "after the restart and acquisition");
    for (int c = 0; c < 4; c++)
      compared[c] = 1'b0;
    clear_every_loss();
    ahb_write(ADDR_THRESH, THRESH_LOW);
    poll_status(32'h0000_000F, 32'h0, TAKE_LIMIT, "lower lock_threshold", status);
    if (status[15:12] !== 4'hF)
      fail($sformatf("lower lock_threshold: STATUS %h, expected every loss bit set", status));
    ahb_write(ADDR_THRESH, THRESH_CASE);
    poll_status(32'h0000_000F, 32'hF, TAKE_LIMIT, "lock_threshold restored", status);
    if (status[15:12] !== 4'hF)
      fail($sformatf("lock_threshold restored: STATUS %h, expected every loss bit still set", status));

    // clears: other bits clear nothing, each bit clears only itself
    clear_loss(32'h0000_0FFF, LOCKED | 32'h0000_F000, "write of the bits below LOSS");
    clear_loss(32'hFFFF_0000, LOCKED | 32'h0000_F000, "write of the bits above LOSS");
    clear_loss(loss_bit(0), LOCKED | 32'h0000_E000, "clear of channel 0");
    expect_status_then_idle(LOCKED | 32'h0000_E000, "after the clear of channel 0");
    clear_loss(loss_bit(2), LOCKED | 32'h0000_A000, "clear of channel 2");
    clear_loss(32'h0000_A000, LOCKED, "clear of channels 1 and 3");
    $display("  lower lock_threshold: every bit set, kept after the lock returned, cleared bit by bit");

    // disable
    clear_every_loss();
    ahb_write(ctrl_addr(1), 32'h0);
    poll_status(32'h0000_0002, 32'h0, TAKE_LIMIT, "channel 1 disabled", status);
    if (status[15:12] !== 4'b0010)
      fail($sformatf("channel 1 disabled: STATUS %h, expected loss of channel 1 alone", status));
    clear_loss(loss_bit(1), LOCKED & ~32'h0000_0202, "clear while channel 1 is disabled");

    // the restart of the channel when enabled again sets nothing while it acquires
    ahb_write(ctrl_addr(1), 32'h1);
    poll_status(32'h0000_0002, 32'h2, 4 * TAKE_LIMIT, "channel 1 enabled again", status);
    if (status[15:12] !== 4'h0)
      fail($sformatf("channel 1 enabled again: STATUS %h, expected no loss", status));
    $display("  disable of channel 1: its bit alone set, none while it acquired again");

    // MSE rise on channel 2
    clear_every_loss();
    noise_end = feed_next[2] + 40;
    noisy[2] = 1'b1;
    while (feed_next[2] < noise_end)
      @(posedge eq_clk);
    noisy[2] = 1'b0;
    poll_status(32'h0000_0004, 32'h0, TAKE_LIMIT, "noise on channel 2", status);
    if (status[15:12] !== 4'b0100)
      fail($sformatf("noise on channel 2: STATUS %h, expected loss of channel 2 alone", status));
    $display("  noise on channel 2: STATUS %h", status);
    stop_streams();
  endtask

  // lock bits after a change of lock_threshold while no channel issues
  localparam logic [31:0] THRESH_ZERO = 32'h0000_015E;

  task automatic run_lock_threshold();
    logic [31:0] status;
    logic [31:0] mse [4];
    logic [31:0] data;
    int decided [4];
    int fewest;
    load_case("workload");
    // the register file's reset values are the workload's
    start_both(1'b0);

    // acquisition, then the samples stop and every decision leaves
    start_streams(case_length[0]);
    poll_status(32'h0000_000F, 32'hF, int'(case_length[0] * SAMPLE_CYCLES * EQ_PERIOD / HCLK_PERIOD), "acquisition",
                status);
    @(negedge eq_clk);
    fewest = feed_next[0];
    for (int c = 0; c < 4; c++) begin
      feed_stop[c] = feed_next[c];
      fewest = feed_next[c] < fewest ? feed_next[c] : fewest;
    end
    wait_drained();
    check_bit_exact(fewest, "acquisition");
    for (int c = 0; c < 4; c++) begin
      ahb_read(mse_addr(c), mse[c]);
      decided[c] = received[c];
    end
    $display("  locked after %0d %0d %0d %0d samples, CHc_MSE %h %h %h %h", feed_next[0], feed_next[1],
             feed_next[2], feed_next[3], mse[0][15:0], mse[1][15:0], mse[2][15:0], mse[3][15:0]);

    // no mse[19:4] is below 0
    clear_every_loss();
    expect_status(LOCKED, "after acquisition and a clear");
    ahb_write(ADDR_THRESH, THRESH_ZERO);
    eq_clocks(4 * ROTATION);
    expect_status(32'h0000_FF00, "lock_threshold 0, four rotations after the write");
    eq_clocks(ROTATION);
    expect_status(32'h0000_FF00, "lock_threshold 0, a rotation later");

    // and back to the reset value, with the loss bits kept
    ahb_write(ADDR_THRESH, THRESH_CASE);
    eq_clocks(4 * ROTATION);
    expect_status(32'h0000_FF0F, "lock_threshold restored, four rotations after the write");
    clear_loss(32'h0000_F000, LOCKED, "clear after lock_threshold restored");

    for (int c = 0; c < 4; c++) begin
      ahb_read(mse_addr(c), data);
      if (data !== mse[c])
        fail($sformatf("CH%0d_MSE %h after the threshold changes, %h before", c, data, mse[c]));
      if (received[c] != decided[c])
        fail($sformatf("channel %0d: %0d decisions after the samples stopped", c, received[c] - decided[c]));
    end
    $display("  four channels: STATUS read four rotations after lock_threshold 0 and after its restore");

    // channel 0 alone, whose turns follow each other without a swap
    for (int c = 1; c < 4; c++)
      ahb_write(ctrl_addr(c), 32'h0);
    eq_clocks(4 * ROTATION);
    clear_every_loss();
    expect_status(32'h0000_0101, "channel 0 alone");
    ahb_write(ADDR_THRESH, THRESH_ZERO);
    eq_clocks(4 * ROTATION);
    expect_status(32'h0000_1100, "channel 0 alone, lock_threshold 0");
    ahb_write(ADDR_THRESH, THRESH_CASE);
    eq_clocks(4 * ROTATION);
    expect_status(32'h0000_1101, "channel 0 alone, lock_threshold restored");
    ahb_read(mse_addr(0), data);
    if (data !== mse[0] || received[0] != decided[0])
      fail($sformatf("channel 0 alone: CH0_MSE %h, %h before, %0d decisions after the samples stopped", data, mse[0],
                     received[0] - decided[0]));
    $display("  channel 0 alone: STATUS read four rotations after lock_threshold 0 and after its restore");
  endtask

  // status accesses around eq_rst_n alone
  localparam int WINDOW_EDGES = 8;
  localparam logic [31:0] CLEAR_ALL = 32'h0000_F0F0;
  // the fall lands 2.5 ns after a falling hclk edge, well inside the low phase
  localparam real FALL_OFFSET = 2.5;

  // lock and overflow fields of the snapshot, held by the bench so that LOSS and the overflow bits can be set
  // without traffic
  logic [3:0] held_lock = 4'h0;
  logic [3:0] held_overflow = 4'h0;

  task automatic hold_snapshot_fields();
`ifdef NETLIST
    force dut.\u_config_sync.snapshot[64]  = held_lock[0];
    force dut.\u_config_sync.snapshot[65]  = held_lock[1];
    force dut.\u_config_sync.snapshot[66]  = held_lock[2];
    force dut.\u_config_sync.snapshot[67]  = held_lock[3];
    force dut.\u_config_sync.snapshot[72]  = held_overflow[0];
    force dut.\u_config_sync.snapshot[73]  = held_overflow[1];
    force dut.\u_config_sync.snapshot[74]  = held_overflow[2];
    force dut.\u_config_sync.snapshot[75]  = held_overflow[3];
`else
    force dut.u_config_sync.snapshot_lock = held_lock;
    force dut.u_config_sync.snapshot_overflow = held_overflow;
`endif
  endtask

  function automatic logic [3:0] loss_register();
`ifdef NETLIST
    return {dut.\u_ahb_regs.loss[3] , dut.\u_ahb_regs.loss[2] , dut.\u_ahb_regs.loss[1] , dut.\u_ahb_regs.loss[0] };
`else
    return dut.u_ahb_regs.loss;
`endif
  endfunction

  function automatic logic [3:0] overflow_copy();
`ifdef NETLIST
    return {dut.\u_config_sync.status_overflow_h[3] , dut.\u_config_sync.status_overflow_h[2] ,
            dut.\u_config_sync.status_overflow_h[1] , dut.\u_config_sync.status_overflow_h[0] };
`else
    return dut.u_config_sync.status_overflow_h;
`endif
  endfunction

  // the data-phase register of a write, through which every effect of it passes
  function automatic logic write_taken();
`ifdef NETLIST
    return dut.\u_ahb_regs.write_active ;
`else
    return dut.u_ahb_regs.write_active;
`endif
  endfunction

  // A STATUS read, or a write of CLEAR_ALL, from the falling edge before its address phase. The response must be
  // an OKAY or a two-cycle ERROR as allowed, hrdata 0 but in the data phase of an OKAY read, and the write taken
  // exactly when it gets OKAY, its clears then acting at the end of the data phase. Ends at the falling edge after
  // the second response cycle.
  task automatic window_access(input bit write, input bit allow_okay, input bit allow_error, input logic [31:0] expected,
                               input string what, output bit error);
    logic taken;
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = write ? CLEAR_ALL : 32'h0;
    taken = write_taken();
    error = hreadyout === 1'b0 && hresp === 1'b1;
    if (!error && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("%s: hreadyout %b hresp %b, neither OKAY nor the first ERROR cycle", what, hreadyout, hresp));
    else if (error && !allow_error)
      fail($sformatf("%s: ERROR, expected OKAY", what));
    else if (!error && !allow_okay)
      fail($sformatf("%s: OKAY, expected ERROR", what));
    if (hrdata !== (error || write ? 32'h0 : expected))
      fail($sformatf("%s: hrdata %h in the first response cycle of %0s, expected %h", what, hrdata,
                     error ? "an ERROR" : "an OKAY", error || write ? 32'h0 : expected));
    if (taken !== (write && !error))
      fail($sformatf("%s: the write's data-phase register is %b with %0s", what, taken, error ? "ERROR" : "OKAY"));
    @(negedge hclk);
    hwdata = 32'h0;
    if (error && (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0))
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the second ERROR cycle with hrdata 0", what,
                     hreadyout, hresp, hrdata));
    if (!error && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in the IDLE cycle after an OKAY", what, hreadyout, hresp,
                     hrdata));
    if (!error && write && (loss_register() !== 4'h0 || overflow_copy() !== 4'h0))
      fail($sformatf("%s: LOSS %b and overflow %b after the data phase of an accepted clearing write", what,
                     loss_register(), overflow_copy()));
    if (write_taken() !== 1'b0)
      fail($sformatf("%s: a write taken in the cycle after the response", what));
  endtask

  // LOSS and the overflow bits of every channel set, from a rise and a fall of the held lock
  task automatic set_every_flag(output logic [31:0] status);
    held_lock = 4'hF;
    held_overflow = 4'hF;
    h_clocks(40);
    held_lock = 4'h0;
    h_clocks(40);
    ahb_read(ADDR_STATUS, status);
    if (status[15:12] !== 4'hF || status[7:4] !== 4'hF)
      fail($sformatf("STATUS %h before eq_rst_n, expected every LOSS and overflow bit set", status));
  endtask

  // A read and a write of STATUS with the address phase at each of the first eight hclk edges after eq_rst_n falls
  // and after it rises. After the fall edges 1 to 3 may get either response and edge 4 on gets ERROR. After the
  // rise edges 1 to 3 get ERROR and edge 4 on gets OKAY.
  task automatic run_reset_window();
    logic [31:0] flags;
    longint base;
    bit error;
    string seen [2][2];
    load_case("mod16");
    start_both();
    hold_snapshot_fields();
    for (int phase = 0; phase < 2; phase++)
      for (int write = 0; write < 2; write++)
        seen[phase][write] = "";
    for (int n = 1; n <= WINDOW_EDGES; n++) begin
      for (int write = 0; write < 2; write++) begin
        string access;
        access = write ? "STATUS write" : "STATUS read";

        // fall
        set_every_flag(flags);
        @(negedge hclk);
        base = h_cycle;
        fork
          begin
            #FALL_OFFSET;
            eq_rst_n = 1'b0;
          end
        join_none
        repeat (n - 1) @(negedge hclk);
        if (h_cycle != base + n - 1)
          fail($sformatf("fall: not at the edge before edge %0d", n));
        window_access(write, n <= 3, 1'b1, flags, $sformatf("%s at edge %0d after the eq_rst_n fall", access, n),
                      error);
        seen[0][write] = {seen[0][write], error ? "E" : "O"};
        held_overflow = 4'h0;
        h_clocks(8);

        // rise, in the high phase of hclk
        @(posedge hclk);
        @(negedge eq_clk);
        eq_rst_n = 1'b1;
        base = h_cycle;
        repeat (n) @(negedge hclk);
        if (h_cycle != base + n - 1)
          fail($sformatf("rise: not at the edge before edge %0d", n));
        window_access(write, n >= 4, n <= 3, 32'h0, $sformatf("%s at edge %0d after the eq_rst_n rise", access, n),
                      error);
        seen[1][write] = {seen[1][write], error ? "E" : "O"};
        h_clocks(20);
      end
    end
    $display("  after the fall, edges 1 to %0d: read %s, write %s", WINDOW_EDGES, seen[0][0], seen[0][1]);
    $display("  after the rise, edges 1 to %0d: read %s, write %s", WINDOW_EDGES, seen[1][0], seen[1][1]);
  endtask

  // status accesses after a release of hresetn, in three cases: eq_rst_n high throughout (hresetn alone), eq_rst_n
  // low at the release (asserted with hresetn, released 20 hclk cycles after it), and eq_rst_n released d hclk
  // edges before hresetn. No samples are sent, so every status register reads its reset value when it is served.
  localparam int CASE_ALONE = 0;
  localparam int CASE_LOW = 1;
  localparam int CASE_RISEN = 2;
  localparam int LOW_AFTER_RELEASE = 20;

  longint release_base;

  function automatic string case_name(int scenario, int held, int d);
    case (scenario)
      CASE_ALONE: return $sformatf("hresetn alone, %0d edges", held);
      CASE_LOW: return $sformatf("both resets, %0d edges, eq_rst_n low at the release", held);
      default: return $sformatf("both resets, eq_rst_n risen %0d edges before the release", d);
    endcase
  endfunction

  // The responses allowed to a status access sampled at hclk edge e after the release. With eq_rst_n low it fell
  // held edges before the release, so e is edge held + e after the fall: either response up to the third, ERROR
  // from the fourth. With eq_rst_n risen d edges before the release, e is edge d + e after the rise: ERROR up to
  // the third, OKAY from the fourth.
  task automatic release_rule(input int scenario, input int held, input int d, input int e, output bit allow_okay,
                              output bit allow_error);
    case (scenario)
      CASE_ALONE: begin
        allow_okay = 1'b1;
        allow_error = 1'b0;
      end
      CASE_LOW: begin
        allow_okay = held + e <= 3;
        allow_error = 1'b1;
      end
      default: begin
        allow_okay = d + e >= 4;
        allow_error = d + e <= 3;
      end
    endcase
  endtask

  // Both resets, or hresetn alone, asserted in the low phase of hclk for held rising edges; eq_rst_n rises in the
  // high phase d edges before hresetn's release (CASE_RISEN), and hresetn is released at a falling edge. Ends at
  // that falling edge, with release_base the count of the last rising edge before it.
  task automatic release_h(input int scenario, input int held, input int d, input bit at_power_up);
    if (at_power_up) begin
      #1;
    end else begin
      @(negedge hclk);
      #2.291;
    end
    hresetn = 1'b0;
    if (scenario != CASE_ALONE)
      eq_rst_n = 1'b0;
    if (scenario == CASE_RISEN) begin
      repeat (held - d) @(posedge hclk);
      @(negedge eq_clk);
      eq_rst_n = 1'b1;
      repeat (d) @(posedge hclk);
    end else begin
      repeat (held) @(posedge hclk);
    end
    @(negedge hclk);
    hresetn = 1'b1;
    release_base = h_cycle;
  endtask

  // after the accesses of a round: eq_rst_n released 20 hclk cycles after hresetn in CASE_LOW, then the
  // equalizer domain's state settles on hclk
  task automatic end_release_round(input int scenario);
    if (scenario == CASE_LOW) begin
      while (h_cycle < release_base + LOW_AFTER_RELEASE)
        @(posedge hclk);
      @(negedge eq_clk);
      eq_rst_n = 1'b1;
    end
    h_clocks(20);
  endtask

  function automatic logic [11:0] release_addr(int kind, int c);
    return kind == 2 ? mse_addr(c) : ADDR_STATUS;
  endfunction

  function automatic string release_access_name(int kind, int c);
    case (kind)
      0: return "STATUS read";
      1: return "STATUS write";
      default: return $sformatf("CH%0d_MSE read", c);
    endcase
  endfunction

  // One status access, from the falling edge before its address phase: a STATUS read, a STATUS write of
  // CLEAR_ALL or a CHc_MSE read. The response must be one that the rule allows, a legal OKAY or two-cycle ERROR,
  // with hrdata 0 but in the data phase of an OKAY read, which returns the register's reset value, and the write
  // taken exactly when it gets OKAY. Ends at the falling edge after the second response cycle.
  task automatic release_access(input int scenario, input int held, input int d, input int kind, input int c,
                                output bit error);
    logic taken;
    bit allow_okay;
    bit allow_error;
    int e;
    string what;
    e = int'(h_cycle + 1 - release_base);
    release_rule(scenario, held, d, e, allow_okay, allow_error);
    what = $sformatf("%s at edge %0d after the hresetn release (%s)", release_access_name(kind, c), e,
                     case_name(scenario, held, d));
    hsel = 1'b1;
    haddr = release_addr(kind, c);
    htrans = 2'b10;
    hwrite = kind == 1;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = kind == 1 ? CLEAR_ALL : 32'h0;
    taken = write_taken();
    error = hreadyout === 1'b0 && hresp === 1'b1;
    if (!error && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("%s: hreadyout %b hresp %b, neither OKAY nor the first ERROR cycle", what, hreadyout, hresp));
    else if (error && !allow_error)
      fail($sformatf("%s: ERROR, expected OKAY", what));
    else if (!error && !allow_okay)
      fail($sformatf("%s: OKAY, expected ERROR", what));
    if (hrdata !== (error || kind == 1 ? 32'h0 : register_reset(kind == 2 ? c + 1 : 0)))
      fail($sformatf("%s: hrdata %h in the first response cycle of %0s", what, hrdata, error ? "an ERROR" : "an OKAY"));
    if (taken !== (kind == 1 && !error))
      fail($sformatf("%s: the write's data-phase register is %b with %0s", what, taken, error ? "ERROR" : "OKAY"));
    @(negedge hclk);
    hwdata = 32'h0;
    if (error && (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0))
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the second ERROR cycle with hrdata 0", what,
                     hreadyout, hresp, hrdata));
    if (!error && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in the IDLE cycle after an OKAY", what, hreadyout, hresp,
                     hrdata));
    if (write_taken() !== 1'b0)
      fail($sformatf("%s: a write taken in the cycle after the response", what));
  endtask

  // A STATUS read, a STATUS write of CLEAR_ALL and a CH0_MSE read back to back from the first edge after the
  // release: each next address is driven from the cycle after the previous one is sampled and held until hready
  // samples it, so after an OKAY it is sampled at the next edge and after an ERROR at the end of its second cycle.
  // Returns the responses as a string, O or E for each.
  task automatic release_back_to_back(input int scenario, input int held, input int d, output string seen);
    int next;
    int current;
    bit first_cycle;
    bit ready_before;
    bit allow_okay;
    bit allow_error;
    int e;
    string what;
    seen = "";
    next = 0;
    current = -1;
    first_cycle = 1'b0;
    hsel = 1'b1;
    haddr = release_addr(0, 0);
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    ready_before = hreadyout;
    while (next < 3 || current >= 0) begin
      @(negedge hclk);
      e = int'(h_cycle - release_base);
      if (ready_before === 1'b1) begin
        // the edge ended the previous transfer's data phase and sampled the driven address
        current = next < 3 ? next : -1;
        first_cycle = 1'b1;
        if (next < 3) begin
          release_rule(scenario, held, d, e, allow_okay, allow_error);
          what = $sformatf("back to back, %s at edge %0d after the hresetn release (%s)",
                           release_access_name(next, 0), e, case_name(scenario, held, d));
          next++;
        end
        if (next < 3 && current >= 0) begin
          haddr = release_addr(next, 0);
          hwrite = next == 1;
        end else begin
          ahb_idle();
        end
        hwdata = current == 1 ? CLEAR_ALL : 32'h0;
      end else begin
        first_cycle = 1'b0;
      end
      if (current >= 0 && first_cycle) begin
        bit error;
        error = hreadyout === 1'b0 && hresp === 1'b1;
        seen = {seen, error ? "E" : "O"};
        if (!error && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("%s: hreadyout %b hresp %b, neither OKAY nor the first ERROR cycle", what, hreadyout, hresp));
        else if (error && !allow_error)
          fail($sformatf("%s: ERROR, expected OKAY", what));
        else if (!error && !allow_okay)
          fail($sformatf("%s: OKAY, expected ERROR", what));
        if (hrdata !== (error || current == 1 ? 32'h0 : register_reset(current == 2 ? 1 : 0)))
          fail($sformatf("%s: hrdata %h in the first response cycle", what, hrdata));
        if (write_taken() !== (current == 1 && !error))
          fail($sformatf("%s: the write's data-phase register is %b", what, write_taken()));
        // an OKAY ends at the next edge
        if (!error && next == 3 && current == 2)
          current = -1;
      end else if (current >= 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0)
          fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the second ERROR cycle with hrdata 0", what,
                         hreadyout, hresp, hrdata));
        if (next == 3 && current == 2)
          current = -1;
      end
      ready_before = hreadyout;
    end
    ahb_idle();
    @(negedge hclk);
  endtask

  task automatic run_h_release();
    string seen;
    string line;
    int held;
    // power-up: both resets asserted from the start, hresetn released after four hclk edges with eq_rst_n low
    release_h(CASE_LOW, 4, 0, 1'b1);
    release_back_to_back(CASE_LOW, 4, 0, seen);
    $display("  power-up, eq_rst_n low at the hresetn release, back to back from edge 1: %s", seen);
    end_release_round(CASE_LOW);
    // with no samples sent, the live status equals the reset values
    for (int k = 0; k < 5; k++) begin
      logic [31:0] data;
      ahb_read(register_addr(k), data);
      if (data !== register_reset(k))
        fail($sformatf("%s %h after start, expected the reset value %h", register_name(k), data, register_reset(k)));
    end
    // each access alone at each of the first eight edges
    for (int scenario = CASE_ALONE; scenario <= CASE_RISEN; scenario++) begin
      int variants;
      variants = scenario == CASE_ALONE ? 2 : 4;
      for (int v = 0; v < variants; v++) begin
        int d;
        d = scenario == CASE_RISEN ? v : 0;
        held = scenario == CASE_ALONE ? (v == 0 ? 1 : 4) : scenario == CASE_LOW ? (v < 3 ? v + 1 : 6) : 6;
        for (int kind = 0; kind < 3; kind++) begin
          line = "";
          for (int n = 1; n <= WINDOW_EDGES; n++) begin
            bit error;
            release_h(scenario, held, d, 1'b0);
            repeat (n - 1) @(negedge hclk);
            release_access(scenario, held, d, kind, (n - 1) % 4, error);
            line = {line, error ? "E" : "O"};
            end_release_round(scenario);
          end
          $display("  %s: %s at edges 1 to %0d: %s", case_name(scenario, held, d),
                   kind == 2 ? "CHc_MSE read, c from 0 to 3 in turn," : release_access_name(kind, 0), WINDOW_EDGES, line);
        end
      end
      // the three accesses back to back from the first edge
      for (int v = 0; v < variants; v++) begin
        int d;
        d = scenario == CASE_RISEN ? v : 0;
        held = scenario == CASE_ALONE ? (v == 0 ? 1 : 4) : scenario == CASE_LOW ? (v < 3 ? v + 1 : 6) : 6;
        release_h(scenario, held, d, 1'b0);
        release_back_to_back(scenario, held, d, seen);
        $display("  %s: back to back from edge 1: %s", case_name(scenario, held, d), seen);
        end_release_round(scenario);
      end
    end
  endtask

  // Address map: every word address 0x000 to 0xFFC read and written through the ports, against the register table of
  // the interface description. The RW registers hold map_value; ID reads its value; STATUS and CHc_MSE read their
  // reset values, since no sample is sent; every other word reads 0 and ignores writes, with OKAY.
  localparam int MAP_WORDS = 1024;
  logic [31:0] map_value [MAP_WORDS];
  int map_reads = 0;
  int map_writes = 0;
  int map_errors = 0;

  // the word's register: 0 unused, 1 ID, 2 RW, 3 STATUS, 4 CHc_MSE
  function automatic int map_kind(int word);
    if (word == 0)
      return 1;
    if (word == 1 || word == 2)
      return 2;
    if (word == 3)
      return 3;
    if (word >= 4 && word < 20)
      case (word % 4)
        0, 1: return 2;
        2: return 4;
        default: return 0;
      endcase
    return 0;
  endfunction

  function automatic string map_name(int word);
    string names [4] = '{"CTRL", "RADIUS", "MSE", ""};
    case (map_kind(word))
      1: return "ID";
      3: return "STATUS";
      2, 4: return word < 4 ? (word == 1 ? "STEP" : "THRESH") : $sformatf("CH%0d_%s", word / 4 - 1, names[word % 4]);
      default: return "unused";
    endcase
  endfunction

  // the fields that a RW register keeps
  function automatic logic [31:0] map_mask(int word);
    if (word == 1)
      return 32'h003F_FFFF;
    if (word == 2)
      return 32'hFFFF_FFFF;
    return word % 4 == 0 ? 32'h0000_003F : 32'h003F_FFFF;
  endfunction

  function automatic logic [31:0] map_read_value(int word);
    case (map_kind(word))
      1: return 32'h4D44_0100;
      2: return map_value[word];
      3: return 32'h0;
      4: return RESET_MSE;
      default: return 32'h0;
    endcase
  endfunction

  // a status access, which gets ERROR while the equalizer domain is in reset
  function automatic bit map_status_access(int word, bit write);
    return map_kind(word) == 3 || (!write && map_kind(word) == 4);
  endfunction

  task automatic map_reset_values();
    for (int word = 0; word < MAP_WORDS; word++)
      map_value[word] = 32'h0;
    map_value[1] = 32'h001A_4A65;
    map_value[2] = 32'h0050_015E;
    for (int c = 0; c < 4; c++) begin
      map_value[4 * c + 4] = 32'h0000_0009;
      map_value[4 * c + 5] = 32'h0003_B4CD;
    end
  endtask

  // one access at word's address with byte offset, checked against the table
  task automatic map_access(input bit write, input int word, input int offset, input logic [31:0] wdata,
                            input bit eq_in_reset, input string what);
    logic [31:0] rdata;
    bit error;
    longint address_edge;
    logic [11:0] addr;
    bit expect_error;
    logic [31:0] expected;
    addr = 12'(4 * word + offset);
    expect_error = eq_in_reset && map_status_access(word, write);
    expected = write || expect_error ? 32'h0 : map_read_value(word);
    @(negedge hclk);
    ahb_at_edge(write, addr, wdata, rdata, error, address_edge);
    if (error != expect_error || rdata !== expected)
      fail($sformatf("%s: %0s %h (%s): %0s hrdata %h, expected %0s hrdata %h", what, write ? "write" : "read", addr,
                     map_name(word), error ? "ERROR" : "OKAY", rdata, expect_error ? "ERROR" : "OKAY", expected));
    if (write && !error && map_kind(word) == 2)
      map_value[word] = wdata & map_mask(word);
    if (write)
      map_writes++;
    else
      map_reads++;
    map_errors += error;
  endtask

  task automatic map_read_all(input bit eq_in_reset, input string what);
    for (int word = 0; word < MAP_WORDS; word++)
      map_access(1'b0, word, 0, 32'h0, eq_in_reset, what);
  endtask

  // a write of data to every word but the RW registers
  task automatic map_write_others(input logic [31:0] data, input bit eq_in_reset, input string what);
    for (int word = 0; word < MAP_WORDS; word++)
      if (map_kind(word) != 2)
        map_access(1'b1, word, 0, data, eq_in_reset, what);
  endtask

  // a value of its own to each RW register, at byte offset offset; the values differ from each other, from the reset
  // values and from every value written elsewhere
  task automatic map_write_registers(input int set, input int offset, input bit eq_in_reset, input string what);
    for (int word = 1; word < 20; word++)
      if (map_kind(word) == 2)
        map_access(1'b1, word, offset, (set == 0 ? 32'h1357_9BDF : 32'hECA8_6420) ^ {4{8'(17 * word)}}, eq_in_reset,
                   what);
  endtask

  // every register but the unused words at byte offsets 1 to 3, where haddr[1:0] is ignored
  task automatic map_read_offsets(input bit eq_in_reset, input string what);
    for (int word = 0; word < 20; word++)
      if (map_kind(word) != 0)
        for (int offset = 1; offset < 4; offset++)
          map_access(1'b0, word, offset, 32'h0, eq_in_reset, what);
  endtask

  task automatic run_address_map();
    // both resets from the start, hresetn released after four hclk edges with eq_rst_n low
    eq_rst_n = 1'b0;
    hresetn = 1'b0;
    h_clocks(4);
    @(negedge hclk);
    hresetn = 1'b1;
    map_reset_values();
    map_read_all(1'b1, "reset values, equalizer in reset");
    map_write_others(32'hFFFF_FFFF, 1'b1, "0xFFFF_FFFF to every other word, equalizer in reset");
    map_read_all(1'b1, "after the writes of 0xFFFF_FFFF");
    map_write_registers(0, 0, 1'b1, "first values of the RW registers");
    map_read_all(1'b1, "after the first values");
    map_read_offsets(1'b1, "haddr[1:0] 1 to 3, equalizer in reset");
    // the equalizer domain leaves reset; no sample is sent
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
    h_clocks(20);
    map_read_all(1'b0, "equalizer running");
    map_write_others(32'h0, 1'b0, "0 to every other word, equalizer running");
    map_read_all(1'b0, "after the writes of 0");
    map_write_registers(1, 3, 1'b0, "second values of the RW registers at haddr[1:0] 3");
    map_read_all(1'b0, "after the second values");
    map_read_offsets(1'b0, "haddr[1:0] 1 to 3, equalizer running");
    $display("  %0d reads and %0d writes over the %0d word addresses, %0d of them with ERROR", map_reads, map_writes,
             MAP_WORDS, map_errors);
  endtask

  // eq_rst_n or a memory test late in a turn or in its swap, with every buffer backlogged
  function automatic void start_backlog(input string name, input int first);
    epoch_name = name;
    first_chan = first;
    turn_chan = -1;
    turns_seen = 0;
    for (int c = 0; c < 4; c++) begin
      fresh_channel(c);
      compared[c] = 1'b0;
      backlogged[c] = 1'b1;
      feed_stop[c] = 32'h7FFF_FFFF;
      feed_on[c] = 1'b1;
    end
  endfunction

  // stand at a falling edge after the first decision of the epoch's given turn
  task automatic wait_epoch_turn(input int turn);
    int waited;
    waited = 0;
    while (turns_seen <= turn && waited < (turn + 2) * TURN_PERIOD) begin
      @(negedge eq_clk);
      waited++;
    end
    if (turns_seen <= turn)
      fail($sformatf("%s: %0d turns after %0d cycles, waited for %0d", epoch_name, turns_seen, waited, turn + 1));
  endtask

  // the restart begins offset cycles after the first decision of the given turn, and the backlog of the next epoch
  // starts when it is over
  task automatic restart_in_turn(input bit memory_test, input int turn, input int offset, input int length,
                                 input bit resume);
    longint target;
    string name;
    name = $sformatf("%0s of %0d cycles at %0d into turn %0d", memory_test ? "memory test" : "eq_rst_n", length, offset,
                     turn);
    wait_epoch_turn(turn);
    target = turn_start + offset;
    while (eq_cycle < target)
      @(negedge eq_clk);
    if (eq_cycle != target)
      fail($sformatf("%s: cycle %0d already passed", name, target));
    for (int c = 0; c < 4; c++)
      feed_on[c] = 1'b0;
    if (memory_test) begin
      bist_en = 1'b1;
      repeat (length) @(negedge eq_clk);
      bist_en = 1'b0;
      restart_end = eq_cycle;
      // the restart is in cycle x+2, and the decisions that entered the FIFO before entry have left by x+10
      repeat (10) @(negedge eq_clk);
    end else begin
      #1.713;
      eq_rst_n = 1'b0;
      eq_clocks(length);
      @(negedge eq_clk);
      eq_rst_n = 1'b1;
      restart_end = eq_cycle;
    end
    if (resume)
      start_backlog($sformatf("after %0s", name), 0);
  endtask

  // every offset of the window with each kind of restart, the length and the interrupted turn cycling; each pass
  // ends with a restart whose channels then run the case against the model
  task automatic run_turn_restart();
    localparam int FIRST_OFFSET = 497;
    localparam int LAST_OFFSET = 545;
    int restarts;
    int checked_before;
    int latency_min;
    int latency_max;
    load_case("mod16");
    start_both();
    check_turns = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      start_backlog(pass == 0 ? "after start" : "after the model run", -1);
      checked_before = turns_checked;
      latency_min = TURN_PERIOD;
      latency_max = 0;
      restarts = 0;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        int k;
        k = offset - FIRST_OFFSET;
        if (restarts > 0) begin
          wait_epoch_turn(0);
          latency_min = int'(first_decision) < latency_min ? int'(first_decision) : latency_min;
          latency_max = int'(first_decision) > latency_max ? int'(first_decision) : latency_max;
        end
        restart_in_turn(pass == 1, 1 + k % 4, offset, pass == 1 ? 4 + k % 7 : 3 + k % 6, offset != LAST_OFFSET);
        restarts++;
      end
      $display("  %0s at %0d to %0d into a turn: %0d restarts, first decision %0d to %0d cycles after %0s, %0d turns checked",
               pass == 1 ? "memory test" : "eq_rst_n", FIRST_OFFSET, LAST_OFFSET, restarts, latency_min, latency_max,
               pass == 1 ? "cycle x" : "the release", turns_checked - checked_before);
      // the feed stayed off after the last restart, so every channel still holds its reset record when its samples
      // start from sample 0
      check_turns = 1'b0;
      h_clocks(20);
      eq_clocks(TURN_PERIOD + 16);
      start_streams(600);
      wait_drained();
      check_bit_exact(600, $sformatf("after the last %0s", pass == 1 ? "memory test" : "eq_rst_n"));
      check_turns = 1'b1;
    end
  endtask

  initial begin
    eq_rst_n = 1'b1;
    hresetn = 1'b1;
    smp_valid = 1'b0;
    smp_chan = 2'd0;
    smp_i = 10'd0;
    smp_q = 10'd0;
    dec_ready = 1'b1;
    bist_en = 1'b0;
    bist_quiet();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 6'd0;
    ahb_idle();
    for (int c = 0; c < 4; c++)
      fresh_channel(c);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    $display("directed %s, eq_clk %0.3f ns", test_name, EQ_PERIOD);
    case (test_name)
      "eq_reset": run_eq_reset();
      "h_reset": run_h_reset();
      "memory": run_memory();
      "stall_overflow": run_stall_overflow();
      "loss": run_loss();
      "lock_threshold": run_lock_threshold();
      "reset_window": run_reset_window();
      "h_release": run_h_release();
      "address_map": run_address_map();
      "turn_restart": run_turn_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d eq_clk cycles, %0d mismatches, %0d failures", test_name, eq_cycle, mismatches, error_count);
    if (error_count == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL [%s] %0d failures", test_name, error_count);
    $finish;
  end

endmodule
