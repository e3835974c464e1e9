module tb_sincos_table;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 1 + 10;
  localparam int OUT_BITS = 2 * 12;

  logic clk = 1'b1;
  logic advance;
  logic [9:0] phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  sincos_table dut (
    .clk     (clk),
    .test_en (1'b0),
    .advance (advance),
    .phase   (phase),
    .cosine  (cosine),
    .sine    (sine)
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
      {advance, phase} = stim[cycle];
      @(negedge clk);
      actual = {cosine, sine};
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
      $display("BENCH PASS sincos_table %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL sincos_table %0d mismatches", errors);
    end
    $finish;
  end

endmodule
