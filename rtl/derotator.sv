module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               advance,
  input  logic               restart,
  input  logic               y_valid,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               yd_valid,
  output logic signed [17:0] yd_re,
  output logic signed [17:0] yd_im,
  output logic signed [11:0] back_cosine,
  output logic signed [11:0] back_sine
);

  // valid_k marks a symbol in cycle I+k
  logic valid_4;
  logic valid_6;
  logic valid_7;

  logic clk_valid;
  logic clk_products;
  logic clk_sum;
  logic clk_back;

  logic signed [5:0] cosine_high;
  logic signed [6:0] cosine_low;
  logic signed [5:0] sine_high;
  logic signed [6:0] sine_low;

  logic signed [23:0] re_cosine_high;
  logic signed [23:0] re_cosine_low;
  logic signed [23:0] re_sine_high;
  logic signed [23:0] re_sine_low;
  logic signed [23:0] im_cosine_high;
  logic signed [23:0] im_cosine_low;
  logic signed [23:0] im_sine_high;
  logic signed [23:0] im_sine_low;

  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;

  logic signed [11:0] held_cosine;
  logic signed [11:0] held_sine;

  function automatic logic signed [17:0] round_saturate(input logic signed [30:0] value);
    logic signed [19:0] rounded;
    rounded = value[30:11] + {19'd0, value[10] & (~value[30] | (|value[9:0]))};
    if (rounded[19:17] == {3{rounded[19]}}) begin
      return rounded[17:0];
    end
    return {rounded[19], {17{~rounded[19]}}};
  endfunction

  // reset opens the gate, so that a reset held from power-up also acts through a clock edge
  clock_gate u_gate_valid (
    .clk     (clk),
    .en      (advance | restart | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_valid)
  );

  clock_gate u_gate_products (
    .clk     (clk),
    .en      (advance & y_valid),
    .test_en (test_en),
    .gclk    (clk_products)
  );

  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (advance & valid_4),
    .test_en (test_en),
    .gclk    (clk_sum)
  );

  clock_gate u_gate_back (
    .clk     (clk),
    .en      (advance & valid_7),
    .test_en (test_en),
    .gclk    (clk_back)
  );

  // symbol valid pipeline
  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      yd_valid <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else if (restart) begin
      valid_4 <= 1'b0;
      yd_valid <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_4 <= y_valid;
      yd_valid <= valid_4;
      valid_6 <= yd_valid;
      valid_7 <= valid_6;
    end
  end

  // partial products, the angle split in halves of six bits
  assign cosine_high = cosine[11:6];
  assign cosine_low = $signed({1'b0, cosine[5:0]});
  assign sine_high = sine[11:6];
  assign sine_low = $signed({1'b0, sine[5:0]});

  always_ff @(posedge clk_products) begin
    re_cosine_high <= y_re * cosine_high;
    re_cosine_low <= y_re * cosine_low;
    re_sine_high <= y_re * sine_high;
    re_sine_low <= y_re * sine_low;
    im_cosine_high <= y_im * cosine_high;
    im_cosine_low <= y_im * cosine_low;
    im_sine_high <= y_im * sine_high;
    im_sine_low <= y_im * sine_low;
    held_cosine <= cosine;
    held_sine <= sine;
  end

  // sum, round and saturate
  assign sum_re = ((re_cosine_high + im_sine_high) <<< 6) + re_cosine_low + im_sine_low;
  assign sum_im = ((im_cosine_high - re_sine_high) <<< 6) + im_cosine_low - re_sine_low;

  always_ff @(posedge clk_sum) begin
    yd_re <= round_saturate(sum_re);
    yd_im <= round_saturate(sum_im);
  end

  // angle kept for the back-rotation of the same symbol's error
  always_ff @(posedge clk_back) begin
    back_cosine <= held_cosine;
    back_sine <= held_sine;
  end

endmodule
