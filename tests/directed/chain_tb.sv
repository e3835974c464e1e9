module chain_tb;

  parameter int FF_TAPS = 12;
  parameter int SEGMENTS = 8;
  parameter int SEED = 1;
  parameter int ROUNDS = 60;

  localparam int FF_LANES = FF_TAPS / 4;
  localparam int FB_LANES = 6;
  localparam int RECORD_BITS = 74 * FF_TAPS + 2013;
  localparam int WORDS = (RECORD_BITS + 63) / 64;
  localparam int CHAIN_BITS = 64 * WORDS;

  // record layout of the specification, section Record size and staging
  localparam int OFFSET_MSE = 268;
  localparam int OFFSET_FF_HISTORY = 299;
  localparam int OFFSET_FF_COEFFICIENT = 305;
  localparam int OFFSET_FF_SUM = OFFSET_FF_COEFFICIENT + 144 * FF_LANES;
  localparam int OFFSET_FB_HISTORY = OFFSET_FF_SUM + 152 * (FF_LANES - 1) + 116;
  localparam int OFFSET_FB_COEFFICIENT = OFFSET_FB_HISTORY + 4;
  localparam int OFFSET_FB_SUM = OFFSET_FB_COEFFICIENT + 144 * FB_LANES;
  localparam int CENTRE_TAP = FF_TAPS / 2;
  localparam int CENTRE_BIT = OFFSET_FF_COEFFICIENT + (CENTRE_TAP / 4) * 144 + (CENTRE_TAP % 4) * 36 + 16;

  localparam int SLICES = 6 + 2 * FF_LANES + 2 * FB_LANES + (CHAIN_BITS > RECORD_BITS ? 1 : 0);

  // slices in the store's order: error, loop, MSE, slicer, both histories, FF coefficients and sums, FB
  // coefficients and sums, padding; lane 0's partial sums sit last in their group
  function automatic int slice_first(input int index);
    int lane;
    if (index < 6) begin
      case (index)
        0: return 0;
        1: return 196;
        2: return OFFSET_MSE;
        3: return 289;
        4: return OFFSET_FF_HISTORY;
        default: return OFFSET_FB_HISTORY;
      endcase
    end
    lane = index - 6;
    if (lane < FF_LANES) return OFFSET_FF_COEFFICIENT + 144 * lane;
    lane -= FF_LANES;
    if (lane < FF_LANES) return lane == 0 ? OFFSET_FF_SUM + 152 * (FF_LANES - 1) : OFFSET_FF_SUM + 152 * (FF_LANES - 1 - lane);
    lane -= FF_LANES;
    if (lane < FB_LANES) return OFFSET_FB_COEFFICIENT + 144 * lane;
    lane -= FB_LANES;
    if (lane < FB_LANES) return lane == 0 ? OFFSET_FB_SUM + 152 * (FB_LANES - 1) : OFFSET_FB_SUM + 152 * (FB_LANES - 1 - lane);
    return RECORD_BITS;
  endfunction

  function automatic int slice_bits(input int index);
    int lane;
    if (index < 6) begin
      case (index)
        0: return 196;
        1: return 72;
        2: return 21;
        3: return 10;
        4: return 6;
        default: return 4;
      endcase
    end
    lane = index - 6;
    if (lane < FF_LANES) return 144;
    lane -= FF_LANES;
    if (lane < FF_LANES) return lane == 0 ? 116 : 152;
    lane -= FF_LANES;
    if (lane < FB_LANES) return 144;
    lane -= FB_LANES;
    if (lane < FB_LANES) return lane == 0 ? 116 : 152;
    return CHAIN_BITS - RECORD_BITS;
  endfunction

  // segment s holds words s W / S up to (s + 1) W / S - 1
  function automatic int segment_start(input int segment);
    return (segment * WORDS) / SEGMENTS;
  endfunction

  function automatic int segment_of(input int word);
    for (int s = 0; s < SEGMENTS; s++) begin
      if (word >= segment_start(s) && word < segment_start(s + 1)) return s;
    end
    return -1;
  endfunction

  // a slice is cut at every segment boundary inside it
  function automatic int part_count(input int index);
    return segment_of((slice_first(index) + slice_bits(index) - 1) / 64) - segment_of(slice_first(index) / 64) + 1;
  endfunction

  function automatic int part_first(input int index, input int part);
    if (part == 0) return slice_first(index);
    if (part >= part_count(index)) return slice_first(index) + slice_bits(index);
    return 64 * segment_start(segment_of(slice_first(index) / 64) + part);
  endfunction

  function automatic logic [CHAIN_BITS-1:0] reset_record();
    logic [CHAIN_BITS-1:0] record = '0;
    record[CENTRE_BIT] = 1'b1;
    record[OFFSET_MSE +: 20] = 20'hFFFFF;
    return record;
  endfunction

  // device
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;
  logic restart = 1'b0;
  logic bist_hold = 1'b0;
  logic chain_start = 1'b0;
  logic chain_write = 1'b0;
  logic [1:0] chain_prev = '0;
  logic [1:0] chain_next = '0;
  logic chain_recirculate = 1'b0;
  logic chain_reset = 1'b0;
  logic chain_busy;
  logic xchg_centre = 1'b0;
  logic [FF_LANES-1:0] ff_xchg = '0;
  logic [FB_LANES-1:0] fb_xchg = '0;
  logic [195:0] error_state_q;
  logic [71:0] loop_state_q;
  logic [20:0] mse_state_q;
  logic [9:0] slicer_state_q;
  logic [FF_LANES*296-1:0] ff_state_q;
  logic [FB_LANES*296-1:0] fb_state_q;
  logic [5:0] ff_history_q;
  logic [3:0] fb_history_q;
  logic [195:0] error_state_d;
  logic [71:0] loop_state_d;
  logic [20:0] mse_state_d;
  logic [9:0] slicer_state_d;
  logic [FF_LANES*296-1:0] ff_state_d;
  logic [FB_LANES*296-1:0] fb_state_d;
  logic [5:0] ff_history_d;
  logic [3:0] fb_history_d;
  logic [63:0] bist_a_dout;
  logic [63:0] bist_b_dout;

  always #5 clk = ~clk;

  context_store #(
    .FF_TAPS (FF_TAPS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .restart           (restart),
    .bist_hold         (bist_hold),
    .chain_start       (chain_start),
    .chain_write       (chain_write),
    .chain_prev        (chain_prev),
    .chain_next        (chain_next),
    .chain_recirculate (chain_recirculate),
    .chain_reset       (chain_reset),
    .chain_busy        (chain_busy),
    .xchg_centre       (xchg_centre),
    .error_state_q     (error_state_q),
    .error_state_d     (error_state_d),
    .loop_state_q      (loop_state_q),
    .loop_state_d      (loop_state_d),
    .mse_state_q       (mse_state_q),
    .mse_state_d       (mse_state_d),
    .slicer_state_q    (slicer_state_q),
    .slicer_state_d    (slicer_state_d),
    .ff_state_q        (ff_state_q),
    .ff_state_d        (ff_state_d),
    .ff_xchg           (ff_xchg),
    .fb_state_q        (fb_state_q),
    .fb_state_d        (fb_state_d),
    .fb_xchg           (fb_xchg),
    .ff_history_q      (ff_history_q),
    .ff_history_d      (ff_history_d),
    .fb_history_q      (fb_history_q),
    .fb_history_d      (fb_history_d),
    .bist_en           (1'b0),
    .bist_a_men        (1'b0),
    .bist_a_wen        (1'b0),
    .bist_a_ren        (1'b0),
    .bist_a_addr       (8'd0),
    .bist_a_din        (32'd0),
    .bist_a_bm         (32'd0),
    .bist_b_men        (1'b0),
    .bist_b_wen        (1'b0),
    .bist_b_ren        (1'b0),
    .bist_b_addr       (8'd0),
    .bist_b_din        (32'd0),
    .bist_b_bm         (32'd0),
    .bist_a_dout       (bist_a_dout),
    .bist_b_dout       (bist_b_dout)
  );

  // reference state
  int errors = 0;
  bit checking = 1'b0;
  bit ref_busy = 1'b0;
  int ref_step = 0;
  logic [CHAIN_BITS-1:0] ref_stage;
  logic [CHAIN_BITS-1:0] outgoing;
  logic [63:0] ref_memory [4][WORDS];
  bit ref_written [4][WORDS];
  bit ref_shifting;
  int ref_shift;
  logic [SLICES-1:0] ref_strobe;
  int shifts_seen [SEGMENTS];
  int stalls_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, message);
  endtask

  function automatic logic slice_strobe(input int index);
    int lane;
    if (index < 4) return xchg_centre;
    if (index == 4) return ff_xchg[0];
    if (index == 5) return fb_xchg[0];
    lane = index - 6;
    if (lane < FF_LANES) return ff_xchg[lane];
    lane -= FF_LANES;
    if (lane < FF_LANES) return ff_xchg[lane];
    lane -= FF_LANES;
    if (lane < FB_LANES) return fb_xchg[lane];
    lane -= FB_LANES;
    if (lane < FB_LANES) return fb_xchg[lane];
    return 1'b0;
  endfunction

  // expected enables, sampled in the middle of the cycle for the coming edge
  always_comb begin
    ref_shifting = ref_busy && ref_step >= 2 && !bist_hold;
    ref_shift = ref_step - 2;
    for (int i = 0; i < SLICES; i++) ref_strobe[i] = slice_strobe(i);
  end

  // every gate opens exactly in its segment's window or on its slice's strobe
  for (genvar i = 0; i < SLICES; i++) begin : gen_check
    for (genvar p = 0; p < part_count(i); p++) begin : gen_part
      localparam int FIRST = part_first(i, p);
      localparam int LAST = part_first(i, p + 1) - 1;
      localparam int SEGMENT = segment_of(FIRST / 64);

      initial begin
        if (dut.gen_slice[i].gen_part[p].OFFSET != FIRST || dut.gen_slice[i].gen_part[p].LENGTH != LAST - FIRST + 1)
          fail($sformatf("slice %0d part %0d holds bits %0d +%0d, expected %0d to %0d", i, p,
                         dut.gen_slice[i].gen_part[p].OFFSET, dut.gen_slice[i].gen_part[p].LENGTH, FIRST, LAST));
        if (segment_of(LAST / 64) != SEGMENT)
          fail($sformatf("slice %0d part %0d spans segments %0d and %0d", i, p, SEGMENT, segment_of(LAST / 64)));
      end

      always @(negedge clk) begin
        if (checking) begin
          if (dut.gen_slice[i].gen_part[p].u_gate_slice.en !==
              ((ref_shifting && segment_of(ref_shift) == SEGMENT) || ref_strobe[i]))
            fail($sformatf("gate of slice %0d part %0d (segment %0d) enable %b at shift %0d, shifting %b, strobe %b",
                           i, p, SEGMENT, dut.gen_slice[i].gen_part[p].u_gate_slice.en, ref_shift, ref_shifting,
                           ref_strobe[i]));
        end
      end
    end
  end

  // the reference chain: compare, then step the model to what the coming edge must give
  always @(negedge clk) begin
    logic [63:0] tail;
    logic [63:0] head;
    logic [CHAIN_BITS-1:0] reset_words;
    int segment;
    if (checking) begin
      if (dut.stage !== ref_stage) fail("staging differs from the reference");
      if (chain_busy !== ref_busy) fail($sformatf("chain_busy %b, expected %b", chain_busy, ref_busy));

      // registered selects, against the decode of the step in the same cycle
      if (dut.shift_step !== (ref_busy && ref_step >= 2))
        fail($sformatf("select of the shift steps %b at step %0d, busy %b", dut.shift_step, ref_step, ref_busy));
      for (int s = 0; s < SEGMENTS; s++) begin
        if (dut.shift_range[s] !== (segment_of(ref_step - 2) == s))
          fail($sformatf("select of segment %0d %b at step %0d", s, dut.shift_range[s], ref_step));
      end
      reset_words = reset_record();
      if (dut.reset_head !== (ref_step >= 2 && ref_step - 2 < WORDS ? reset_words[64 * (ref_step - 2) +: 64] : 64'd0))
        fail($sformatf("select of the reset record word: %h at step %0d", dut.reset_head, ref_step));

      // ports
      if (dut.b_men !== (ref_busy && ref_step < WORDS && !chain_recirculate && !chain_reset && !bist_hold && !test_en))
        fail($sformatf("port B enable %b at step %0d", dut.b_men, ref_step));
      if (dut.b_men && dut.b_addr !== {chain_next, 6'(ref_step)}) fail($sformatf("port B address %h", dut.b_addr));
      if (dut.a_men !== (ref_shifting && chain_write && !test_en))
        fail($sformatf("port A enable %b at shift %0d", dut.a_men, ref_shift));
      if (dut.a_men && dut.b_men && dut.a_addr == dut.b_addr) fail("both ports address one word");

      if (ref_shifting) begin
        segment = segment_of(ref_shift);
        shifts_seen[segment]++;
        tail = ref_stage[64 * segment_start(segment) +: 64];
        if (tail !== outgoing[64 * ref_shift +: 64])
          fail($sformatf("tail of segment %0d holds %h at shift %0d, outgoing word %h", segment, tail, ref_shift,
                         outgoing[64 * ref_shift +: 64]));
        if (dut.a_men) begin
          if (dut.a_addr !== {chain_prev, 6'(ref_shift)}) fail($sformatf("port A address %h at shift %0d", dut.a_addr, ref_shift));
          if (dut.a_din !== outgoing[64 * ref_shift +: 64])
            fail($sformatf("port A word %h at shift %0d, expected %h", dut.a_din, ref_shift, outgoing[64 * ref_shift +: 64]));
          ref_memory[chain_prev][ref_shift] = tail;
          ref_written[chain_prev][ref_shift] = 1'b1;
        end
        if (chain_recirculate) head = tail;
        else if (chain_reset) head = reset_words[64 * ref_shift +: 64];
        else head = ref_memory[chain_next][ref_shift];
        for (int w = segment_start(segment); w < segment_start(segment + 1) - 1; w++)
          ref_stage[64 * w +: 64] = ref_stage[64 * (w + 1) +: 64];
        ref_stage[64 * (segment_start(segment + 1) - 1) +: 64] = head;
      end else if (bist_hold && ref_busy) begin
        stalls_seen++;
      end

      if (test_en) begin
        ref_stage = '0;
        ref_stage[RECORD_BITS-1:0] = dut.capture[RECORD_BITS-1:0];
      end else begin
        for (int i = 0; i < SLICES; i++) begin
          if (ref_strobe[i]) begin
            for (int b = slice_first(i); b < slice_first(i) + slice_bits(i); b++) ref_stage[b] = dut.capture[b];
          end
        end
      end

      // sequencer
      if (restart) begin
        ref_busy = 1'b0;
        ref_step = 0;
      end else if (!bist_hold) begin
        if (chain_start) begin
          ref_busy = 1'b1;
          ref_step = 0;
          outgoing = ref_stage;
        end else if (ref_busy) begin
          ref_busy = ref_step != WORDS + 1;
          ref_step++;
        end
      end
    end
  end

  // stimulus, changed just after the edge
  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic new_state();
    foreach (error_state_q[b]) error_state_q[b] = 1'($urandom);
    foreach (loop_state_q[b]) loop_state_q[b] = 1'($urandom);
    foreach (mse_state_q[b]) mse_state_q[b] = 1'($urandom);
    foreach (slicer_state_q[b]) slicer_state_q[b] = 1'($urandom);
    foreach (ff_state_q[b]) ff_state_q[b] = 1'($urandom);
    foreach (fb_state_q[b]) fb_state_q[b] = 1'($urandom);
    foreach (ff_history_q[b]) ff_history_q[b] = 1'($urandom);
    foreach (fb_history_q[b]) fb_history_q[b] = 1'($urandom);
  endtask

  // the exchange as in the gap: centre and lane 0 first, lane j j cycles later
  task automatic exchange();
    new_state();
    for (int j = 0; j < FB_LANES; j++) begin
      xchg_centre = j == 0;
      ff_xchg = FF_LANES'(j < FF_LANES) << j;
      fb_xchg = FB_LANES'(1) << j;
      cycle();
    end
    xchg_centre = 1'b0;
    ff_xchg = '0;
    fb_xchg = '0;
    cycle();
  endtask

  // one chain; a stall in a chain that reads is followed by a restart, as memory test does
  task automatic chain(input bit write, input logic [1:0] prev, input logic [1:0] next, input bit recirculate,
                       input bit reset, input int stall_percent, input bit abort);
    logic [CHAIN_BITS-1:0] expected;
    int cycles = 0;
    int abort_at = $urandom_range(WORDS, 3);
    chain_write = write;
    chain_prev = prev;
    chain_next = next;
    chain_recirculate = recirculate;
    chain_reset = reset;
    if (recirculate) expected = ref_stage;
    else if (reset) expected = reset_record();
    else for (int w = 0; w < WORDS; w++) expected[64 * w +: 64] = ref_memory[next][w];
    chain_start = 1'b1;
    cycle();
    chain_start = 1'b0;
    while (chain_busy) begin
      bist_hold = abort ? cycles == abort_at : $urandom_range(99) < stall_percent;
      if (abort && bist_hold) begin
        cycle();
        restart = 1'b1;
        cycle();
        restart = 1'b0;
        bist_hold = 1'b0;
        cycle();
        if (chain_busy) fail("chain still busy after restart");
        ref_stage = dut.stage;
        return;
      end
      cycles++;
      cycle();
    end
    bist_hold = 1'b0;
    cycle();
    if (dut.stage !== expected) fail($sformatf("record after the chain (write %b, prev %0d, next %0d, recirculate %b, reset %b) is wrong",
                                              write, prev, next, recirculate, reset));
  endtask

  function automatic bit readable(input int channel);
    for (int w = 0; w < WORDS; w++) if (!ref_written[channel][w]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int kind;
    int next;
    int prev;
    bit write;
    void'($urandom(SEED));
    new_state();
    repeat (3) cycle();
    rst_n = 1'b1;
    cycle();
    ref_stage = dut.stage;
    checking = 1'b1;

    // every gate opens in test mode
    test_en = 1'b1;
    cycle();
    test_en = 1'b0;
    cycle();

    // the reset record, then a record of each channel through the chain
    chain(1'b0, 2'd0, 2'd0, 1'b0, 1'b1, 20, 1'b0);
    for (int c = 0; c < 4; c++) begin
      exchange();
      chain(1'b1, 2'(c), 2'(c), 1'b0, 1'b1, 0, 1'b0);
    end

    for (int round = 0; round < ROUNDS; round++) begin
      if ($urandom_range(2) != 0) exchange();
      kind = $urandom_range(5);
      write = $urandom_range(3) != 0;
      prev = $urandom_range(3);
      next = $urandom_range(3);
      if (kind < 3) begin
        if (write && next == prev) next = (prev + 1 + $urandom_range(2)) % 4;
        if (readable(next)) chain(write, 2'(prev), 2'(next), 1'b0, 1'b0, 0, 1'b0);
      end else if (kind == 3) begin
        chain(write, 2'(prev), 2'(prev), 1'b1, 1'b0, $urandom_range(1) * 25, 1'b0);
      end else if (kind == 4) begin
        chain(write, 2'(prev), 2'(next), 1'b0, 1'b1, $urandom_range(1) * 25, 1'b0);
      end else begin
        if (write && next == prev) next = (prev + 1) % 4;
        if (readable(next)) chain(write, 2'(prev), 2'(next), 1'b0, 1'b0, 0, 1'b1);
      end
      if ($urandom_range(9) == 0) begin
        test_en = 1'b1;
        cycle();
        test_en = 1'b0;
        cycle();
      end
    end

    // the last records come back through port B unchanged
    for (int c = 0; c < 4; c++) begin
      if (readable(c)) chain(1'b0, 2'((c + 1) % 4), 2'(c), 1'b0, 1'b0, 0, 1'b0);
    end

    for (int s = 0; s < SEGMENTS; s++) if (shifts_seen[s] == 0) fail($sformatf("segment %0d never shifted", s));
    if (stalls_seen == 0) fail("no stall seen");
    checking = 1'b0;
    $display("chain_tb FF_TAPS %0d, %0d words in %0d segments, %0d stalled cycles, %0d errors", FF_TAPS, WORDS,
             SEGMENTS, stalls_seen, errors);
    if (errors != 0) $fatal(1, "CHAIN FAIL");
    $display("CHAIN PASS");
    $finish;
  end

endmodule
