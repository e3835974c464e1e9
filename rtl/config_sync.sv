module config_sync (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             test_mode,

  input  logic [3:0]       cfg_enable,
  input  logic [3:0][2:0]  cfg_modulation,
  input  logic [3:0][1:0]  cfg_mode,
  input  logic [3:0][21:0] cfg_radius,
  input  logic [3:0]       cfg_mu_ff_cma,
  input  logic [3:0]       cfg_mu_ff_dd,
  input  logic [3:0]       cfg_mu_fb,
  input  logic [4:0]       cfg_kp,
  input  logic [4:0]       cfg_ki,
  input  logic [15:0]      cfg_dd_thr,
  input  logic [15:0]      cfg_lock_thr,
  input  logic             cfg_write,
  input  logic [3:0]       overflow_clear_req,
  output logic [3:0][15:0] status_mse_h,
  output logic [3:0]       status_lock_h,
  output logic [3:0]       status_dd_h,
  output logic [3:0]       status_overflow_h,
  output logic             eq_in_reset,

  input  logic             eq_clk,
  input  logic             eq_rst_n,
  input  logic             cfg_take,
  output logic             cfg_pending,
  output logic [3:0]       act_enable,
  output logic [3:0][2:0]  act_modulation,
  output logic [3:0][1:0]  act_mode,
  output logic [3:0][21:0] act_radius,
  output logic [3:0]       act_mu_ff_cma,
  output logic [3:0]       act_mu_ff_dd,
  output logic [3:0]       act_mu_fb,
  output logic [4:0]       act_kp,
  output logic [4:0]       act_ki,
  output logic [15:0]      act_dd_thr,
  output logic [15:0]      act_lock_thr,
  input  logic [3:0][15:0] status_mse,
  input  logic [3:0]       status_lock,
  input  logic [3:0]       status_dd,
  input  logic [3:0]       overflow,
  output logic [3:0]       overflow_clear
);

  localparam int CFG_W = 166;
  localparam int STATUS_W = 76;

  localparam logic [CFG_W-1:0] CFG_RESET = {16'h0050, 16'h015E, 5'd13, 5'd4, 4'd10, 4'd6, 4'd5,
                                            {4{22'h03_B4CD}}, {4{2'd0}}, {4{3'd4}}, 4'hF};

  localparam logic [1:0] CLEAR_IDLE = 2'd0;
  localparam logic [1:0] CLEAR_WAIT = 2'd1;
  localparam logic [1:0] CLEAR_SENT = 2'd2;

  logic [CFG_W-1:0] cfg_vector;

  assign cfg_vector = {cfg_lock_thr, cfg_dd_thr, cfg_ki, cfg_kp, cfg_mu_fb, cfg_mu_ff_dd, cfg_mu_ff_cma,
                       cfg_radius, cfg_mode, cfg_modulation, cfg_enable};

  // reset state of each domain, seen from the other
  logic eq_running;
  logic eq_alive;
  logic h_alive;

  // eq_rst_n clears this one hclk flop and no other, so that its assertion reaches the hclk logic only through
  // the synchronizer behind it
  always_ff @(posedge hclk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      eq_running <= 1'b0;
    end else begin
      eq_running <= 1'b1;
    end
  end

  // The synchronizer has no reset: its two flops sample eq_running at every hclk edge, also while hresetn is
  // asserted, so at the release of hresetn they already show the equalizer domain's state (the clocks run while
  // the resets are asserted).
  sync_2ff u_eq_state_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(eq_running),
    .q(eq_alive)
  );

  assign eq_in_reset = ~eq_alive;

  // hresetn enters the equalizer side only as data, so that its release is not timed against eq_clk
  logic h_running;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_running <= 1'b0;
    end else begin
      h_running <= 1'b1;
    end
  end

  sync_2ff u_h_state_sync (
    .clk(eq_clk),
    .rst_n(eq_rst_n),
    .d(h_running),
    .q(h_alive)
  );

  // handshake synchronizers
  logic cfg_req;
  logic cfg_req_eq;
  logic cfg_ack;
  logic cfg_ack_h;
  logic need_cfg;
  logic need_cfg_h;
  logic status_req;
  logic status_req_h;
  logic status_ack;
  logic status_ack_eq;

  sync_2ff u_cfg_req_sync (
    .clk(eq_clk),
    .rst_n(eq_rst_n),
    .d(cfg_req),
    .q(cfg_req_eq)
  );

  sync_2ff u_cfg_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(cfg_ack),
    .q(cfg_ack_h)
  );

  sync_2ff u_need_cfg_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(need_cfg),
    .q(need_cfg_h)
  );

  sync_2ff u_status_req_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(status_req),
    .q(status_req_h)
  );

  sync_2ff u_status_ack_sync (
    .clk(eq_clk),
    .rst_n(eq_rst_n),
    .d(status_ack),
    .q(status_ack_eq)
  );

  // configuration sender, hclk side
  logic             send;
  logic             cfg_done;
  logic             dirty;
  logic [3:0]       clear_pending;
  logic [CFG_W-1:0] sent_cfg;
  logic [3:0]       sent_clear;
  logic             sent_clk;

  assign send = ~cfg_req & ~cfg_ack_h & (dirty | need_cfg_h) & eq_alive;
  assign cfg_done = cfg_req & cfg_ack_h;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
      dirty <= 1'b0;
      clear_pending <= 4'd0;
    end else if (!eq_alive) begin
      cfg_req <= 1'b0;
      dirty <= dirty | cfg_write;
      clear_pending <= 4'd0;
    end else begin
      if (send) begin
        cfg_req <= 1'b1;
      end else if (cfg_done) begin
        cfg_req <= 1'b0;
      end
      dirty <= (dirty & ~send) | cfg_write;
      clear_pending <= send ? overflow_clear_req : (clear_pending | overflow_clear_req);
    end
  end

  // the sent copy has no reset, so a reset of hclk alone never changes it under a capture
  clock_gate u_sent_gate (
    .clk(hclk),
    .en(send),
    .test_en(test_mode),
    .gclk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_cfg <= cfg_vector;
    sent_clear <= clear_pending;
  end

  // configuration receiver, eq_clk side
  logic             capture_cfg;
  logic [CFG_W-1:0] pending_cfg;
  logic [CFG_W-1:0] active_cfg;
  logic [CFG_W-1:0] normalized_cfg;
  logic             pending_clk;
  logic             take;

  assign capture_cfg = cfg_req_eq & ~cfg_ack & h_alive;
  assign take = cfg_take & cfg_pending;

  // modulation 5 to 7 acts as 256-QAM, mode 3 as automatic
  always_comb begin
    normalized_cfg = sent_cfg;
    for (int c = 0; c < 4; c++) begin
      if (sent_cfg[4 + 3*c +: 3] > 3'd4) begin
        normalized_cfg[4 + 3*c +: 3] = 3'd4;
      end
      if (sent_cfg[16 + 2*c +: 2] == 2'd3) begin
        normalized_cfg[16 + 2*c +: 2] = 2'd0;
      end
    end
  end

  always_ff @(posedge eq_clk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      cfg_ack <= 1'b0;
      need_cfg <= 1'b1;
      cfg_pending <= 1'b0;
      overflow_clear <= 4'd0;
    end else begin
      if (!h_alive) begin
        cfg_ack <= 1'b0;
      end else if (capture_cfg) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_eq) begin
        cfg_ack <= 1'b0;
      end
      need_cfg <= need_cfg & ~capture_cfg;
      cfg_pending <= capture_cfg | (cfg_pending & ~cfg_take);
      overflow_clear <= capture_cfg ? sent_clear : 4'd0;
    end
  end

  clock_gate u_pending_gate (
    .clk(eq_clk),
    .en(capture_cfg),
    .test_en(test_mode),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_cfg <= normalized_cfg;
  end

  // reset opens the gate, so that a reset held from power-up also loads the reset values through a clock edge
  logic active_clk;

  clock_gate u_active_gate (
    .clk(eq_clk),
    .en(take | ~eq_rst_n),
    .test_en(test_mode),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      active_cfg <= CFG_RESET;
    end else begin
      active_cfg <= pending_cfg;
    end
  end

  assign {act_lock_thr, act_dd_thr, act_ki, act_kp, act_mu_fb, act_mu_ff_dd, act_mu_ff_cma,
          act_radius, act_mode, act_modulation, act_enable} = active_cfg;

  // status sender, eq_clk side
  logic                status_send;
  logic [STATUS_W-1:0] snapshot;
  logic                snapshot_clk;

  assign status_send = ~status_req & ~status_ack_eq & h_alive;

  always_ff @(posedge eq_clk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      status_req <= 1'b0;
    end else if (!h_alive) begin
      status_req <= 1'b0;
    end else if (status_send) begin
      status_req <= 1'b1;
    end else if (status_ack_eq) begin
      status_req <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk(eq_clk),
    .en(status_send),
    .test_en(test_mode),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {overflow, status_dd, status_lock, status_mse};
  end

  // status receiver, hclk side
  logic             capture_status;
  logic [3:0][15:0] snapshot_mse;
  logic [3:0]       snapshot_lock;
  logic [3:0]       snapshot_dd;
  logic [3:0]       snapshot_overflow;
  logic [3:0][1:0]  clear_state;
  logic [3:0]       clear_blocks;

  assign capture_status = status_req_h & ~status_ack & eq_alive;
  assign {snapshot_overflow, snapshot_dd, snapshot_lock, snapshot_mse} = snapshot;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
    end else if (!eq_alive) begin
      status_ack <= 1'b0;
    end else if (capture_status) begin
      status_ack <= 1'b1;
    end else if (!status_req_h) begin
      status_ack <= 1'b0;
    end
  end

  // the status copy is clocked only to capture or to clear
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk(hclk),
    .en(capture_status | ~eq_alive | ~hresetn),
    .test_en(test_mode),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_mse_h <= {4{16'hFFFF}};
      status_lock_h <= 4'd0;
      status_dd_h <= 4'd0;
    end else if (!eq_alive) begin
      status_mse_h <= {4{16'hFFFF}};
      status_lock_h <= 4'd0;
      status_dd_h <= 4'd0;
    end else begin
      status_mse_h <= snapshot_mse;
      status_lock_h <= snapshot_lock;
      status_dd_h <= snapshot_dd;
    end
  end

  // a cleared overflow bit ignores the snapshots that may predate the clear, those
  // captured before its handshake completes and the first one after it
  for (genvar c = 0; c < 4; c++) begin : gen_clear
    assign clear_blocks[c] = (clear_state[c] != CLEAR_IDLE) | overflow_clear_req[c];

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        clear_state[c] <= CLEAR_IDLE;
        status_overflow_h[c] <= 1'b0;
      end else if (!eq_alive) begin
        clear_state[c] <= CLEAR_IDLE;
        status_overflow_h[c] <= 1'b0;
      end else begin
        if (overflow_clear_req[c]) begin
          clear_state[c] <= CLEAR_SENT;
        end else if ((clear_state[c] == CLEAR_SENT) && cfg_done && sent_clear[c] && !clear_pending[c]) begin
          clear_state[c] <= CLEAR_WAIT;
        end else if ((clear_state[c] == CLEAR_WAIT) && capture_status) begin
          clear_state[c] <= CLEAR_IDLE;
        end

        if (overflow_clear_req[c]) begin
          status_overflow_h[c] <= 1'b0;
        end else if (capture_status) begin
          status_overflow_h[c] <= snapshot_overflow[c] & ~clear_blocks[c];
        end
      end
    end
  end

endmodule
