module tb_slicer;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 4 + 10 + 3 + 2 + 4 * 18;
  localparam int OUT_BITS = 10 + 1 + 2 * 18 + 1 + 2 * 5 + 2 * 4;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic advance;
  logic restart;
  logic xchg;
  logic [9:0] state_d;
  logic [9:0] state_q;
  logic [2:0] modulation;
  logic y_valid;
  logic yd_valid;
  logic signed [17:0] yd_re;
  logic signed [17:0] yd_im;
  logic signed [17:0] fb_re;
  logic signed [17:0] fb_im;
  logic z_valid;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic q_valid;
  logic signed [4:0] q_re;
  logic signed [4:0] q_im;
  logic [3:0] dec_i;
  logic [3:0] dec_q;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  slicer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .advance    (advance),
    .restart    (restart),
    .xchg       (xchg),
    .state_d    (state_d),
    .state_q    (state_q),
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
      {rst_n, advance, restart, xchg, state_d, modulation, y_valid, yd_valid, yd_re, yd_im, fb_re, fb_im} = stim[cycle];
      @(negedge clk);
      actual = {state_q, z_valid, z_re, z_im, q_valid, q_re, q_im, dec_i, dec_q};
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
      $display("BENCH PASS slicer %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL slicer %0d mismatches", errors);
    end
    $finish;
  end

endmodule
