// the probes share one record, so that a lane's update can be matched to the error it applies
package error_loop_record;

  localparam int LIMIT = 16;

  longint ticks;
  longint issue_ticks[$];
  longint error_ticks[$];
  logic [27:0] ff_errors[$];
  logic [27:0] fb_errors[$];
  int longest[string];
  int timed[string];
  int lanes;
  int skipped;
  int wrong_values;
  int matched;
  int nonzero;
  int late;

endpackage

// error unit: advance edges, issues, error registers and queue pushes
module error_loop_centre (
  input logic        clk,
  input logic        advance,
  input logic        xchg,
  input logic        issue,
  input logic        error_load,
  input logic        ff_push,
  input logic [27:0] ff_error,
  input logic        fb_push,
  input logic [27:0] fb_error
);
  import error_loop_record::*;

  always @(posedge clk) begin
    if (xchg) begin
      issue_ticks.delete();
      error_ticks.delete();
      ff_errors.delete();
      fb_errors.delete();
    end else if (advance) begin
      if (issue)
        issue_ticks.push_back(ticks);
      if (error_load)
        error_ticks.push_back(ticks);
      if (ff_push)
        ff_errors.push_back(ff_error);
      if (fb_push)
        fb_errors.push_back(fb_error);
    end
    if (advance)
      ticks <= ticks + 1;
  end

endmodule

// lane: the k-th update of each tap applies the k-th queue entry, the first ones from the record
module error_loop_lane #(
  parameter bit FEEDBACK = 1'b0
) (
  input logic        clk,
  input logic        advance,
  input logic        xchg,
  input logic        valid,
  input logic [1:0]  slot,
  input logic        valid_1,
  input logic [1:0]  slot_1,
  input logic [29:0] eps_lane
);
  import error_loop_record::*;

  localparam int BEHIND = FEEDBACK ? 3 : 4;

  string lane = $sformatf("%m");
  int    reads[4];
  int    writes[4];

  initial lanes++;

  function automatic logic [29:0] lane_form(input logic [27:0] error);
    logic signed [14:0] real_part;
    logic signed [14:0] imaginary_part;
    real_part = 15'($signed(error[13:0]));
    imaginary_part = 15'($signed(error[27:14]));
    return {15'(real_part - imaginary_part), 15'(real_part + imaginary_part)};
  endfunction

  always @(posedge clk) begin
    if (xchg) begin
      reads = '{default: 0};
      writes = '{default: 0};
    end else if (advance) begin
      // first stage reads the error
      if (valid) begin
        int entry;
        entry = reads[slot] - BEHIND;
        if (entry >= 0) begin
          logic [27:0] error;
          error = FEEDBACK ? fb_errors[entry] : ff_errors[entry];
          matched++;
          nonzero += error != 0;
          assert (eps_lane === lane_form(error))
          else begin
            wrong_values++;
            if (wrong_values <= 5)
              $error("%s tap %0d: error %h where the entry of symbol %0d is %h", lane, slot, eps_lane, entry,
                     lane_form(error));
          end
        end
        reads[slot]++;
      end

      // coefficient written, timed from the error register of the symbol it came from
      if (valid_1) begin
        int entry;
        entry = writes[slot_1] - BEHIND;
        if (entry >= 0) begin
          if (issue_ticks[writes[slot_1]] - issue_ticks[entry] != 4 * BEHIND) begin
            skipped++;
          end else begin
            int delay;
            delay = int'(ticks - error_ticks[entry]);
            timed[lane]++;
            if (!longest.exists(lane) || delay > longest[lane])
              longest[lane] = delay;
            assert (delay <= LIMIT)
            else begin
              late++;
              if (late <= 5)
                $error("%s tap %0d: error of symbol %0d applied %0d cycles after its register", lane, slot_1, entry, delay);
            end
          end
        end
        writes[slot_1]++;
      end
    end
  end

endmodule

bind error_unit error_loop_centre u_error_loop_centre (
  .clk        (clk),
  .advance    (advance),
  .xchg       (xchg),
  .issue      (issue),
  .error_load (valid_9 & ~valid_7),
  .ff_push    (ff_push),
  .ff_error   (eps_ff_next),
  .fb_push    (fb_push),
  .fb_error   (eps_fb_next)
);

bind tap_lane error_loop_lane #(.FEEDBACK(FEEDBACK)) u_error_loop_lane (
  .clk      (clk),
  .advance  (advance),
  .xchg     (xchg),
  .valid    (valid),
  .slot     (slot),
  .valid_1  (valid_1),
  .slot_1   (slot_1),
  .eps_lane (eps_lane)
);
