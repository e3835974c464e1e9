module phase_loop (
  input  logic               clk,
  input  logic               test_en,
  input  logic               advance,
  input  logic               xchg,
  input  logic [71:0]        state_d,
  output logic [71:0]        state_q,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic               y_valid,
  input  logic               step,
  input  logic               pd_valid,
  input  logic signed [23:0] pd,
  output logic [9:0]         phase
);

  logic clk_config;
  logic clk_pd;
  logic clk_step;

  logic [4:0]         symbol_kp;
  logic [4:0]         symbol_ki;

  logic signed [23:0] pd_pending;
  logic signed [23:0] f;
  logic [23:0]        phi;

  logic signed [23:0] proportional;
  logic signed [23:0] integral;
  logic signed [24:0] f_sum;

  // rnd(value, shift), ties away from zero
  function automatic logic signed [23:0] round_shift(input logic signed [23:0] value, input logic [4:0] shift);
    logic [31:0] below;
    logic        half;
    logic        rest;
    logic signed [23:0] truncated;
    below = (32'd1 << shift) - 32'd1;
    half = |({{8{value[23]}}, value} & (below ^ (below >> 1)));
    rest = |({{8{value[23]}}, value} & (below >> 1));
    truncated = value >>> shift;
    return truncated + {23'd0, half & (~value[23] | rest)};
  endfunction

  clock_gate u_gate_config (
    .clk     (clk),
    .en      (advance & y_valid),
    .test_en (test_en),
    .gclk    (clk_config)
  );

  clock_gate u_gate_pd (
    .clk     (clk),
    .en      (xchg | (advance & pd_valid)),
    .test_en (test_en),
    .gclk    (clk_pd)
  );

  clock_gate u_gate_step (
    .clk     (clk),
    .en      (xchg | (advance & step)),
    .test_en (test_en),
    .gclk    (clk_step)
  );

  // gains of the symbol, taken before a turn boundary without a swap can change them
  always_ff @(posedge clk_config) begin
    symbol_kp <= kp;
    symbol_ki <= ki;
  end

  always_ff @(posedge clk_pd) begin
    if (xchg) begin
      pd_pending <= state_d[71:48];
    end else begin
      pd_pending <= pd;
    end
  end

  // loop filter, one step per symbol
  assign proportional = round_shift(pd_pending, symbol_kp);
  assign integral = round_shift(pd_pending, symbol_ki);
  assign f_sum = f + integral;

  always_ff @(posedge clk_step) begin
    if (xchg) begin
      f <= state_d[47:24];
      phi <= state_d[23:0];
    end else begin
      phi <= phi + f + proportional;
      if (f_sum[24:23] == {2{f_sum[24]}}) begin
        f <= f_sum[23:0];
      end else begin
        f <= {f_sum[24], {23{~f_sum[24]}}};
      end
    end
  end

  assign state_q = {pd_pending, f, phi};
  assign phase = phi[23:14];

endmodule
