module lane_check #(
  parameter bit FEEDBACK = 1'b0,
  parameter bit HEAD = 1'b0,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  output int   errors,
  output int   symbols
);

  localparam int SAMPLE_BITS = FEEDBACK ? 5 : 10;

  logic                     hold;
  logic                     swap_run;
  logic                     up_valid;
  logic [1:0]               up_slot;
  logic                     up_xchg;
  logic [2*SAMPLE_BITS-1:0] x_in;
  logic [29:0]              eps_in;
  logic [1:0]               sign_in;
  logic [35:0]              sum_in;
  logic                     valid;
  logic [1:0]               slot;
  logic                     xchg;
  logic [2*SAMPLE_BITS-1:0] x_out;
  logic [29:0]              eps_out;
  logic [1:0]               sign_out;
  logic [35:0]              sum_out;
  logic [35:0]              sum_next;
  logic [37:0]              product;
  logic                     sum_valid;
  logic [295:0]             state_q;
  logic [295:0]             state_d;

  tap_lane #(
    .FEEDBACK (FEEDBACK),
    .HEAD     (HEAD),
    .LAST     (1'b0)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .hold      (hold),
    .swap_run  (swap_run),
    .restart   (1'b0),
    .up_valid  (up_valid),
    .up_slot   (up_slot),
    .up_xchg   (up_xchg),
    .x_in      (x_in),
    .eps_in    (eps_in),
    .sign_in   (sign_in),
    .sum_in    (sum_in),
    .valid     (valid),
    .slot      (slot),
    .xchg      (xchg),
    .x_out     (x_out),
    .eps_out   (eps_out),
    .sign_out  (sign_out),
    .sum_out   (sum_out),
    .sum_next  (sum_next),
    .product   (product),
    .sum_valid (sum_valid),
    .state_q   (state_q),
    .state_d   (state_d)
  );

  // reference of the four taps
  longint coef_re [4];
  longint coef_im [4];
  longint part_re [4];
  longint part_im [4];
  logic [1:0] window [4];
  longint expected_re [$];
  longint expected_im [$];

  function automatic longint sat18(input longint v);
    if (v > 131071) return 131071;
    if (v < -131072) return -131072;
    return v;
  endfunction

  function automatic longint rnd4(input longint v);
    if (v >= 0) return (v + 8) >>> 4;
    return -((-v + 8) >>> 4);
  endfunction

  function automatic longint signed_bits(input longint v, input int bits);
    longint m;
    m = v & ((longint'(1) << bits) - 1);
    if (m >= (longint'(1) << (bits - 1))) m = m - (longint'(1) << bits);
    return m;
  endfunction

  function automatic logic [295:0] reference_state();
    logic [295:0] s;
    for (int k = 0; k < 4; k++) begin
      s[36*k +: 18] = 18'(coef_re[k]);
      s[36*k+18 +: 18] = 18'(coef_im[k]);
      s[144+36*k +: 18] = 18'(part_re[k]);
      s[144+36*k+18 +: 18] = 18'(part_im[k]);
      s[288+2*k +: 2] = window[k];
    end
    return s;
  endfunction

  task automatic load_reference(input logic [295:0] s);
    for (int k = 0; k < 4; k++) begin
      coef_re[k] = signed_bits(longint'(s[36*k +: 18]), 18);
      coef_im[k] = signed_bits(longint'(s[36*k+18 +: 18]), 18);
      part_re[k] = signed_bits(longint'(s[144+36*k +: 18]), 18);
      part_im[k] = signed_bits(longint'(s[144+36*k+18 +: 18]), 18);
      window[k] = s[288+2*k +: 2];
    end
  endtask

  task automatic issue_reference(input longint xr, input longint xi, input longint er, input longint ei,
                                 input logic [1:0] sign, input longint nr, input longint ni);
    longint new_re [4];
    longint new_im [4];
    longint tr;
    longint ti;
    for (int k = 0; k < 4; k++) begin
      longint cr;
      longint ci;
      longint pr;
      longint pi;
      longint before_re;
      longint before_im;
      cr = coef_re[k] >>> 6;
      ci = coef_im[k] >>> 6;
      pr = cr * xr - ci * xi;
      pi = cr * xi + ci * xr;
      if (FEEDBACK) begin
        pr = 4 * pr;
        pi = 4 * pi;
      end else begin
        pr = rnd4(pr);
        pi = rnd4(pi);
      end
      before_re = k < 3 ? part_re[k+1] : nr;
      before_im = k < 3 ? part_im[k+1] : ni;
      new_re[k] = sat18(before_re + pr);
      new_im[k] = sat18(before_im + pi);
    end
    for (int k = 0; k < 4; k++) begin
      tr = (window[k][0] ? -er : er) + (window[k][1] ? -ei : ei);
      ti = (window[k][0] ? -ei : ei) + (window[k][1] ? er : -er);
      coef_re[k] = sat18(coef_re[k] + tr);
      coef_im[k] = sat18(coef_im[k] + ti);
      part_re[k] = new_re[k];
      part_im[k] = new_im[k];
    end
    window[3] = window[2];
    window[2] = window[1];
    window[1] = window[0];
    window[0] = sign;
    expected_re.push_back(new_re[0]);
    expected_im.push_back(new_im[0]);
  endtask

  function automatic longint random_value(input int bits);
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return -(longint'(1) << (bits - 1));
    if (pick == 1) return (longint'(1) << (bits - 1)) - 1;
    return signed_bits(longint'($urandom), bits);
  endfunction

  function automatic longint random_sample();
    if (FEEDBACK) begin
      if ($urandom_range(0, 15) == 0) return 0;
      return 2 * longint'($urandom_range(0, 15)) - 15;
    end
    return random_value(10);
  endfunction

  // upstream driver, frozen while the lane is held
  int         upstream_slot;
  int         idle_cycles;
  int         gap_cycles;
  logic       exchange_armed;
  logic [295:0] exchange_state;
  logic [2*SAMPLE_BITS-1:0] head_x;
  logic [29:0]              head_eps;
  logic [1:0]               head_sign;
  logic                     head_pending;

  initial begin
    void'($urandom(SEED));
    errors = 0;
    symbols = 0;
    hold = 1'b0;
    swap_run = 1'b0;
    up_valid = 1'b0;
    up_slot = 2'd0;
    up_xchg = 1'b0;
    x_in = '0;
    eps_in = '0;
    sign_in = '0;
    sum_in = '0;
    state_d = '0;
    upstream_slot = -1;
    idle_cycles = 0;
    gap_cycles = 0;
    exchange_armed = 1'b0;
    head_pending = 1'b0;
    head_x = '0;
    head_eps = '0;
    head_sign = '0;

    // the lane starts from a known state through one exchange
    for (int k = 0; k < 296; k++) begin
      state_d[k] = 1'($urandom);
    end
    @(posedge rst_n);
    @(negedge clk);
    swap_run = 1'b1;
    hold = 1'b1;
    up_xchg = 1'b1;
    @(negedge clk);
    up_xchg = 1'b0;
    @(negedge clk);
    swap_run = 1'b0;
    hold = 1'b0;
    load_reference(state_d);
    if (state_q !== state_d) begin
      $error("lane %0d/%0d: initial exchange did not load the state", FEEDBACK, HEAD);
      errors++;
    end

    forever begin
      logic advance;
      @(negedge clk);

      if (gap_cycles > 0) begin
        // exchange as in a swap gap: held, swap running
        hold = 1'b1;
        swap_run = 1'b1;
        up_xchg = gap_cycles == 3;
        if (gap_cycles == 2) begin
          if (state_q !== reference_state()) begin
            $error("lane %0d/%0d: state before exchange differs: %h, expected %h", FEEDBACK, HEAD, state_q, reference_state());
            errors++;
          end
          for (int k = 0; k < 296; k++) begin
            state_d[k] = 1'($urandom);
          end
        end
        if (gap_cycles == 1) begin
          load_reference(state_d);
        end
        gap_cycles--;
        if (gap_cycles == 0) begin
          swap_run = 1'b0;
          hold = 1'b0;
        end
        continue;
      end

      hold = $urandom_range(0, 5) == 0;
      advance = ~hold;
      if (!advance) begin
        continue;
      end

      if (head_pending) begin
        x_in = (FEEDBACK && HEAD) ? head_x : x_in;
        eps_in = HEAD ? head_eps : eps_in;
        sign_in = HEAD ? head_sign : sign_in;
        head_pending = 1'b0;
      end

      if (upstream_slot >= 0 && upstream_slot < 3) begin
        upstream_slot++;
        up_slot = 2'(upstream_slot);
      end else if ($urandom_range(0, 3) != 0 && symbols < 4000) begin
        longint xr;
        longint xi;
        longint er;
        longint ei;
        longint nr;
        longint ni;
        logic [1:0] sign;
        xr = random_sample();
        xi = random_sample();
        er = random_value(14);
        ei = random_value(14);
        nr = random_value(18);
        ni = random_value(18);
        sign = 2'($urandom);
        upstream_slot = 0;
        up_valid = 1'b1;
        up_slot = 2'd0;
        if (HEAD) begin
          head_x = {SAMPLE_BITS'(xi), SAMPLE_BITS'(xr)};
          head_eps = {15'(er - ei), 15'(er + ei)};
          head_sign = sign;
          head_pending = 1'b1;
        end else begin
          eps_in = {15'(er - ei), 15'(er + ei)};
          sign_in = sign;
        end
        if (!(FEEDBACK && HEAD)) begin
          x_in = {SAMPLE_BITS'(xi), SAMPLE_BITS'(xr)};
        end
        sum_in = {18'(ni), 18'(nr)};
        issue_reference(xr, xi, er, ei, sign, nr, ni);
        symbols++;
        idle_cycles = 0;
      end else begin
        upstream_slot = -1;
        up_valid = 1'b0;
        idle_cycles++;
        if (idle_cycles == 8) begin
          if (state_q !== reference_state()) begin
            $error("lane %0d/%0d: idle state differs: %h, expected %h", FEEDBACK, HEAD, state_q, reference_state());
            errors++;
          end
          if ($urandom_range(0, 2) == 0) begin
            gap_cycles = 4;
          end
        end
      end
    end
  end

  // output of tap 0 for every symbol
  always @(posedge clk) begin
    if (rst_n && sum_valid && (!hold || swap_run)) begin
      longint got_re;
      longint got_im;
      got_re = signed_bits(longint'(sum_out[17:0]), 18);
      got_im = signed_bits(longint'(sum_out[35:18]), 18);
      if (expected_re.size() == 0) begin
        $error("lane %0d/%0d: output without a symbol", FEEDBACK, HEAD);
        errors++;
      end else begin
        if (got_re != expected_re[0] || got_im != expected_im[0]) begin
          $error("lane %0d/%0d: P_0 %0d %0d, expected %0d %0d", FEEDBACK, HEAD, got_re, got_im, expected_re[0], expected_im[0]);
          errors++;
        end
        void'(expected_re.pop_front());
        void'(expected_im.pop_front());
      end
    end
  end

endmodule

module lane_tb;

  logic clk;
  logic rst_n;
  int   errors [4];
  int   symbols [4];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    #23 rst_n = 1'b1;
  end

  lane_check #(.FEEDBACK(1'b0), .HEAD(1'b0), .SEED(11)) u_ff (.clk(clk), .rst_n(rst_n), .errors(errors[0]), .symbols(symbols[0]));
  lane_check #(.FEEDBACK(1'b0), .HEAD(1'b1), .SEED(12)) u_ff_head (.clk(clk), .rst_n(rst_n), .errors(errors[1]), .symbols(symbols[1]));
  lane_check #(.FEEDBACK(1'b1), .HEAD(1'b0), .SEED(13)) u_fb (.clk(clk), .rst_n(rst_n), .errors(errors[2]), .symbols(symbols[2]));
  lane_check #(.FEEDBACK(1'b1), .HEAD(1'b1), .SEED(14)) u_fb_head (.clk(clk), .rst_n(rst_n), .errors(errors[3]), .symbols(symbols[3]));

  initial begin
    #400000;
    for (int k = 0; k < 4; k++) begin
      $display("lane %0d: %0d symbols, %0d errors", k, symbols[k], errors[k]);
    end
    if (errors[0] + errors[1] + errors[2] + errors[3] == 0 && symbols[0] > 1000 && symbols[3] > 1000) begin
      $display("LANE PASS");
    end else begin
      $error("LANE FAIL");
    end
    $finish;
  end

endmodule
