module error_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               advance,
  input  logic               restart,
  input  logic               xchg,
  input  logic [195:0]       state_d,
  output logic [195:0]       state_q,
  input  logic [1:0]         cur_chan,
  input  logic [2:0]         modulation,
  input  logic [21:0]        radius,
  input  logic [3:0]         mu_ff_cma,
  input  logic [3:0]         mu_ff_dd,
  input  logic [3:0]         mu_fb,
  input  logic               issue,
  input  logic               y_valid,
  input  logic               z_valid,
  input  logic signed [17:0] z_re,
  input  logic signed [17:0] z_im,
  input  logic signed [4:0]  q_re,
  input  logic signed [4:0]  q_im,
  input  logic [3:0]         dec_i,
  input  logic [3:0]         dec_q,
  input  logic               mode_dd,
  input  logic               lock,
  input  logic signed [11:0] back_cosine,
  input  logic signed [11:0] back_sine,
  output logic               e_dd_valid,
  output logic signed [17:0] e_dd_re,
  output logic signed [17:0] e_dd_im,
  output logic               pd_valid,
  output logic signed [23:0] pd,
  output logic signed [18:0] e_re,
  output logic signed [18:0] e_im,
  output logic signed [13:0] eps_ff_re,
  output logic signed [13:0] eps_ff_im,
  output logic signed [13:0] eps_fb_re,
  output logic signed [13:0] eps_fb_im,
  output logic               push,
  output logic [10:0]        push_data
);

  // valid_k marks a symbol in cycle I+k, slot_k the issue slot in cycle I+k. A register loaded
  // for a symbol keeps its value for the four cycles until the next symbol loads it.
  logic valid_7;
  logic valid_9;
  logic valid_10;
  logic valid_11;
  logic valid_12;
  logic valid_13;
  logic slot_0;
  logic slot_1;
  logic slot_2;

  logic clk_valid;
  logic clk_config;
  logic clk_push;
  logic clk_squares;
  logic clk_7;
  logic clk_operands;
  logic clk_products;
  logic clk_rotated;
  logic clk_rounded;
  logic clk_ff_queue;
  logic clk_fb_queue;
  logic clk_ff_out;
  logic clk_fb_out;

  logic signed [11:0] zs_re;
  logic signed [11:0] zs_im;
  logic signed [17:0] square_re_high;
  logic signed [17:0] square_re_low;
  logic signed [17:0] square_im_high;
  logic signed [17:0] square_im_low;
  logic signed [24:0] excess;

  logic signed [18:0] grid_re;
  logic signed [18:0] grid_im;
  logic signed [20:0] cross_im_re_high;
  logic signed [20:0] cross_im_re_low;
  logic signed [20:0] cross_re_im_high;
  logic signed [20:0] cross_re_im_low;
  logic signed [23:0] pd_raw;
  logic               mode_8;

  // configuration of the symbol, taken in cycle I+3 and I+7 and for the last step in I+11
  logic [2:0]         symbol_modulation;
  logic [21:0]        symbol_radius;
  logic [3:0]         symbol_mu_ff_cma;
  logic [3:0]         symbol_mu_ff_dd;
  logic [3:0]         symbol_mu_fb;
  logic [3:0]         mu_fb_8;
  logic [3:0]         mu_ff_8;
  logic [3:0]         mu_ff_11;

  // two multipliers shared by the CMA error and the back-rotation
  logic signed [18:0] operand_re;
  logic signed [18:0] operand_im;
  logic signed [11:0] factor_re;
  logic signed [11:0] factor_im;
  logic signed [24:0] product_re_high;
  logic signed [24:0] product_re_low;
  logic signed [24:0] product_im_high;
  logic signed [24:0] product_im_low;
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;
  logic signed [17:0] e_cma_re;
  logic signed [17:0] e_cma_im;

  logic signed [17:0] fb_rounded_re;
  logic signed [17:0] fb_rounded_im;
  logic [27:0]        eps_fb_next;

  logic signed [30:0] rotated;
  logic [4:0]         ff_shift;
  logic signed [19:0] ff_rounded;
  logic signed [13:0] eps_ff_first;
  logic [27:0]        eps_ff_next;

  logic [111:0] ff_queue;
  logic [83:0]  fb_queue;
  logic [2:0]   ff_count;
  logic [1:0]   fb_count;
  logic         ff_pop;
  logic         ff_push;
  logic         fb_pop;
  logic         fb_push;
  logic [2:0]   ff_write;
  logic [1:0]   fb_write;

  // rnd(value, shift) ties away from zero; sticky adds bits already shifted out below value
  function automatic logic signed [20:0] round_shift(
    input logic signed [20:0] value,
    input logic [4:0]         shift,
    input logic               sticky
  );
    logic [20:0]        below;
    logic               half;
    logic               rest;
    logic signed [20:0] truncated;
    below = (21'd1 << shift) - 21'd1;
    half = |(value & (below ^ (below >> 1)));
    rest = sticky | (|(value & (below >> 1)));
    truncated = value >>> shift;
    return truncated + {20'd0, half & (~value[20] | rest)};
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [20:0] value);
    if (value[20:17] == {4{value[20]}}) begin
      return value[17:0];
    end
    return {value[20], {17{~value[20]}}};
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [20:0] value);
    if (value[20:13] == {8{value[20]}}) begin
      return value[13:0];
    end
    return {value[20], {13{~value[20]}}};
  endfunction

  // clock gates
  // reset opens the gate, so that a reset held from power-up also acts through a clock edge
  clock_gate u_gate_valid (
    .clk     (clk),
    .en      (advance | restart | xchg | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_valid)
  );

  clock_gate u_gate_config (
    .clk     (clk),
    .en      (advance & y_valid),
    .test_en (test_en),
    .gclk    (clk_config)
  );

  clock_gate u_gate_push (
    .clk     (clk),
    .en      ((advance & valid_7) | push | restart | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_push)
  );

  clock_gate u_gate_squares (
    .clk     (clk),
    .en      (advance & z_valid),
    .test_en (test_en),
    .gclk    (clk_squares)
  );

  clock_gate u_gate_7 (
    .clk     (clk),
    .en      (advance & valid_7),
    .test_en (test_en),
    .gclk    (clk_7)
  );

  clock_gate u_gate_operands (
    .clk     (clk),
    .en      (advance & (valid_7 | valid_9 | valid_10)),
    .test_en (test_en),
    .gclk    (clk_operands)
  );

  clock_gate u_gate_products (
    .clk     (clk),
    .en      (advance & ((e_dd_valid & ~mode_8) | valid_10 | valid_11)),
    .test_en (test_en),
    .gclk    (clk_products)
  );

  clock_gate u_gate_rotated (
    .clk     (clk),
    .en      (advance & (valid_10 | valid_11 | valid_12)),
    .test_en (test_en),
    .gclk    (clk_rotated)
  );

  clock_gate u_gate_rounded (
    .clk     (clk),
    .en      (advance & valid_12),
    .test_en (test_en),
    .gclk    (clk_rounded)
  );

  clock_gate u_gate_ff_queue (
    .clk     (clk),
    .en      (xchg | ff_pop | ff_push),
    .test_en (test_en),
    .gclk    (clk_ff_queue)
  );

  clock_gate u_gate_fb_queue (
    .clk     (clk),
    .en      (xchg | fb_pop | fb_push),
    .test_en (test_en),
    .gclk    (clk_fb_queue)
  );

  clock_gate u_gate_ff_out (
    .clk     (clk),
    .en      (ff_pop),
    .test_en (test_en),
    .gclk    (clk_ff_out)
  );

  clock_gate u_gate_fb_out (
    .clk     (clk),
    .en      (fb_pop),
    .test_en (test_en),
    .gclk    (clk_fb_out)
  );

  // symbol and slot valid pipeline, queue occupancy
  assign ff_pop = advance & issue;
  assign ff_push = advance & valid_13;
  assign fb_pop = advance & slot_2;
  assign fb_push = advance & valid_10;

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      e_dd_valid <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
      valid_13 <= 1'b0;
      slot_0 <= 1'b0;
      slot_1 <= 1'b0;
      slot_2 <= 1'b0;
      ff_count <= 3'd4;
      fb_count <= 2'd3;
    end else if (restart) begin
      valid_7 <= 1'b0;
      e_dd_valid <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
      valid_13 <= 1'b0;
      slot_0 <= 1'b0;
      slot_1 <= 1'b0;
      slot_2 <= 1'b0;
      ff_count <= 3'd4;
      fb_count <= 2'd3;
    end else if (xchg) begin
      ff_count <= 3'd4;
      fb_count <= 2'd3;
    end else if (advance) begin
      valid_7 <= z_valid;
      e_dd_valid <= valid_7;
      valid_9 <= e_dd_valid;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
      valid_12 <= valid_11;
      valid_13 <= valid_12;
      slot_0 <= issue;
      slot_1 <= slot_0;
      slot_2 <= slot_1;
      ff_count <= ff_count - {2'd0, ff_pop} + {2'd0, ff_push};
      fb_count <= fb_count - {1'b0, fb_pop} + {1'b0, fb_push};
    end
  end

  assign pd_valid = e_dd_valid;

  // decision to the output queue, one cycle per symbol whatever the hold
  always_ff @(posedge clk_push or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= advance & valid_7 & ~restart;
    end
  end

  // configuration of the symbol, taken before a turn boundary without a swap can change it
  always_ff @(posedge clk_config) begin
    symbol_modulation <= modulation;
    symbol_radius <= radius;
    symbol_mu_ff_cma <= mu_ff_cma;
    symbol_mu_ff_dd <= mu_ff_dd;
    symbol_mu_fb <= mu_fb;
  end

  // cycle I+6: squares of z >> 6, halves of six bits
  assign zs_re = z_re[17:6];
  assign zs_im = z_im[17:6];

  always_ff @(posedge clk_squares) begin
    square_re_high <= zs_re * $signed(zs_re[11:6]);
    square_re_low <= zs_re * $signed({1'b0, zs_re[5:0]});
    square_im_high <= zs_im * $signed(zs_im[11:6]);
    square_im_low <= zs_im * $signed({1'b0, zs_im[5:0]});
  end

  // cycle I+7: decision error, phase detector products with q split at bit 2, power less radius
  always_comb begin
    case (symbol_modulation)
      3'd0: begin
        grid_re = 19'(q_re) <<< 13;
        grid_im = 19'(q_im) <<< 13;
      end
      3'd1, 3'd2: begin
        grid_re = 19'(q_re) <<< 12;
        grid_im = 19'(q_im) <<< 12;
      end
      default: begin
        grid_re = 19'(q_re) <<< 11;
        grid_im = 19'(q_im) <<< 11;
      end
    endcase
  end

  assign excess = ((square_re_high + square_im_high) <<< 6) + square_re_low + square_im_low - $signed({3'd0, symbol_radius});

  always_ff @(posedge clk_7) begin
    e_dd_re <= saturate_18(21'(z_re) - 21'(grid_re));
    e_dd_im <= saturate_18(21'(z_im) - 21'(grid_im));
    cross_im_re_high <= z_im * $signed(q_re[4:2]);
    cross_im_re_low <= z_im * $signed({1'b0, q_re[1:0]});
    cross_re_im_high <= z_re * $signed(q_im[4:2]);
    cross_re_im_low <= z_re * $signed({1'b0, q_im[1:0]});
    mode_8 <= mode_dd;
    mu_fb_8 <= symbol_mu_fb;
    mu_ff_8 <= mode_dd ? symbol_mu_ff_dd : symbol_mu_ff_cma;
    push_data <= {cur_chan, lock, dec_q, dec_i};
  end

  // cycle I+8: phase detector out
  assign pd_raw = ((cross_im_re_high - cross_re_im_high) <<< 2) + cross_im_re_low - cross_re_im_low;
  assign pd = mode_8 ? pd_raw : 24'sd0;

  // multiplier operands: w and z >> 6 for I+8, e and C, S for I+10, e and S, C for I+11;
  // the operand register holds e in cycles I+10 and I+11
  always_ff @(posedge clk_operands) begin
    if (valid_7) begin
      operand_re <= excess[24:6];
      operand_im <= excess[24:6];
      factor_re <= zs_re;
      factor_im <= zs_im;
    end else if (valid_9) begin
      operand_re <= mode_8 ? 19'(e_dd_re) : 19'(e_cma_re);
      operand_im <= mode_8 ? 19'(e_dd_im) : 19'(e_cma_im);
      factor_re <= back_cosine;
      factor_im <= back_sine;
    end else begin
      factor_re <= back_sine;
      factor_im <= back_cosine;
    end
  end

  // partial products, the factor split in halves of six bits
  always_ff @(posedge clk_products) begin
    product_re_high <= operand_re * $signed(factor_re[11:6]);
    product_re_low <= operand_re * $signed({1'b0, factor_re[5:0]});
    product_im_high <= operand_im * $signed(factor_im[11:6]);
    product_im_low <= operand_im * $signed({1'b0, factor_im[5:0]});
  end

  assign e_re = operand_re;
  assign e_im = operand_im;

  assign sum_re = (product_re_high <<< 6) + product_re_low;
  assign sum_im = (product_im_high <<< 6) + product_im_low;

  // cycle I+9: CMA error, rnd(zs * w, 10)
  assign e_cma_re = saturate_18(sum_re[30:10] + {20'd0, sum_re[9] & (~sum_re[30] | (|sum_re[8:0]))});
  assign e_cma_im = saturate_18(sum_im[30:10] + {20'd0, sum_im[9] & (~sum_im[30] | (|sum_im[8:0]))});

  // cycle I+10: feedback step
  assign fb_rounded_re = 18'(round_shift(21'(operand_re), {1'b0, mu_fb_8}, 1'b0));
  assign fb_rounded_im = 18'(round_shift(21'(operand_im), {1'b0, mu_fb_8}, 1'b0));
  assign eps_fb_next = mode_8 ? {saturate_14(21'(fb_rounded_im)), saturate_14(21'(fb_rounded_re))} : 28'd0;

  // cycles I+11 and I+12: -(e (C + jS)), the real part first
  always_ff @(posedge clk_rotated) begin
    if (valid_10) begin
      mu_ff_11 <= mu_ff_8;
    end else if (valid_11) begin
      rotated <= sum_im - sum_re;
    end else begin
      rotated <= -(sum_re + sum_im);
    end
  end

  // cycles I+12 and I+13: feedforward step, rnd(rotated, 11 + mu_ff)
  assign ff_shift = 5'd1 + {1'b0, mu_ff_11};
  assign ff_rounded = 20'(round_shift(rotated[30:10], ff_shift, |rotated[9:0]));

  always_ff @(posedge clk_rounded) begin
    eps_ff_first <= saturate_14(21'(ff_rounded));
  end

  assign eps_ff_next = {saturate_14(21'(ff_rounded)), eps_ff_first};

  // error queues, oldest entry lowest; full at every exchange
  assign ff_write = ff_count - {2'd0, ff_pop};
  assign fb_write = fb_count - {1'b0, fb_pop};

  always_ff @(posedge clk_ff_queue) begin
    if (xchg) begin
      ff_queue <= state_d[111:0];
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (ff_push && ff_write == 3'(k)) begin
          ff_queue[28 * k +: 28] <= eps_ff_next;
        end else if (ff_pop && k < 3) begin
          ff_queue[28 * k +: 28] <= ff_queue[28 * (k + 1) +: 28];
        end
      end
    end
  end

  always_ff @(posedge clk_fb_queue) begin
    if (xchg) begin
      fb_queue <= state_d[195:112];
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (fb_push && fb_write == 2'(k)) begin
          fb_queue[28 * k +: 28] <= eps_fb_next;
        end else if (fb_pop && k < 2) begin
          fb_queue[28 * k +: 28] <= fb_queue[28 * (k + 1) +: 28];
        end
      end
    end
  end

  assign state_q = {fb_queue, ff_queue};

  // scaled errors to lane 0 of each filter, steady for the slot
  always_ff @(posedge clk_ff_out) begin
    eps_ff_re <= ff_queue[13:0];
    eps_ff_im <= ff_queue[27:14];
  end

  always_ff @(posedge clk_fb_out) begin
    eps_fb_re <= fb_queue[13:0];
    eps_fb_im <= fb_queue[27:14];
  end

  ff_underflow : assert property (@(posedge clk) disable iff (!rst_n) ff_pop |-> ff_count != 3'd0);
  fb_underflow : assert property (@(posedge clk) disable iff (!rst_n) fb_pop |-> fb_count != 2'd0);
  ff_overflow : assert property (@(posedge clk) disable iff (!rst_n) ff_push |-> ff_write != 3'd4);
  fb_overflow : assert property (@(posedge clk) disable iff (!rst_n) fb_push |-> fb_write != 2'd3);

endmodule
