`timescale 1ns/1ps

module tb_decision_fifo;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [10:0] push_data = '0;
  logic [3:0]  count;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [1:0]  dec_chan;
  logic [3:0]  dec_i;
  logic [3:0]  dec_q;
  logic        dec_lock;

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  logic [10:0] model [$];
  logic [10:0] held;
  logic        was_stalled = 1'b0;

  decision_fifo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .count     (count),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_chan  (dec_chan),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .dec_lock  (dec_lock)
  );

  always #5 clk = ~clk;

  // checks at every edge, before the registers move
  always @(posedge clk) begin
    if (rst_n) begin
      if (count != 4'(model.size())) begin
        $error("count %0d, expected %0d", count, model.size());
        errors++;
      end
      if (dec_valid != (model.size() != 0)) begin
        $error("dec_valid %0b with %0d stored", dec_valid, model.size());
        errors++;
      end
      if (dec_valid && {dec_chan, dec_lock, dec_q, dec_i} != model[0]) begin
        $error("head %h, expected %h", {dec_chan, dec_lock, dec_q, dec_i}, model[0]);
        errors++;
      end
      if (was_stalled && {dec_chan, dec_lock, dec_q, dec_i} != held) begin
        $error("outputs moved under backpressure");
        errors++;
      end
      was_stalled = dec_valid && !dec_ready;
      held = {dec_chan, dec_lock, dec_q, dec_i};
      if (dec_valid && dec_ready) begin
        void'(model.pop_front());
        popped++;
      end
      if (push) begin
        model.push_back(push_data);
        pushed++;
      end
    end else begin
      was_stalled = 1'b0;
    end
  end

  // stimulus: pushes only where the FIFO can take them, with every readiness pattern
  task automatic run_phase(input int cycles, input int push_percent, input int ready_percent);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      dec_ready = ($urandom_range(99) < ready_percent);
      push = ($urandom_range(99) < push_percent) && (model.size() < 8);
      push_data = 11'($urandom);
    end
  endtask

  initial begin
    #22;
    rst_n = 1'b1;
    run_phase(200, 60, 100);
    run_phase(200, 90, 20);
    run_phase(200, 50, 50);
    run_phase(100, 0, 100);
    // full FIFO with a push and a pop in one cycle
    run_phase(50, 100, 0);
    @(posedge clk);
    #1;
    if (model.size() != 8) begin
      $error("FIFO did not fill");
      errors++;
    end
    dec_ready = 1'b1;
    push = 1'b1;
    push_data = 11'h5A5;
    @(posedge clk);
    #1;
    push = 1'b0;
    dec_ready = 1'b0;
    @(posedge clk);
    #1;
    if (count != 4'd8) begin
      $error("push and pop at full changed the count to %0d", count);
      errors++;
    end
    run_phase(100, 0, 70);
    // reset with entries stored
    run_phase(20, 100, 0);
    rst_n = 1'b0;
    model.delete();
    #3;
    if (dec_valid || count != 4'd0) begin
      $error("reset left decisions");
      errors++;
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    run_phase(300, 70, 70);
    run_phase(50, 0, 100);
    $display("pushed %0d popped %0d", pushed, popped);
    if (errors == 0) begin
      $display("PASS tb_decision_fifo");
    end else begin
      $error("FAIL tb_decision_fifo with %0d errors", errors);
    end
    $finish;
  end

endmodule
