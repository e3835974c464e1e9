module tb_centre;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 4 + 299 + 2 + 3 + 2 + 22 + 3 * 4 + 2 * 5 + 2 * 16 + 2 + 4 * 18;
  localparam int OUT_BITS = 299 + 1 + 4 * 18 + 2 * 5 + 1 + 11 + 2 * 19 + 4 * 14 + 10 + 64 + 2 * 4;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic advance;
  logic restart;
  logic xchg;
  logic [298:0] state_d;
  logic [298:0] state_q;
  logic [1:0] cur_chan;
  logic [2:0] modulation;
  logic [1:0] mode;
  logic [21:0] radius;
  logic [3:0] mu_ff_cma;
  logic [3:0] mu_ff_dd;
  logic [3:0] mu_fb;
  logic [4:0] kp;
  logic [4:0] ki;
  logic [15:0] dd_thr;
  logic [15:0] lock_thr;
  logic issue;
  logic y_valid;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic signed [17:0] fb_re;
  logic signed [17:0] fb_im;

  logic [9:0] phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic yd_valid;
  logic signed [17:0] yd_re;
  logic signed [17:0] yd_im;
  logic signed [11:0] back_cosine;
  logic signed [11:0] back_sine;
  logic z_valid;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic q_valid;
  logic signed [4:0] q_re;
  logic signed [4:0] q_im;
  logic [3:0] dec_i;
  logic [3:0] dec_q;
  logic mode_dd;
  logic lock;
  logic e_dd_valid;
  logic signed [17:0] e_dd_re;
  logic signed [17:0] e_dd_im;
  logic pd_valid;
  logic signed [23:0] pd;
  logic signed [18:0] e_re;
  logic signed [18:0] e_im;
  logic signed [13:0] eps_ff_re;
  logic signed [13:0] eps_ff_im;
  logic signed [13:0] eps_fb_re;
  logic signed [13:0] eps_fb_im;
  logic push;
  logic [10:0] push_data;
  logic [63:0] status_mse;
  logic [3:0] status_lock;
  logic [3:0] status_dd;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  sincos_table u_sincos_table (
    .clk     (clk),
    .test_en (1'b0),
    .advance (advance),
    .phase   (phase),
    .cosine  (cosine),
    .sine    (sine)
  );

  derotator u_derotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .advance     (advance),
    .restart     (restart),
    .y_valid     (y_valid),
    .y_re        (y_re),
    .y_im        (y_im),
    .cosine      (cosine),
    .sine        (sine),
    .yd_valid    (yd_valid),
    .yd_re       (yd_re),
    .yd_im       (yd_im),
    .back_cosine (back_cosine),
    .back_sine   (back_sine)
  );

  slicer u_slicer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .advance    (advance),
    .restart    (restart),
    .xchg       (xchg),
    .state_d    (state_d[9:0]),
    .state_q    (state_q[9:0]),
    .modulation (modulation),
    .y_valid    (y_valid),
    .yd_valid   (yd_valid),
    .yd_re      (yd_re),
    .yd_im      (yd_im),
    .fb_re      (fb_re),
    .fb_im      (fb_im),
    .z_valid    (z_valid),
    .z_re       (z_re),
    .z_im       (z_im),
    .q_valid    (q_valid),
    .q_re       (q_re),
    .q_im       (q_im),
    .dec_i      (dec_i),
    .dec_q      (dec_q)
  );

  error_unit u_error_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg),
    .state_d     (state_d[298:103]),
    .state_q     (state_q[298:103]),
    .cur_chan    (cur_chan),
    .modulation  (modulation),
    .radius      (radius),
    .mu_ff_cma   (mu_ff_cma),
    .mu_ff_dd    (mu_ff_dd),
    .mu_fb       (mu_fb),
    .issue       (issue),
    .y_valid     (y_valid),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .q_re        (q_re),
    .q_im        (q_im),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .mode_dd     (mode_dd),
    .lock        (lock),
    .back_cosine (back_cosine),
    .back_sine   (back_sine),
    .e_dd_valid  (e_dd_valid),
    .e_dd_re     (e_dd_re),
    .e_dd_im     (e_dd_im),
    .pd_valid    (pd_valid),
    .pd          (pd),
    .e_re        (e_re),
    .e_im        (e_im),
    .eps_ff_re   (eps_ff_re),
    .eps_ff_im   (eps_ff_im),
    .eps_fb_re   (eps_fb_re),
    .eps_fb_im   (eps_fb_im),
    .push        (push),
    .push_data   (push_data)
  );

  phase_loop u_phase_loop (
    .clk      (clk),
    .test_en  (1'b0),
    .advance  (advance),
    .xchg     (xchg),
    .state_d  (state_d[102:31]),
    .state_q  (state_q[102:31]),
    .kp       (kp),
    .ki       (ki),
    .y_valid  (y_valid),
    .step     (yd_valid),
    .pd_valid (pd_valid),
    .pd       (pd),
    .phase    (phase)
  );

  mse_monitor u_mse_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg),
    .state_d     (state_d[30:10]),
    .state_q     (state_q[30:10]),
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
      {rst_n, advance, restart, xchg, state_d, cur_chan, modulation, mode, radius, mu_ff_cma, mu_ff_dd, mu_fb, kp, ki, dd_thr, lock_thr, issue, y_valid, y_re, y_im, fb_re, fb_im} = stim[cycle];
      @(negedge clk);
      actual = {state_q, yd_valid, yd_re, yd_im, z_re, z_im, q_re, q_im, push, push_data, e_re, e_im, eps_ff_re, eps_ff_im, eps_fb_re, eps_fb_im, phase, status_mse, status_lock, status_dd};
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
      $display("BENCH PASS centre %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL centre %0d mismatches", errors);
    end
    $finish;
  end

endmodule
