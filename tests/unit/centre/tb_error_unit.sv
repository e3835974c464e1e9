module tb_error_unit;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 4 + 196 + 2 + 3 + 22 + 3 * 4 + 3 + 2 * 18 + 2 * 5 + 2 * 4 + 2 + 2 * 12;
  localparam int OUT_BITS = 196 + 1 + 2 * 18 + 1 + 24 + 2 * 19 + 4 * 14 + 1 + 11;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic advance;
  logic restart;
  logic xchg;
  logic [195:0] state_d;
  logic [195:0] state_q;
  logic [1:0] cur_chan;
  logic [2:0] modulation;
  logic [21:0] radius;
  logic [3:0] mu_ff_cma;
  logic [3:0] mu_ff_dd;
  logic [3:0] mu_fb;
  logic issue;
  logic y_valid;
  logic z_valid;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [4:0] q_re;
  logic signed [4:0] q_im;
  logic [3:0] dec_i;
  logic [3:0] dec_q;
  logic mode_dd;
  logic lock;
  logic signed [11:0] back_cosine;
  logic signed [11:0] back_sine;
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

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  error_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg),
    .state_d     (state_d),
    .state_q     (state_q),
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
      {rst_n, advance, restart, xchg, state_d, cur_chan, modulation, radius, mu_ff_cma, mu_ff_dd, mu_fb, issue, y_valid, z_valid, z_re, z_im, q_re, q_im, dec_i, dec_q, mode_dd, lock, back_cosine, back_sine} = stim[cycle];
      @(negedge clk);
      actual = {state_q, e_dd_valid, e_dd_re, e_dd_im, pd_valid, pd, e_re, e_im, eps_ff_re, eps_ff_im, eps_fb_re, eps_fb_im, push, push_data};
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
      $display("BENCH PASS error_unit %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL error_unit %0d mismatches", errors);
    end
    $finish;
  end

endmodule
