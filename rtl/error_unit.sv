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
  output logic signed [17:0] e_re,
  output logic signed [17:0] e_im,
  output logic signed [13:0] eps_ff_re,
  output logic signed [13:0] eps_ff_im,
  output logic signed [13:0] eps_fb_re,
  output logic signed [13:0] eps_fb_im,
  output logic               push,
  output logic [10:0]        push_data
);

  // valid_k marks a symbol in cycle I+k, slot_k the issue slot in cycle I+k; a register loaded
  // with a symbol holds it for the four cycles until the next issue, so mode_8 serves to I+11
  logic valid_7;
  logic valid_9;
  logic valid_10;
  logic valid_11;
  logic valid_12;
  logic slot_0;
  logic slot_1;
  logic slot_2;

  logic clk_valid;
  logic clk_push;
  logic clk_6;
  logic clk_7;
  logic clk_8;
  logic clk_9;
  logic clk_10;
  logic clk_11;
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
  logic signed [18:0] w;
  logic signed [24:0] cma_re_high;
  logic signed [24:0] cma_re_low;
  logic signed [24:0] cma_im_high;
  logic signed [24:0] cma_im_low;
  logic signed [30:0] cma_re;
  logic signed [30:0] cma_im;

  logic signed [18:0] grid_re;
  logic signed [18:0] grid_im;
  logic signed [21:0] cross_im_re;
  logic signed [21:0] cross_re_im;
  logic signed [23:0] pd_raw;

  logic mode_8;
  logic mode_11;

  logic signed [30:0] fb_rounded_re;
  logic signed [30:0] fb_rounded_im;
  logic [27:0]        eps_fb_next;

  logic signed [23:0] re_cosine_high;
  logic signed [23:0] re_cosine_low;
  logic signed [23:0] re_sine_high;
  logic signed [23:0] re_sine_low;
  logic signed [23:0] im_cosine_high;
  logic signed [23:0] im_cosine_low;
  logic signed [23:0] im_sine_high;
  logic signed [23:0] im_sine_low;
  logic signed [30:0] rotated_re;
  logic signed [30:0] rotated_im;
  logic [4:0]         ff_shift;
  logic signed [30:0] ff_rounded_re;
  logic signed [30:0] ff_rounded_im;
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

  // rnd(value, shift), ties away from zero
  function automatic logic signed [30:0] round_shift(input logic signed [30:0] value, input logic [4:0] shift);
    logic [30:0]        below;
    logic               half;
    logic               rest;
    logic signed [30:0] truncated;
    below = (31'd1 << shift) - 31'd1;
    half = |(value & (below ^ (below >> 1)));
    rest = |(value & (below >> 1));
    truncated = value >>> shift;
    return truncated + {30'd0, half & (~value[30] | rest)};
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [30:0] value);
    if (value[30:17] == {14{value[30]}}) begin
      return value[17:0];
    end
    return {value[30], {17{~value[30]}}};
  endfunction

  function automatic logic signed [13:0] saturate_14(input logic signed [30:0] value);
    if (value[30:13] == {18{value[30]}}) begin
      return value[13:0];
    end
    return {value[30], {13{~value[30]}}};
  endfunction

  // clock gates
  clock_gate u_gate_valid (
    .clk     (clk),
    .en      (advance | restart | xchg),
    .test_en (test_en),
    .gclk    (clk_valid)
  );

  clock_gate u_gate_push (
    .clk     (clk),
    .en      ((advance & valid_7) | push | restart),
    .test_en (test_en),
    .gclk    (clk_push)
  );

  clock_gate u_gate_6 (
    .clk     (clk),
    .en      (advance & z_valid),
    .test_en (test_en),
    .gclk    (clk_6)
  );

  clock_gate u_gate_7 (
    .clk     (clk),
    .en      (advance & valid_7),
    .test_en (test_en),
    .gclk    (clk_7)
  );

  clock_gate u_gate_8 (
    .clk     (clk),
    .en      (advance & e_dd_valid),
    .test_en (test_en),
    .gclk    (clk_8)
  );

  clock_gate u_gate_9 (
    .clk     (clk),
    .en      (advance & valid_9),
    .test_en (test_en),
    .gclk    (clk_9)
  );

  clock_gate u_gate_10 (
    .clk     (clk),
    .en      (advance & valid_10),
    .test_en (test_en),
    .gclk    (clk_10)
  );

  clock_gate u_gate_11 (
    .clk     (clk),
    .en      (advance & valid_11),
    .test_en (test_en),
    .gclk    (clk_11)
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
  assign ff_push = advance & valid_12;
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

  // cycle I+6: squares of z >> 6, halves of six bits
  assign zs_re = z_re[17:6];
  assign zs_im = z_im[17:6];

  always_ff @(posedge clk_6) begin
    square_re_high <= zs_re * $signed(zs_re[11:6]);
    square_re_low <= zs_re * $signed({1'b0, zs_re[5:0]});
    square_im_high <= zs_im * $signed(zs_im[11:6]);
    square_im_low <= zs_im * $signed({1'b0, zs_im[5:0]});
  end

  // cycle I+7: decision error, phase detector products, power less radius
  always_comb begin
    case (modulation)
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

  always_ff @(posedge clk_7) begin
    e_dd_re <= saturate_18(31'(z_re) - 31'(grid_re));
    e_dd_im <= saturate_18(31'(z_im) - 31'(grid_im));
    cross_im_re <= z_im * q_re;
    cross_re_im <= z_re * q_im;
    excess <= ((square_re_high + square_im_high) <<< 6) + square_re_low + square_im_low - $signed({3'd0, radius});
    mode_8 <= mode_dd;
    push_data <= {cur_chan, lock, dec_q, dec_i};
  end

  // cycle I+8: phase detector out, CMA products
  assign pd_raw = cross_im_re - cross_re_im;
  assign pd = mode_8 ? pd_raw : 24'sd0;
  assign w = excess[24:6];

  always_ff @(posedge clk_8) begin
    cma_re_high <= w * $signed(zs_re[11:6]);
    cma_re_low <= w * $signed({1'b0, zs_re[5:0]});
    cma_im_high <= w * $signed(zs_im[11:6]);
    cma_im_low <= w * $signed({1'b0, zs_im[5:0]});
  end

  // cycle I+9: error select
  assign cma_re = (cma_re_high <<< 6) + cma_re_low;
  assign cma_im = (cma_im_high <<< 6) + cma_im_low;

  always_ff @(posedge clk_9) begin
    if (mode_8) begin
      e_re <= e_dd_re;
      e_im <= e_dd_im;
    end else begin
      e_re <= saturate_18(round_shift(cma_re, 5'd10));
      e_im <= saturate_18(round_shift(cma_im, 5'd10));
    end
  end

  // cycle I+10: feedback step, back-rotation products
  assign fb_rounded_re = round_shift(31'(e_re), {1'b0, mu_fb});
  assign fb_rounded_im = round_shift(31'(e_im), {1'b0, mu_fb});
  assign eps_fb_next = mode_8 ? {saturate_14(fb_rounded_im), saturate_14(fb_rounded_re)} : 28'd0;

  always_ff @(posedge clk_10) begin
    re_cosine_high <= e_re * $signed(back_cosine[11:6]);
    re_cosine_low <= e_re * $signed({1'b0, back_cosine[5:0]});
    re_sine_high <= e_re * $signed(back_sine[11:6]);
    re_sine_low <= e_re * $signed({1'b0, back_sine[5:0]});
    im_cosine_high <= e_im * $signed(back_cosine[11:6]);
    im_cosine_low <= e_im * $signed({1'b0, back_cosine[5:0]});
    im_sine_high <= e_im * $signed(back_sine[11:6]);
    im_sine_low <= e_im * $signed({1'b0, back_sine[5:0]});
    mode_11 <= mode_8;
  end

  // cycle I+11: -(e (C + jS))
  always_ff @(posedge clk_11) begin
    rotated_re <= ((im_sine_high - re_cosine_high) <<< 6) + im_sine_low - re_cosine_low;
    rotated_im <= -((re_sine_high + im_cosine_high) <<< 6) - re_sine_low - im_cosine_low;
  end

  // cycle I+12: feedforward step
  assign ff_shift = 5'd11 + {1'b0, mode_11 ? mu_ff_dd : mu_ff_cma};
  assign ff_rounded_re = round_shift(rotated_re, ff_shift);
  assign ff_rounded_im = round_shift(rotated_im, ff_shift);
  assign eps_ff_next = {saturate_14(ff_rounded_im), saturate_14(ff_rounded_re)};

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
