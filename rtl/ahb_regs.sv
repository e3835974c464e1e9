module ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             test_mode,

  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  output logic [3:0]       cfg_enable,
  output logic [3:0][2:0]  cfg_modulation,
  output logic [3:0][1:0]  cfg_mode,
  output logic [3:0][21:0] cfg_radius,
  output logic [3:0]       cfg_mu_ff_cma,
  output logic [3:0]       cfg_mu_ff_dd,
  output logic [3:0]       cfg_mu_fb,
  output logic [4:0]       cfg_kp,
  output logic [4:0]       cfg_ki,
  output logic [15:0]      cfg_dd_thr,
  output logic [15:0]      cfg_lock_thr,
  output logic             cfg_write,
  output logic [3:0]       overflow_clear,

  input  logic [3:0][15:0] status_mse,
  input  logic [3:0]       status_lock,
  input  logic [3:0]       status_dd,
  input  logic [3:0]       status_overflow,
  input  logic             eq_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;
  localparam logic [21:0] RADIUS_DEFAULT = 22'h03_B4CD;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STEP = 10'd1;
  localparam logic [9:0] WORD_THRESH = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;

  // address decode, channel c owns words 4c+4 to 4c+6
  function automatic logic is_channel_word(input logic [9:0] word, input logic [1:0] offset);
    return (word[9:5] == 5'd0) && (word[4:2] >= 3'd1) && (word[4:2] <= 3'd4) && (word[1:0] == offset);
  endfunction

  function automatic logic [1:0] channel_of(input logic [2:0] block);
    return 2'(block - 3'd1);
  endfunction

  // address phase
  logic       sample;
  logic [9:0] address_word;
  logic       status_access;
  logic       refused;

  // haddr[1:0] is ignored and NONSEQ and SEQ are alike
  logic unused_inputs;

  assign unused_inputs = ^{haddr[1:0], htrans[0]};
  assign sample = hsel & hready & htrans[1];
  assign address_word = haddr[11:2];
  assign status_access = (address_word == WORD_STATUS) | (~hwrite & is_channel_word(address_word, 2'd2));
  assign refused = (hsize != 3'd2) | (status_access & eq_in_reset);

  // data phase of a write
  logic       write_active;
  logic [9:0] write_word;
  logic       write_step;
  logic       write_thresh;
  logic       write_status;
  logic [3:0] write_ctrl;
  logic [3:0] write_radius;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      write_word <= 10'd0;
    end else begin
      write_active <= sample & ~refused & hwrite;
      if (sample) begin
        write_word <= address_word;
      end
    end
  end

  assign write_step = write_active & (write_word == WORD_STEP);
  assign write_thresh = write_active & (write_word == WORD_THRESH);
  assign write_status = write_active & (write_word == WORD_STATUS);

  for (genvar c = 0; c < 4; c++) begin : gen_write
    assign write_ctrl[c] = write_active & is_channel_word(write_word, 2'd0) & (channel_of(write_word[4:2]) == 2'(c));
    assign write_radius[c] = write_active & is_channel_word(write_word, 2'd1) & (channel_of(write_word[4:2]) == 2'(c));
  end

  assign cfg_write = write_step | write_thresh | write_status | (|write_ctrl) | (|write_radius);
  assign overflow_clear = write_status ? hwdata[7:4] : 4'd0;

  // sticky loss of lock, on the ungated hclk
  logic [3:0] lock_previous;
  logic [3:0] loss;
  logic [3:0] loss_clear;
  logic [3:0] loss_set;
  logic [3:0] loss_next;

  assign loss_clear = write_status ? hwdata[15:12] : 4'd0;
  assign loss_set = lock_previous & ~status_lock;
  assign loss_next = eq_in_reset ? 4'd0 : loss_set | (loss & ~loss_clear);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      lock_previous <= 4'd0;
      loss <= 4'd0;
    end else begin
      lock_previous <= status_lock;
      loss <= loss_next;
    end
  end

  // register file, the next values also serve reads so that a write is forwarded
  logic [3:0]       enable_next;
  logic [3:0][2:0]  modulation_next;
  logic [3:0][1:0]  mode_next;
  logic [3:0][21:0] radius_next;
  logic [3:0]       mu_ff_cma_next;
  logic [3:0]       mu_ff_dd_next;
  logic [3:0]       mu_fb_next;
  logic [4:0]       kp_next;
  logic [4:0]       ki_next;
  logic [15:0]      dd_thr_next;
  logic [15:0]      lock_thr_next;

  assign mu_ff_cma_next = write_step ? hwdata[3:0] : cfg_mu_ff_cma;
  assign mu_ff_dd_next = write_step ? hwdata[7:4] : cfg_mu_ff_dd;
  assign mu_fb_next = write_step ? hwdata[11:8] : cfg_mu_fb;
  assign kp_next = write_step ? hwdata[16:12] : cfg_kp;
  assign ki_next = write_step ? hwdata[21:17] : cfg_ki;
  assign dd_thr_next = write_thresh ? hwdata[15:0] : cfg_dd_thr;
  assign lock_thr_next = write_thresh ? hwdata[31:16] : cfg_lock_thr;

  for (genvar c = 0; c < 4; c++) begin : gen_next
    assign enable_next[c] = write_ctrl[c] ? hwdata[0] : cfg_enable[c];
    assign modulation_next[c] = write_ctrl[c] ? hwdata[3:1] : cfg_modulation[c];
    assign mode_next[c] = write_ctrl[c] ? hwdata[5:4] : cfg_mode[c];
    assign radius_next[c] = write_radius[c] ? hwdata[21:0] : cfg_radius[c];
  end

  // register groups clocked only by their writes; reset opens the gates, as it may be held from power-up
  logic step_clk;
  logic thresh_clk;
  logic ctrl_clk;
  logic [3:0] radius_clk;

  clock_gate u_step_gate (
    .clk(hclk),
    .en(write_step | ~hresetn),
    .test_en(test_mode),
    .gclk(step_clk)
  );

  clock_gate u_thresh_gate (
    .clk(hclk),
    .en(write_thresh | ~hresetn),
    .test_en(test_mode),
    .gclk(thresh_clk)
  );

  clock_gate u_ctrl_gate (
    .clk(hclk),
    .en((|write_ctrl) | ~hresetn),
    .test_en(test_mode),
    .gclk(ctrl_clk)
  );

  always_ff @(posedge step_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_mu_ff_cma <= 4'd5;
      cfg_mu_ff_dd <= 4'd6;
      cfg_mu_fb <= 4'd10;
      cfg_kp <= 5'd4;
      cfg_ki <= 5'd13;
    end else begin
      cfg_mu_ff_cma <= mu_ff_cma_next;
      cfg_mu_ff_dd <= mu_ff_dd_next;
      cfg_mu_fb <= mu_fb_next;
      cfg_kp <= kp_next;
      cfg_ki <= ki_next;
    end
  end

  always_ff @(posedge thresh_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_dd_thr <= 16'h015E;
      cfg_lock_thr <= 16'h0050;
    end else begin
      cfg_dd_thr <= dd_thr_next;
      cfg_lock_thr <= lock_thr_next;
    end
  end

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_enable <= 4'hF;
      cfg_modulation <= {4{3'd4}};
      cfg_mode <= {4{2'd0}};
    end else begin
      cfg_enable <= enable_next;
      cfg_modulation <= modulation_next;
      cfg_mode <= mode_next;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_radius
    clock_gate u_radius_gate (
      .clk(hclk),
      .en(write_radius[c] | ~hresetn),
      .test_en(test_mode),
      .gclk(radius_clk[c])
    );

    always_ff @(posedge radius_clk[c] or negedge hresetn) begin
      if (!hresetn) begin
        cfg_radius[c] <= RADIUS_DEFAULT;
      end else begin
        cfg_radius[c] <= radius_next[c];
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic [1:0]  read_channel;

  assign read_channel = channel_of(address_word[4:2]);

  always_comb begin
    read_value = 32'd0;
    if (address_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (address_word == WORD_STEP) begin
      read_value = {10'd0, ki_next, kp_next, mu_fb_next, mu_ff_dd_next, mu_ff_cma_next};
    end else if (address_word == WORD_THRESH) begin
      read_value = {lock_thr_next, dd_thr_next};
    end else if (address_word == WORD_STATUS) begin
      read_value = {16'd0, loss_next, status_dd, status_overflow & ~overflow_clear, status_lock};
    end else if (is_channel_word(address_word, 2'd0)) begin
      read_value = {26'd0, mode_next[read_channel], modulation_next[read_channel], enable_next[read_channel]};
    end else if (is_channel_word(address_word, 2'd1)) begin
      read_value = {10'd0, radius_next[read_channel]};
    end else if (is_channel_word(address_word, 2'd2)) begin
      read_value = {16'd0, status_mse[read_channel]};
    end
  end

  // response, decided in the address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      if (sample & refused) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
      hrdata <= (sample & ~refused & ~hwrite) ? read_value : 32'd0;
    end
  end

endmodule
