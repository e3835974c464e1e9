`timescale 1ns/1ps

module tb_mutare_dfe;

  localparam int DEPTH = 4096;
  localparam int WRITE_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int TURN_LOG = 256;

  // register map and reset values
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] RESET_ID = 32'h4D44_0100;
  localparam logic [31:0] RESET_STEP = 32'h001A_4A65;
  localparam logic [31:0] RESET_THRESH = 32'h0050_015E;
  localparam logic [31:0] RESET_CTRL = 32'h0000_0009;
  localparam logic [31:0] RESET_RADIUS = 32'h0003_B4CD;
  localparam logic [31:0] RESET_MSE = 32'h0000_FFFF;

  // turn timing of the specification
  localparam int TURN_SYMBOLS = 128;
  localparam int TURN_CYCLES = 512;
  localparam int SLOT_CYCLES = 4;
  localparam int SWAP_CYCLES = 44;
  localparam int TURN_PERIOD = 556;
  localparam int ROTATION = 4 * TURN_PERIOD;

  // decisions issued but not yet taken by the FEC (FIFO and in flight), and the port register
  localparam int DECISION_SLACK = 8 + 1;
  localparam int BUFFER_BOUND = 128;

  // stream and sink modes
  localparam int FEED_OFF = 0;
  localparam int FEED_RATE = 1;
  localparam int FEED_BACKLOG = 2;
  localparam int FATE_ACCEPTED = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_UNKNOWN = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_LOW = 3;

  localparam real DEFAULT_RATE = 6.952;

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

  // hready_low stands for another slave holding the bus
  bit hready_low = 1'b0;

  assign hready = hreadyout && !hready_low;

  // a variable bound keeps the simulator from unrolling the channel loops
  int channels = 4;

  // clocks
  real eq_period = 7.27;
  longint eq_cycle = 0;
  longint h_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", eq_period))
      eq_period = 7.27;
    eq_clk = 1'b0;
    forever #(eq_period / 2.0) eq_clk = ~eq_clk;
  end

  // hclk starts at an offset that never lines up with an eq_clk edge
  localparam real HCLK_PERIOD = 20.0;

  initial begin
    hclk = 1'b0;
    #3.137;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge eq_clk)
    eq_cycle <= eq_cycle + 1;

  always @(posedge hclk)
    h_cycle <= h_cycle + 1;

  // failures
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] stopped after %0d failures", test_name, error_count);
      $finish;
    end
  endfunction

  real watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL [%s] watchdog expired at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  // vectors
  string case_dir = "tests/cases/";
  string case_name = "";
  logic [19:0] sample_store [4 * DEPTH];
  logic [8:0] decision_store [4 * DEPTH];
  logic [47:0] write_store [WRITE_DEPTH];
  logic [15:0] length_store [4];
  int case_length [4];
  int lock_from [4];

  task automatic load_case(input string name);
    for (int c = 0; c < channels; c++)
      length_store[c] = 16'hFFFF;
    write_store[0] = {16'hFFFF, 32'h0};
    $readmemh({case_dir, name, "_len.hex"}, length_store);
    $readmemh({case_dir, name, "_cfg.hex"}, write_store);
    for (int c = 0; c < channels; c++) begin
      if ($isunknown(length_store[c]) || length_store[c] > DEPTH) begin
        fail($sformatf("case %s: channel %0d length %h unreadable or above %0d", name, c, length_store[c], DEPTH));
        case_length[c] = 0;
      end else begin
        case_length[c] = length_store[c];
      end
      if (case_length[c] > 0) begin
        $readmemh($sformatf("%s%s_ch%0d_smp.hex", case_dir, name, c), sample_store, c * DEPTH);
        $readmemh($sformatf("%s%s_ch%0d_dec.hex", case_dir, name, c), decision_store, c * DEPTH);
        if ($isunknown(sample_store[c * DEPTH + case_length[c] - 1]) || $isunknown(decision_store[c * DEPTH + case_length[c] - 1]))
          fail($sformatf("case %s: channel %0d vectors shorter than %0d", name, c, case_length[c]));
      end
    end
    // the model's decision from which the lock flag stays high
    for (int c = 0; c < channels; c++) begin
      lock_from[c] = case_length[c];
      while (lock_from[c] > 0 && decision_store[c * DEPTH + lock_from[c] - 1][8] === 1'b1)
        lock_from[c]--;
    end
    case_name = name;
    $display("case %s: lengths %0d %0d %0d %0d, locked from %0d %0d %0d %0d", name, case_length[0], case_length[1],
             case_length[2], case_length[3], lock_from[0], lock_from[1], lock_from[2], lock_from[3]);
  endtask

  // sample streams
  int feed_mode [4];
  int unsigned feed_step [4];
  int unsigned feed_phase [4];
  int feed_due [4];
  int feed_next [4];
  int feed_stop [4];
  int feed_fate [4];
  int backlog_limit = 240;
  int round_robin = 0;

  // epoch bookkeeping, restarted by reset and memory test
  int accepted [4];
  int offered [4];
  int received [4];
  int compare_limit [4];
  int max_backlog [4];
  logic [8:0] last_decision [4];
  longint last_decision_cycle [4];
  longint last_sample_cycle [4];
  int mismatch_count = 0;
  bit lock_unchecked = 1'b0;
  bit lock_low = 1'b0;
  bit silenced [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int silenced_decisions [4] = '{0, 0, 0, 0};

  // cycles scheduled ahead by the test
  longint drop_from_cycle = -1;
  longint drop_until_cycle = -1;
  bit reset_window = 1'b1;
  longint release_cycle = 0;
  longint restart_cycle = -1;
  longint force_cycle [2] = '{-1, -1};
  int force_chan [2] = '{0, 0};

  // sink
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_high = 1'b1;
  bit monitor_on = 1'b0;
  bit stall_seen = 1'b0;
  logic [10:0] stall_word;
  longint stall_cycles = 0;

  // turn tracking at the decision port
  int turn_count = 0;
  int turn_chan = -1;
  longint turn_start [TURN_LOG];
  int turn_size [TURN_LOG];
  int turn_owner [TURN_LOG];
  int turn_inner_gap [TURN_LOG];
  int turn_swap_gap [TURN_LOG];

  function automatic void set_rate(int c, real msym);
    real fraction;
    fraction = msym * eq_period / 1000.0;
    if (fraction >= 1.0)
      fraction = 0.999;
    feed_step[c] = int'(longint'(fraction * 4294967296.0));
  endfunction

  function automatic int sample_fate(int c);
    if (reset_window && eq_cycle < release_cycle)
      return FATE_DROPPED;
    if (eq_cycle >= drop_from_cycle && eq_cycle <= drop_until_cycle && drop_from_cycle >= 0)
      return FATE_DROPPED;
    return feed_fate[c];
  endfunction

  // a channel whose stream starts again from its first sample
  function automatic void restart_channel(int c);
    accepted[c] = 0;
    offered[c] = 0;
    received[c] = 0;
    feed_next[c] = 0;
    feed_due[c] = 0;
    max_backlog[c] = 0;
    last_decision[c] = 9'h0;
    last_decision_cycle[c] = eq_cycle;
    last_sample_cycle[c] = eq_cycle;
  endfunction

  function automatic void begin_epoch();
    for (int c = 0; c < channels; c++)
      restart_channel(c);
    turn_count = 0;
    turn_chan = -1;
  endfunction

  function automatic bit stream_ready(int c);
    if (feed_next[c] >= feed_stop[c])
      return 1'b0;
    if (feed_mode[c] == FEED_RATE)
      return feed_due[c] > 0;
    if (feed_mode[c] == FEED_BACKLOG)
      return accepted[c] - received[c] < backlog_limit;
    return 1'b0;
  endfunction

  function automatic void send_sample(int c);
    logic [19:0] word;
    int fate;
    // past the end of its vectors a stream repeats them
    word = sample_store[c * DEPTH + (case_length[c] > 0 ? feed_next[c] % case_length[c] : 0)];
    smp_valid = 1'b1;
    smp_chan = 2'(c);
    smp_i = word[9:0];
    smp_q = word[19:10];
    fate = sample_fate(c);
    feed_next[c]++;
    offered[c]++;
    if (fate != FATE_DROPPED)
      accepted[c]++;
    last_sample_cycle[c] = eq_cycle;
  endfunction

  function automatic void drive_samples();
    int chosen;
    logic [32:0] sum;
    chosen = -1;
    for (int c = 0; c < channels; c++) begin
      if (feed_mode[c] == FEED_RATE && feed_next[c] + feed_due[c] < feed_stop[c]) begin
        sum = {1'b0, feed_phase[c]} + {1'b0, feed_step[c]};
        feed_phase[c] = sum[31:0];
        if (sum[32])
          feed_due[c]++;
      end
    end
    for (int f = 0; f < 2; f++)
      if (eq_cycle == force_cycle[f] && feed_next[force_chan[f]] < feed_stop[force_chan[f]])
        chosen = force_chan[f];
    // backlogged streams fill in channel order, paced ones take turns
    for (int k = 0; k < 4 && chosen < 0; k++) begin
      int c;
      c = feed_mode[k] == FEED_BACKLOG ? k : (round_robin + k) % 4;
      if (stream_ready(c))
        chosen = c;
    end
    smp_valid = 1'b0;
    smp_chan = 2'd0;
    smp_i = 10'd0;
    smp_q = 10'd0;
    if (chosen >= 0) begin
      send_sample(chosen);
      if (feed_due[chosen] > 0)
        feed_due[chosen]--;
      round_robin = (chosen + 1) % 4;
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_BURSTY: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? $urandom_range(64, 1) : $urandom_range(48, 1);
        end
        burst_left--;
        return burst_high && $urandom_range(99) < ready_percent;
      end
      READY_LOW: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void track_turn(int c, longint cycle);
    int gap;
    gap = turn_chan >= 0 ? int'(cycle - last_decision_cycle[turn_chan]) : 0;
    if (c != turn_chan) begin
      if (turn_count < TURN_LOG) begin
        turn_start[turn_count] = cycle;
        turn_owner[turn_count] = c;
        turn_size[turn_count] = 0;
        turn_inner_gap[turn_count] = 0;
        turn_swap_gap[turn_count] = gap;
      end
      turn_count++;
      turn_chan = c;
    end else if (turn_count <= TURN_LOG && gap > turn_inner_gap[turn_count - 1]) begin
      turn_inner_gap[turn_count - 1] = gap;
    end
    if (turn_count <= TURN_LOG)
      turn_size[turn_count - 1]++;
  endfunction

  function automatic int worst_inner_gap(int first, int last);
    int worst;
    worst = 0;
    for (int t = first; t <= last && t < turn_count && t < TURN_LOG; t++)
      if (turn_inner_gap[t] > worst)
        worst = turn_inner_gap[t];
    return worst;
  endfunction

  function automatic int worst_swap_gap(int first, int last);
    int worst;
    worst = 0;
    for (int t = first; t <= last && t < turn_count && t < TURN_LOG; t++)
      if (turn_swap_gap[t] > worst)
        worst = turn_swap_gap[t];
    return worst;
  endfunction

  function automatic void take_decision(int c, logic [8:0] word);
    int index;
    longint cycle;
    index = received[c];
    cycle = eq_cycle + 1;
    if (index >= accepted[c] && feed_fate[c] != FATE_UNKNOWN) begin
      fail($sformatf("channel %0d: decision %0d (%03h) without an accepted sample (%0d accepted)", c, index, word, accepted[c]));
    end else if (index < compare_limit[c] && index < case_length[c]) begin
      if (word[7:0] !== decision_store[c * DEPTH + index][7:0] || (word[8] !== decision_store[c * DEPTH + index][8] &&
                                                                   !lock_unchecked)) begin
        mismatch_count++;
        fail($sformatf("channel %0d: decision %0d expected lock %b q %0d i %0d (%03h), got lock %b q %0d i %0d (%03h)",
                       c, index, decision_store[c * DEPTH + index][8], decision_store[c * DEPTH + index][7:4],
                       decision_store[c * DEPTH + index][3:0], decision_store[c * DEPTH + index], word[8], word[7:4],
                       word[3:0], word));
      end
    end
    if (lock_low && word[8] !== 1'b0)
      fail($sformatf("channel %0d: decision %0d locked with lock_threshold 0", c, index));
    if (silenced[c]) begin
      if (silenced_decisions[c] == 0)
        fail($sformatf("channel %0d: decision %0d (%03h) from a sample that its disable discarded", c, index, word));
      silenced_decisions[c]++;
    end
    track_turn(c, cycle);
    received[c]++;
    last_decision[c] = word;
    last_decision_cycle[c] = cycle;
  endfunction

  function automatic void watch_decisions();
    bit ready;
    logic [10:0] word;
    if (!eq_rst_n) begin
      stall_seen = 1'b0;
      if (monitor_on && dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b while eq_rst_n is low", dec_valid));
      dec_ready = next_ready();
      return;
    end
    word = {dec_chan, dec_lock, dec_q, dec_i};
    if (monitor_on && $isunknown(dec_valid))
      fail("dec_valid unknown");
    if (monitor_on && dec_valid === 1'b1 && $isunknown(word))
      fail($sformatf("decision outputs unknown (%b)", word));
    if (stall_seen && (dec_valid !== 1'b1 || word !== stall_word))
      fail($sformatf("decision changed while stalled: valid %b word %03h, was %03h", dec_valid, word, stall_word));
    ready = next_ready();
    dec_ready = ready;
    if (monitor_on && dec_valid === 1'b1 && ready)
      take_decision(int'(dec_chan), word[8:0]);
    stall_seen = monitor_on && dec_valid === 1'b1 && !ready;
    stall_word = word;
    if (stall_seen)
      stall_cycles++;
  endfunction

  function automatic void watch_backlog();
    for (int c = 0; c < channels; c++)
      if (accepted[c] - received[c] > max_backlog[c])
        max_backlog[c] = accepted[c] - received[c];
  endfunction

  always @(negedge eq_clk) begin
    if (eq_cycle == restart_cycle)
      begin_epoch();
    drive_samples();
    watch_decisions();
    watch_backlog();
  end

  // AHB-Lite master
  bit ahb_busy = 1'b0;
  bit ahb_monitor_on = 1'b0;
  int ahb_errors_seen = 0;

  always @(posedge hclk) begin
    if (ahb_monitor_on && !hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        fail($sformatf("during hresetn: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    end else if (ahb_monitor_on && !ahb_busy) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        fail($sformatf("idle bus: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    end
  end

  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  endtask

  // one server runs every transfer, so that the transfer is not repeated at each call site
  bit ahb_pending = 1'b0;
  bit ahb_request_write;
  logic [11:0] ahb_request_addr;
  logic [31:0] ahb_request_data;
  logic [2:0] ahb_request_size;
  bit ahb_request_error;
  bit ahb_request_either;
  bit ahb_request_aligned;
  logic [1:0] ahb_request_trans;
  bit ahb_request_follow;
  logic [31:0] ahb_result;

  initial begin
    forever begin
      bit error;
      wait (ahb_pending);
      if (!ahb_request_aligned)
        @(negedge hclk);
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout %b before the address phase of %h", hreadyout, ahb_request_addr));
      ahb_busy = 1'b1;
      hsel = 1'b1;
      haddr = ahb_request_addr;
      htrans = ahb_request_trans;
      hwrite = ahb_request_write;
      hsize = ahb_request_size;
      @(negedge hclk);
      // a following read of the same register takes its address phase in the write's data phase
      hsel = ahb_request_follow;
      haddr = ahb_request_follow ? ahb_request_addr : 12'h0;
      htrans = ahb_request_follow ? 2'b10 : 2'b00;
      hwrite = 1'b0;
      hsize = 3'd2;
      hwdata = ahb_request_write ? ahb_request_data : 32'h0;
      ahb_result = hrdata;
      error = 1'b0;
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        if (ahb_request_write && hrdata !== 32'h0)
          fail($sformatf("hrdata %h in the data phase of a write to %h", hrdata, ahb_request_addr));
      end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
        error = 1'b1;
        if (hrdata !== 32'h0)
          fail($sformatf("hrdata %h in the first ERROR cycle at %h", hrdata, ahb_request_addr));
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("second ERROR cycle at %h: hreadyout %b hresp %b", ahb_request_addr, hreadyout, hresp));
        if (hrdata !== 32'h0)
          fail($sformatf("hrdata %h in the second ERROR cycle at %h", hrdata, ahb_request_addr));
        ahb_result = 32'h0;
        ahb_errors_seen++;
      end else begin
        fail($sformatf("%0s %h: response hreadyout %b hresp %b, neither OKAY nor ERROR", ahb_request_write ? "write" : "read",
                       ahb_request_addr, hreadyout, hresp));
      end
      if (!ahb_request_either && error != ahb_request_error)
        fail($sformatf("%0s %h: %0s response, expected %0s", ahb_request_write ? "write" : "read", ahb_request_addr,
                       error ? "ERROR" : "OKAY", ahb_request_error ? "ERROR" : "OKAY"));
      if (ahb_request_follow) begin
        @(negedge hclk);
        ahb_idle();
        hwdata = ahb_request_data;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("read %h after a write: hreadyout %b hresp %b", ahb_request_addr, hreadyout, hresp));
        ahb_result = hrdata;
      end
      @(negedge hclk);
      hwdata = 32'h0;
      ahb_busy = 1'b0;
      ahb_pending = 1'b0;
    end
  end

  // the caller may already stand at the falling edge before the address phase
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input bit expect_error, output logic [31:0] rdata, input bit aligned = 1'b0,
                              input logic [1:0] trans = 2'b10, input bit follow = 1'b0, input bit either = 1'b0);
    ahb_request_either = either;
    ahb_request_trans = trans;
    ahb_request_follow = follow;
    ahb_request_write = write;
    ahb_request_addr = addr;
    ahb_request_data = wdata;
    ahb_request_size = size;
    ahb_request_error = expect_error;
    ahb_request_aligned = aligned;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    rdata = ahb_result;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, 3'd2, expect_error, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, expect_error, data);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
  endtask

  // a transfer meant for another slave, with hsel low in its address phase
  task automatic ahb_other_slave(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    @(negedge hclk);
    hsel = 1'b0;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    for (int k = 0; k < 2; k++) begin
      @(negedge hclk);
      ahb_idle();
      hwdata = write && k == 0 ? wdata : 32'h0;
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        fail($sformatf("%0s %h for another slave: hreadyout %b hresp %b hrdata %h", write ? "write" : "read", addr, hreadyout,
                       hresp, hrdata));
    end
  endtask

  // configuration
  logic [31:0] shadow_step;
  logic [31:0] shadow_thresh;
  logic [31:0] shadow_ctrl [4];
  logic [31:0] shadow_radius [4];

  function automatic logic [11:0] ctrl_addr(int c);
    return 12'h010 + 12'(c * 16);
  endfunction

  function automatic logic [11:0] radius_addr(int c);
    return 12'h014 + 12'(c * 16);
  endfunction

  function automatic logic [11:0] mse_addr(int c);
    return 12'h018 + 12'(c * 16);
  endfunction

  function automatic void shadow_reset();
    shadow_step = RESET_STEP;
    shadow_thresh = RESET_THRESH;
    for (int c = 0; c < channels; c++) begin
      shadow_ctrl[c] = RESET_CTRL;
      shadow_radius[c] = RESET_RADIUS;
    end
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == ADDR_STEP)
      shadow_step = data & 32'h003F_FFFF;
    if (addr == ADDR_THRESH)
      shadow_thresh = data;
    for (int c = 0; c < channels; c++) begin
      if (addr == ctrl_addr(c))
        shadow_ctrl[c] = data & 32'h3F;
      if (addr == radius_addr(c))
        shadow_radius[c] = data & 32'h003F_FFFF;
    end
  endfunction

  task automatic check_config_readback(input string what);
    ahb_expect(ADDR_ID, RESET_ID, what);
    ahb_expect(ADDR_STEP, shadow_step, what);
    ahb_expect(ADDR_THRESH, shadow_thresh, what);
    for (int c = 0; c < channels; c++) begin
      ahb_expect(ctrl_addr(c), shadow_ctrl[c], what);
      ahb_expect(radius_addr(c), shadow_radius[c], what);
    end
  endtask

  // every RW bit written both ways and read back, reserved bits set, then the saved set restored
  task automatic exercise_registers();
    logic [31:0] saved [10];
    logic [11:0] addr [10];
    logic [31:0] value;
    addr[0] = ADDR_STEP;
    addr[1] = ADDR_THRESH;
    saved[0] = shadow_step;
    saved[1] = shadow_thresh;
    for (int c = 0; c < channels; c++) begin
      addr[2 + 2 * c] = ctrl_addr(c);
      addr[3 + 2 * c] = radius_addr(c);
      saved[2 + 2 * c] = shadow_ctrl[c];
      saved[3 + 2 * c] = shadow_radius[c];
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 10; k++) begin
        value = (p == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3) ^ {20'h0, addr[k]};
        ahb_write(addr[k], value);
        shadow_write(addr[k], value);
      end
      check_config_readback(p == 0 ? "register pattern" : "inverted register pattern");
    end
    for (int k = 0; k < 10; k++) begin
      ahb_write(addr[k], saved[k]);
      shadow_write(addr[k], saved[k]);
    end
    check_config_readback("registers restored");
  endtask

  // the case's writes, with the enables of channels outside the mask cleared
  task automatic write_case_config(input logic [3:0] mask);
    int k;
    k = 0;
    while (k < WRITE_DEPTH && write_store[k][47:32] != 16'hFFFF) begin
      logic [11:0] addr;
      logic [31:0] data;
      addr = write_store[k][43:32];
      data = write_store[k][31:0];
      for (int c = 0; c < channels; c++)
        if (addr == ctrl_addr(c) && !mask[c])
          data[0] = 1'b0;
      ahb_write(addr, data);
      shadow_write(addr, data);
      k++;
    end
    if (k == WRITE_DEPTH)
      fail($sformatf("case %s: no end marker in the register writes", case_name));
    for (int c = 0; c < channels; c++) begin
      if (!mask[c] && shadow_ctrl[c][0]) begin
        ahb_write(ctrl_addr(c), shadow_ctrl[c] & ~32'h1);
        shadow_write(ctrl_addr(c), shadow_ctrl[c] & ~32'h1);
      end
    end
  endtask

  // resets
  task automatic eq_clocks(input int count);
    for (int k = 0; k < count; k++)
      @(posedge eq_clk);
  endtask

  task automatic h_clocks(input int count);
    for (int k = 0; k < count; k++)
      @(posedge hclk);
  endtask

  task automatic assert_eq_reset();
    #1.713;
    reset_window = 1'b1;
    release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    eq_rst_n = 1'b0;
  endtask

  // released at a falling edge so that the next rising edge is the first out of reset
  longint release_h_cycle = 0;

  task automatic release_eq_reset(input int first_chan);
    @(negedge eq_clk);
    release_cycle = eq_cycle + 1;
    restart_cycle = eq_cycle + 1;
    if (first_chan >= 0) begin
      force_cycle[0] = eq_cycle + 1;
      force_chan[0] = first_chan;
    end
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
    release_h_cycle = h_cycle;
    @(posedge eq_clk);
    reset_window = 1'b0;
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

  task automatic assert_h_reset();
    #2.291;
    hresetn = 1'b0;
  endtask

  task automatic release_h_reset();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic stop_streams();
    for (int c = 0; c < channels; c++) begin
      feed_mode[c] = FEED_OFF;
      feed_stop[c] = 0;
      feed_due[c] = 0;
      feed_fate[c] = FATE_ACCEPTED;
      compare_limit[c] = DEPTH;
      feed_phase[c] = 32'(c) << 30;
      silenced[c] = 1'b0;
      silenced_decisions[c] = 0;
      set_rate(c, DEFAULT_RATE);
    end
  endtask

  // both domains from reset, the case's configuration written while the equalizer is still in reset
  task automatic start_case_step(input string name, input logic [3:0] mask);
    stop_streams();
    // outputs are judged only once reset has acted, since a netlist may start from any state
    assert_eq_reset();
    monitor_on = 1'b1;
    assert_h_reset();
    ahb_monitor_on = 1'b1;
    h_clocks(4);
    load_case(name);
    release_h_reset();
    shadow_reset();
    check_config_readback("register reset value");
    write_case_config(mask);
    check_config_readback("configuration read back");
    release_eq_reset(-1);
    h_clocks(4);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    for (int c = 0; c < channels; c++)
      ahb_expect(mse_addr(c), RESET_MSE, "CHc_MSE after reset");
    // the resent set is taken within 20 hclk and one turn
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    @(negedge eq_clk);
    restart_cycle = eq_cycle + 1;
    @(negedge eq_clk);
  endtask

  task automatic stream(input int c, input int mode, input real msym, input int count);
    if (count > case_length[c])
      fail($sformatf("channel %0d: %0d samples asked, case %s has %0d", c, count, case_name, case_length[c]));
    set_rate(c, msym);
    feed_stop[c] = count > case_length[c] ? case_length[c] : count;
    feed_mode[c] = mode;
  endtask

  // decisions past the end of the vectors are counted, not compared
  task automatic stream_repeated(input int c, input real msym, input int count);
    if (case_length[c] == 0)
      fail($sformatf("channel %0d: case %s has no samples to repeat", c, case_name));
    set_rate(c, msym);
    feed_stop[c] = count;
    feed_mode[c] = FEED_RATE;
  endtask

  function automatic bit streams_done();
    for (int c = 0; c < channels; c++)
      if (feed_mode[c] != FEED_OFF && feed_next[c] < feed_stop[c])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit decisions_done();
    for (int c = 0; c < channels; c++)
      if (feed_fate[c] == FATE_ACCEPTED && received[c] < accepted[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // every stream finished and every accepted sample decided, then a quiet interval for stray decisions
  task automatic wait_drained_step(input int limit_cycles);
    int waited;
    waited = 0;
    while (!streams_done() && waited < 8 * DEPTH * 32) begin
      @(posedge eq_clk);
      waited++;
    end
    waited = 0;
    while (!decisions_done() && waited < limit_cycles) begin
      @(posedge eq_clk);
      waited++;
    end
    if (!streams_done() || !decisions_done()) begin
      for (int c = 0; c < channels; c++)
        if ((received[c] != accepted[c] && feed_fate[c] == FATE_ACCEPTED) || feed_next[c] < feed_stop[c])
          fail($sformatf("channel %0d: %0d decisions for %0d accepted samples, %0d of %0d sent, %0d cycles after the streams",
                         c, received[c], accepted[c], feed_next[c], feed_stop[c], limit_cycles));
    end
    eq_clocks(TURN_PERIOD);
  endtask

  task automatic wait_symbols(input int c, input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (received[c] < count && waited < limit_cycles) begin
      @(posedge eq_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("channel %0d: %0d decisions after %0d cycles, waited for %0d", c, received[c], limit_cycles, count));
  endtask

  task automatic check_counts(input logic [3:0] mask);
    for (int c = 0; c < channels; c++) begin
      if (feed_fate[c] == FATE_UNKNOWN)
        continue;
      if (received[c] != accepted[c])
        fail($sformatf("channel %0d: %0d decisions for %0d accepted samples", c, received[c], accepted[c]));
      if (!mask[c] && received[c] != 0)
        fail($sformatf("channel %0d: %0d decisions on a channel that should have none", c, received[c]));
    end
  endtask

  // until every channel in the mask is past the decision from which the model keeps it locked
  task automatic wait_locked(input logic [3:0] mask);
    bit locked;
    int waited;
    waited = 0;
    do begin
      @(posedge eq_clk);
      waited++;
      locked = 1'b1;
      for (int c = 0; c < channels; c++)
        if (mask[c] && (received[c] <= lock_from[c] || lock_from[c] >= case_length[c]))
          locked = 1'b0;
    end while (!locked && !streams_done() && waited < 64 * DEPTH);
    if (!locked)
      fail($sformatf("channels %b not all past their lock point when the streams ended", mask));
  endtask

  task automatic check_backlog(input logic [3:0] mask);
    for (int c = 0; c < channels; c++)
      if (mask[c] && max_backlog[c] > BUFFER_BOUND + DECISION_SLACK)
        fail($sformatf("channel %0d: %0d samples waited for their decision, more than %0d", c, max_backlog[c],
                       BUFFER_BOUND + DECISION_SLACK));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic check_overflow_step(input logic [3:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[7:4] !== expected)
      fail($sformatf("%s: STATUS overflow %b, expected %b", what, status[7:4], expected));
  endtask

  // lock at the port, in STATUS and in CHc_MSE
  task automatic check_locked_step(input logic [3:0] mask, input string what);
    logic [31:0] status;
    logic [31:0] mse;
    h_clocks(40);
    read_status(status);
    for (int c = 0; c < channels; c++) begin
      if (!mask[c])
        continue;
      if (received[c] == 0 || last_decision[c][8] !== 1'b1)
        fail($sformatf("%s: channel %0d not locked at its last decision %0d (%03h)", what, c, received[c] - 1, last_decision[c]));
      if (status[c] !== 1'b1)
        fail($sformatf("%s: STATUS lock of channel %0d is %b (STATUS %h)", what, c, status[c], status));
      ahb_read(mse_addr(c), mse);
      if (mse[31:16] !== 16'h0 || mse[15:0] >= shadow_thresh[31:16])
        fail($sformatf("%s: CH%0d_MSE %h not below lock threshold %h", what, c, mse, shadow_thresh[31:16]));
      // the vectors' channels carry noise, so a locked channel's MSE is never 0
      if (mse[15:0] == 16'h0)
        fail($sformatf("%s: CH%0d_MSE reads 0 on a noisy channel", what, c));
    end
  endtask

  task automatic summary(input logic [3:0] mask);
    for (int c = 0; c < channels; c++)
      if (mask[c] || received[c] != 0)
        $display("  channel %0d: %0d sent, %0d accepted, %0d decided, last %03h, most waiting %0d", c, offered[c], accepted[c],
                 received[c], last_decision[c], max_backlog[c]);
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

  function automatic logic [31:0] pattern(int pass, int addr);
    logic [7:0] a;
    a = 8'(addr);
    case (pass)
      0: return {a, ~a, a ^ 8'h5A, a ^ 8'hC3};
      1: return ~{a ^ 8'h96, a, ~a, a ^ 8'h3C};
      default: return {4{a[0] ? 8'hAA : 8'h55}};
    endcase
  endfunction

  function automatic void bist_port_write(bit port_b, int addr, logic [31:0] data, logic [31:0] mask);
    if (port_b) begin
      bist_b_men = 1'b1;
      bist_b_wen = 1'b1;
      bist_b_ren = 1'b0;
      bist_b_addr = 8'(addr);
      bist_b_din = data;
      bist_b_bm = mask;
    end else begin
      bist_a_men = 1'b1;
      bist_a_wen = 1'b1;
      bist_a_ren = 1'b0;
      bist_a_addr = 8'(addr);
      bist_a_din = data;
      bist_a_bm = mask;
    end
  endfunction

  function automatic void bist_port_read(bit port_b, int addr);
    if (port_b) begin
      bist_b_men = 1'b1;
      bist_b_wen = 1'b0;
      bist_b_ren = 1'b1;
      bist_b_addr = 8'(addr);
    end else begin
      bist_a_men = 1'b1;
      bist_a_wen = 1'b0;
      bist_a_ren = 1'b1;
      bist_a_addr = 8'(addr);
    end
  endfunction

  function automatic void bist_port_off();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
  endfunction

  logic [31:0] bist_image [256];
  int bist_reads = 0;

  // a read presented in cycle t shows in cycle t+4
  task automatic bist_read_all(input bit port_b, input int sel, input int first = 0, input int count = 256);
    logic [31:0] expected [4];
    bit pending [4];
    for (int k = 0; k < 4; k++)
      pending[k] = 1'b0;
    for (int a = 0; a < count + 4; a++) begin
      @(negedge eq_clk);
      if (pending[a % 4]) begin
        logic [31:0] got;
        got = port_b ? bist_b_dout : bist_a_dout;
        if (got !== expected[a % 4])
          fail($sformatf("memory test: SRAM %0d port %s address %0d read %h, expected %h", sel, port_b ? "B" : "A",
                         first + a - 4, got, expected[a % 4]));
        bist_reads++;
      end
      bist_sel = 3'(sel);
      if (a < count) begin
        bist_port_read(port_b, first + a);
        expected[a % 4] = sel < 6 ? bist_image[first + a] : 32'h0;
        pending[a % 4] = 1'b1;
      end else begin
        bist_port_off();
        pending[a % 4] = 1'b0;
      end
    end
  endtask

  task automatic bist_write_all(input bit port_b, input int pass, input logic [31:0] mask);
    for (int a = 0; a < 256; a++) begin
      @(negedge eq_clk);
      bist_port_write(port_b, a, pattern(pass, a), mask);
      bist_image[a] = (bist_image[a] & ~mask) | (pattern(pass, a) & mask);
    end
    @(negedge eq_clk);
    bist_port_off();
  endtask

  task automatic memory_test();
    bist_write_all(1'b0, 0, 32'hFFFF_FFFF);
    for (int s = 0; s < 8; s++)
      bist_read_all(1'b1, s);
    bist_write_all(1'b1, 1, 32'hFFFF_FFFF);
    for (int s = 0; s < 6; s++)
      bist_read_all(1'b0, s);
    bist_write_all(1'b0, 2, 32'h0F0F_00FF);
    bist_read_all(1'b1, 5);
    bist_read_all(1'b0, 0);
  endtask

  // the longer steps run in a process of their own, so that each exists once in the compiled bench
  localparam int STEP_START = 0;
  localparam int STEP_DRAIN = 1;
  localparam int STEP_LOCKED = 2;
  localparam int STEP_OVERFLOW = 3;

  bit step_pending = 1'b0;
  int step_kind;
  string step_name;
  logic [3:0] step_mask;
  int step_count;

  initial begin
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_START: start_case_step(step_name, step_mask);
        STEP_DRAIN: wait_drained_step(step_count);
        STEP_LOCKED: check_locked_step(step_mask, step_name);
        default: check_overflow_step(step_mask, step_name);
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic run_step(input int kind, input string name, input logic [3:0] mask, input int count);
    step_kind = kind;
    step_name = name;
    step_mask = mask;
    step_count = count;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic start_case(input string name, input logic [3:0] mask);
    run_step(STEP_START, name, mask, 0);
  endtask

  task automatic wait_drained(input int limit_cycles);
    run_step(STEP_DRAIN, "", 4'h0, limit_cycles);
  endtask

  task automatic check_locked(input logic [3:0] mask, input string what);
    run_step(STEP_LOCKED, what, mask, 0);
  endtask

  task automatic check_overflow(input logic [3:0] expected, input string what);
    run_step(STEP_OVERFLOW, what, expected, 0);
  endtask

  // capacity figures
  real throughput = 0.0;

  task automatic measure_capacity(input int first, input int turns);
    longint cycles;
    int symbols;
    int last;
    int inner;
    int swap;
    last = first + turns;
    if (turn_count <= last || last >= TURN_LOG) begin
      fail($sformatf("capacity: only %0d turns seen, %0d needed", turn_count, last + 1));
      return;
    end
    symbols = 0;
    for (int t = first; t < last; t++) begin
      symbols += turn_size[t];
      if (turn_size[t] != TURN_SYMBOLS)
        fail($sformatf("capacity: turn %0d of channel %0d has %0d symbols", t, turn_owner[t], turn_size[t]));
      if (turn_start[t + 1] - turn_start[t] > TURN_PERIOD)
        fail($sformatf("capacity: turn %0d of channel %0d starts %0d cycles after the one before, more than %0d", t + 1,
                       turn_owner[t + 1], turn_start[t + 1] - turn_start[t], TURN_PERIOD));
      if (turn_owner[t + 1] != (turn_owner[t] + 1) % 4)
        fail($sformatf("capacity: turn %0d went to channel %0d after channel %0d", t + 1, turn_owner[t + 1], turn_owner[t]));
    end
    // the swap follows the last issue slot, so turns are at most 4 + 44 cycles apart at the decision port
    inner = worst_inner_gap(first, last - 1);
    swap = worst_swap_gap(first + 1, last);
    if (inner != SLOT_CYCLES)
      fail($sformatf("capacity: decisions of one turn up to %0d cycles apart, expected %0d", inner, SLOT_CYCLES));
    if (swap > SLOT_CYCLES + SWAP_CYCLES)
      fail($sformatf("capacity: %0d cycles between the turns, more than %0d", swap, SLOT_CYCLES + SWAP_CYCLES));
    cycles = turn_start[last] - turn_start[first];
    throughput = real'(symbols) * 1000.0 / (real'(cycles) * eq_period);
    $display("  turns %0d to %0d: %0d symbols over %0d cycles, %0.2f cycles per turn", first, last - 1, symbols, cycles,
             real'(cycles) / real'(turns));
    $display("  largest gap inside a turn %0d cycles, between turns %0d cycles (bound %0d)", inner, swap,
             SLOT_CYCLES + SWAP_CYCLES);
  endtask

  function automatic logic [3:0] case_mask();
    logic [3:0] mask;
    for (int c = 0; c < channels; c++)
      mask[c] = case_length[c] > 0;
    return mask;
  endfunction

  // runs
  task automatic run_workload();
    watchdog_ns = 600000.0;
    start_case("workload", 4'hF);
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    for (int c = 0; c < channels; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, 2500);
    wait_drained(ROTATION);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    for (int c = 0; c < channels; c++)
      if (last_decision_cycle[c] - last_sample_cycle[c] > ROTATION + 64)
        fail($sformatf("channel %0d: last decision %0d cycles after the last sample", c,
                       last_decision_cycle[c] - last_sample_cycle[c]));
    check_counts(4'hF);
    check_backlog(4'hF);
    check_overflow(4'h0, "workload");
    check_locked(4'hF, "workload");
    summary(4'hF);
  endtask

  task automatic run_capacity();
    watchdog_ns = 500000.0;
    start_case("workload", 4'hF);
    backlog_limit = 240;
    for (int c = 0; c < channels; c++)
      stream(c, FEED_BACKLOG, 0.0, 2500);
    // each buffer still holds up to 240 samples when the streams end
    wait_drained(4 * ROTATION);
    check_counts(4'hF);
    check_overflow(4'h0, "capacity");
    // the first turns are partial until every buffer has filled once
    measure_capacity(8, 64);
    $display("FIGURE throughput_msym_s %0.3f", throughput);
    if (throughput < 31.6)
      fail($sformatf("capacity: %0.3f Msym/s sustained, below 31.6", throughput));
    summary(4'hF);
  endtask

  task automatic run_r2_slow();
    logic [31:0] alias_ctrl [4];
    watchdog_ns = 400000.0;
    start_case("workload", 4'hF);
    // modulation codes 5 to 7 act as 256-QAM and mode 3 as automatic
    alias_ctrl = '{32'h3F, 32'h0B, 32'h0D, 32'h39};
    for (int c = 0; c < channels; c++) begin
      if (shadow_ctrl[c] != RESET_CTRL)
        fail($sformatf("workload case: CH%0d_CTRL %h is not 256-QAM automatic", c, shadow_ctrl[c]));
      ahb_write(ctrl_addr(c), alias_ctrl[c]);
      shadow_write(ctrl_addr(c), alias_ctrl[c]);
    end
    check_config_readback("aliased modulation and mode");
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    for (int c = 0; c < 3; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, 1200);
    stream(3, FEED_RATE, 5.0, 1200 * 5000 / 6952);
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_backlog(4'hF);
    check_overflow(4'h0, "three channels at 6.952 and one at 5.0 Msym/s");
    summary(4'hF);
  endtask

  task automatic run_r2_silent();
    watchdog_ns = 400000.0;
    start_case("workload", 4'hF);
    for (int c = 0; c < 3; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, 1200);
    wait_drained(ROTATION);
    check_counts(4'h7);
    check_backlog(4'h7);
    check_overflow(4'h0, "one silent channel");
    check_silent_status(3, "one silent channel");
    summary(4'hF);
    run_silent_mid_traffic();
    run_turn_boundary();
  endtask

  // a channel that never issued shows the reset status while the others run
  task automatic check_silent_status(input int silent, input string what);
    logic [31:0] status;
    logic [31:0] mse;
    h_clocks(40);
    read_status(status);
    ahb_read(mse_addr(silent), mse);
    if (mse !== RESET_MSE || status[silent] !== 1'b0 || status[8 + silent] !== 1'b0)
      fail($sformatf("%s: CH%0d_MSE %h and STATUS %h, expected the reset status", what, silent, mse, status));
  endtask

  // status of a channel whose symbols are all decided, so that STATUS and CHc_MSE are static
  task automatic read_quiet_status(input int c, input string what, output logic [31:0] status, output logic [31:0] mse);
    bit model_lock;
    read_status(status);
    ahb_read(mse_addr(c), mse);
    if (mse[31:16] !== 16'h0 || status[c] !== (mse[15:0] < shadow_thresh[31:16]))
      fail($sformatf("%s: STATUS lock of channel %0d is %b with CH%0d_MSE %h and lock_threshold %h", what, c, status[c], c, mse,
                     shadow_thresh[31:16]));
    // the lock bit is also the flag that the channel's next decision carries
    if (received[c] < case_length[c] && received[c] < compare_limit[c] && !lock_unchecked) begin
      model_lock = decision_store[c * DEPTH + received[c]][8];
      if (status[c] !== model_lock)
        fail($sformatf("%s: STATUS lock of channel %0d is %b after decision %0d, the model's decision %0d carries lock %b", what,
                       c, status[c], received[c] - 1, received[c], model_lock));
    end
  endtask

  logic [31:0] kept_mse [4];
  logic [1:0] kept_flags [4];

  task automatic keep_status(input int c, input string what);
    logic [31:0] status;
    logic [31:0] mse;
    eq_clocks(256);
    read_quiet_status(c, what, status, mse);
    if (mse === RESET_MSE)
      fail($sformatf("%s: channel %0d silent after %0d decisions reads the reset CH%0d_MSE", what, c, received[c], c));
    kept_mse[c] = mse;
    kept_flags[c] = {status[8 + c], status[c]};
  endtask

  task automatic check_status_kept(input int c, input string what);
    logic [31:0] status;
    logic [31:0] mse;
    read_status(status);
    ahb_read(mse_addr(c), mse);
    if (mse !== kept_mse[c] || {status[8 + c], status[c]} !== kept_flags[c])
      fail($sformatf("%s: silent channel %0d reads CH%0d_MSE %h, DD %b, lock %b, and read %h, %b, %b when it went silent", what, c,
                     c, mse, status[8 + c], status[c], kept_mse[c], kept_flags[c][1], kept_flags[c][0]));
  endtask

  // channel c stops after its last sample sent, and the others run several turns before it resumes
  task automatic silence_beside_others(input int c, input int turns);
    int resume;
    int decided;
    string what;
    what = $sformatf("channel %0d silent beside the others", c);
    resume = feed_stop[c];
    feed_stop[c] = feed_next[c];
    wait_symbols(c, accepted[c], 2 * ROTATION);
    decided = received[c];
    keep_status(c, what);
    for (int k = 0; k < turns; k++) begin
      wait_turn_change();
      check_status_kept(c, $sformatf("%s, turn %0d", what, k + 1));
    end
    if (received[c] != decided)
      fail($sformatf("%s: %0d decisions while silent", what, received[c] - decided));
    $display("  channel %0d silent after %0d decisions for %0d turns of the others: CH%0d_MSE %h, DD %b, lock %b", c, decided,
             turns, c, kept_mse[c], kept_flags[c][1], kept_flags[c][0]);
    feed_stop[c] = resume;
  endtask

  task automatic check_full_turns(input string what, input int last);
    int gap;
    if (last < 4)
      fail($sformatf("%s: only %0d turns seen", what, last + 1));
    gap = worst_swap_gap(2, last);
    if (gap > SLOT_CYCLES + SWAP_CYCLES)
      fail($sformatf("%s: %0d cycles between turns, more than %0d", what, gap, SLOT_CYCLES + SWAP_CYCLES));
    gap = worst_inner_gap(1, last);
    if (gap != SLOT_CYCLES)
      fail($sformatf("%s: decisions of one turn up to %0d cycles apart", what, gap));
    for (int t = 1; t <= last && t < TURN_LOG; t++)
      if (turn_size[t] != TURN_SYMBOLS)
        fail($sformatf("%s: turn %0d of channel %0d has %0d symbols", what, t, turn_owner[t], turn_size[t]));
  endtask

  task automatic run_r4();
    logic [3:0] mask;
    int gap;
    watchdog_ns = 400000.0;
    $display("one channel enabled, backlogged");
    start_case("one_channel", 4'hF);
    mask = case_mask();
    backlog_limit = 200;
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_BACKLOG, 0.0, case_length[c]);
    wait_drained(ROTATION);
    check_counts(mask);
    // with no swap the next turn starts at once
    gap = worst_inner_gap(0, 0);
    if (turn_count != 1 || gap != SLOT_CYCLES)
      fail($sformatf("one channel: %0d runs of decisions, up to %0d cycles apart", turn_count, gap));
    summary(mask);
    $display("one channel enabled at 6.952 Msym/s");
    start_case("one_channel", 4'hF);
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_RATE, DEFAULT_RATE, 300);
    wait_drained(ROTATION);
    check_counts(mask);
    summary(mask);
    // a brief memory test with the recirculating chain, after which turns are again full and alternate
    $display("two channels enabled, backlogged, with a brief memory test");
    start_case("two_channel", 4'hF);
    mask = case_mask();
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_BACKLOG, 0.0, case_length[c]);
    wait_symbols(1, 400, 4 * ROTATION);
    check_full_turns("two channels before the memory test", turn_count - 2);
    brief_memory_test(1, 6);
    wait_drained(ROTATION);
    check_counts(mask);
    // the first turn meets a filling buffer and the last two run out of samples
    check_full_turns("two channels after the memory test", turn_count - 3);
    check_overflow(4'h0, "one and two channels");
    summary(mask);
    // brief memory tests at four phases of the issue slots, and after each the fresh stream from its first sample
    $display("channel 3 alone, brief memory tests with its symbols in flight");
    start_case("short", 4'h8);
    stream(3, FEED_BACKLOG, 0.0, case_length[3]);
    for (int k = 0; k < 4; k++) begin
      wait_symbols(3, 40, 2 * ROTATION);
      eq_clocks(k);
      brief_memory_test(3, 6 + k);
    end
    wait_drained(ROTATION);
    check_counts(4'h8);
    check_overflow(4'h0, "channel 3 alone");
    summary(4'h8);
    run_paused_acquisition(4'h8, "channel 3 alone");
    run_paused_acquisition(4'hF, "every channel");
    run_join_after_first();
  endtask

  function automatic bit acquiring(input logic [3:0] mask);
    for (int c = 0; c < channels; c++)
      if (mask[c] && received[c] <= lock_from[c] && received[c] < case_length[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // the channels of the mask stop every 8 to 16 samples until each is locked, and their status is read at each stop
  task automatic run_paused_acquisition(input logic [3:0] mask, input string who);
    logic [31:0] status;
    logic [31:0] mse;
    int pauses;
    int between [4];
    int stop;
    $display("%s, paused in bursts during acquisition", who);
    watchdog_ns = $realtime + 300000.0 * $countones(mask);
    start_case("short", mask);
    pauses = 0;
    between = '{0, 0, 0, 0};
    while (acquiring(mask)) begin
      for (int c = 0; c < channels; c++) begin
        if (!mask[c])
          continue;
        stop = received[c] + 8 + (pauses * 5) % 9;
        stream(c, FEED_BACKLOG, 0.0, stop < case_length[c] ? stop : case_length[c]);
      end
      for (int c = 0; c < channels; c++)
        if (mask[c])
          wait_symbols(c, feed_stop[c], ROTATION);
      eq_clocks(256);
      for (int c = 0; c < channels; c++) begin
        if (!mask[c])
          continue;
        read_quiet_status(c, $sformatf("channel %0d paused after decision %0d", c, received[c] - 1), status, mse);
        // above lock_threshold only by bit 7
        if (mse[15:0] >= 16'h0080 && mse[15:0] <= 16'h00CF)
          between[c]++;
      end
      pauses++;
    end
    for (int c = 0; c < channels; c++) begin
      if (!mask[c])
        continue;
      $display("  %0d pauses up to decision %0d, %0d with CH%0d_MSE from 0080 to 00cf", pauses, received[c] - 1, between[c], c);
      if (between[c] == 0)
        fail($sformatf("paused acquisition: none of %0d pauses saw CH%0d_MSE from 0080 to 00cf", pauses, c));
    end
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_BACKLOG, 0.0, case_length[c]);
    wait_drained(ROTATION * $countones(mask));
    check_counts(mask);
    check_overflow(4'h0, {who, " paused during acquisition"});
    check_locked(mask, {who, " paused during acquisition"});
    summary(mask);
  endtask

  // channel 3 is the first channel after a restart, and after channel 1 joins it resumes its own record at every turn
  task automatic run_join_after_first();
    int returns;
    $display("channel 3 alone from a memory test exit, then channel 1 enabled beside it");
    watchdog_ns = $realtime + 200000.0;
    start_case("short", 4'h8);

    // every enable resets to 1, so channel 0 has the first turn after eq_rst_n and channel 3 only after a memory test
    brief_memory_test(3, 6);
    stream(3, FEED_RATE, DEFAULT_RATE, case_length[3]);
    wait_symbols(3, 128, 4 * ROTATION);
    write_enable(1, 1'b1);
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    stream(1, FEED_RATE, DEFAULT_RATE, case_length[1]);
    wait_drained(ROTATION);
    check_counts(4'hA);

    // turns seen at the decision port
    returns = 0;
    for (int t = 1; t < turn_count && t < TURN_LOG; t++)
      if (turn_owner[t] == 3 && turn_owner[t - 1] == 1)
        returns++;
    $display("  %0d decisions of channel 3 before channel 1's first, channel 3 back after channel 1 %0d times", turn_size[0],
             returns);
    if (turn_owner[0] != 3 || returns < 2)
      fail($sformatf("channel 1 joins channel 3: first turn to channel %0d, channel 3 back %0d times, expected 3 and at least 2",
                     turn_owner[0], returns));
    check_overflow(4'h0, "channel 1 joins channel 3");
    check_locked(4'hA, "channel 1 joins channel 3");
    summary(4'hA);
  endtask

  task automatic run_backpressure();
    watchdog_ns = 500000.0;
    start_case("workload", 4'hF);
    ready_mode = READY_BURSTY;
    ready_percent = 80;
    for (int c = 0; c < channels; c++)
      stream(c, FEED_RATE, 5.0, 700);
    wait_symbols(0, 250, 4 * ROTATION);
    // a long stall fills the FIFO and holds the equalizer
    ready_mode = READY_LOW;
    eq_clocks(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_symbols(0, 450, 4 * ROTATION);
    ready_mode = READY_BURSTY;
    wait_drained(2 * ROTATION);
    ready_mode = READY_ALWAYS;
    check_counts(4'hF);
    check_overflow(4'h0, "backpressure");
    $display("  dec_valid high with dec_ready low in %0d cycles", stall_cycles);
    if (stall_cycles < 1500)
      fail($sformatf("backpressure: only %0d stalled cycles", stall_cycles));
    summary(4'hF);
    // a sample every sixth cycle and the FEC taking about as many decisions, so that hold falls between empty slots;
    // the channel is decision-directed with a feedback step of 1, where each sign of the feedback update shows
    $display("empty slots under backpressure");
    start_case("stress", 4'h4);
    ready_mode = READY_RANDOM;
    ready_percent = 18;
    stream(2, FEED_RATE, 1000.0 / eq_period / 6.0, case_length[2]);
    wait_drained(2 * ROTATION);
    ready_mode = READY_ALWAYS;
    check_counts(4'h4);
    summary(4'h4);
  endtask

  task automatic flood(input int c, input int count);
    feed_fate[c] = FATE_UNKNOWN;
    feed_next[c] = 0;
    set_rate(c, 1000.0 / eq_period / 2.0);
    feed_stop[c] = count;
    feed_mode[c] = FEED_RATE;
  endtask

  task automatic run_overflow();
    logic [31:0] status;
    int waited;
    watchdog_ns = 400000.0;
    start_case("workload", 4'hF);
    for (int c = 0; c < channels; c++)
      if (c != 2)
        stream(c, FEED_RATE, DEFAULT_RATE, 800);
    // channel 2 gets a sample every other cycle, and its first 256 always fit
    compare_limit[2] = 256;
    flood(2, 700);
    wait_symbols(0, 200, 4 * ROTATION);
    if (feed_next[2] < feed_stop[2])
      fail("overflow: flood not finished");
    h_clocks(40);
    check_overflow(4'b0100, "after the flood of channel 2");
    eq_clocks(ROTATION);
    check_overflow(4'b0100, "overflow bit sticky");
    ahb_write(ADDR_STATUS, 32'h0000_00B0);
    h_clocks(48);
    check_overflow(4'b0100, "after writing 1 to the other overflow bits");
    ahb_write(ADDR_STATUS, 32'hFFFF_FF4F);
    h_clocks(48);
    check_overflow(4'b0000, "after writing 1 to the overflow bit of channel 2");
    wait_drained(2 * ROTATION);
    check_counts(4'hB);
    if (received[2] < 256 || received[2] >= offered[2])
      fail($sformatf("channel 2: %0d decisions for %0d samples sent in the flood", received[2], offered[2]));
    check_overflow(4'b0000, "overflow run end");
    summary(4'hF);
    // eq_rst_n alone clears a set overflow bit
    $display("second flood, then eq_rst_n alone");
    received[2] = 0;
    accepted[2] = 0;
    compare_limit[2] = 0;
    flood(2, 700);
    waited = 0;
    while (feed_next[2] < feed_stop[2] && waited < 4096) begin
      @(posedge eq_clk);
      waited++;
    end
    h_clocks(40);
    check_overflow(4'b0100, "second flood");
    stop_streams();
    assert_eq_reset();
    eq_clocks(4);
    release_eq_reset(-1);
    h_clocks(8);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after eq_rst_n alone, expected 0", status));
    h_clocks(64);
    check_overflow(4'b0000, "after eq_rst_n alone");
    // each channel overflows, is cleared, overflows again with no write in between, and is cleared again
    for (int c = 0; c < channels; c++) begin
      compare_limit[c] = 0;
      feed_fate[c] = FATE_UNKNOWN;
    end
    for (int c = 0; c < channels; c++)
      for (int k = 0; k < 2; k++)
        overflow_and_clear(c, k);
  endtask

  task automatic overflow_and_clear(input int c, input int round);
    logic [31:0] status;
    logic [3:0] bit_c;
    int waited;
    bit_c = 4'b0001 << c;
    flood(c, 600);
    waited = 0;
    while (feed_next[c] < feed_stop[c] && waited < 4096) begin
      @(posedge eq_clk);
      waited++;
    end
    feed_mode[c] = FEED_OFF;
    h_clocks(40);
    check_overflow(bit_c, $sformatf("channel %0d flooded, round %0d", c, round));
    // the bit reads 0 from the address phase right after the clearing write, and stays 0 without a new overflow
    ahb_transfer(1'b1, ADDR_STATUS, {24'h0, bit_c, 4'h0}, 3'd2, 1'b0, status, 1'b0, 2'b10, 1'b1);
    if (status[7:4] !== 4'b0000)
      fail($sformatf("channel %0d round %0d: STATUS overflow %b in the read right after the clear", c, round, status[7:4]));
    for (int k = 0; k < 8; k++) begin
      h_clocks(k * 3);
      check_overflow(4'b0000, $sformatf("channel %0d round %0d, %0d reads after the clear", c, round, k + 1));
    end
  endtask

  task automatic run_modulations();
    string names [5];
    names = '{"mod16", "mod32", "mod64", "mod128", "stress"};
    watchdog_ns = 1000000.0;
    for (int k = 0; k < 5; k++) begin
      logic [3:0] mask;
      start_case(names[k], 4'hF);
      mask = case_mask();
      for (int c = 0; c < channels; c++)
        if (mask[c])
          stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
      wait_drained(ROTATION);
      check_counts(mask);
      check_overflow(4'h0, names[k]);
      summary(mask);
    end
  endtask

  task automatic run_mode();
    logic [31:0] status;
    logic [3:0] mask;
    logic [3:0] locked;
    int most;
    watchdog_ns = 1000000.0;
    $display("forced CMA, then DD by register");
    start_case("cma_forced", 4'hF);
    mask = case_mask();
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    for (int c = 0; c < channels; c++)
      if (mask[c])
        wait_symbols(c, case_length[c] * 5 / 8, 8 * ROTATION);
    h_clocks(40);
    read_status(status);
    if ((status[11:8] & mask) !== 4'h0)
      fail($sformatf("forced CMA: STATUS DD %b", status[11:8]));
    // decisions after the write may follow either mode until the take
    for (int c = 0; c < channels; c++) begin
      compare_limit[c] = received[c];
      locked[c] = mask[c] && received[c] > lock_from[c];
      if (mask[c]) begin
        shadow_write(ctrl_addr(c), (shadow_ctrl[c] & ~32'h30) | 32'h20);
        ahb_write(ctrl_addr(c), shadow_ctrl[c]);
      end
    end
    $display("  switched to DD after decisions %0d %0d %0d %0d, locked %b", received[0], received[1], received[2],
             received[3], locked);
    wait_drained(ROTATION);
    check_counts(mask);
    h_clocks(40);
    read_status(status);
    if ((status[11:8] & mask) !== mask)
      fail($sformatf("forced DD by register: STATUS DD %b", status[11:8]));
    check_locked(locked, "locked in CMA, then forced DD by register");
    summary(mask);

    $display("forced DD from the start");
    start_case("dd_forced", 4'hF);
    mask = case_mask();
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    wait_drained(ROTATION);
    check_counts(mask);
    h_clocks(40);
    read_status(status);
    if ((status[11:8] & mask) !== mask)
      fail($sformatf("forced DD: STATUS DD %b", status[11:8]));
    summary(mask);

    // the automatic switch follows the MSE, and no channel of the case is DD before symbol 168
    $display("automatic CMA to DD");
    start_case("short", 4'hF);
    mask = case_mask();
    for (int c = 0; c < channels; c++)
      if (mask[c])
        stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    for (int c = 0; c < channels; c++)
      if (mask[c])
        wait_symbols(c, 1, 2 * ROTATION);
    most = 0;
    for (int c = 0; c < channels; c++)
      if (received[c] > most)
        most = received[c];
    read_status(status);
    if (most + 8 + 32 > 168)
      fail($sformatf("automatic: %0d decisions before every channel had one, CMA phase not observed", most));
    else if ((status[11:8] & mask) !== 4'h0)
      fail($sformatf("automatic: STATUS DD %b within the first %0d symbols", status[11:8], most + 8));
    wait_drained(ROTATION);
    check_counts(mask);
    h_clocks(40);
    read_status(status);
    if ((status[11:8] & mask) !== mask)
      fail($sformatf("automatic: STATUS DD %b at the end", status[11:8]));
    check_locked(mask, "automatic");
    summary(mask);
  endtask

  task automatic run_r5_eq();
    logic [31:0] data;
    watchdog_ns = 1000000.0;
    start_case("short", 4'hF);
    for (int n = 1; n <= 2; n++) begin
      for (int c = 0; c < channels; c++)
        stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
      wait_symbols(0, 100 + 50 * n, 4 * ROTATION);
      for (int k = 0; k < n; k++)
        ahb_write(ADDR_THRESH, shadow_thresh);
      $display("eq_rst_n alone after %0d configuration writes", n);
      summary(4'hF);
      // a status read sampled at the first hclk edge after eq_rst_n falls, before the fall has
      // crossed to hclk, may get either response; the next status access, sampled at the fourth
      // or a later edge, gets ERROR
      @(negedge hclk);
      fork
        assert_eq_reset();
      join_none
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b1, data, 1'b1, 2'b10, 1'b0, 1'b1);
      ahb_read(mse_addr(1), data, 1'b1);
      ahb_write(ADDR_STATUS, 32'h0, 1'b1);
      ahb_expect(ADDR_THRESH, shadow_thresh, "configuration read in eq reset");
      ahb_write(ADDR_THRESH, shadow_thresh);
      if (n == 1)
        exercise_registers();
      ahb_expect(ADDR_ID, RESET_ID, "ID in eq reset");
      eq_clocks(8);
      // channel 0 runs the first turn on the reset configuration, so its stream waits for the take
      feed_mode[0] = FEED_OFF;
      release_eq_reset(1);
      // status accesses get ERROR up to the third hclk edge after the release and OKAY from the fourth
      wait_h_edge_after_release(n == 1 ? 3 : 4);
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, n == 1, data, 1'b1);
      h_clocks(20);
      eq_clocks(TURN_PERIOD + 16);
      feed_mode[0] = FEED_RATE;
      wait_symbols(1, 1, ROTATION);
      check_mse_moves(0, "after eq_rst_n alone");
    end
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_overflow(4'h0, "eq_rst_n alone");
    check_locked(4'hF, "relock after eq_rst_n alone");
    summary(4'hF);
  endtask

  // CHc_MSE leaves its reset value and keeps following the channel's symbols
  task automatic check_mse_moves(input int c, input string what);
    logic [31:0] first;
    logic [31:0] second;
    wait_symbols(c, received[c] + 16, 2 * ROTATION);
    h_clocks(40);
    ahb_read(mse_addr(c), first);
    wait_symbols(c, received[c] + 96, 4 * ROTATION);
    h_clocks(40);
    ahb_read(mse_addr(c), second);
    if (first === RESET_MSE || second === first)
      fail($sformatf("%s: CH%0d_MSE %h, then %h after 96 more decisions", what, c, first, second));
  endtask

  // The status handshake is four-phase, so it must not depend on the ratio of the clocks. With eq_clk at half
  // the rate of hclk, an acknowledge that fell after one hclk cycle would pass between two eq_clk edges.
  task automatic check_status_slow_eq_clk(input int c);
    real saved;
    saved = eq_period;
    @(negedge eq_clk);
    eq_period = 2.0 * HCLK_PERIOD;
    check_mse_moves(c, "eq_clk at half the rate of hclk");
    @(negedge eq_clk);
    eq_period = saved;
  endtask

  // a new turn has just shown its first decision
  task automatic wait_turn_change();
    int seen;
    int waited;
    seen = turn_count;
    waited = 0;
    while (turn_count == seen && waited < 2 * ROTATION) begin
      @(posedge eq_clk);
      waited++;
    end
    if (turn_count == seen)
      fail("no turn change seen at the decision port");
  endtask

  // the writes land inside one turn, so that no take sees a partly written set
  task automatic resend_config(input logic [3:0] mask);
    int seen;
    longint begun;
    wait_turn_change();
    seen = turn_count;
    begun = eq_cycle;
    write_case_config(mask);
    h_clocks(16);
    if (turn_count != seen || eq_cycle - begun > TURN_PERIOD / 2)
      fail($sformatf("configuration writes took %0d cycles and saw %0d turn changes", eq_cycle - begun, turn_count - seen));
  endtask

  // lock_threshold 0 clears the lock flags from the first turns after the take, and the restored value sets them again
  task automatic check_lock_threshold(input logic [3:0] mask);
    logic [31:0] status;
    logic [31:0] saved;
    int counted;
    saved = shadow_thresh;
    lock_unchecked = 1'b1;
    shadow_write(ADDR_THRESH, {16'h0, saved[15:0]});
    ahb_write(ADDR_THRESH, shadow_thresh);
    ahb_expect(ADDR_THRESH, shadow_thresh, "THRESH with lock_threshold 0");
    h_clocks(16);
    for (int k = 0; k < 4; k++)
      wait_turn_change();
    lock_low = 1'b1;
    counted = received[0] + received[1] + received[2] + received[3];
    for (int k = 0; k < 3; k++)
      wait_turn_change();
    h_clocks(40);
    read_status(status);
    if ((status[3:0] & mask) !== 4'h0)
      fail($sformatf("STATUS lock %b with lock_threshold 0", status[3:0]));
    lock_low = 1'b0;
    if (received[0] + received[1] + received[2] + received[3] - counted < 3 * TURN_SYMBOLS / 2)
      fail($sformatf("lock_threshold 0: only %0d decisions checked", received[0] + received[1] + received[2] + received[3] - counted));
    shadow_write(ADDR_THRESH, saved);
    ahb_write(ADDR_THRESH, shadow_thresh);
    h_clocks(16);
    for (int k = 0; k < 4; k++)
      wait_turn_change();
    lock_unchecked = 1'b0;
    check_locked(mask, "lock_threshold restored");
  endtask

  task automatic run_r5_ahb();
    logic [31:0] data;
    longint begun;
    watchdog_ns = 1000000.0;
    start_case("workload", 4'h7);
    for (int c = 0; c < 3; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, 2500);
    wait_locked(4'h7);
    for (int n = 1; n <= 2; n++) begin
      wait_symbols(0, received[0] + 100, 4 * ROTATION);
      $display("hresetn alone after %0d configuration writes", n);
      check_locked(4'h7, "before hresetn");
      ahb_write(ctrl_addr(3), shadow_ctrl[3]);
      if (n == 2)
        ahb_write(ADDR_THRESH, shadow_thresh);
      @(negedge hclk);
      assert_h_reset();
      // a transfer offered during reset is not sampled
      @(negedge hclk);
      hsel = 1'b1;
      haddr = ADDR_THRESH;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hwdata = 32'h1234_5678;
      @(negedge hclk);
      ahb_idle();
      h_clocks(4);
      if (n == 1) begin
        // the first access follows the release at once, and the active configuration keeps channel 3 disabled
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, ctrl_addr(3), 32'h0, 3'd2, 1'b0, data, 1'b1);
        if (data !== RESET_CTRL)
          fail($sformatf("CH3_CTRL %h after hresetn, expected the reset value %h", data, RESET_CTRL));
        shadow_reset();
        check_config_readback("register file after hresetn");
        feed_fate[3] = FATE_DROPPED;
        feed_next[3] = 0;
        stream(3, FEED_RATE, DEFAULT_RATE, 100);
        eq_clocks(ROTATION);
        if (received[3] != 0)
          fail($sformatf("channel 3 gave %0d decisions after hresetn alone", received[3]));
        resend_config(4'h7);
      end else begin
        // a write as the first access sends the whole set, so the rest follows inside the same turn
        wait_turn_change();
        begun = eq_cycle;
        @(negedge hclk);
        hresetn = 1'b1;
        shadow_reset();
        shadow_write(ctrl_addr(3), RESET_CTRL & ~32'h1);
        ahb_transfer(1'b1, ctrl_addr(3), shadow_ctrl[3], 3'd2, 1'b0, data, 1'b1);
        write_case_config(4'h7);
        h_clocks(16);
        if (eq_cycle - begun > TURN_PERIOD / 2)
          fail($sformatf("configuration writes after hresetn took %0d cycles", eq_cycle - begun));
        feed_fate[3] = FATE_DROPPED;
        feed_next[3] = 0;
        stream(3, FEED_RATE, DEFAULT_RATE, 100);
      end
      check_config_readback("configuration sent again");
      eq_clocks(TURN_PERIOD);
      feed_mode[3] = FEED_OFF;
      if (received[3] != 0)
        fail($sformatf("channel 3 gave %0d decisions after hresetn alone", received[3]));
      check_mse_moves(0, "after hresetn alone");
      // transfers that must have no effect
      ahb_transfer(1'b1, ADDR_THRESH, 32'h1111_1111, 3'd2, 1'b0, data, 1'b0, 2'b00);
      ahb_transfer(1'b1, ADDR_THRESH, 32'h2222_2222, 3'd2, 1'b0, data, 1'b0, 2'b01);
      ahb_transfer(1'b0, ADDR_THRESH, 32'h0, 3'd2, 1'b0, data, 1'b0, 2'b00);
      if (data !== 32'h0)
        fail($sformatf("hrdata %h after an IDLE transfer", data));
      @(negedge hclk);
      hready_low = 1'b1;
      hsel = 1'b1;
      haddr = ADDR_THRESH;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hwdata = 32'h3333_3333;
      @(negedge hclk);
      ahb_idle();
      hready_low = 1'b0;
      ahb_other_slave(1'b1, ADDR_THRESH, 32'h4444_4444, 3'd2);
      ahb_other_slave(1'b1, ADDR_STATUS, 32'h0000_00F0, 3'd2);
      ahb_other_slave(1'b0, ADDR_STATUS, 32'h0, 3'd1);
      ahb_other_slave(1'b0, ADDR_ID, 32'h0, 3'd2);
      ahb_expect(ADDR_THRESH, shadow_thresh, "THRESH after IDLE, BUSY, hready low and hsel low");
      ahb_transfer(1'b0, ADDR_THRESH, 32'h0, 3'd2, 1'b0, data, 1'b0, 2'b11);
      if (data !== shadow_thresh)
        fail($sformatf("SEQ read of THRESH %h, expected %h", data, shadow_thresh));
      // a read right behind a write to the same register returns the written value
      ahb_transfer(1'b1, radius_addr(3), 32'h0012_3456, 3'd2, 1'b0, data, 1'b0, 2'b10, 1'b1);
      if (data !== 32'h0012_3456)
        fail($sformatf("CH3_RADIUS read behind its write %h, expected 00123456", data));
      ahb_transfer(1'b1, radius_addr(3), shadow_radius[3], 3'd2, 1'b0, data, 1'b0, 2'b10, 1'b1);
      if (data !== shadow_radius[3])
        fail($sformatf("CH3_RADIUS read behind its write %h, expected %h", data, shadow_radius[3]));
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd0, 1'b1, data);
      ahb_transfer(1'b1, ADDR_THRESH, 32'h0, 3'd1, 1'b1, data);
      ahb_expect(ADDR_THRESH, shadow_thresh, "THRESH after a halfword write");
      ahb_expect(12'h100, 32'h0, "unused address");
      ahb_write(12'h100, 32'hFFFF_FFFF);
      ahb_expect(12'h100, 32'h0, "unused address after a write");
    end
    $display("  lock_threshold 0 from decisions %0d %0d %0d", received[0], received[1], received[2]);
    check_lock_threshold(4'h7);
    $display("  lock_threshold restored at decisions %0d %0d %0d", received[0], received[1], received[2]);
    check_status_slow_eq_clk(0);
    $display("  status of channel 0 read with eq_clk at %0.1f ns up to decision %0d", 2.0 * HCLK_PERIOD, received[0] - 1);
    wait_drained(ROTATION);
    check_counts(4'h7);
    check_overflow(4'h0, "hresetn alone");
    check_locked(4'h7, "after hresetn alone");
    summary(4'hF);
  endtask

  // bist_en high for a few cycles without an access; samples from x+2 on start the fresh streams
  task automatic brief_memory_test(input int first_chan, input int high_cycles);
    int decided;
    @(negedge eq_clk);
    drop_from_cycle = eq_cycle + 1;
    drop_until_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    decided = received[0] + received[1] + received[2] + received[3];
    @(negedge eq_clk);
    bist_en = 1'b1;
    eq_clocks(high_cycles);
    @(negedge eq_clk);
    drop_until_cycle = eq_cycle + 1;
    force_cycle[0] = eq_cycle + 1;
    force_chan[0] = first_chan;
    restart_cycle = eq_cycle + 2;
    force_cycle[1] = eq_cycle + 2;
    force_chan[1] = first_chan;
    bist_en = 1'b0;
    if (received[0] + received[1] + received[2] + received[3] - decided > 8)
      fail($sformatf("memory test: %0d decisions after entry, more than the output FIFO holds",
                     received[0] + received[1] + received[2] + received[3] - decided));
    eq_clocks(4);
  endtask

  task automatic run_r6();
    longint entry;
    longint leave;
    int decided;
    int during;
    watchdog_ns = 1000000.0;
    start_case("short", 4'hF);
    for (int c = 0; c < channels; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    wait_symbols(0, 150, 4 * ROTATION);
    summary(4'hF);
    // entry: samples from cycle e on are dropped
    @(negedge eq_clk);
    drop_from_cycle = eq_cycle + 1;
    drop_until_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    @(negedge eq_clk);
    entry = eq_cycle;
    bist_en = 1'b1;
    // channel 1 is flooded during the test; the dropped samples must not set overflow
    set_rate(1, 1000.0 / eq_period / 2.0);
    feed_stop[1] = case_length[1];
    eq_clocks(4);
    decided = received[0] + received[1] + received[2] + received[3];
    memory_test();
    during = received[0] + received[1] + received[2] + received[3] - decided;
    if (during > 8)
      fail($sformatf("memory test: %0d decisions during the test, more than the output FIFO holds", during));
    // exit: samples of cycles x and x+1 are dropped, from x+2 on they start the fresh stream
    @(negedge eq_clk);
    leave = eq_cycle;
    drop_until_cycle = eq_cycle + 1;
    force_cycle[0] = eq_cycle + 1;
    force_chan[0] = 0;
    restart_cycle = eq_cycle + 2;
    force_cycle[1] = eq_cycle + 2;
    force_chan[1] = 0;
    bist_port_off();
    bist_en = 1'b0;
    set_rate(1, DEFAULT_RATE);
    $display("  memory test from cycle %0d to %0d, %0d reads checked", entry, leave, bist_reads);
    eq_clocks(4);
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_overflow(4'h0, "memory test");
    check_locked(4'hF, "relock after the memory test");
    summary(4'hF);
    run_bist_edges();
    run_enable_boundary();
    run_enable_join();
    run_disable();
    run_disable_alone();
  endtask

  // test writes marked by their cycle, above every record and above the samples written between the sessions
  localparam int EDGE_FIRST = 240;
  localparam int EDGE_ENTRY_WRITES = 8;
  localparam int EDGE_EXIT_WRITES = 6;

  function automatic logic [31:0] edge_word(int tag, int addr);
    return {8'hE5, 8'(tag), 8'(addr) ^ 8'h5A, 8'(addr)};
  endfunction

  // writes in every cycle around both bist_en edges, of which only those from e+3 to x-1 may land
  task automatic run_bist_edges();
    longint entry;
    longint leave;
    int first_read;
    entry = 0;
    leave = 0;
    $display("memory-test requests next to the bist_en edges");
    watchdog_ns = $realtime + 300000.0;
    start_case("short", 4'hF);

    // background, in a session of its own
    @(negedge eq_clk);
    bist_en = 1'b1;
    eq_clocks(4);
    for (int a = EDGE_FIRST; a < EDGE_FIRST + EDGE_ENTRY_WRITES + EDGE_EXIT_WRITES; a++) begin
      @(negedge eq_clk);
      bist_port_write(1'b0, a, edge_word(0, a), 32'hFFFF_FFFF);
      bist_image[a] = edge_word(0, a);
    end
    @(negedge eq_clk);
    bist_port_off();
    eq_clocks(2);
    @(negedge eq_clk);
    bist_en = 1'b0;
    eq_clocks(8);

    // entry with the streams running
    for (int c = 0; c < channels; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    wait_symbols(0, 100, 4 * ROTATION);
    for (int k = 0; k < EDGE_ENTRY_WRITES; k++) begin
      @(negedge eq_clk);
      if (k == 1) begin
        drop_from_cycle = eq_cycle + 1;
        drop_until_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      if (k == 2) begin
        entry = eq_cycle;
        bist_en = 1'b1;
      end
      bist_port_write(1'b0, EDGE_FIRST + k, edge_word(16 + k, EDGE_FIRST + k), 32'hFFFF_FFFF);
      bist_port_read(1'b1, 0);
      if (k >= 5)
        bist_image[EDGE_FIRST + k] = edge_word(16 + k, EDGE_FIRST + k);
    end
    @(negedge eq_clk);
    bist_port_off();
    eq_clocks(16);

    // exit
    for (int k = 0; k < EDGE_EXIT_WRITES; k++) begin
      int a;
      a = EDGE_FIRST + EDGE_ENTRY_WRITES + k;
      @(negedge eq_clk);
      if (k == 3) begin
        leave = eq_cycle;
        bist_en = 1'b0;
      end
      bist_port_write(1'b0, a, edge_word(32 + k, a), 32'hFFFF_FFFF);
      bist_port_read(1'b1, 0);
      if (k < 3)
        bist_image[a] = edge_word(32 + k, a);
    end
    @(negedge eq_clk);
    bist_port_off();
    eq_clocks(4);
    $display("  marked writes from cycle %0d to %0d and from %0d to %0d, bist_en high from %0d to %0d", entry - 2, entry + 5,
             leave - 3, leave + 2, entry, leave - 1);

    // read back in a later session, whose exit empties the buffers again
    @(negedge eq_clk);
    bist_en = 1'b1;
    eq_clocks(4);
    first_read = bist_reads;
    for (int s = 0; s < 6; s++)
      bist_read_all(1'b1, s, EDGE_FIRST, EDGE_ENTRY_WRITES + EDGE_EXIT_WRITES);
    if (bist_reads - first_read != 6 * (EDGE_ENTRY_WRITES + EDGE_EXIT_WRITES))
      fail($sformatf("memory-test edges: %0d reads checked", bist_reads - first_read));
    @(negedge eq_clk);
    drop_until_cycle = eq_cycle + 1;
    force_cycle[0] = eq_cycle + 1;
    force_chan[0] = 0;
    restart_cycle = eq_cycle + 2;
    force_cycle[1] = eq_cycle + 2;
    force_chan[1] = 0;
    bist_port_off();
    bist_en = 1'b0;
    eq_clocks(4);
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_overflow(4'h0, "memory-test edges");
    check_locked(4'hF, "relock after the memory-test edges");
    summary(4'hF);
  endtask

  task automatic wait_turn_of(input int c);
    int tries;
    tries = 0;
    do begin
      wait_turn_change();
      tries++;
    end while (turn_chan != c && tries < 8);
    if (turn_chan != c)
      fail($sformatf("no turn of channel %0d seen at the decision port", c));
  endtask

  task automatic write_enable(input int c, input bit enable);
    shadow_write(ctrl_addr(c), (shadow_ctrl[c] & ~32'h1) | 32'(enable));
    ahb_write(ctrl_addr(c), shadow_ctrl[c]);
  endtask

  // channel 1 was chosen before its disable is taken, so it runs one turn without issuing
  task automatic run_enable_boundary();
    int first;
    longint begun;
    $display("channel 1 disabled after it was chosen");
    watchdog_ns = $realtime + 400000.0;
    start_case("workload", 4'h7);
    for (int c = 0; c < 3; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, 1000);
    wait_symbols(0, 250, 4 * ROTATION);
    wait_turn_of(0);
    first = turn_count - 1;
    begun = eq_cycle;
    silenced[1] = 1'b1;
    write_enable(1, 1'b0);
    h_clocks(16);
    if (turn_count != first + 1 || eq_cycle - begun > TURN_PERIOD / 2)
      fail($sformatf("enable: the write took %0d cycles and saw %0d turn changes", eq_cycle - begun, turn_count - first - 1));
    wait_turn_change();
    feed_mode[1] = FEED_OFF;
    feed_fate[1] = FATE_UNKNOWN;
    $display("  %0d samples of channel 1 waiting at the take, next turn to channel %0d, %0d cycles after channel 0's last decision",
             accepted[1] - received[1], turn_owner[first + 1], turn_swap_gap[first + 1]);
    if (turn_owner[first + 1] != 2 || turn_swap_gap[first + 1] <= TURN_CYCLES)
      fail($sformatf("enable: next turn to channel %0d, %0d cycles after channel 0's last decision, expected 2 after more than %0d",
                     turn_owner[first + 1], turn_swap_gap[first + 1], TURN_CYCLES));
    wait_drained(ROTATION);
    check_counts(4'h5);
    $display("  channel 1: %0d decisions after its disable", silenced_decisions[1]);
    summary(4'h7);
  endtask

  // a second channel joins a running one and starts from the reset record
  task automatic run_enable_join();
    $display("channel 2 enabled beside channel 0");
    watchdog_ns = $realtime + 300000.0;
    start_case("workload", 4'h1);
    stream(0, FEED_RATE, DEFAULT_RATE, 800);
    wait_symbols(0, 200, 4 * ROTATION);
    write_enable(2, 1'b1);
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    stream(2, FEED_RATE, DEFAULT_RATE, 500);
    wait_drained(ROTATION);
    check_counts(4'h5);
    if (received[2] != 500)
      fail($sformatf("enable: channel 2 gave %0d decisions for 500 samples", received[2]));
    summary(4'h5);
  endtask

  // more samples than a buffer holds arrive while the channel is disabled, then its stream starts again from sample 0
  task automatic restart_after_disable(input int c, input real msym, input int count, input string what);
    int sent;
    int waited;
    sent = offered[c];
    waited = 0;
    while (offered[c] - sent < 300 && waited < 64 * 300) begin
      @(posedge eq_clk);
      waited++;
    end
    if (offered[c] - sent < 300)
      fail($sformatf("%s: only %0d samples sent while channel %0d was disabled", what, offered[c] - sent, c));
    check_overflow(4'h0, {what, ", samples while disabled"});
    check_silent_status(c, {what, ", status while disabled"});
    $display("  channel %0d disabled: %0d samples sent, status read", c, offered[c] - sent);
    feed_mode[c] = FEED_OFF;
    write_enable(c, 1'b1);
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    restart_channel(c);
    $display("  channel %0d: %0d decisions after its disable", c, silenced_decisions[c]);
    silenced[c] = 1'b0;
    feed_fate[c] = FATE_ACCEPTED;
    stream(c, FEED_RATE, msym, count);
  endtask

  task automatic run_disable();
    int waiting;
    $display("channel 1 disabled with samples waiting, then restarted");
    watchdog_ns = $realtime + 400000.0;
    start_case("workload", 4'hF);
    for (int c = 0; c < channels; c++)
      stream(c, FEED_RATE, DEFAULT_RATE, case_length[c]);
    wait_symbols(1, lock_from[1] + 64, 8 * ROTATION);
    check_locked(4'b0010, "channel 1 before its disable");
    // the take at the end of channel 3's turn finds two turns of samples in channel 1's buffer
    wait_turn_of(3);
    silenced[1] = 1'b1;
    write_enable(1, 1'b0);
    wait_turn_change();
    waiting = accepted[1] - received[1];
    feed_fate[1] = FATE_DROPPED;
    $display("  %0d samples of channel 1 waiting at the take", waiting);
    if (waiting < 16)
      fail($sformatf("disable: only %0d samples of channel 1 waiting at the take", waiting));
    restart_after_disable(1, DEFAULT_RATE, 700, "channel 1 disabled");
    wait_symbols(1, 700, 8 * ROTATION);
    for (int c = 0; c < channels; c++)
      if (c != 1)
        feed_stop[c] = feed_next[c];
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_overflow(4'h0, "channel 1 disabled and restarted");
    check_locked(4'hF, "channel 1 disabled and restarted");
    summary(4'hF);
  endtask

  // no channel is left enabled, and a stalled FEC keeps samples waiting across the take
  task automatic run_disable_alone();
    real fast;
    int waiting;
    int held;
    $display("channel 1 alone disabled with samples waiting, then restarted");
    watchdog_ns = $realtime + 400000.0;
    fast = 3.0 * DEFAULT_RATE;
    start_case("workload", 4'b0010);
    stream(1, FEED_RATE, fast, case_length[1]);
    wait_symbols(1, lock_from[1] + 64, 8 * ROTATION);
    check_locked(4'b0010, "channel 1 alone before its disable");
    ready_mode = READY_LOW;
    eq_clocks(400);
    held = received[1];
    waiting = accepted[1] - received[1];
    write_enable(1, 1'b0);
    h_clocks(20);
    eq_clocks(TURN_PERIOD + 16);
    feed_fate[1] = FATE_DROPPED;
    if (waiting < DECISION_SLACK + 16)
      fail($sformatf("disable alone: only %0d samples of channel 1 waiting at the take", waiting));
    // only the decisions already in the output FIFO leave
    ready_mode = READY_ALWAYS;
    eq_clocks(64);
    $display("  %0d samples of channel 1 waiting at the disable, %0d decisions after it", waiting, received[1] - held);
    if (received[1] - held > 8)
      fail($sformatf("disable alone: %0d decisions after the take, more than the output FIFO holds", received[1] - held));
    silenced[1] = 1'b1;
    restart_after_disable(1, fast, 700, "channel 1 alone disabled");
    wait_drained(ROTATION);
    check_counts(4'b0010);
    check_overflow(4'h0, "channel 1 alone disabled and restarted");
    check_locked(4'b0010, "channel 1 alone disabled and restarted");
    summary(4'b0010);
  endtask

  // channel 2 stops with its buffer empty while the others stream 3,000 samples more
  task automatic run_silent_mid_traffic();
    int sent [4];
    int first;
    int last;
    int worst;
    int waited;
    bit done;
    $display("channel 2 silent in mid-traffic");
    watchdog_ns = $realtime + 1000000.0;
    start_case("workload", 4'hF);
    for (int c = 0; c < channels; c++)
      if (c != 2)
        stream_repeated(c, DEFAULT_RATE, 6000);
    stream(2, FEED_RATE, DEFAULT_RATE, 400);
    wait_symbols(2, 400, 8 * ROTATION);
    first = turn_count;
    for (int c = 0; c < channels; c++)
      sent[c] = offered[c];
    keep_status(2, "channel 2 silent in mid-traffic");
    waited = 0;
    do begin
      @(posedge eq_clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < channels; c++)
        if (c != 2 && offered[c] - sent[c] < 3000)
          done = 1'b0;
    end while (!done && waited < 70000);
    last = turn_count - 1;
    if (!done || last >= TURN_LOG)
      fail($sformatf("silent channel: %0d turns and %0d cycles for 3,000 samples", last - first + 1, waited));
    // the rotation skips nothing but channel 2, and its empty turn ends on time
    worst = 0;
    for (int t = first; t <= last && t < TURN_LOG; t++) begin
      int expected;
      expected = (turn_owner[t - 1] + 1) % 4 == 2 ? 3 : (turn_owner[t - 1] + 1) % 4;
      if (turn_owner[t] != expected)
        fail($sformatf("silent channel: turn %0d went to channel %0d after channel %0d", t, turn_owner[t], turn_owner[t - 1]));
      if (turn_swap_gap[t] > worst)
        worst = turn_swap_gap[t];
    end
    if (worst > 2 * TURN_PERIOD + DECISION_SLACK)
      fail($sformatf("silent channel: %0d cycles between turns, more than %0d", worst, 2 * TURN_PERIOD + DECISION_SLACK));
    if (eq_cycle - turn_start[last] > 2 * TURN_PERIOD + DECISION_SLACK)
      fail($sformatf("silent channel: no turn for %0d cycles", eq_cycle - turn_start[last]));
    $display("  %0d turns while channel 2 was silent, up to %0d cycles apart", last - first + 1, worst);
    check_status_kept(2, "channel 2 silent in mid-traffic");
    $display("  channel 2 kept CH2_MSE %h, DD %b, lock %b", kept_mse[2], kept_flags[2][1], kept_flags[2][0]);
    stream(2, FEED_RATE, DEFAULT_RATE, 1400);
    wait_symbols(2, 600, 8 * ROTATION);
    // the other channels fall silent in turn
    silence_beside_others(0, 6);
    silence_beside_others(1, 6);
    silence_beside_others(3, 6);
    for (int c = 0; c < channels; c++)
      feed_stop[c] = feed_next[c];
    wait_drained(ROTATION);
    check_counts(4'hF);
    check_backlog(4'hF);
    check_overflow(4'h0, "channel 2 silent in mid-traffic");
    summary(4'hF);
  endtask

  function automatic string turn_sizes(int c);
    string text;
    text = "";
    for (int t = 0; t < turn_count && t < TURN_LOG; t++)
      if (turn_owner[t] == c)
        text = {text, $sformatf(" %0d", turn_size[t])};
    return text;
  endfunction

  // the same streams twice, the second time with other arrival phases and an FEC stall
  task automatic run_turn_boundary();
    string sizes [2][4];
    int moved;
    watchdog_ns = $realtime + 400000.0;
    for (int pass = 0; pass < 2; pass++) begin
      $display("turn boundaries, pass %0d", pass + 1);
      start_case("workload", 4'hF);
      if (pass == 1) begin
        feed_phase[1] -= 3 * feed_step[1];
        feed_phase[3] -= 7 * feed_step[3];
      end
      for (int c = 0; c < channels; c++)
        stream(c, FEED_RATE, DEFAULT_RATE, 600);
      if (pass == 1) begin
        wait_symbols(0, 250, 4 * ROTATION);
        ready_mode = READY_LOW;
        eq_clocks(60);
        ready_mode = READY_ALWAYS;
      end
      wait_drained(ROTATION);
      check_counts(4'hF);
      for (int c = 0; c < channels; c++) begin
        if (accepted[c] != 600)
          fail($sformatf("turn boundaries: channel %0d has %0d of 600 samples accepted", c, accepted[c]));
        sizes[pass][c] = turn_sizes(c);
        $display("  channel %0d turns:%s", c, sizes[pass][c]);
      end
    end
    moved = 0;
    for (int c = 0; c < channels; c++)
      if (sizes[1][c] != sizes[0][c])
        moved++;
    $display("  turn sizes differ on %0d channels", moved);
    if (moved == 0)
      fail("turn boundaries: every turn of the second pass ended at the same symbol as in the first");
  endtask

  // the resets start high so that their first assertion is an edge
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
    stop_streams();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    $display("run %s, eq_clk period %0.3f ns", test_name, eq_period);
    case (test_name)
      "workload": run_workload();
      "capacity": run_capacity();
      "r2_slow": run_r2_slow();
      "r2_silent": run_r2_silent();
      "r4": run_r4();
      "r5_eq": run_r5_eq();
      "r5_ahb": run_r5_ahb();
      "r6": run_r6();
      "backpressure": run_backpressure();
      "overflow": run_overflow();
      "modulations": run_modulations();
      "mode": run_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", eq_cycle);
    $display("%s: %0d eq_clk cycles, %0d mismatches, %0d failures", test_name, eq_cycle, mismatch_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d failures", test_name, error_count);
    $finish;
  end

endmodule
