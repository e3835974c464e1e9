`timescale 1ns/1ps

module tb_registers;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int CFG_W = 166;
  localparam int HCLK_NS = 20;

  logic hclk = 1'b0;
  logic eq_clk = 1'b0;
  logic hresetn = 1'b0;
  logic eq_rst_n = 1'b0;

  always #10 hclk = ~hclk;
  always #3.635 eq_clk = ~eq_clk;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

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

  logic             cfg_take = 1'b0;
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
  logic [3:0][15:0] status_mse = {4{16'hFFFF}};
  logic [3:0]       status_lock = '0;
  logic [3:0]       status_dd = '0;
  logic [3:0]       overflow = '0;
  logic [3:0]       overflow_clear;

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (1'b0),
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

  config_sync u_config_sync (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (1'b0),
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

  int errors = 0;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // register file model, packed as the equalizer sees it
  logic [31:0] model_step;
  logic [31:0] model_thresh;
  logic [3:0][31:0] model_ctrl;
  logic [3:0][31:0] model_radius;

  task automatic model_reset();
    model_step = 32'h001A_4A65;
    model_thresh = 32'h0050_015E;
    model_ctrl = {4{32'h0000_0009}};
    model_radius = {4{32'h0003_B4CD}};
  endtask

  function automatic logic [CFG_W-1:0] model_active();
    logic [3:0][2:0]  modulation;
    logic [3:0][1:0]  mode;
    logic [3:0][21:0] radius;
    logic [3:0]       enable;
    for (int c = 0; c < 4; c++) begin
      enable[c] = model_ctrl[c][0];
      modulation[c] = (model_ctrl[c][3:1] > 3'd4) ? 3'd4 : model_ctrl[c][3:1];
      mode[c] = (model_ctrl[c][5:4] == 2'd3) ? 2'd0 : model_ctrl[c][5:4];
      radius[c] = model_radius[c][21:0];
    end
    return {model_thresh[31:16], model_thresh[15:0], model_step[21:17], model_step[16:12], model_step[11:8],
            model_step[7:4], model_step[3:0], radius, mode, modulation, enable};
  endfunction

  function automatic logic [CFG_W-1:0] actual_active();
    return {act_lock_thr, act_dd_thr, act_ki, act_kp, act_mu_fb, act_mu_ff_dd, act_mu_ff_cma,
            act_radius, act_mode, act_modulation, act_enable};
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    if (word == 10'd0) return 32'h4D44_0100;
    if (word == 10'd1) return model_step & 32'h003F_FFFF;
    if (word == 10'd2) return model_thresh;
    if (word >= 10'd4 && word <= 10'd19 && word[1:0] == 2'd0) return model_ctrl[word[4:2] - 3'd1] & 32'h3F;
    if (word >= 10'd4 && word <= 10'd19 && word[1:0] == 2'd1) return model_radius[word[4:2] - 3'd1] & 32'h003F_FFFF;
    return 32'd0;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    logic [9:0] word;
    word = addr[11:2];
    if (word == 10'd1) model_step = data;
    if (word == 10'd2) model_thresh = data;
    if (word >= 10'd4 && word <= 10'd19 && word[1:0] == 2'd0) model_ctrl[word[4:2] - 3'd1] = data;
    if (word >= 10'd4 && word <= 10'd19 && word[1:0] == 2'd1) model_radius[word[4:2] - 3'd1] = data;
  endtask

  function automatic logic is_status(input logic [11:0] addr, input logic write);
    logic [9:0] word;
    word = addr[11:2];
    return (word == 10'd3) || (!write && word >= 10'd4 && word <= 10'd19 && word[1:0] == 2'd2);
  endfunction

  // one transfer, started just after a rising edge, with the address phase at the next edge
  logic [31:0] last_read;
  logic        last_error;
  realtime     last_address_time;

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size = 3'd2);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    last_address_time = $realtime;
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    @(negedge hclk);
    if (hreadyout) begin
      last_error = hresp;
      last_read = hrdata;
    end else begin
      if (!hresp) begin
        fail("first ERROR cycle without hresp");
      end
      if (hrdata != 32'd0) begin
        fail("hrdata not 0 in an ERROR response");
      end
      @(negedge hclk);
      if (!hreadyout || !hresp) begin
        fail("second ERROR cycle wrong");
      end
      last_error = 1'b1;
      last_read = hrdata;
    end
    @(posedge hclk);
    #1;
    if (hrdata != 32'd0) begin
      fail("hrdata not 0 after the data phase");
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    transfer(1'b1, addr, data);
    if (last_error) begin
      fail($sformatf("write to %h refused", addr));
    end else begin
      model_write(addr, data);
      sets.push_back(model_active());
    end
  endtask

  task automatic read_check(input logic [11:0] addr);
    transfer(1'b0, addr, 32'd0);
    if (last_error) begin
      fail($sformatf("read of %h refused", addr));
    end else if (last_read != model_read(addr)) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, last_read, model_read(addr)));
    end
  endtask

  // back-to-back writes, each address phase in the data phase of the one before
  task automatic write_burst(input int count);
    logic [11:0] addr [$];
    logic [31:0] data [$];
    for (int n = 0; n < count; n++) begin
      addr.push_back(random_config_address());
      data.push_back($urandom);
    end
    for (int n = 0; n <= count; n++) begin
      if (n < count) begin
        hsel = 1'b1;
        htrans = (n == 0) ? 2'b10 : 2'b11;
        haddr = addr[n];
        hwrite = 1'b1;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (n > 0) begin
        hwdata = data[n - 1];
      end
      @(posedge hclk);
      if (n > 0) begin
        if (!hreadyout || hresp) fail("burst write not OKAY");
        model_write(addr[n - 1], data[n - 1]);
        sets.push_back(model_active());
      end
      #1;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  function automatic logic [11:0] random_config_address();
    case ($urandom_range(3))
      0: return ADDR_STEP;
      1: return ADDR_THRESH;
      2: return 12'h010 + 12'(16 * $urandom_range(3));
      default: return 12'h014 + 12'(16 * $urandom_range(3));
    endcase
  endfunction

  // equalizer side stand-in: takes at turn boundaries, status that moves, sticky overflow
  int  take_period = 60;
  int  take_count = 0;
  logic [CFG_W-1:0] pending_seen;
  logic [75:0] status_now;
  realtime     status_time [$];
  logic [75:0] status_value [$];

  assign status_now = {overflow, status_dd, status_lock, status_mse};

  always @(posedge eq_clk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      cfg_take <= 1'b0;
      take_count <= 0;
    end else begin
      take_count <= (take_count == take_period - 1) ? 0 : take_count + 1;
      cfg_take <= (take_count == take_period - 1);
    end
  end

  logic [3:0] overflow_event = '0;
  logic       status_moves = 1'b0;

  always @(posedge eq_clk or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      status_mse <= {4{16'hFFFF}};
      status_lock <= '0;
      status_dd <= '0;
      overflow <= '0;
    end else begin
      if (status_moves && $urandom_range(40) == 0) begin
        status_mse[$urandom_range(3)] <= 16'($urandom);
        status_lock <= 4'($urandom);
        status_dd <= 4'($urandom);
      end
      overflow <= overflow_event | (overflow & ~overflow_clear);
    end
  end

  always @(status_now) begin
    status_time.push_back($realtime);
    status_value.push_back(status_now);
  end

  // a status field read at address phase t must have been current within 32 hclk cycles before t
  function automatic logic status_recent(input realtime t, input logic [75:0] mask, input logic [75:0] value);
    for (int k = status_time.size() - 1; k >= 0; k--) begin
      realtime valid_to;
      valid_to = (k == status_time.size() - 1) ? t : status_time[k + 1];
      if (valid_to < t - 32 * HCLK_NS) begin
        return 1'b0;
      end
      if (status_time[k] <= t && (status_value[k] & mask) == (value & mask)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic status_check(input int channel);
    logic [75:0] mask;
    logic [75:0] value;
    transfer(1'b0, 12'h018 + 12'(16 * channel), 32'd0);
    if (last_error) begin
      fail("MSE read refused");
      return;
    end
    mask = '0;
    mask[16*channel +: 16] = 16'hFFFF;
    value = '0;
    value[16*channel +: 16] = last_read[15:0];
    if (!status_recent(last_address_time, mask, value) || last_read[31:16] != 16'd0) begin
      fail($sformatf("MSE of channel %0d read %h, not current within 32 cycles", channel, last_read));
    end
    // the sticky LOSS bits are left to the directed loss test
    transfer(1'b0, ADDR_STATUS, 32'd0);
    mask = {4'h0, 4'hF, 4'hF, 64'd0};
    value = {4'h0, last_read[11:8], last_read[3:0], 64'd0};
    if (!status_recent(last_address_time, mask, value) || last_read[31:16] != 16'd0) begin
      fail($sformatf("STATUS read %h, not current within 32 cycles", last_read));
    end
  endtask

  // a configuration write reaches the pending set within 16 hclk cycles of its data phase
  realtime pending_time;
  realtime worst_latency = 0;

  always @(u_config_sync.pending_cfg) begin
    pending_time = $realtime;
  end

  task automatic timed_write(input logic [11:0] addr, input logic [31:0] data);
    logic [CFG_W-1:0] wanted;
    realtime data_phase_end;
    write_ok(addr, data);
    data_phase_end = $realtime - 1;
    wanted = model_active();
    #(16 * HCLK_NS - 2);
    if (u_config_sync.pending_cfg != wanted) begin
      fail($sformatf("write to %h not pending 16 cycles after its data phase", addr));
    end else if (pending_time - data_phase_end > worst_latency) begin
      worst_latency = pending_time - data_phase_end;
    end
    @(posedge hclk);
    #1;
  endtask

  task automatic wait_take();
    @(posedge cfg_take);
    @(posedge eq_clk);
    #0.1;
  endtask

  task automatic expect_active(input string when);
    if (actual_active() != model_active()) begin
      fail($sformatf("active configuration %s differs from the register file", when));
    end
  endtask

  // every active set is a whole register file that existed since the last release of hresetn
  logic [CFG_W-1:0] sets [$];


  localparam logic [CFG_W-1:0] CFG_RESET = {16'h0050, 16'h015E, 5'd13, 5'd4, 4'd10, 4'd6, 4'd5,
                                            {4{22'h03_B4CD}}, {4{2'd0}}, {4{3'd4}}, 4'hF};

  logic awaiting_resend = 1'b0;

  always @(negedge eq_rst_n) begin
    awaiting_resend = 1'b1;
  end

  always @(posedge eq_clk) begin
    if (eq_rst_n && awaiting_resend) begin
      if (actual_active() != CFG_RESET) begin
        fail("active configuration left the reset values before the resent set arrived");
      end
      if (u_config_sync.capture_cfg) begin
        awaiting_resend = 1'b0;
      end
    end
    if (eq_rst_n) begin
      logic known;
      known = (actual_active() == CFG_RESET);
      foreach (sets[k]) begin
        if (sets[k] == actual_active()) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail("active configuration is not a whole register set");
      end
    end
  end

  task automatic release_eq();
    @(posedge eq_clk);
    #0.3;
    eq_rst_n = 1'b1;
  endtask

  task automatic assert_eq();
    #0.7;
    eq_rst_n = 1'b0;
  endtask

  task automatic release_h();
    // released just after an edge, so the first access starts at once
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic several_writes(input int count);
    for (int n = 0; n < count; n++) begin
      write_ok(random_config_address(), $urandom);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [CFG_W-1:0] kept_set;
    logic [CFG_W-1:0] in_flight;
    model_reset();
    #45;
    release_h();
    release_eq();
    idle(8);

    // reset values, identification and unused addresses
    $display("%t %s", $realtime, "reset values, identification and unused addresses");
    read_check(ADDR_ID);
    read_check(ADDR_STEP);
    read_check(ADDR_THRESH);
    for (int c = 0; c < 4; c++) begin
      read_check(12'h010 + 12'(16 * c));
      read_check(12'h014 + 12'(16 * c));
      transfer(1'b0, 12'h018 + 12'(16 * c), 32'd0);
      if (last_error || last_read != 32'h0000_FFFF) fail("MSE reset value");
    end
    transfer(1'b0, ADDR_STATUS, 32'd0);
    if (last_error || last_read != 32'd0) fail("STATUS reset value");
    status_moves = 1'b1;
    read_check(12'h01C);
    read_check(12'h050);
    read_check(12'hFFC);
    write_ok(12'h01C, 32'hFFFF_FFFF);
    write_ok(12'h100, 32'hFFFF_FFFF);
    write_ok(ADDR_ID, 32'h0);
    read_check(ADDR_ID);
    read_check(12'h01C);
    expect_active("after reset");

    // every writable bit reads back, reserved bits read 0
    $display("%t %s", $realtime, "every writable bit reads back");
    write_ok(ADDR_STEP, 32'hFFFF_FFFF);
    read_check(ADDR_STEP);
    write_ok(ADDR_THRESH, 32'hA5A5_5A5A);
    read_check(ADDR_THRESH);
    for (int c = 0; c < 4; c++) begin
      write_ok(12'h010 + 12'(16 * c), 32'hFFFF_FFFF);
      read_check(12'h010 + 12'(16 * c));
      write_ok(12'h014 + 12'(16 * c), 32'hFFFF_FFFF);
      read_check(12'h014 + 12'(16 * c));
      write_ok(12'h018 + 12'(16 * c), 32'h0);
    end
    wait_take();
    wait_take();
    expect_active("with modulation 7 and mode 3");

    // a write forwarded to a read of the same register in the next address phase
    $display("%t %s", $realtime, "a write forwarded");
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_THRESH;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    haddr = ADDR_THRESH;
    hwrite = 1'b0;
    hwdata = 32'h1234_5678;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    model_write(ADDR_THRESH, 32'h1234_5678);
    @(negedge hclk);
    if (hrdata != 32'h1234_5678 || hresp || !hreadyout) fail("write not forwarded to the following read");
    idle(1);

    // write bursts reach the equalizer whole, whatever the phase of the handshake
    for (int n = 0; n < 12; n++) begin
      write_burst($urandom_range(1, 6));
      idle($urandom_range(0, 9));
      if (n % 3 == 2) begin
        idle(16);
        if (u_config_sync.pending_cfg != model_active()) fail("burst not pending 16 cycles after its last data phase");
      end
    end

    // sizes other than word, idle and busy transfers
    $display("%t %s", $realtime, "sizes other than word");
    value = model_read(ADDR_STEP);
    transfer(1'b1, ADDR_STEP, 32'h0, 3'd0);
    if (!last_error) fail("byte write accepted");
    transfer(1'b0, ADDR_STEP, 32'h0, 3'd1);
    if (!last_error) fail("halfword read accepted");
    read_check(ADDR_STEP);
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = ADDR_STEP;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hwdata = 32'h0;
    @(negedge hclk);
    if (!hreadyout || hresp) fail("BUSY transfer not OKAY");
    hsel = 1'b0;
    idle(1);
    read_check(ADDR_STEP);

    // configuration latency, alone and behind a handshake in flight
    $display("%t %s", $realtime, "configuration latency");
    for (int n = 0; n < 30; n++) begin
      if (n % 2 == 1) begin
        write_ok(random_config_address(), $urandom);
        idle($urandom_range(0, 6));
      end
      timed_write(random_config_address(), $urandom);
    end
    wait_take();
    expect_active("after timed writes");

    // status values are recent, and the overflow clear behaves as W1C
    $display("%t %s", $realtime, "status values are recent");
    for (int n = 0; n < 40; n++) begin
      status_check($urandom_range(3));
      idle($urandom_range(0, 5));
    end
    @(posedge eq_clk);
    overflow_event = 4'b1010;
    @(posedge eq_clk);
    overflow_event = 4'b0000;
    idle(32);
    transfer(1'b0, ADDR_STATUS, 32'd0);
    if (last_read[7:4] != 4'b1010) fail("overflow not shown within 32 cycles");
    write_ok(ADDR_STATUS, 32'h0000_0020);
    transfer(1'b0, ADDR_STATUS, 32'd0);
    if (last_read[7:4] != 4'b1000) fail($sformatf("overflow %b right after clearing bit 5", last_read[7:4]));
    for (int n = 0; n < 24; n++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0);
      if (last_read[7:4] != 4'b1000) fail($sformatf("cleared overflow bit returned: %b", last_read[7:4]));
    end
    if (overflow != 4'b1000) fail("overflow not cleared in the equalizer domain");
    // a new overflow after the clear shows again
    @(posedge eq_clk);
    overflow_event = 4'b0010;
    @(posedge eq_clk);
    overflow_event = 4'b0000;
    idle(32);
    transfer(1'b0, ADDR_STATUS, 32'd0);
    if (last_read[7:4] != 4'b1010) fail("new overflow after a clear not shown");
    // a clear forwarded to a read in the next address phase
    @(posedge eq_clk);
    overflow_event = 4'b0100;
    @(posedge eq_clk);
    overflow_event = 4'b0000;
    idle(32);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_STATUS;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hwrite = 1'b0;
    hwdata = 32'h0000_0040;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    if (hrdata[7:4] != 4'b1010 || hresp) fail($sformatf("clear not forwarded to the next read: %b", hrdata[7:4]));
    idle(1);
    write_ok(ADDR_STATUS, 32'h0000_00F0);
    idle(48);
    transfer(1'b0, ADDR_STATUS, 32'd0);
    if (last_read[7:4] != 4'b0000) fail("overflow not cleared after 48 cycles");

    // eq_rst_n alone, after an odd and after an even number of writes
    $display("%t %s", $realtime, "eq_rst_n alone");
    for (int trial = 0; trial < 4; trial++) begin
      several_writes(trial + 1);
      if (trial >= 2) begin
        // writes still in flight when the reset falls
        write_ok(random_config_address(), $urandom);
      end
      @(posedge eq_clk);
      assert_eq();
      #1;
      if (actual_active() != CFG_RESET) begin
        fail("active configuration not at reset values during eq_rst_n");
      end
      // the fall reaches hclk through a synchronizer, so status accesses are refused from the fourth edge on
      idle(3);
      transfer(1'b0, ADDR_STATUS, 32'd0);
      if (!last_error) fail("STATUS read accepted during eq_rst_n");
      transfer(1'b1, ADDR_STATUS, 32'h0);
      if (!last_error) fail("STATUS write accepted during eq_rst_n");
      transfer(1'b0, 12'h028, 32'd0);
      if (!last_error) fail("MSE read accepted during eq_rst_n");
      write_ok(random_config_address(), $urandom);
      read_check(ADDR_STEP);
      idle($urandom_range(2, 6));
      release_eq();
      // first cycle after the release: a configuration write is served
      write_ok(random_config_address(), $urandom);
      idle(4);
      wait_take();
      expect_active("after eq_rst_n and the resend");
      status_check(trial);
    end

    // eq_rst_n alone with no write during or after it: the register file is resent,
    // and frequent takes before it arrives keep the reset values
    several_writes(3);
    idle(20);
    take_period = 5;
    @(posedge eq_clk);
    assert_eq();
    idle(5);
    release_eq();
    idle(16);
    wait_take();
    expect_active("after eq_rst_n with no write");
    take_period = 60;

    // the ERROR window after eq_rst_n: address phases at edges 1 to 3 refused, from 4 on served
    $display("%t %s", $realtime, "the ERROR window");
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      @(posedge eq_clk);
      assert_eq();
      idle(4);
      @(posedge eq_clk);
      #0.3;
      eq_rst_n = 1'b1;
      for (int k = 1; k < edge_index; k++) begin
        @(posedge hclk);
      end
      #1;
      transfer(1'b0, ADDR_STATUS, 32'd0);
      if (last_error != (edge_index <= 3)) begin
        fail($sformatf("status read at edge %0d after eq_rst_n: error %0b", edge_index, last_error));
      end
      idle(4);
      wait_take();
    end

    // hresetn alone, after an odd and after an even number of writes, with status moving
    $display("%t %s", $realtime, "hresetn alone");
    for (int trial = 0; trial < 4; trial++) begin
      several_writes(trial + 1);
      idle(20);
      wait_take();
      expect_active("kept_set hresetn");
      kept_set = actual_active();
      in_flight = kept_set;
      if (trial >= 2) begin
        write_ok(random_config_address(), $urandom);
        in_flight = model_active();
      end
      @(posedge hclk);
      #3;
      hresetn = 1'b0;
      #1;
      if (!hreadyout || hresp || hrdata != 0) fail("AHB outputs during hresetn");
      model_reset();
      idle($urandom_range(2, 5));
      release_h();
      // first cycle after the release: register file at reset values
      read_check(ADDR_STEP);
      read_check(12'h010);
      repeat (2) wait_take();
      // a handshake in flight at the reset is taken whole or not at all
      if (actual_active() != kept_set && actual_active() != in_flight) begin
        fail("active configuration after hresetn is neither the kept nor the sent set");
      end
      kept_set = actual_active();
      sets.delete();
      sets.push_back(kept_set);
      repeat (2) wait_take();
      if (actual_active() != kept_set) fail("active configuration changed after hresetn alone");
      status_check(trial);
      // the next write sends the whole set, reset values included
      write_ok(12'h010 + 12'(16 * trial), 32'h0000_0007);
      idle(16);
      wait_take();
      expect_active("after the first write following hresetn");
    end

    // an access in the first cycle after hresetn is a write, and it is sent
    $display("%t %s", $realtime, "an access in the first cycle after hresetn");
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    sets.delete();
    sets.push_back(actual_active());
    model_reset();
    idle(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    write_ok(ADDR_THRESH, 32'h0011_0022);
    read_check(ADDR_THRESH);
    idle(16);
    wait_take();
    expect_active("after a write in the first cycle after hresetn");

    // both resets together, released in either order
    $display("%t %s", $realtime, "both resets together");
    for (int trial = 0; trial < 2; trial++) begin
      several_writes(trial + 1);
      @(posedge hclk);
      #3;
      hresetn = 1'b0;
      assert_eq();
      sets.delete();
      model_reset();
      sets.push_back(model_active());
      idle(4);
      if (trial == 0) begin
        release_h();
        idle(3);
        release_eq();
      end else begin
        release_eq();
        idle(3);
        release_h();
      end
      idle(16);
      wait_take();
      expect_active("after both resets");
      if (u_config_sync.dirty || u_config_sync.cfg_req) fail("handshake left busy after both resets");
    end

    idle(20);
    $display("longest write to pending %0.1f ns", worst_latency);
    if (errors == 0) begin
      $display("PASS tb_registers");
    end else begin
      $error("FAIL tb_registers with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL tb_registers: watchdog");
    $finish;
  end

endmodule
