module tb_phase_loop;

  localparam int MAX_CYCLES = 32768;
  localparam int STIM_BITS = 2 + 72 + 2 * 5 + 3 + 24;
  localparam int OUT_BITS = 72 + 10;

  logic clk = 1'b1;
  logic advance;
  logic xchg;
  logic [71:0] state_d;
  logic [71:0] state_q;
  logic [4:0] kp;
  logic [4:0] ki;
  logic y_valid;
  logic step;
  logic pd_valid;
  logic signed [23:0] pd;
  logic [9:0] phase;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUT_BITS-1:0] mask [MAX_CYCLES];
  logic [31:0] header [3];
  logic [OUT_BITS-1:0] actual;

  phase_loop dut (
    .clk      (clk),
    .test_en  (1'b0),
    .advance  (advance),
    .xchg     (xchg),
    .state_d  (state_d),
    .state_q  (state_q),
    .kp       (kp),
    .ki       (ki),
    .y_valid  (y_valid),
    .step     (step),
    .pd_valid (pd_valid),
    .pd       (pd),
    .phase    (phase)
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
      {advance, xchg, state_d, kp, ki, y_valid, step, pd_valid, pd} = stim[cycle];
      @(negedge clk);
      actual = {state_q, phase};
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
      $display("BENCH PASS phase_loop %0d cycles", header[0]);
    end else begin
      $error("BENCH FAIL phase_loop %0d mismatches", errors);
    end
    $finish;
  end

endmodule
