module centre_stub #(
  parameter int TABLE = 4096
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         swap_run,
  input  logic         restart,
  input  logic         issue,
  input  logic         y_valid,
  input  logic [1:0]   cur_chan,
  input  logic         xchg,
  input  logic [195:0] error_state_d,
  output logic [195:0] error_state_q,
  input  logic [71:0]  loop_state_d,
  output logic [71:0]  loop_state_q,
  input  logic [20:0]  mse_state_d,
  output logic [20:0]  mse_state_q,
  input  logic [9:0]   slicer_state_d,
  output logic [9:0]   slicer_state_q,
  output logic [4:0]   q_re,
  output logic [4:0]   q_im,
  output logic [13:0]  eps_ff_re,
  output logic [13:0]  eps_ff_im,
  output logic [13:0]  eps_fb_re,
  output logic [13:0]  eps_fb_im,
  output logic         push,
  output logic [15:0]  symbol
);

  // decisions and scaled errors come from tables, by channel and symbol
  logic [9:0]  q_table [4][TABLE];
  logic [27:0] eps_ff_table [4][TABLE];
  logic [27:0] eps_fb_table [4][TABLE];
  logic [9:0]  load_q [TABLE];
  logic [27:0] load_ff [TABLE];
  logic [27:0] load_fb [TABLE];

  initial begin
    string dir;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    for (int c = 0; c < 4; c++) begin
      $readmemh($sformatf("%s/q_ch%0d.hex", dir, c), load_q);
      $readmemh($sformatf("%s/eps_ff_ch%0d.hex", dir, c), load_ff);
      $readmemh($sformatf("%s/eps_fb_ch%0d.hex", dir, c), load_fb);
      for (int i = 0; i < TABLE; i++) begin
        q_table[c][i] = load_q[i];
        eps_ff_table[c][i] = load_ff[i];
        eps_fb_table[c][i] = load_fb[i];
      end
    end
  end

  logic advance;
  assign advance = ~hold | swap_run;

  logic [71:0] loop_state;
  logic [20:0] mse_state;
  logic [9:0]  decision;
  logic [27:0] ff_queue [8];
  logic [27:0] fb_queue [8];
  int          ff_count;
  int          fb_count;
  logic [8:0]  stage_valid;
  logic [15:0] stage_symbol [9];
  logic [1:0]  stage_chan [9];
  logic [2:0]  issue_delay;

  assign symbol = loop_state[15:0];
  assign loop_state_q = loop_state;
  assign mse_state_q = mse_state;
  assign slicer_state_q = decision;
  assign q_re = decision[4:0];
  assign q_im = decision[9:5];
  assign push = advance & stage_valid[4];

  assign error_state_q = {fb_queue[2], fb_queue[1], fb_queue[0], ff_queue[3], ff_queue[2], ff_queue[1], ff_queue[0]};

  // queues change with nonblocking assignments, so that the context store samples the outgoing entries
  always @(posedge clk or negedge rst_n) begin
    logic [27:0] ff_next [8];
    logic [27:0] fb_next [8];
    int          ff_next_count;
    int          fb_next_count;
    ff_next = ff_queue;
    fb_next = fb_queue;
    ff_next_count = ff_count;
    fb_next_count = fb_count;
    if (!rst_n || restart) begin
      stage_valid <= '0;
      issue_delay <= '0;
      ff_next_count = 4;
      fb_next_count = 3;
    end else if (xchg) begin
      if (ff_count != 4 || fb_count != 3) begin
        $error("centre stand-in: queues hold %0d and %0d errors at the exchange", ff_count, fb_count);
      end
      if (stage_valid != 0) begin
        $error("centre stand-in: symbol in flight at the exchange");
      end
      loop_state <= loop_state_d;
      mse_state <= mse_state_d;
      decision <= slicer_state_d;
      for (int k = 0; k < 4; k++) begin
        ff_next[k] = error_state_d[28*k +: 28];
      end
      for (int k = 0; k < 3; k++) begin
        fb_next[k] = error_state_d[112 + 28*k +: 28];
      end
      ff_next_count = 4;
      fb_next_count = 3;
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[7:0], y_valid};
      stage_symbol[0] <= loop_state[15:0];
      stage_chan[0] <= cur_chan;
      for (int k = 1; k < 9; k++) begin
        stage_symbol[k] <= stage_symbol[k-1];
        stage_chan[k] <= stage_chan[k-1];
      end
      if (y_valid) begin
        loop_state[15:0] <= loop_state[15:0] + 16'd1;
      end
      if (stage_valid[2]) begin
        decision <= q_table[stage_chan[2]][stage_symbol[2]];
      end
      issue_delay <= {issue_delay[1:0], issue};
      if (issue) begin
        if (ff_next_count == 0) $error("centre stand-in: no feedforward error for the slot");
        {eps_ff_im, eps_ff_re} <= ff_next[0];
        for (int k = 0; k < 7; k++) ff_next[k] = ff_next[k+1];
        ff_next_count--;
      end
      if (issue_delay[2]) begin
        if (fb_next_count == 0) $error("centre stand-in: no feedback error for the slot");
        {eps_fb_im, eps_fb_re} <= fb_next[0];
        for (int k = 0; k < 7; k++) fb_next[k] = fb_next[k+1];
        fb_next_count--;
      end
      if (stage_valid[7]) begin
        fb_next[fb_next_count] = eps_fb_table[stage_chan[7]][stage_symbol[7]];
        fb_next_count++;
      end
      if (stage_valid[8]) begin
        ff_next[ff_next_count] = eps_ff_table[stage_chan[8]][stage_symbol[8]];
        ff_next_count++;
      end
    end
    ff_queue <= ff_next;
    fb_queue <= fb_next;
    ff_count <= ff_next_count;
    fb_count <= fb_next_count;
  end

endmodule
