module tap_lane #(
  parameter bit FEEDBACK = 1'b0,
  parameter bit HEAD = 1'b0,
  parameter bit LAST = 1'b0,
  parameter int SAMPLE_BITS = FEEDBACK ? 5 : 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     hold,
  input  logic                     swap_run,
  input  logic                     restart,
  input  logic                     up_valid,
  input  logic [1:0]               up_slot,
  input  logic                     up_xchg,
  input  logic [2*SAMPLE_BITS-1:0] x_in,
  input  logic [29:0]              eps_in,
  input  logic [1:0]               sign_in,
  input  logic [35:0]              sum_in,
  output logic                     valid,
  output logic [1:0]               slot,
  output logic                     xchg,
  output logic [2*SAMPLE_BITS-1:0] x_out,
  output logic [29:0]              eps_out,
  output logic [1:0]               sign_out,
  output logic [35:0]              sum_out,
  output logic [35:0]              sum_next,
  output logic [37:0]              product,
  output logic                     sum_valid,
  output logic [295:0]             state_q,
  input  logic [295:0]             state_d
);

  localparam int DIGITS = (SAMPLE_BITS + 1) / 2;
  localparam int ROW_BITS = SAMPLE_BITS + 13;
  localparam int ROWS = 2 * DIGITS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // {neg, two, one} of a radix-4 digit
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[0] = bits[1] ^ bits[0];
    booth[1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
    booth[2] = bits[2];
  endfunction

  // a row is 13 bits with its sign bit inverted; the constant row takes back 2^12 of each
  function automatic logic [ROW_BITS-1:0] booth_row(input logic [11:0] multiplicand, input logic [2:0] digit, input int shift);
    logic [12:0] magnitude;
    logic [12:0] row;
    magnitude = digit[0] ? {multiplicand[11], multiplicand} : (digit[1] ? {multiplicand, 1'b0} : 13'd0);
    row = magnitude ^ {13{digit[2]}};
    return ROW_BITS'({~row[12], row[11:0]}) << shift;
  endfunction

  // offset 7 of rnd(p, 4), 8 for a positive p once the sign is known
  function automatic logic [ROW_BITS-1:0] constant_row();
    logic [ROW_BITS-1:0] value;
    value = FEEDBACK ? '0 : ROW_BITS'(7);
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (ROW_BITS'(2) << (12 + 2 * k));
    end
    return value;
  endfunction

  function automatic logic [17:0] saturate(input logic [19:0] value);
    if (value[19:17] == {3{value[19]}}) begin
      return value[17:0];
    end
    return {value[19], {17{~value[19]}}};
  endfunction

  logic advance;
  assign advance = ~hold | swap_run;

  // control
  logic       valid_1;
  logic       valid_2;
  logic [1:0] slot_1;
  logic [1:0] slot_2;
  logic       clk_control;

  // the gate also opens in reset, so that a reset held from power-up clears the valid bits
  clock_gate u_gate_control (
    .clk     (clk),
    .en      (advance | restart | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      slot <= 2'd0;
      xchg <= 1'b0;
      valid_1 <= 1'b0;
      slot_1 <= 2'd0;
      valid_2 <= 1'b0;
      slot_2 <= 2'd0;
      sum_valid <= 1'b0;
    end else if (restart) begin
      valid <= 1'b0;
      xchg <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid <= up_valid;
      slot <= up_slot;
      xchg <= up_xchg;
      valid_1 <= valid;
      slot_1 <= slot;
      valid_2 <= valid_1;
      slot_2 <= slot_1;
      sum_valid <= valid_2 & (slot_2 == 2'd0);
    end
  end

  // sample, error and sign of the upstream slot 0
  logic [2*SAMPLE_BITS-1:0] x_lane;
  logic [29:0]              eps_lane;
  logic [1:0]               sign_lane;
  logic                     hop_load;

  assign hop_load = advance & up_valid & (up_slot == 2'd0);

  if (FEEDBACK && HEAD) begin : gen_direct_sample
    assign x_lane = x_in;
  end else begin : gen_sample_register
    logic clk_sample;

    clock_gate u_gate_sample (
      .clk     (clk),
      .en      (hop_load),
      .test_en (test_en),
      .gclk    (clk_sample)
    );

    always_ff @(posedge clk_sample) begin
      x_lane <= x_in;
    end
  end

  if (HEAD) begin : gen_direct_error
    assign eps_lane = eps_in;
    assign sign_lane = sign_in;
  end else begin : gen_error_register
    logic clk_error;

    clock_gate u_gate_error (
      .clk     (clk),
      .en      (hop_load),
      .test_en (test_en),
      .gclk    (clk_error)
    );

    always_ff @(posedge clk_error) begin
      eps_lane <= eps_in;
      sign_lane <= sign_in;
    end
  end

  assign x_out = x_lane;
  assign eps_out = eps_lane;

  // lane state
  logic [35:0] coefficient [4];
  logic [35:0] partial [4];
  logic [1:0]  window [4];

  for (genvar s = 0; s < 4; s++) begin : gen_state
    assign state_q[36*s +: 36] = coefficient[s];
    assign state_q[144 + 36*s +: 36] = partial[s];
    assign state_q[288 + 2*s +: 2] = window[s];
  end

  assign sum_out = partial[0];
  assign sum_next = partial[1];
  assign sign_out = window[3];

  // stage 1: radix-4 partial products and carry-save reduction
  logic [SAMPLE_BITS-1:0] x_re;
  logic [SAMPLE_BITS-1:0] x_im;
  logic [35:0]            selected;
  logic [11:0]            top_re;
  logic [11:0]            top_im;
  logic [ROW_BITS-1:0]    row_sum [2];
  logic [ROW_BITS-1:0]    row_carry [2];

  assign x_re = x_lane[SAMPLE_BITS-1:0];
  assign x_im = x_lane[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign selected = coefficient[slot];
  assign top_re = selected[17:6];
  assign top_im = selected[35:24];

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic [SAMPLE_BITS+1:0] digits_a;
    logic [SAMPLE_BITS+1:0] digits_b;
    logic [ROW_BITS-1:0]    products [ROWS];
    logic [ROW_BITS-1:0]    correction;

    // real part cr xr - ci xi, imaginary part cr xi + ci xr
    assign digits_a = part == 0 ? {x_re[SAMPLE_BITS-1], x_re, 1'b0} : {x_im[SAMPLE_BITS-1], x_im, 1'b0};
    assign digits_b = part == 0 ? {x_im[SAMPLE_BITS-1], x_im, 1'b0} : {x_re[SAMPLE_BITS-1], x_re, 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : gen_digit
      logic [2:0] digit_a;
      logic [2:0] digit_b;

      assign digit_a = booth(digits_a[2*k +: 3]);
      assign digit_b = booth(digits_b[2*k +: 3]) ^ {part == 0, 2'b00};
      assign products[2*k] = booth_row(top_re, digit_a, 2*k);
      assign products[2*k+1] = booth_row(top_im, digit_b, 2*k);
      assign correction[2*k] = digit_a[2] ^ digit_b[2];
      assign correction[2*k+1] = digit_a[2] & digit_b[2];
    end

    assign correction[ROW_BITS-1:2*DIGITS] = '0;
    assign products[2*DIGITS] = correction;
    assign products[2*DIGITS+1] = constant_row();

    for (genvar l = 0; l < LEVELS; l++) begin : gen_level
      localparam int INPUTS = rows_after(l);
      localparam int OUTPUTS = rows_after(l + 1);

      logic [ROW_BITS-1:0] source [INPUTS];
      logic [ROW_BITS-1:0] rows [OUTPUTS];

      for (genvar r = 0; r < INPUTS; r++) begin : gen_source
        if (l == 0) begin : gen_products
          assign source[r] = products[r];
        end else begin : gen_previous
          assign source[r] = gen_level[l-1].rows[r];
        end
      end

      for (genvar g = 0; g < INPUTS / 3; g++) begin : gen_compressor
        logic [ROW_BITS-1:0] a;
        logic [ROW_BITS-1:0] b;
        logic [ROW_BITS-1:0] c;

        assign a = source[3*g];
        assign b = source[3*g+1];
        assign c = source[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < INPUTS % 3; r++) begin : gen_pass
        assign rows[2*(INPUTS/3)+r] = source[3*(INPUTS/3)+r];
      end
    end

    assign row_sum[part] = gen_level[LEVELS-1].rows[0];
    assign row_carry[part] = gen_level[LEVELS-1].rows[1];
  end

  // coefficient update eps conj(sgn), first half: each part is +-(er + ei) or +-(er - ei)
  logic [14:0] eps_sum;
  logic [14:0] eps_difference;
  logic [1:0]  sign_tap;
  logic        same_sign;
  logic [15:0] term_re;
  logic [15:0] term_im;

  assign eps_sum = eps_lane[14:0];
  assign eps_difference = eps_lane[29:15];
  assign sign_tap = window[slot];
  assign same_sign = sign_tap[0] == sign_tap[1];
  assign term_re = {sign_tap[0], (same_sign ? eps_sum : eps_difference) ^ {15{sign_tap[0]}}};
  assign term_im = {~sign_tap[1], (same_sign ? eps_difference : eps_sum) ^ {15{~sign_tap[1]}}};

  logic [ROW_BITS-1:0] stage_sum [2];
  logic [ROW_BITS-1:0] stage_carry [2];
  logic [15:0]         update_re;
  logic [15:0]         update_im;
  logic                clk_stage_1;

  clock_gate u_gate_stage_1 (
    .clk     (clk),
    .en      (advance & valid),
    .test_en (test_en),
    .gclk    (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1) begin
    stage_sum[0] <= row_sum[0];
    stage_carry[0] <= row_carry[0];
    stage_sum[1] <= row_sum[1];
    stage_carry[1] <= row_carry[1];
    update_re <= term_re;
    update_im <= term_im;
  end

  // stage 2: carry-propagate add; the rounding carry of a positive product waits for stage 3
  logic [18:0] result [2];
  logic [1:0]  carry;

  for (genvar part = 0; part < 2; part++) begin : gen_round
    logic [ROW_BITS-1:0] total;

    assign total = stage_sum[part] + stage_carry[part];

    if (FEEDBACK) begin : gen_exact
      assign result[part] = {total[16:0], 2'b00};
      assign carry[part] = 1'b0;
    end else begin : gen_rounded
      assign result[part] = total[ROW_BITS-1:4];
      assign carry[part] = ~total[ROW_BITS-1] & (&total[3:0]);
    end
  end

  logic clk_stage_2;

  clock_gate u_gate_stage_2 (
    .clk     (clk),
    .en      (advance & valid_1),
    .test_en (test_en),
    .gclk    (clk_stage_2)
  );

  logic [1:0] rounding;

  always_ff @(posedge clk_stage_2) begin
    product <= {result[1], result[0]};
    rounding <= carry;
  end

  // the last tap of the lane adds the neighbour's sum of the previous symbol
  logic [35:0] neighbour;

  if (LAST) begin : gen_end
    assign neighbour = '0;
  end else begin : gen_neighbour
    logic clk_neighbour;

    clock_gate u_gate_neighbour (
      .clk     (clk),
      .en      (advance & valid & (slot == 2'd2)),
      .test_en (test_en),
      .gclk    (clk_neighbour)
    );

    always_ff @(posedge clk_neighbour) begin
      neighbour <= sum_in;
    end
  end

  // stage 3: saturating add into the partial sum
  logic [35:0] previous;
  logic [17:0] sum_re;
  logic [17:0] sum_im;

  assign previous = slot_2 == 2'd3 ? neighbour : partial[slot_2 + 2'd1];
  assign sum_re = saturate({{2{previous[17]}}, previous[17:0]} + {product[18], product[18:0]} + {19'd0, rounding[0]});
  assign sum_im = saturate({{2{previous[35]}}, previous[35:18]} + {product[37], product[37:19]} + {19'd0, rounding[1]});

  // coefficient update, second half
  logic [35:0] updating;
  logic [17:0] updated_re;
  logic [17:0] updated_im;

  assign updating = coefficient[slot_1];
  assign updated_re = saturate({{2{updating[17]}}, updating[17:0]} + {{5{update_re[14]}}, update_re[14:0]} + {19'd0, update_re[15]});
  assign updated_im = saturate({{2{updating[35]}}, updating[35:18]} + {{5{update_im[14]}}, update_im[14:0]} + {19'd0, update_im[15]});

  for (genvar s = 0; s < 4; s++) begin : gen_tap
    logic [35:0] coefficient_register;
    logic [35:0] partial_register;
    logic        clk_coefficient;
    logic        clk_partial;

    clock_gate u_gate_coefficient (
      .clk     (clk),
      .en      (advance & ((valid_1 & (slot_1 == 2'(s))) | xchg)),
      .test_en (test_en),
      .gclk    (clk_coefficient)
    );

    always_ff @(posedge clk_coefficient) begin
      if (xchg) begin
        coefficient_register <= state_d[36*s +: 36];
      end else begin
        coefficient_register <= {updated_im, updated_re};
      end
    end

    clock_gate u_gate_partial (
      .clk     (clk),
      .en      (advance & ((valid_2 & (slot_2 == 2'(s))) | xchg)),
      .test_en (test_en),
      .gclk    (clk_partial)
    );

    always_ff @(posedge clk_partial) begin
      if (xchg) begin
        partial_register <= state_d[144 + 36*s +: 36];
      end else begin
        partial_register <= {sum_im, sum_re};
      end
    end

    assign coefficient[s] = coefficient_register;
    assign partial[s] = partial_register;
  end

  // sign window moves on after the last tap of the slot
  logic clk_window;

  clock_gate u_gate_window (
    .clk     (clk),
    .en      (advance & ((valid & (slot == 2'd3)) | xchg)),
    .test_en (test_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window) begin
    if (xchg) begin
      for (int s = 0; s < 4; s++) begin
        window[s] <= state_d[288 + 2*s +: 2];
      end
    end else begin
      window[0] <= sign_lane;
      window[1] <= window[0];
      window[2] <= window[1];
      window[3] <= window[2];
    end
  end

  exchange_idle : assert property (@(posedge clk) disable iff (!rst_n) (advance && xchg) |-> !(valid || valid_1 || valid_2));

endmodule
