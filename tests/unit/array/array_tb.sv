module array_tb #(
  parameter int FF_TAPS = 16
);

  localparam int FF_LANES = FF_TAPS / 4;
  localparam int FB_LANES = 6;
  localparam int TABLE = 4096;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // scenario
  string   dir;
  int      seed;
  int      period [4];
  int      ready_percent;
  int      bist_cycle;
  int      late_cycle;
  int      max_cycles;
  logic [3:0] first_enable;
  logic [3:0] late_enable;
  logic [15:0] lengths [8];
  logic [7:0]  words_file [1];
  int      words;

  logic [19:0] samples [2][4][TABLE];
  logic [35:0] expected_y [2][4][TABLE];
  logic [35:0] expected_fb [2][4][TABLE];
  logic [63:0] expected_record [2][4][64];
  logic [19:0] load_sample [TABLE];
  logic [35:0] load_y [TABLE];
  logic [35:0] load_fb [TABLE];
  logic [63:0] load_record [64];

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period0=%d", period[0])) period[0] = 0;
    if (!$value$plusargs("period1=%d", period[1])) period[1] = 0;
    if (!$value$plusargs("period2=%d", period[2])) period[2] = 0;
    if (!$value$plusargs("period3=%d", period[3])) period[3] = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("bist=%d", bist_cycle)) bist_cycle = 0;
    if (!$value$plusargs("late=%d", late_cycle)) late_cycle = 0;
    if (!$value$plusargs("cycles=%d", max_cycles)) max_cycles = 200000;
    if (!$value$plusargs("enable=%h", first_enable)) first_enable = 4'hF;
    if (!$value$plusargs("late_enable=%h", late_enable)) late_enable = first_enable;
    void'($urandom(seed));
    $readmemh({dir, "/lengths.hex"}, lengths);
    $readmemh({dir, "/words.hex"}, words_file);
    words = int'(words_file[0]);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        string name;
        name = p == 0 ? "a" : "b";
        $readmemh($sformatf("%s/record_%s_ch%0d.hex", dir, name, c), load_record);
        for (int i = 0; i < 64; i++) expected_record[p][c][i] = load_record[i];
        if (lengths[4*p + c] != 0) begin
          $readmemh($sformatf("%s/smp_%s_ch%0d.hex", dir, name, c), load_sample);
          $readmemh($sformatf("%s/y_%s_ch%0d.hex", dir, name, c), load_y);
          $readmemh($sformatf("%s/fb_%s_ch%0d.hex", dir, name, c), load_fb);
          for (int i = 0; i < TABLE; i++) begin
            samples[p][c][i] = load_sample[i];
            expected_y[p][c][i] = load_y[i];
            expected_fb[p][c][i] = load_fb[i];
          end
        end
      end
    end
  end

  // control and configuration
  logic        hold;
  logic        swap_run;
  logic        restart;
  logic        rd_req;
  logic [1:0]  rd_chan;
  logic        issue_valid;
  logic [1:0]  issue_slot;
  logic        cfg_take;
  logic        xchg;
  logic [1:0]  cur_chan;
  logic        chain_start;
  logic        chain_write;
  logic [1:0]  chain_prev;
  logic [1:0]  chain_next;
  logic        chain_recirculate;
  logic        chain_reset;
  logic        chain_busy;
  logic [3:0]  not_empty;
  logic [3:0]  fifo_count;
  logic [3:0]  pending_enable;
  logic [3:0]  active_enable;
  logic        bist_hold;
  logic        bist_restart;
  logic        advance;

  assign advance = ~hold | swap_run;

  turn_control u_turn_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .not_empty         (not_empty),
    .fifo_count        (fifo_count),
    .chan_enable       (active_enable),
    .bist_hold         (bist_hold),
    .bist_restart      (bist_restart),
    .cfg_modulation    (12'h000),
    .cfg_mode          (8'h00),
    .cfg_radius        (88'd0),
    .cfg_mu_ff_cma     (4'd0),
    .cfg_mu_ff_dd      (4'd0),
    .cfg_mu_fb         (4'd0),
    .cfg_kp            (5'd0),
    .cfg_ki            (5'd0),
    .cfg_dd_thr        (16'd0),
    .cfg_lock_thr      (16'd0),
    .hold              (hold),
    .swap_run          (swap_run),
    .restart           (restart),
    .rd_req            (rd_req),
    .rd_chan           (rd_chan),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .cfg_take          (cfg_take),
    .xchg              (xchg),
    .cur_chan          (cur_chan),
    .cur_modulation    (),
    .cur_mode          (),
    .cur_radius        (),
    .cur_mu_ff_cma     (),
    .cur_mu_ff_dd      (),
    .cur_mu_fb         (),
    .cur_kp            (),
    .cur_ki            (),
    .cur_dd_thr        (),
    .cur_lock_thr      (),
    .chain_start       (chain_start),
    .chain_write       (chain_write),
    .chain_prev        (chain_prev),
    .chain_next        (chain_next),
    .chain_recirculate (chain_recirculate),
    .chain_reset       (chain_reset),
    .chain_busy        (chain_busy)
  );

  // array
  logic [19:0]              rd_data;
  logic [13:0]              eps_ff_re;
  logic [13:0]              eps_ff_im;
  logic [13:0]              eps_fb_re;
  logic [13:0]              eps_fb_im;
  logic [4:0]               q_re;
  logic [4:0]               q_im;
  logic                     y_valid;
  logic [17:0]              y_re;
  logic [17:0]              y_im;
  logic [17:0]              fb_sum_re;
  logic [17:0]              fb_sum_im;
  logic                     xchg_centre;
  logic [FF_LANES*296-1:0]  ff_state_q;
  logic [FF_LANES*296-1:0]  ff_state_d;
  logic [FF_LANES-1:0]      ff_xchg;
  logic [FB_LANES*296-1:0]  fb_state_q;
  logic [FB_LANES*296-1:0]  fb_state_d;
  logic [FB_LANES-1:0]      fb_xchg;
  logic [5:0]               ff_history_q;
  logic [5:0]               ff_history_d;
  logic [3:0]               fb_history_q;
  logic [3:0]               fb_history_d;

  tap_array #(
    .FF_TAPS (FF_TAPS)
  ) u_tap_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .hold         (hold),
    .swap_run     (swap_run),
    .restart      (restart),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .xchg         (xchg),
    .rd_data      (rd_data),
    .eps_ff_re    (eps_ff_re),
    .eps_ff_im    (eps_ff_im),
    .eps_fb_re    (eps_fb_re),
    .eps_fb_im    (eps_fb_im),
    .q_re         (q_re),
    .q_im         (q_im),
    .y_valid      (y_valid),
    .y_re         (y_re),
    .y_im         (y_im),
    .fb_sum_re    (fb_sum_re),
    .fb_sum_im    (fb_sum_im),
    .xchg_centre  (xchg_centre),
    .ff_state_q   (ff_state_q),
    .ff_state_d   (ff_state_d),
    .ff_xchg      (ff_xchg),
    .fb_state_q   (fb_state_q),
    .fb_state_d   (fb_state_d),
    .fb_xchg      (fb_xchg),
    .ff_history_q (ff_history_q),
    .ff_history_d (ff_history_d),
    .fb_history_q (fb_history_q),
    .fb_history_d (fb_history_d)
  );

  logic [195:0] error_state_q;
  logic [195:0] error_state_d;
  logic [71:0]  loop_state_q;
  logic [71:0]  loop_state_d;
  logic [20:0]  mse_state_q;
  logic [20:0]  mse_state_d;
  logic [9:0]   slicer_state_q;
  logic [9:0]   slicer_state_d;
  logic [63:0]  bist_a_dout;
  logic [63:0]  bist_b_dout;

  context_store #(
    .FF_TAPS (FF_TAPS)
  ) u_context_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .restart           (restart),
    .bist_hold         (bist_hold),
    .chain_start       (chain_start),
    .chain_write       (chain_write),
    .chain_prev        (chain_prev),
    .chain_next        (chain_next),
    .chain_recirculate (chain_recirculate),
    .chain_reset       (chain_reset),
    .chain_busy        (chain_busy),
    .xchg_centre       (xchg_centre),
    .error_state_q     (error_state_q),
    .error_state_d     (error_state_d),
    .loop_state_q      (loop_state_q),
    .loop_state_d      (loop_state_d),
    .mse_state_q       (mse_state_q),
    .mse_state_d       (mse_state_d),
    .slicer_state_q    (slicer_state_q),
    .slicer_state_d    (slicer_state_d),
    .ff_state_q        (ff_state_q),
    .ff_state_d        (ff_state_d),
    .ff_xchg           (ff_xchg),
    .fb_state_q        (fb_state_q),
    .fb_state_d        (fb_state_d),
    .fb_xchg           (fb_xchg),
    .ff_history_q      (ff_history_q),
    .ff_history_d      (ff_history_d),
    .fb_history_q      (fb_history_q),
    .fb_history_d      (fb_history_d),
    .bist_en           (1'b0),
    .bist_a_men        (1'b0),
    .bist_a_wen        (1'b0),
    .bist_a_ren        (1'b0),
    .bist_a_addr       (8'd0),
    .bist_a_din        (32'd0),
    .bist_a_bm         (32'd0),
    .bist_b_men        (1'b0),
    .bist_b_wen        (1'b0),
    .bist_b_ren        (1'b0),
    .bist_b_addr       (8'd0),
    .bist_b_din        (32'd0),
    .bist_b_bm         (32'd0),
    .bist_a_dout       (bist_a_dout),
    .bist_b_dout       (bist_b_dout)
  );

  logic        push;
  logic [15:0] centre_symbol;

  centre_stub #(
    .TABLE (TABLE)
  ) u_centre (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .swap_run       (swap_run),
    .restart        (restart),
    .issue          (issue_valid & (issue_slot == 2'd0)),
    .y_valid        (y_valid),
    .cur_chan       (cur_chan),
    .xchg           (xchg_centre),
    .error_state_d  (error_state_d),
    .error_state_q  (error_state_q),
    .loop_state_d   (loop_state_d),
    .loop_state_q   (loop_state_q),
    .mse_state_d    (mse_state_d),
    .mse_state_q    (mse_state_q),
    .slicer_state_d (slicer_state_d),
    .slicer_state_q (slicer_state_q),
    .q_re           (q_re),
    .q_im           (q_im),
    .eps_ff_re      (eps_ff_re),
    .eps_ff_im      (eps_ff_im),
    .eps_fb_re      (eps_fb_re),
    .eps_fb_im      (eps_fb_im),
    .push           (push),
    .symbol         (centre_symbol)
  );

  // sample buffers: a queue per channel, registered not-empty, data the cycle after the read
  int          phase;
  int          arrived [4];
  int          issued [4];
  logic [19:0] buffer [4][$];
  logic [19:0] read_register;
  int          cycle;
  int          errors;
  int          checked_y;
  int          checked_fb;
  int          order_chan [$];
  int          order_symbol [$];
  int          fb_chan [3];
  int          fb_symbol [3];
  logic [2:0]  fb_valid;
  logic        read;
  int          first_read;
  int          last_read;
  int          reads;
  int          turn_first [$];
  int          turn_issues [$];

  assign rd_data = read_register;
  assign read = rd_req & ~hold & ~bist_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_empty <= '0;
      fifo_count <= '0;
      active_enable <= '0;
      cycle <= 0;
      phase = 0;
      for (int c = 0; c < 4; c++) begin
        arrived[c] = 0;
        issued[c] = 0;
        buffer[c].delete();
      end
      fb_valid <= '0;
      first_read = -1;
      reads = 0;
    end else begin
      cycle <= cycle + 1;

      if (read) begin
        if (buffer[rd_chan].size() == 0) begin
          $error("read from the empty buffer of channel %0d", rd_chan);
          errors++;
        end else begin
          read_register <= buffer[rd_chan].pop_front();
          order_chan.push_back(rd_chan);
          order_symbol.push_back(issued[rd_chan]);
          issued[rd_chan]++;
          if (first_read < 0 || cycle - last_read > 4) begin
            turn_first.push_back(cycle);
            turn_issues.push_back(0);
          end
          turn_issues[turn_issues.size() - 1]++;
          if (first_read < 0) first_read = cycle;
          last_read = cycle;
          reads++;
        end
      end

      if (bist_restart) begin
        phase = 1;
        for (int c = 0; c < 4; c++) begin
          buffer[c].delete();
          arrived[c] = 0;
          issued[c] = 0;
        end
        order_chan.delete();
        order_symbol.delete();
      end

      for (int c = 0; c < 4; c++) begin
        int length;
        length = int'(lengths[4*phase + c]);
        if (!bist_hold && active_enable[c] && arrived[c] < length && (period[c] == 0 || cycle % period[c] == 0)) begin
          buffer[c].push_back(samples[phase][c][arrived[c]]);
          arrived[c]++;
        end
        not_empty[c] <= buffer[c].size() != 0;
      end

      // output FIFO drains at the chosen rate
      begin
        int count;
        count = int'(fifo_count) + int'(push);
        if (count > 0 && $urandom_range(1, 100) <= ready_percent) begin
          count--;
        end
        if (count > 8) begin
          $error("output FIFO overflow");
          errors++;
        end
        fifo_count <= 4'(count);
      end

      if (cfg_take) begin
        active_enable <= pending_enable;
      end
    end
  end

  // filter outputs against the reference
  always @(posedge clk) begin
    if (!rst_n) begin
      fb_valid <= '0;
    end else if (restart) begin
      checked_y -= $countones(fb_valid[1:0]);
      fb_valid <= '0;
    end else if (advance) begin
      if (fb_valid[1]) begin
        logic [35:0] want;
        want = expected_fb[phase][fb_chan[1]][fb_symbol[1]];
        if ({fb_sum_im, fb_sum_re} !== want) begin
          $error("fb_sum of channel %0d symbol %0d is %h, expected %h", fb_chan[1], fb_symbol[1], {fb_sum_im, fb_sum_re}, want);
          errors++;
        end
        checked_fb++;
      end
      fb_valid <= {fb_valid[1:0], 1'b0};
      fb_chan[1] <= fb_chan[0];
      fb_symbol[1] <= fb_symbol[0];
      if (y_valid) begin
        if (order_chan.size() == 0) begin
          $error("filter output without an issued symbol");
          errors++;
        end else begin
          int c;
          int n;
          logic [35:0] want;
          c = order_chan.pop_front();
          n = order_symbol.pop_front();
          want = expected_y[phase][c][n];
          if ({y_im, y_re} !== want) begin
            $error("y of channel %0d symbol %0d is %h, expected %h", c, n, {y_im, y_re}, want);
            errors++;
          end
          if (int'(centre_symbol) != n) begin
            $error("centre stand-in of channel %0d counts symbol %0d, expected %0d", c, centre_symbol, n);
            errors++;
          end
          checked_y++;
          fb_valid[0] <= 1'b1;
          fb_chan[0] <= c;
          fb_symbol[0] <= n;
        end
      end
    end
  end

  // run
  initial begin
    errors = 0;
    checked_y = 0;
    checked_fb = 0;
    bist_hold = 1'b0;
    bist_restart = 1'b0;
    pending_enable = first_enable;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    fork
      begin
        if (late_cycle > 0) begin
          wait (cycle == late_cycle);
          pending_enable = late_enable;
        end
      end
      begin
        if (bist_cycle > 0) begin
          wait (cycle == bist_cycle);
          @(negedge clk);
          bist_hold = 1'b1;
          repeat (300) @(negedge clk);
          bist_hold = 1'b0;
          @(negedge clk);
          bist_restart = 1'b1;
          @(negedge clk);
          bist_restart = 1'b0;
        end
      end
    join_none

    // every sample of the last phase issued and every channel rotated out since
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        $error("timeout at cycle %0d: %0d %0d %0d %0d issued", cycle, issued[0], issued[1], issued[2], issued[3]);
        errors++;
        break;
      end
      if ((bist_cycle == 0 || phase == 1) && cycle > late_cycle) begin
        logic done;
        done = 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (pending_enable[c] && issued[c] < int'(lengths[4*phase + c])) done = 1'b0;
        end
        if (done) break;
      end
    end
    repeat (3000) @(posedge clk);
    wait (u_turn_control.state == 2'd3 && u_turn_control.count > 10'd100);
    @(negedge clk);
    check_records();

    $display("cycles %0d, y checked %0d, fb_sum checked %0d, reads %0d from %0d to %0d, errors %0d",
             cycle, checked_y, checked_fb, reads, first_read, last_read, errors);
    if (period[0] == 0 && period[1] == 0 && period[2] == 0 && period[3] == 0 && ready_percent == 100 && bist_cycle == 0 && late_cycle == 0) begin
      check_rate();
    end
    if (errors == 0 && checked_y > 0 && checked_y == checked_fb) begin
      $display("ARRAY PASS");
    end else begin
      $error("ARRAY FAIL");
    end
    $finish;
  end

  task automatic check_records();
    for (int c = 0; c < 4; c++) begin
      if (pending_enable[c]) begin
        for (int i = 0; i < words; i++) begin
          logic [63:0] got;
          logic [63:0] want;
          if (c == int'(cur_chan)) begin
            got = u_context_store.capture[64*i +: 64];
          end else begin
            got = {u_context_store.u_ram[1].memory[64*c + i], u_context_store.u_ram[0].memory[64*c + i]};
          end
          want = expected_record[phase][c][i];
          if (got !== want) begin
            $error("record of channel %0d word %0d is %h, expected %h (%s)", c, i, got, want, c == int'(cur_chan) ? "active" : "stored");
            errors++;
          end
        end
      end
    end
  endtask

  // a full backlogged turn repeats every 556 cycles
  task automatic check_rate();
    int full;
    full = 0;
    for (int k = 0; k + 1 < turn_first.size(); k++) begin
      if (turn_issues[k] != 128) continue;
      if (turn_first[k + 1] - turn_first[k] != 556) begin
        $error("turn at cycle %0d lasted %0d cycles", turn_first[k], turn_first[k + 1] - turn_first[k]);
        errors++;
      end
      full++;
    end
    $display("%0d full turns checked", full);
  endtask

endmodule
