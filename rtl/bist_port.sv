module bist_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             bist_en,
  input  logic [2:0]       bist_sel,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic [7:0]       bist_a_addr,
  input  logic [31:0]      bist_a_din,
  input  logic [31:0]      bist_a_bm,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic [7:0]       bist_b_addr,
  input  logic [31:0]      bist_b_din,
  input  logic [31:0]      bist_b_bm,
  output logic [31:0]      bist_a_dout,
  output logic [31:0]      bist_b_dout,

  output logic             bist_hold,
  output logic             bist_block,
  output logic             bist_restart,

  output logic             sram_bist_en,
  output logic             sram_a_men,
  output logic             sram_a_wen,
  output logic             sram_a_ren,
  output logic [7:0]       sram_a_addr,
  output logic [31:0]      sram_a_din,
  output logic [31:0]      sram_a_bm,
  output logic             sram_b_men,
  output logic             sram_b_wen,
  output logic             sram_b_ren,
  output logic [7:0]       sram_b_addr,
  output logic [31:0]      sram_b_din,
  output logic [31:0]      sram_b_bm,
  input  logic [3:0][31:0] sample_a_dout,
  input  logic [3:0][31:0] sample_b_dout,
  input  logic [1:0][31:0] context_a_dout,
  input  logic [1:0][31:0] context_b_dout
);

  // hand-over sequence, e is the first cycle with bist_en high at the port
  logic entered;
  logic entered_late;
  logic entered_later;
  logic macro_bist_en;
  logic a_men_q;
  logic b_men_q;
  logic window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= 1'b0;
      entered_late <= 1'b0;
      entered_later <= 1'b0;
      bist_block <= 1'b0;
      bist_hold <= 1'b0;
      bist_restart <= 1'b0;
      macro_bist_en <= 1'b0;
    end else begin
      entered <= bist_en;
      entered_late <= entered;
      entered_later <= entered_late;
      bist_block <= bist_en | entered | entered_late;
      bist_hold <= entered | entered_late;
      bist_restart <= entered_late & ~entered;
      macro_bist_en <= entered & entered_late;
    end
  end

  // requests from e+3 to x-1 reach the macros one cycle later
  assign window = bist_en & entered_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      b_men_q <= 1'b0;
    end else begin
      a_men_q <= bist_a_men & window;
      b_men_q <= bist_b_men & window;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .en(window),
    .test_en(test_mode),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    sram_a_wen <= bist_a_wen;
    sram_a_ren <= bist_a_ren;
    sram_a_addr <= bist_a_addr;
    sram_a_din <= bist_a_din;
    sram_a_bm <= bist_a_bm;
    sram_b_wen <= bist_b_wen;
    sram_b_ren <= bist_b_ren;
    sram_b_addr <= bist_b_addr;
    sram_b_din <= bist_b_din;
    sram_b_bm <= bist_b_bm;
  end

  // scan shift leaves every macro idle
  assign sram_bist_en = macro_bist_en & ~test_mode;
  assign sram_a_men = a_men_q & ~test_mode;
  assign sram_b_men = b_men_q & ~test_mode;

  // read data of the selected macro; the sample buffers register theirs at the
  // pins, the context macros' pin registers are these
  logic [1:0][31:0] context_a_pin;
  logic [1:0][31:0] context_b_pin;
  logic             pin_clk;

  clock_gate u_pin_gate (
    .clk(clk),
    .en(macro_bist_en),
    .test_en(test_mode),
    .gclk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    context_a_pin <= context_a_dout;
    context_b_pin <= context_b_dout;
  end

  logic [2:0]  sel_q;
  logic [31:0] a_selected;
  logic [31:0] b_selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 3'd0;
    end else begin
      sel_q <= bist_sel;
    end
  end

  always_comb begin
    a_selected = 32'd0;
    b_selected = 32'd0;
    if (sel_q < 3'd4) begin
      a_selected = sample_a_dout[sel_q[1:0]];
      b_selected = sample_b_dout[sel_q[1:0]];
    end else if (sel_q < 3'd6) begin
      a_selected = context_a_pin[sel_q[0]];
      b_selected = context_b_pin[sel_q[0]];
    end
  end

  // output registers, clocked only from entry to exit; reset opens the gate, as the reset may be held from power-up
  logic dout_clk;

  clock_gate u_dout_gate (
    .clk(clk),
    .en(entered | entered_late | entered_later | ~rst_n),
    .test_en(test_mode),
    .gclk(dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_dout <= 32'd0;
      bist_b_dout <= 32'd0;
    end else begin
      bist_a_dout <= a_selected;
      bist_b_dout <= b_selected;
    end
  end

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  macro_quiet_before_exit: assert property (@(posedge clk) disable iff (in_reset)
    (macro_bist_en && !(entered && entered_late)) |-> !a_men_q && !b_men_q);

endmodule
