module mse_monitor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               advance,
  input  logic               restart,
  input  logic               xchg,
  input  logic [20:0]        state_d,
  output logic [20:0]        state_q,
  input  logic [1:0]         cur_chan,
  input  logic [3:0]         chan_idle,
  input  logic [2:0]         modulation,
  input  logic [1:0]         mode,
  input  logic [15:0]        dd_thr,
  input  logic [15:0]        lock_thr,
  input  logic               y_valid,
  input  logic               e_dd_valid,
  input  logic signed [17:0] e_dd_re,
  input  logic signed [17:0] e_dd_im,
  output logic               mode_dd,
  output logic               lock,
  output logic [63:0]        status_mse,
  output logic [3:0]         status_lock,
  output logic [3:0]         status_dd
);

  // valid_k marks a symbol in cycle I+k
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic valid_9;
  logic valid_10;
  logic valid_11;

  logic clk_valid;
  logic clk_config;
  logic clk_decided;
  logic clk_scaled;
  logic clk_power;
  logic clk_state;
  logic clk_status;

  logic signed [7:0]  scaled_re;
  logic signed [7:0]  scaled_im;
  logic [15:0]        square_re;
  logic [15:0]        square_im;
  logic [15:0]        power;
  logic               last_dd;
  logic [1:0]         symbol_mode;
  logic [15:0]        symbol_dd_thr;
  logic [15:0]        symbol_lock_thr;
  logic [2:0]         symbol_modulation;
  logic [2:0]         scale_modulation;
  logic               decided_dd;
  logic [19:0]        mse;
  logic [20:0]        mse_sum;
  logic [3:0]         below_thr;
  logic               lock_stale;

  function automatic logic signed [7:0] scale(input logic signed [17:0] value, input logic [2:0] select);
    logic signed [10:0] shifted;
    case (select)
      3'd0: shifted = 11'(value >>> 9);
      3'd1, 3'd2: shifted = 11'(value >>> 8);
      default: shifted = 11'(value >>> 7);
    endcase
    if (shifted[10:7] == {4{shifted[10]}}) begin
      return shifted[7:0];
    end
    return {shifted[10], {7{~shifted[10]}}};
  endfunction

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

  clock_gate u_gate_decided (
    .clk     (clk),
    .en      (advance & valid_7),
    .test_en (test_en),
    .gclk    (clk_decided)
  );

  clock_gate u_gate_scaled (
    .clk     (clk),
    .en      (advance & e_dd_valid),
    .test_en (test_en),
    .gclk    (clk_scaled)
  );

  clock_gate u_gate_power (
    .clk     (clk),
    .en      (advance & valid_9),
    .test_en (test_en),
    .gclk    (clk_power)
  );

  clock_gate u_gate_state (
    .clk     (clk),
    .en      (xchg | (advance & valid_10)),
    .test_en (test_en),
    .gclk    (clk_state)
  );

  clock_gate u_gate_status (
    .clk     (clk),
    .en      (restart | (advance & valid_11) | (|chan_idle) | lock_stale | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_status)
  );

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else if (restart) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else begin
      valid_4 <= y_valid;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_9 <= e_dd_valid;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
    end
  end

  // configuration of the symbol, taken before a turn boundary without a swap can change it
  always_ff @(posedge clk_config) begin
    symbol_mode <= mode;
    symbol_dd_thr <= dd_thr;
    symbol_lock_thr <= lock_thr;
    symbol_modulation <= modulation;
  end

  always_ff @(posedge clk_decided) begin
    decided_dd <= mode_dd;
    scale_modulation <= symbol_modulation;
  end

  // error scaled to the grid step
  always_ff @(posedge clk_scaled) begin
    scaled_re <= scale(e_dd_re, scale_modulation);
    scaled_im <= scale(e_dd_im, scale_modulation);
  end

  assign square_re = scaled_re * scaled_re;
  assign square_im = scaled_im * scaled_im;

  always_ff @(posedge clk_power) begin
    power <= square_re + square_im;
  end

  // leaky mean and mode of the last symbol, part of the channel state
  assign mse_sum = {1'b0, mse} - {6'd0, mse[19:5]} + {5'd0, power};

  always_ff @(posedge clk_state) begin
    if (xchg) begin
      mse <= state_d[19:0];
      last_dd <= state_d[20];
    end else begin
      mse <= mse_sum[20] ? 20'hFFFFF : mse_sum[19:0];
      last_dd <= decided_dd;
    end
  end

  assign state_q = {last_dd, mse};

  // mode and lock of the symbol in cycles I+4 to I+7; the unused mode code 3 acts as automatic
  assign mode_dd = (symbol_mode == 2'd2) | ((symbol_mode != 2'd1) & (last_dd | (mse[19:4] < symbol_dd_thr)));
  assign lock = mse[19:4] < symbol_lock_thr;

  // status MSE against the running turn's threshold, a comparator per channel to keep cur_chan off the path
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      below_thr[c] = status_mse[c * 16 +: 16] < lock_thr;
    end
  end

  // A take that changes lock_threshold leaves the lock bit of a channel that issues nothing behind. The running
  // channel's mismatch is registered to keep the comparison off the clock gate's enable, and the bit is then
  // rewritten from the comparison of that cycle, so a write that comes late or twice still stores the right value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_stale <= 1'b0;
    end else begin
      lock_stale <= |((status_lock ^ below_thr) & (4'd1 << cur_chan));
    end
  end

  // status per channel
  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      status_mse <= {4{16'hFFFF}};
      status_lock <= 4'd0;
      status_dd <= 4'd0;
    end else if (restart) begin
      status_mse <= {4{16'hFFFF}};
      status_lock <= 4'd0;
      status_dd <= 4'd0;
    end else begin
      // a loop with constant slices, because a variable part-select was read wrongly by one netlist reader;
      // a disabled channel shows the reset status
      for (int c = 0; c < 4; c++) begin
        if (chan_idle[c]) begin
          status_mse[c * 16 +: 16] <= 16'hFFFF;
          status_lock[c] <= 1'b0;
          status_dd[c] <= 1'b0;
        end else if (advance && valid_11 && cur_chan == c) begin
          status_mse[c * 16 +: 16] <= mse[19:4];
          status_lock[c] <= mse[19:4] < lock_thr;
          status_dd[c] <= last_dd;
        end else if (lock_stale && cur_chan == c) begin
          status_lock[c] <= below_thr[c];
        end
      end
    end
  end

endmodule
