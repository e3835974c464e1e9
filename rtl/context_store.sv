module context_store #(
  parameter int FF_TAPS = 16,
  parameter int FF_LANES = FF_TAPS / 4,
  parameter int FB_LANES = 6,
  parameter int SEGMENTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    restart,
  input  logic                    bist_hold,
  input  logic                    chain_start,
  input  logic                    chain_write,
  input  logic [1:0]              chain_prev,
  input  logic [1:0]              chain_next,
  input  logic                    chain_recirculate,
  input  logic                    chain_reset,
  output logic                    chain_busy,
  input  logic                    xchg_centre,
  input  logic [195:0]            error_state_q,
  output logic [195:0]            error_state_d,
  input  logic [71:0]             loop_state_q,
  output logic [71:0]             loop_state_d,
  input  logic [20:0]             mse_state_q,
  output logic [20:0]             mse_state_d,
  input  logic [9:0]              slicer_state_q,
  output logic [9:0]              slicer_state_d,
  input  logic [FF_LANES*296-1:0] ff_state_q,
  output logic [FF_LANES*296-1:0] ff_state_d,
  input  logic [FF_LANES-1:0]     ff_xchg,
  input  logic [FB_LANES*296-1:0] fb_state_q,
  output logic [FB_LANES*296-1:0] fb_state_d,
  input  logic [FB_LANES-1:0]     fb_xchg,
  input  logic [5:0]              ff_history_q,
  output logic [5:0]              ff_history_d,
  input  logic [3:0]              fb_history_q,
  output logic [3:0]              fb_history_d,
  input  logic                    bist_en,
  input  logic                    bist_a_men,
  input  logic                    bist_a_wen,
  input  logic                    bist_a_ren,
  input  logic [7:0]              bist_a_addr,
  input  logic [31:0]             bist_a_din,
  input  logic [31:0]             bist_a_bm,
  input  logic                    bist_b_men,
  input  logic                    bist_b_wen,
  input  logic                    bist_b_ren,
  input  logic [7:0]              bist_b_addr,
  input  logic [31:0]             bist_b_din,
  input  logic [31:0]             bist_b_bm,
  output logic [63:0]             bist_a_dout,
  output logic [63:0]             bist_b_dout
);

  // record layout, bit 0 of word 0 first
  localparam int ERROR_BITS = 196;
  localparam int LOOP_BITS = 72;
  localparam int MSE_BITS = 21;
  localparam int SLICER_BITS = 10;
  localparam int FF_HISTORY_BITS = 6;
  localparam int FB_HISTORY_BITS = 4;
  localparam int COEFFICIENT_BITS = 144;
  localparam int SUM_BITS = 152;
  localparam int HEAD_SUM_BITS = 116;

  localparam int OFFSET_ERROR = 0;
  localparam int OFFSET_LOOP = OFFSET_ERROR + ERROR_BITS;
  localparam int OFFSET_MSE = OFFSET_LOOP + LOOP_BITS;
  localparam int OFFSET_SLICER = OFFSET_MSE + MSE_BITS;
  localparam int OFFSET_FF_HISTORY = OFFSET_SLICER + SLICER_BITS;
  localparam int OFFSET_FF_COEFFICIENT = OFFSET_FF_HISTORY + FF_HISTORY_BITS;
  localparam int OFFSET_FF_SUM = OFFSET_FF_COEFFICIENT + FF_LANES * COEFFICIENT_BITS;
  localparam int OFFSET_FB_HISTORY = OFFSET_FF_SUM + (FF_LANES - 1) * SUM_BITS + HEAD_SUM_BITS;
  localparam int OFFSET_FB_COEFFICIENT = OFFSET_FB_HISTORY + FB_HISTORY_BITS;
  localparam int OFFSET_FB_SUM = OFFSET_FB_COEFFICIENT + FB_LANES * COEFFICIENT_BITS;
  localparam int RECORD_BITS = OFFSET_FB_SUM + (FB_LANES - 1) * SUM_BITS + HEAD_SUM_BITS;
  localparam int WORDS = (RECORD_BITS + 63) / 64;
  localparam int CHAIN_BITS = 64 * WORDS;

  // FF lanes go out and back towards the west, FB lanes towards the east
  function automatic int ff_sum_offset(input int lane);
    return lane == 0 ? OFFSET_FF_SUM + (FF_LANES - 1) * SUM_BITS : OFFSET_FF_SUM + (FF_LANES - 1 - lane) * SUM_BITS;
  endfunction

  function automatic int fb_sum_offset(input int lane);
    return lane == 0 ? OFFSET_FB_SUM + (FB_LANES - 1) * SUM_BITS : OFFSET_FB_SUM + (FB_LANES - 1 - lane) * SUM_BITS;
  endfunction

  // reset record: centre tap 1.0 and the largest MSE
  localparam int CENTRE_TAP = FF_TAPS / 2;
  localparam int CENTRE_BIT = OFFSET_FF_COEFFICIENT + (CENTRE_TAP / 4) * COEFFICIENT_BITS + (CENTRE_TAP % 4) * 36 + 16;
  localparam logic [4095:0] RESET_RECORD = (4096'(1) << CENTRE_BIT) | (4096'(20'hFFFFF) << OFFSET_MSE);

  // sequencer: reads in steps 0 to WORDS-1, shifts and writes two steps later
  logic [6:0] step;
  logic [6:0] step_next;
  logic       busy_next;
  logic [5:0] read_index;
  logic [5:0] shift_index;
  logic       reading;
  logic       shifting;
  logic       read_pending;

  always_comb begin
    busy_next = chain_busy;
    step_next = step;
    if (restart) begin
      busy_next = 1'b0;
      step_next = '0;
    end else if (!bist_hold) begin
      if (chain_start) begin
        busy_next = 1'b1;
        step_next = '0;
      end else if (chain_busy) begin
        busy_next = step != 7'(WORDS + 1);
        step_next = step + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_busy <= 1'b0;
      step <= '0;
    end else begin
      chain_busy <= busy_next;
      step <= step_next;
    end
  end

  assign read_index = step[5:0];
  assign shift_index = 6'(step - 7'd2);
  assign reading = chain_busy & (step < 7'(WORDS)) & ~chain_recirculate & ~chain_reset;

  // segments of consecutive words, each shifting only while the shift index is in its own words
  function automatic int segment_first(input int segment);
    return segment * WORDS / SEGMENTS;
  endfunction

  function automatic int segment_of(input int word);
    int segment = 0;
    for (int s = 1; s < SEGMENTS; s++) begin
      if (word >= segment_first(s)) segment = s;
    end
    return segment;
  endfunction

  function automatic logic [SEGMENTS-1:0] range_at(input logic [6:0] at_step);
    logic [5:0] index;
    logic [SEGMENTS-1:0] in_segment;
    index = 6'(at_step - 7'd2);
    for (int s = 0; s < SEGMENTS; s++) begin
      in_segment[s] = (index >= 6'(segment_first(s))) & (index < 6'(segment_first(s + 1)));
    end
    return in_segment;
  endfunction

  // The selects are registers loaded from the next step, so that they hold in every cycle what the decode
  // of step gives, and the decode no longer sits in front of the wires across the staging, which failed at
  // 150 MHz. The shift steps take one register, since a copy for each segment kept synthesis from sharing
  // the head's terms and cost about 3,400 um2. A stall still acts in its own cycle.
  logic                shift_step;
  logic [SEGMENTS-1:0] shift_range;
  logic [SEGMENTS-1:0] window;

  assign shifting = shift_step & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_step <= 1'b0;
      shift_range <= range_at('0);
    end else begin
      shift_step <= busy_next & (step_next >= 7'd2);
      shift_range <= range_at(step_next);
    end
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_window
    assign window[s] = shifting & shift_range[s];
  end

  // SRAM ports
  logic        a_men;
  logic [7:0]  a_addr;
  logic [63:0] a_din;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [63:0] a_dout;
  logic [63:0] b_dout;
  logic [CHAIN_BITS-1:0] stage;
  logic [63:0] tail;

  assign a_men = shifting & chain_write & ~bist_hold & ~test_en;
  assign a_addr = {chain_prev, shift_index};
  assign a_din = tail;
  assign b_men = reading & ~bist_hold & ~test_en;
  assign b_addr = {chain_next, read_index};

  sram_2p_256x32 u_ram [1:0] (
    .clk         (clk),
    .test_en     (test_en),
    .a_men       (a_men),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_bm        ({64{1'b1}}),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (b_addr),
    .b_din       ({64{1'b0}}),
    .b_bm        ({64{1'b0}}),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_a_bm   (bist_a_bm),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .bist_b_bm   (bist_b_bm)
  );

  assign bist_a_dout = a_dout;
  assign bist_b_dout = b_dout;

  // read data registered at the macro pins
  logic [63:0] read_data;
  logic        clk_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= b_men;
    end
  end

  clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= b_dout;
  end

  // the shifting segment's tail goes to port A
  always_comb begin
    tail = stage[63:0];
    for (int s = 1; s < SEGMENTS; s++) begin
      if (shift_range[s]) tail = stage[64*segment_first(s) +: 64];
    end
  end

  // reset record words with a bit set, each selected by a register decoded one step ahead
  logic [WORDS-1:0] reset_word;
  logic [63:0]      reset_head;

  for (genvar w = 0; w < WORDS; w++) begin : gen_reset_word
    if (RESET_RECORD[64*w +: 64] != '0) begin : gen_select
      logic selected;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          selected <= 1'b0;
        end else begin
          selected <= 6'(step_next - 7'd2) == 6'(w);
        end
      end

      assign reset_word[w] = selected;
    end else begin : gen_clear
      assign reset_word[w] = 1'b0;
    end
  end

  always_comb begin
    reset_head = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (reset_word[w]) reset_head = reset_head | RESET_RECORD[64*w +: 64];
    end
  end

  // one head for every segment: the next record, the reset record or the segment's own tail
  logic [63:0]           head;
  logic [CHAIN_BITS-1:0] shifted;
  logic [CHAIN_BITS-1:0] capture;

  always_comb begin
    if (chain_recirculate) begin
      head = tail;
    end else if (chain_reset) begin
      head = reset_head;
    end else begin
      head = read_data;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : gen_shift
    if (w + 1 == segment_first(segment_of(w) + 1)) begin : gen_head
      assign shifted[64*w +: 64] = head;
    end else begin : gen_body
      assign shifted[64*w +: 64] = stage[64*(w+1) +: 64];
    end
  end

  // active state in record order
  assign capture[OFFSET_ERROR +: ERROR_BITS] = error_state_q;
  assign capture[OFFSET_LOOP +: LOOP_BITS] = loop_state_q;
  assign capture[OFFSET_MSE +: MSE_BITS] = mse_state_q;
  assign capture[OFFSET_SLICER +: SLICER_BITS] = slicer_state_q;
  assign capture[OFFSET_FF_HISTORY +: FF_HISTORY_BITS] = ff_history_q;
  assign capture[OFFSET_FB_HISTORY +: FB_HISTORY_BITS] = fb_history_q;

  for (genvar j = 0; j < FF_LANES; j++) begin : gen_ff_capture
    assign capture[OFFSET_FF_COEFFICIENT + j*COEFFICIENT_BITS +: COEFFICIENT_BITS] = ff_state_q[296*j +: COEFFICIENT_BITS];
    if (j == 0) begin : gen_head
      assign capture[ff_sum_offset(0) +: HEAD_SUM_BITS] = ff_state_q[296 - HEAD_SUM_BITS +: HEAD_SUM_BITS];
    end else begin : gen_sum
      assign capture[ff_sum_offset(j) +: SUM_BITS] = ff_state_q[296*j + COEFFICIENT_BITS +: SUM_BITS];
    end
  end

  for (genvar j = 0; j < FB_LANES; j++) begin : gen_fb_capture
    assign capture[OFFSET_FB_COEFFICIENT + j*COEFFICIENT_BITS +: COEFFICIENT_BITS] = fb_state_q[296*j +: COEFFICIENT_BITS];
    if (j == 0) begin : gen_head
      assign capture[fb_sum_offset(0) +: HEAD_SUM_BITS] = fb_state_q[296 - HEAD_SUM_BITS +: HEAD_SUM_BITS];
    end else begin : gen_sum
      assign capture[fb_sum_offset(j) +: SUM_BITS] = fb_state_q[296*j + COEFFICIENT_BITS +: SUM_BITS];
    end
  end

  if (CHAIN_BITS > RECORD_BITS) begin : gen_pad_capture
    assign capture[CHAIN_BITS-1:RECORD_BITS] = '0;
  end

  // staging registers, one clock gate per slice and segment
  function automatic int slice_count();
    return 6 + 2 * FF_LANES + 2 * FB_LANES + (CHAIN_BITS > RECORD_BITS ? 1 : 0);
  endfunction

  function automatic int slice_offset(input int index);
    if (index == 0) return OFFSET_ERROR;
    if (index == 1) return OFFSET_LOOP;
    if (index == 2) return OFFSET_MSE;
    if (index == 3) return OFFSET_SLICER;
    if (index == 4) return OFFSET_FF_HISTORY;
    if (index == 5) return OFFSET_FB_HISTORY;
    if (index < 6 + FF_LANES) return OFFSET_FF_COEFFICIENT + (index - 6) * COEFFICIENT_BITS;
    if (index < 6 + 2 * FF_LANES) return ff_sum_offset(index - 6 - FF_LANES);
    if (index < 6 + 2 * FF_LANES + FB_LANES) return OFFSET_FB_COEFFICIENT + (index - 6 - 2 * FF_LANES) * COEFFICIENT_BITS;
    if (index < 6 + 2 * FF_LANES + 2 * FB_LANES) return fb_sum_offset(index - 6 - 2 * FF_LANES - FB_LANES);
    return RECORD_BITS;
  endfunction

  function automatic int slice_length(input int index);
    if (index == 0) return ERROR_BITS;
    if (index == 1) return LOOP_BITS;
    if (index == 2) return MSE_BITS;
    if (index == 3) return SLICER_BITS;
    if (index == 4) return FF_HISTORY_BITS;
    if (index == 5) return FB_HISTORY_BITS;
    if (index < 6 + FF_LANES) return COEFFICIENT_BITS;
    if (index == 6 + FF_LANES) return HEAD_SUM_BITS;
    if (index < 6 + 2 * FF_LANES) return SUM_BITS;
    if (index < 6 + 2 * FF_LANES + FB_LANES) return COEFFICIENT_BITS;
    if (index == 6 + 2 * FF_LANES + FB_LANES) return HEAD_SUM_BITS;
    if (index < 6 + 2 * FF_LANES + 2 * FB_LANES) return SUM_BITS;
    return CHAIN_BITS - RECORD_BITS;
  endfunction

  localparam int SLICES = slice_count();

  logic [SLICES-1:0] strobe;

  assign strobe[0] = xchg_centre;
  assign strobe[1] = xchg_centre;
  assign strobe[2] = xchg_centre;
  assign strobe[3] = xchg_centre;
  assign strobe[4] = ff_xchg[0];
  assign strobe[5] = fb_xchg[0];
  assign strobe[6 +: FF_LANES] = ff_xchg;
  assign strobe[6 + FF_LANES +: FF_LANES] = ff_xchg;
  assign strobe[6 + 2*FF_LANES +: FB_LANES] = fb_xchg;
  assign strobe[6 + 2*FF_LANES + FB_LANES +: FB_LANES] = fb_xchg;

  if (CHAIN_BITS > RECORD_BITS) begin : gen_pad_strobe
    assign strobe[SLICES-1] = 1'b0;
  end

  // A slice is cut at every segment boundary inside it, so that no flop is clocked outside its own
  // segment's window and none needs a hold multiplexer. A short end of a long slice (down to one flop)
  // keeps its own gate, since sharing one would clock the rest of the slice in the other window too.
  function automatic int part_count(input int index);
    return segment_of((slice_offset(index) + slice_length(index) - 1) / 64) - segment_of(slice_offset(index) / 64) + 1;
  endfunction

  function automatic int part_offset(input int index, input int part);
    if (part == 0) return slice_offset(index);
    if (part == part_count(index)) return slice_offset(index) + slice_length(index);
    return 64 * segment_first(segment_of(slice_offset(index) / 64) + part);
  endfunction

  for (genvar i = 0; i < SLICES; i++) begin : gen_slice
    for (genvar p = 0; p < part_count(i); p++) begin : gen_part
      localparam int OFFSET = part_offset(i, p);
      localparam int LENGTH = part_offset(i, p + 1) - OFFSET;
      localparam int SEGMENT = segment_of(OFFSET / 64);

      logic clk_slice;

      clock_gate u_gate_slice (
        .clk     (clk),
        .en      (window[SEGMENT] | strobe[i]),
        .test_en (test_en),
        .gclk    (clk_slice)
      );

      logic [LENGTH-1:0] slice;

      always_ff @(posedge clk_slice) begin
        if (shifting) begin
          slice <= shifted[OFFSET +: LENGTH];
        end else begin
          slice <= capture[OFFSET +: LENGTH];
        end
      end

      assign stage[OFFSET +: LENGTH] = slice;
    end
  end

  // incoming state to the units
  assign error_state_d = stage[OFFSET_ERROR +: ERROR_BITS];
  assign loop_state_d = stage[OFFSET_LOOP +: LOOP_BITS];
  assign mse_state_d = stage[OFFSET_MSE +: MSE_BITS];
  assign slicer_state_d = stage[OFFSET_SLICER +: SLICER_BITS];
  assign ff_history_d = stage[OFFSET_FF_HISTORY +: FF_HISTORY_BITS];
  assign fb_history_d = stage[OFFSET_FB_HISTORY +: FB_HISTORY_BITS];

  // P_0 and Q_1 are rebuilt by every issue, so they are not kept
  for (genvar j = 0; j < FF_LANES; j++) begin : gen_ff_state
    assign ff_state_d[296*j +: COEFFICIENT_BITS] = stage[OFFSET_FF_COEFFICIENT + j*COEFFICIENT_BITS +: COEFFICIENT_BITS];
    if (j == 0) begin : gen_head
      assign ff_state_d[COEFFICIENT_BITS +: 36] = '0;
      assign ff_state_d[296 - HEAD_SUM_BITS +: HEAD_SUM_BITS] = stage[ff_sum_offset(0) +: HEAD_SUM_BITS];
    end else begin : gen_sum
      assign ff_state_d[296*j + COEFFICIENT_BITS +: SUM_BITS] = stage[ff_sum_offset(j) +: SUM_BITS];
    end
  end

  for (genvar j = 0; j < FB_LANES; j++) begin : gen_fb_state
    assign fb_state_d[296*j +: COEFFICIENT_BITS] = stage[OFFSET_FB_COEFFICIENT + j*COEFFICIENT_BITS +: COEFFICIENT_BITS];
    if (j == 0) begin : gen_head
      assign fb_state_d[COEFFICIENT_BITS +: 36] = '0;
      assign fb_state_d[296 - HEAD_SUM_BITS +: HEAD_SUM_BITS] = stage[fb_sum_offset(0) +: HEAD_SUM_BITS];
    end else begin : gen_sum
      assign fb_state_d[296*j + COEFFICIENT_BITS +: SUM_BITS] = stage[fb_sum_offset(j) +: SUM_BITS];
    end
  end

  port_conflict : assert property (@(posedge clk) disable iff (!rst_n) (a_men && b_men) |-> a_addr != b_addr);
  read_behind_write : assert property (@(posedge clk) disable iff (!rst_n) (chain_busy && chain_write && b_men) |-> chain_next != chain_prev);
  exchange_outside_chain : assert property (@(posedge clk) disable iff (!rst_n) (|strobe) |-> !chain_busy);
  one_segment_shifts : assert property (@(posedge clk) disable iff (!rst_n) shifting |-> $onehot(window));
  selects_follow_step : assert property (@(posedge clk) disable iff (!rst_n)
      shift_step == (chain_busy & (step >= 7'd2)) && shift_range == range_at(step)
      && reset_head == RESET_RECORD[64*shift_index +: 64]);

endmodule
