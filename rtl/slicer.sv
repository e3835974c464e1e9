module slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               advance,
  input  logic               restart,
  input  logic               xchg,
  input  logic [9:0]         state_d,
  output logic [9:0]         state_q,
  input  logic [2:0]         modulation,
  input  logic               y_valid,
  input  logic               yd_valid,
  input  logic signed [17:0] yd_re,
  input  logic signed [17:0] yd_im,
  input  logic signed [17:0] fb_re,
  input  logic signed [17:0] fb_im,
  output logic               z_valid,
  output logic signed [17:0] z_re,
  output logic signed [17:0] z_im,
  output logic               q_valid,
  output logic signed [4:0]  q_re,
  output logic signed [4:0]  q_im,
  output logic [3:0]         dec_i,
  output logic [3:0]         dec_q
);

  logic clk_valid;
  logic clk_config;
  logic clk_z;
  logic clk_q;

  logic [2:0]         symbol_modulation;

  logic signed [3:0]  level_high;
  logic signed [3:0]  level_low;
  logic signed [3:0]  level_re;
  logic signed [3:0]  level_im;
  logic signed [3:0]  sliced_re;
  logic signed [3:0]  sliced_im;
  logic               cross_32;
  logic               cross_128;
  logic               edge_re;
  logic               edge_im;
  logic               outer_re;
  logic               outer_im;
  logic               move_re;
  logic signed [18:0] magnitude_sum;
  logic signed [18:0] magnitude_difference;

  // level index k of the decided point 2k+1 for a part of z
  function automatic logic signed [3:0] level(
    input logic signed [17:0] value,
    input logic [2:0]         select,
    input logic signed [3:0]  highest,
    input logic signed [3:0]  lowest
  );
    logic signed [5:0] coarse;
    case (select)
      3'd0: coarse = 6'(value >>> 14);
      3'd1, 3'd2: coarse = 6'(value >>> 13);
      default: coarse = 6'(value >>> 12);
    endcase
    if (coarse > 6'(highest)) begin
      return highest;
    end
    if (coarse < 6'(lowest)) begin
      return lowest;
    end
    return coarse[3:0];
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18:17] == {2{value[18]}}) begin
      return value[17:0];
    end
    return {value[18], {17{~value[18]}}};
  endfunction

  // grid per modulation, levels (L-1)/2 and -(L+1)/2
  always_comb begin
    case (symbol_modulation)
      3'd0: begin
        level_high = 4'sd1;
        level_low = -4'sd2;
      end
      3'd1: begin
        level_high = 4'sd2;
        level_low = -4'sd3;
      end
      3'd2: begin
        level_high = 4'sd3;
        level_low = -4'sd4;
      end
      3'd3: begin
        level_high = 4'sd5;
        level_low = -4'sd6;
      end
      default: begin
        level_high = 4'sd7;
        level_low = -4'sd8;
      end
    endcase
  end

  // reset opens the gate, so that a reset held from power-up also acts through a clock edge
  clock_gate u_gate_valid (
    .clk     (clk),
    .en      (advance | restart | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_valid)
  );

  clock_gate u_gate_config (
    .clk     (clk),
    .en      (advance & y_valid),
    .test_en (test_en),
    .gclk    (clk_config)
  );

  clock_gate u_gate_z (
    .clk     (clk),
    .en      (advance & yd_valid),
    .test_en (test_en),
    .gclk    (clk_z)
  );

  clock_gate u_gate_q (
    .clk     (clk),
    .en      (xchg | (advance & z_valid)),
    .test_en (test_en),
    .gclk    (clk_q)
  );

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      q_valid <= 1'b0;
    end else if (restart) begin
      z_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      z_valid <= yd_valid;
      q_valid <= z_valid;
    end
  end

  // modulation of the symbol, taken before a turn boundary without a swap can change it
  always_ff @(posedge clk_config) begin
    symbol_modulation <= modulation;
  end

  // slicer input
  always_ff @(posedge clk_z) begin
    z_re <= saturate(yd_re - fb_re);
    z_im <= saturate(yd_im - fb_im);
  end

  // per part decision
  assign level_re = level(z_re, symbol_modulation, level_high, level_low);
  assign level_im = level(z_im, symbol_modulation, level_high, level_low);

  // cross constellations move the part of smaller magnitude, the imaginary one on a tie
  assign magnitude_sum = z_re + z_im;
  assign magnitude_difference = z_re - z_im;
  always_comb begin
    case ({z_re[17], z_im[17]})
      2'b00: move_re = magnitude_difference[18];
      2'b01: move_re = magnitude_sum[18];
      2'b10: move_re = ~magnitude_sum[18] & (magnitude_sum != 19'sd0);
      default: move_re = ~magnitude_difference[18] & (magnitude_difference != 19'sd0);
    endcase
  end

  assign outer_re = (level_re >= 4'sd4) | (level_re <= -4'sd5);
  assign outer_im = (level_im >= 4'sd4) | (level_im <= -4'sd5);
  assign edge_re = (level_re == level_high) | (level_re == level_low);
  assign edge_im = (level_im == level_high) | (level_im == level_low);
  assign cross_32 = (symbol_modulation == 3'd1) & edge_re & edge_im;
  assign cross_128 = (symbol_modulation == 3'd3) & outer_re & outer_im;

  always_comb begin
    sliced_re = level_re;
    sliced_im = level_im;
    if (cross_32) begin
      if (move_re) begin
        sliced_re = level_re[3] ? -4'sd2 : 4'sd1;
      end else begin
        sliced_im = level_im[3] ? -4'sd2 : 4'sd1;
      end
    end
    if (cross_128) begin
      if (move_re) begin
        sliced_re = level_re[3] ? -4'sd4 : 4'sd3;
      end else begin
        sliced_im = level_im[3] ? -4'sd4 : 4'sd3;
      end
    end
  end

  // decision register, part of the channel state
  always_ff @(posedge clk_q) begin
    if (xchg) begin
      q_re <= state_d[4:0];
      q_im <= state_d[9:5];
    end else begin
      q_re <= {sliced_re, 1'b1};
      q_im <= {sliced_im, 1'b1};
    end
  end

  assign state_q = {q_im, q_re};

  // decision indices (q + L) / 2
  assign dec_i = 4'(q_re[4:1] - level_low);
  assign dec_q = 4'(q_im[4:1] - level_low);

endmodule
