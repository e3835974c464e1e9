module tb_derotator;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 4 + 2 * 18 + 2 * 12;
  localparam int OUT_BITS = 1 + 2 * 18 + 2 * 12;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic advance;
  logic restart;
  logic y_valid;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic yd_valid;
  logic signed [17:0] yd_re;
  logic signed [17:0] yd_im;
  logic signed [11:0] back_cosine;
  logic signed [11:0] back_sine;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  derotator dut (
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
      {rst_n, advance, restart, y_valid, y_re, y_im, cosine, sine} = stim[cycle];
      @(negedge clk);
      actual = {yd_valid, yd_re, yd_im, back_cosine, back_sine};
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
      $display("BENCH PASS derotator %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL derotator %0d mismatches", errors);
    end
    $finish;
  end

endmodule
