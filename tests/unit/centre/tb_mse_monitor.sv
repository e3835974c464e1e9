module tb_mse_monitor;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 4 + 21 + 2 + 3 + 2 + 2 * 16 + 2 + 2 * 18;
  localparam int OUT_BITS = 21 + 2 + 64 + 2 * 4;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic advance;
  logic restart;
  logic xchg;
  logic [20:0] state_d;
  logic [20:0] state_q;
  logic [1:0] cur_chan;
  logic [2:0] modulation;
  logic [1:0] mode;
  logic [15:0] dd_thr;
  logic [15:0] lock_thr;
  logic y_valid;
  logic e_dd_valid;
  logic signed [17:0] e_dd_re;
  logic signed [17:0] e_dd_im;
  logic mode_dd;
  logic lock;
  logic [63:0] status_mse;
  logic [3:0] status_lock;
  logic [3:0] status_dd;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  mse_monitor dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg),
    .state_d     (state_d),
    .state_q     (state_q),
    .cur_chan    (cur_chan),
    .chan_idle   (4'd0),
    .modulation  (modulation),
    .mode        (mode),
    .dd_thr      (dd_thr),
    .lock_thr    (lock_thr),
    .y_valid     (y_valid),
    .e_dd_valid  (e_dd_valid),
    .e_dd_re     (e_dd_re),
    .e_dd_im     (e_dd_im),
    .mode_dd     (mode_dd),
    .lock        (lock),
    .status_mse  (status_mse),
    .status_lock (status_lock),
    .status_dd   (status_dd)
  );

  always #5 clk = ~clk;

  initial begin
    string folder;
    int errors;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "BENCH FAIL no +vectors folder");
    end
    $readmemh({folder, "/count.hex"}, header);
    if (header[1] != STIM_BITS || header[2] != OUT_BITS || header[0] > MAX_CYCLES) begin
      $fatal(1, "BENCH FAIL vector layout %0d %0d %0d", header[0], header[1], header[2]);
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/mask.hex"}, mask);
    errors = 0;
    // reset is held from time zero, without an edge
    #1;
    for (int cycle = 0; cycle < header[0]; cycle++) begin
      {rst_n, advance, restart, xchg, state_d, cur_chan, modulation, mode, dd_thr, lock_thr, y_valid, e_dd_valid, e_dd_re, e_dd_im} = stim[cycle];
      @(negedge clk);
      actual = {state_q, mode_dd, lock, status_mse, status_lock, status_dd};
      if (((actual ^ expected[cycle]) & mask[cycle]) !== '0) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d actual %h expected %h mask %h", cycle, actual, expected[cycle], mask[cycle]);
        end
      end
      @(posedge clk);
      #1;
    end
    if (errors == 0) begin
      $display("BENCH PASS mse_monitor %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL mse_monitor %0d mismatches", errors);
    end
    $finish;
  end

endmodule
