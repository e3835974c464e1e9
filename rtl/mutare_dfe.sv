module mutare_dfe #(
  parameter int FF_TAPS = 12
) (
  input  logic        eq_clk,
  input  logic        eq_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [1:0]  dec_chan,
  output logic [3:0]  dec_i,
  output logic [3:0]  dec_q,
  output logic        dec_lock,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  output logic [31:0] bist_a_dout,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  output logic [31:0] bist_b_dout,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int FF_LANES = FF_TAPS / 4;
  localparam int FB_LANES = 6;

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 6'd0;

  // register file and crossings
  logic [3:0]       cfg_enable;
  logic [3:0][2:0]  cfg_modulation;
  logic [3:0][1:0]  cfg_mode;
  logic [3:0][21:0] cfg_radius;
  logic [3:0]       cfg_mu_ff_cma;
  logic [3:0]       cfg_mu_ff_dd;
  logic [3:0]       cfg_mu_fb;
  logic [4:0]       cfg_kp;
  logic [4:0]       cfg_ki;
  logic [15:0]      cfg_dd_thr;
  logic [15:0]      cfg_lock_thr;
  logic             cfg_write;
  logic [3:0]       overflow_clear_req;
  logic [3:0][15:0] status_mse_h;
  logic [3:0]       status_lock_h;
  logic [3:0]       status_dd_h;
  logic [3:0]       status_overflow_h;
  logic             eq_in_reset;

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .cfg_enable      (cfg_enable),
    .cfg_modulation  (cfg_modulation),
    .cfg_mode        (cfg_mode),
    .cfg_radius      (cfg_radius),
    .cfg_mu_ff_cma   (cfg_mu_ff_cma),
    .cfg_mu_ff_dd    (cfg_mu_ff_dd),
    .cfg_mu_fb       (cfg_mu_fb),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_dd_thr      (cfg_dd_thr),
    .cfg_lock_thr    (cfg_lock_thr),
    .cfg_write       (cfg_write),
    .overflow_clear  (overflow_clear_req),
    .status_mse      (status_mse_h),
    .status_lock     (status_lock_h),
    .status_dd       (status_dd_h),
    .status_overflow (status_overflow_h),
    .eq_in_reset     (eq_in_reset)
  );

  logic             cfg_take;
  logic             cfg_pending;
  logic [3:0]       act_enable;
  logic [3:0][2:0]  act_modulation;
  logic [3:0][1:0]  act_mode;
  logic [3:0][21:0] act_radius;
  logic [3:0]       act_mu_ff_cma;
  logic [3:0]       act_mu_ff_dd;
  logic [3:0]       act_mu_fb;
  logic [4:0]       act_kp;
  logic [4:0]       act_ki;
  logic [15:0]      act_dd_thr;
  logic [15:0]      act_lock_thr;
  logic [63:0]      status_mse;
  logic [3:0]       status_lock;
  logic [3:0]       status_dd;
  logic [3:0]       overflow;
  logic [3:0]       overflow_clear;

  config_sync u_config_sync (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .cfg_enable         (cfg_enable),
    .cfg_modulation     (cfg_modulation),
    .cfg_mode           (cfg_mode),
    .cfg_radius         (cfg_radius),
    .cfg_mu_ff_cma      (cfg_mu_ff_cma),
    .cfg_mu_ff_dd       (cfg_mu_ff_dd),
    .cfg_mu_fb          (cfg_mu_fb),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_dd_thr         (cfg_dd_thr),
    .cfg_lock_thr       (cfg_lock_thr),
    .cfg_write          (cfg_write),
    .overflow_clear_req (overflow_clear_req),
    .status_mse_h       (status_mse_h),
    .status_lock_h      (status_lock_h),
    .status_dd_h        (status_dd_h),
    .status_overflow_h  (status_overflow_h),
    .eq_in_reset        (eq_in_reset),
    .eq_clk             (eq_clk),
    .eq_rst_n           (eq_rst_n),
    .cfg_take           (cfg_take),
    .cfg_pending        (cfg_pending),
    .act_enable         (act_enable),
    .act_modulation     (act_modulation),
    .act_mode           (act_mode),
    .act_radius         (act_radius),
    .act_mu_ff_cma      (act_mu_ff_cma),
    .act_mu_ff_dd       (act_mu_ff_dd),
    .act_mu_fb          (act_mu_fb),
    .act_kp             (act_kp),
    .act_ki             (act_ki),
    .act_dd_thr         (act_dd_thr),
    .act_lock_thr       (act_lock_thr),
    .status_mse         (status_mse),
    .status_lock        (status_lock),
    .status_dd          (status_dd),
    .overflow           (overflow),
    .overflow_clear     (overflow_clear)
  );

  // memory test
  logic             bist_hold;
  logic             bist_block;
  logic             bist_restart;
  logic             sram_bist_en;
  logic             sram_a_men;
  logic             sram_a_wen;
  logic             sram_a_ren;
  logic [7:0]       sram_a_addr;
  logic [31:0]      sram_a_din;
  logic [31:0]      sram_a_bm;
  logic             sram_b_men;
  logic             sram_b_wen;
  logic             sram_b_ren;
  logic [7:0]       sram_b_addr;
  logic [31:0]      sram_b_din;
  logic [31:0]      sram_b_bm;
  logic [3:0][31:0] sample_a_dout;
  logic [3:0][31:0] sample_b_dout;
  logic [63:0]      context_a_dout;
  logic [63:0]      context_b_dout;

  bist_port u_bist_port (
    .clk             (eq_clk),
    .rst_n           (eq_rst_n),
    .test_mode       (test_mode),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_a_men      (bist_a_men),
    .bist_a_wen      (bist_a_wen),
    .bist_a_ren      (bist_a_ren),
    .bist_a_addr     (bist_a_addr),
    .bist_a_din      (bist_a_din),
    .bist_a_bm       (bist_a_bm),
    .bist_b_men      (bist_b_men),
    .bist_b_wen      (bist_b_wen),
    .bist_b_ren      (bist_b_ren),
    .bist_b_addr     (bist_b_addr),
    .bist_b_din      (bist_b_din),
    .bist_b_bm       (bist_b_bm),
    .bist_a_dout     (bist_a_dout),
    .bist_b_dout     (bist_b_dout),
    .bist_hold       (bist_hold),
    .bist_block      (bist_block),
    .bist_restart    (bist_restart),
    .sram_bist_en    (sram_bist_en),
    .sram_a_men      (sram_a_men),
    .sram_a_wen      (sram_a_wen),
    .sram_a_ren      (sram_a_ren),
    .sram_a_addr     (sram_a_addr),
    .sram_a_din      (sram_a_din),
    .sram_a_bm       (sram_a_bm),
    .sram_b_men      (sram_b_men),
    .sram_b_wen      (sram_b_wen),
    .sram_b_ren      (sram_b_ren),
    .sram_b_addr     (sram_b_addr),
    .sram_b_din      (sram_b_din),
    .sram_b_bm       (sram_b_bm),
    .sample_a_dout   (sample_a_dout),
    .sample_b_dout   (sample_b_dout),
    .context_a_dout  (context_a_dout),
    .context_b_dout  (context_b_dout)
  );

  // turn control
  logic        hold;
  logic        swap_run;
  logic        restart;
  logic        advance;
  logic [3:0]  not_empty;
  logic [3:0]  fifo_count;
  logic        rd_req;
  logic [1:0]  rd_chan;
  logic [19:0] rd_data;
  logic        issue_valid;
  logic [1:0]  issue_slot;
  logic        symbol_issue;
  logic        xchg;
  logic        xchg_centre;
  logic [1:0]  cur_chan;
  logic [2:0]  cur_modulation;
  logic [1:0]  cur_mode;
  logic [21:0] cur_radius;
  logic [3:0]  cur_mu_ff_cma;
  logic [3:0]  cur_mu_ff_dd;
  logic [3:0]  cur_mu_fb;
  logic [4:0]  cur_kp;
  logic [4:0]  cur_ki;
  logic [15:0] cur_dd_thr;
  logic [15:0] cur_lock_thr;
  logic        chain_start;
  logic        chain_write;
  logic [1:0]  chain_prev;
  logic [1:0]  chain_next;
  logic        chain_recirculate;
  logic        chain_reset;
  logic        chain_busy;

  // turn control raises cfg_take on its own while idle, so the pending flag is not needed there
  logic unused_pending;

  assign unused_pending = cfg_pending;

  turn_control u_turn_control (
    .clk               (eq_clk),
    .rst_n             (eq_rst_n),
    .test_en           (test_mode),
    .not_empty         (not_empty),
    .fifo_count        (fifo_count),
    .chan_enable       (act_enable),
    .bist_hold         (bist_hold),
    .bist_restart      (bist_restart),
    .cfg_modulation    (act_modulation),
    .cfg_mode          (act_mode),
    .cfg_radius        (act_radius),
    .cfg_mu_ff_cma     (act_mu_ff_cma),
    .cfg_mu_ff_dd      (act_mu_ff_dd),
    .cfg_mu_fb         (act_mu_fb),
    .cfg_kp            (act_kp),
    .cfg_ki            (act_ki),
    .cfg_dd_thr        (act_dd_thr),
    .cfg_lock_thr      (act_lock_thr),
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
    .cur_modulation    (cur_modulation),
    .cur_mode          (cur_mode),
    .cur_radius        (cur_radius),
    .cur_mu_ff_cma     (cur_mu_ff_cma),
    .cur_mu_ff_dd      (cur_mu_ff_dd),
    .cur_mu_fb         (cur_mu_fb),
    .cur_kp            (cur_kp),
    .cur_ki            (cur_ki),
    .cur_dd_thr        (cur_dd_thr),
    .cur_lock_thr      (cur_lock_thr),
    .chain_start       (chain_start),
    .chain_write       (chain_write),
    .chain_prev        (chain_prev),
    .chain_next        (chain_next),
    .chain_recirculate (chain_recirculate),
    .chain_reset       (chain_reset),
    .chain_busy        (chain_busy)
  );

  assign advance = ~hold | swap_run;

  // the error queues move once per symbol, in its first slot
  assign symbol_issue = issue_valid & (issue_slot == 2'd0);

  // sample buffers
  sample_buffer u_sample_buffer (
    .clk            (eq_clk),
    .rst_n          (eq_rst_n),
    .test_mode      (test_mode),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .chan_enable    (act_enable),
    .hold           (hold),
    .bist_hold      (bist_hold),
    .bist_block     (bist_block),
    .flush          (bist_restart),
    .rd_req         (rd_req),
    .rd_chan        (rd_chan),
    .not_empty      (not_empty),
    .rd_data        (rd_data),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .bist_en        (sram_bist_en),
    .bist_a_men     (sram_a_men),
    .bist_a_wen     (sram_a_wen),
    .bist_a_ren     (sram_a_ren),
    .bist_a_addr    (sram_a_addr),
    .bist_a_din     (sram_a_din),
    .bist_a_bm      (sram_a_bm),
    .bist_b_men     (sram_b_men),
    .bist_b_wen     (sram_b_wen),
    .bist_b_ren     (sram_b_ren),
    .bist_b_addr    (sram_b_addr),
    .bist_b_din     (sram_b_din),
    .bist_b_bm      (sram_b_bm),
    .bist_a_dout    (sample_a_dout),
    .bist_b_dout    (sample_b_dout)
  );

  // tap array and context store
  logic                    y_valid;
  logic [17:0]             y_re;
  logic [17:0]             y_im;
  logic [17:0]             fb_sum_re;
  logic [17:0]             fb_sum_im;
  logic [13:0]             eps_ff_re;
  logic [13:0]             eps_ff_im;
  logic [13:0]             eps_fb_re;
  logic [13:0]             eps_fb_im;
  logic [4:0]              q_re;
  logic [4:0]              q_im;
  logic [FF_LANES*296-1:0] ff_state_q;
  logic [FF_LANES*296-1:0] ff_state_d;
  logic [FF_LANES-1:0]     ff_xchg;
  logic [FB_LANES*296-1:0] fb_state_q;
  logic [FB_LANES*296-1:0] fb_state_d;
  logic [FB_LANES-1:0]     fb_xchg;
  logic [5:0]              ff_history_q;
  logic [5:0]              ff_history_d;
  logic [3:0]              fb_history_q;
  logic [3:0]              fb_history_d;

  tap_array #(
    .FF_TAPS  (FF_TAPS),
    .FF_LANES (FF_LANES),
    .FB_LANES (FB_LANES)
  ) u_tap_array (
    .clk          (eq_clk),
    .rst_n        (eq_rst_n),
    .test_en      (test_mode),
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

  context_store #(
    .FF_TAPS  (FF_TAPS),
    .FF_LANES (FF_LANES),
    .FB_LANES (FB_LANES)
  ) u_context_store (
    .clk               (eq_clk),
    .rst_n             (eq_rst_n),
    .test_en           (test_mode),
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
    .bist_en           (sram_bist_en),
    .bist_a_men        (sram_a_men),
    .bist_a_wen        (sram_a_wen),
    .bist_a_ren        (sram_a_ren),
    .bist_a_addr       (sram_a_addr),
    .bist_a_din        (sram_a_din),
    .bist_a_bm         (sram_a_bm),
    .bist_b_men        (sram_b_men),
    .bist_b_wen        (sram_b_wen),
    .bist_b_ren        (sram_b_ren),
    .bist_b_addr       (sram_b_addr),
    .bist_b_din        (sram_b_din),
    .bist_b_bm         (sram_b_bm),
    .bist_a_dout       (context_a_dout),
    .bist_b_dout       (context_b_dout)
  );

  // centre
  logic [9:0]         phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               yd_valid;
  logic signed [17:0] yd_re;
  logic signed [17:0] yd_im;
  logic signed [11:0] back_cosine;
  logic signed [11:0] back_sine;
  logic               z_valid;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic               q_valid;
  logic [3:0]         slicer_dec_i;
  logic [3:0]         slicer_dec_q;
  logic               mode_dd;
  logic               lock;
  logic               e_dd_valid;
  logic signed [17:0] e_dd_re;
  logic signed [17:0] e_dd_im;
  logic               pd_valid;
  logic signed [23:0] pd;
  logic               push;
  logic [10:0]        push_data;

  // the decided point and error reach the lanes through the feedback sum and the error queues
  logic unused_centre;

  assign unused_centre = q_valid;

  sincos_table u_sincos_table (
    .clk     (eq_clk),
    .test_en (test_mode),
    .advance (advance),
    .phase   (phase),
    .cosine  (cosine),
    .sine    (sine)
  );

  derotator u_derotator (
    .clk         (eq_clk),
    .rst_n       (eq_rst_n),
    .test_en     (test_mode),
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

  slicer u_slicer (
    .clk        (eq_clk),
    .rst_n      (eq_rst_n),
    .test_en    (test_mode),
    .advance    (advance),
    .restart    (restart),
    .xchg       (xchg_centre),
    .state_d    (slicer_state_d),
    .state_q    (slicer_state_q),
    .modulation (cur_modulation),
    .y_valid    (y_valid),
    .yd_valid   (yd_valid),
    .yd_re      (yd_re),
    .yd_im      (yd_im),
    .fb_re      (fb_sum_re),
    .fb_im      (fb_sum_im),
    .z_valid    (z_valid),
    .z_re       (z_re),
    .z_im       (z_im),
    .q_valid    (q_valid),
    .q_re       (q_re),
    .q_im       (q_im),
    .dec_i      (slicer_dec_i),
    .dec_q      (slicer_dec_q)
  );

  error_unit u_error_unit (
    .clk         (eq_clk),
    .rst_n       (eq_rst_n),
    .test_en     (test_mode),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg_centre),
    .state_d     (error_state_d),
    .state_q     (error_state_q),
    .cur_chan    (cur_chan),
    .modulation  (cur_modulation),
    .radius      (cur_radius),
    .mu_ff_cma   (cur_mu_ff_cma),
    .mu_ff_dd    (cur_mu_ff_dd),
    .mu_fb       (cur_mu_fb),
    .issue       (symbol_issue),
    .y_valid     (y_valid),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .q_re        (q_re),
    .q_im        (q_im),
    .dec_i       (slicer_dec_i),
    .dec_q       (slicer_dec_q),
    .mode_dd     (mode_dd),
    .lock        (lock),
    .back_cosine (back_cosine),
    .back_sine   (back_sine),
    .e_dd_valid  (e_dd_valid),
    .e_dd_re     (e_dd_re),
    .e_dd_im     (e_dd_im),
    .pd_valid    (pd_valid),
    .pd          (pd),
    .e_re        (),
    .e_im        (),
    .eps_ff_re   (eps_ff_re),
    .eps_ff_im   (eps_ff_im),
    .eps_fb_re   (eps_fb_re),
    .eps_fb_im   (eps_fb_im),
    .push        (push),
    .push_data   (push_data)
  );

  phase_loop u_phase_loop (
    .clk      (eq_clk),
    .test_en  (test_mode),
    .advance  (advance),
    .xchg     (xchg_centre),
    .state_d  (loop_state_d),
    .state_q  (loop_state_q),
    .kp       (cur_kp),
    .ki       (cur_ki),
    .y_valid  (y_valid),
    .step     (yd_valid),
    .pd_valid (pd_valid),
    .pd       (pd),
    .phase    (phase)
  );

  mse_monitor u_mse_monitor (
    .clk         (eq_clk),
    .rst_n       (eq_rst_n),
    .test_en     (test_mode),
    .advance     (advance),
    .restart     (restart),
    .xchg        (xchg_centre),
    .state_d     (mse_state_d),
    .state_q     (mse_state_q),
    .cur_chan    (cur_chan),
    .chan_idle   (~act_enable),
    .modulation  (cur_modulation),
    .mode        (cur_mode),
    .dd_thr      (cur_dd_thr),
    .lock_thr    (cur_lock_thr),
    .y_valid     (y_valid),
    .e_dd_valid  (e_dd_valid),
    .e_dd_re     (e_dd_re),
    .e_dd_im     (e_dd_im),
    .mode_dd     (mode_dd),
    .lock        (lock),
    .status_mse  (status_mse),
    .status_lock (status_lock),
    .status_dd   (status_dd)
  );

  // output FIFO
  decision_fifo u_decision_fifo (
    .clk       (eq_clk),
    .rst_n     (eq_rst_n),
    .test_en   (test_mode),
    .push      (push),
    .push_data (push_data),
    .count     (fifo_count),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_chan  (dec_chan),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .dec_lock  (dec_lock)
  );

endmodule
