module tap_array #(
  parameter int FF_TAPS = 16,
  parameter int FF_LANES = FF_TAPS / 4,
  parameter int FB_LANES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       hold,
  input  logic                       swap_run,
  input  logic                       restart,
  input  logic                       issue_valid,
  input  logic [1:0]                 issue_slot,
  input  logic                       xchg,
  input  logic [19:0]                rd_data,
  input  logic [13:0]                eps_ff_re,
  input  logic [13:0]                eps_ff_im,
  input  logic [13:0]                eps_fb_re,
  input  logic [13:0]                eps_fb_im,
  input  logic [4:0]                 q_re,
  input  logic [4:0]                 q_im,
  output logic                       y_valid,
  output logic [17:0]                y_re,
  output logic [17:0]                y_im,
  output logic [17:0]                fb_sum_re,
  output logic [17:0]                fb_sum_im,
  output logic                       xchg_centre,
  output logic [FF_LANES*296-1:0]    ff_state_q,
  input  logic [FF_LANES*296-1:0]    ff_state_d,
  output logic [FF_LANES-1:0]        ff_xchg,
  output logic [FB_LANES*296-1:0]    fb_state_q,
  input  logic [FB_LANES*296-1:0]    fb_state_d,
  output logic [FB_LANES-1:0]        fb_xchg,
  output logic [5:0]                 ff_history_q,
  input  logic [5:0]                 ff_history_d,
  output logic [3:0]                 fb_history_q,
  input  logic [3:0]                 fb_history_d
);

  function automatic logic [17:0] saturate(input logic [19:0] value);
    if (value[19:17] == {3{value[19]}}) begin
      return value[17:0];
    end
    return {value[19], {17{~value[19]}}};
  endfunction

  logic advance;
  assign advance = ~hold | swap_run;

  // scaled errors enter the lanes as {er - ei, er + ei}
  logic [29:0] ff_eps_head;
  logic [29:0] fb_eps_head;

  assign ff_eps_head = {15'({eps_ff_re[13], eps_ff_re} - {eps_ff_im[13], eps_ff_im}), 15'({eps_ff_re[13], eps_ff_re} + {eps_ff_im[13], eps_ff_im})};
  assign fb_eps_head = {15'({eps_fb_re[13], eps_fb_re} - {eps_fb_im[13], eps_fb_im}), 15'({eps_fb_re[13], eps_fb_re} + {eps_fb_im[13], eps_fb_im})};

  // lane chains, index 0 at the centre
  logic        ff_valid [FF_LANES];
  logic [1:0]  ff_slot [FF_LANES];
  logic [19:0] ff_x [FF_LANES];
  logic [29:0] ff_eps [FF_LANES];
  logic [1:0]  ff_sign [FF_LANES];
  logic [35:0] ff_sum [FF_LANES];
  logic [35:0] ff_sum_next [FF_LANES];
  logic [37:0] ff_product [FF_LANES];
  logic        ff_sum_valid [FF_LANES];

  logic        fb_valid [FB_LANES];
  logic [1:0]  fb_slot [FB_LANES];
  logic [9:0]  fb_x [FB_LANES];
  logic [29:0] fb_eps [FB_LANES];
  logic [1:0]  fb_sign [FB_LANES];
  logic [35:0] fb_sum [FB_LANES];
  logic [35:0] fb_sum_next [FB_LANES];
  logic [37:0] fb_product [FB_LANES];
  logic        fb_sum_valid [FB_LANES];

  // sign histories ahead of lane 0
  logic [1:0] ff_history [3];
  logic [1:0] fb_history [2];

  // feedback lane 0 starts three cycles after feedforward lane 0
  logic       fb_start_valid [2];
  logic [1:0] fb_start_slot [2];
  logic       clk_control;

  // the gate also opens in reset, so that a reset held from power-up clears the valid bits
  clock_gate u_gate_control (
    .clk     (clk),
    .en      (advance | restart | ~rst_n),
    .test_en (test_en),
    .gclk    (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      fb_start_valid[0] <= 1'b0;
      fb_start_valid[1] <= 1'b0;
      fb_start_slot[0] <= 2'd0;
      fb_start_slot[1] <= 2'd0;
      xchg_centre <= 1'b0;
    end else if (restart) begin
      fb_start_valid[0] <= 1'b0;
      fb_start_valid[1] <= 1'b0;
      xchg_centre <= 1'b0;
    end else begin
      fb_start_valid[0] <= ff_valid[0];
      fb_start_valid[1] <= fb_start_valid[0];
      fb_start_slot[0] <= ff_slot[0];
      fb_start_slot[1] <= fb_start_slot[0];
      xchg_centre <= xchg;
    end
  end

  for (genvar j = 0; j < FF_LANES; j++) begin : gen_ff
    logic        up_valid;
    logic [1:0]  up_slot;
    logic        up_xchg;
    logic [19:0] x_in;
    logic [29:0] eps_in;
    logic [1:0]  sign_in;
    logic [35:0] sum_in;

    if (j == 0) begin : gen_head
      assign up_valid = issue_valid;
      assign up_slot = issue_slot;
      assign up_xchg = xchg;
      assign x_in = rd_data;
      assign eps_in = ff_eps_head;
      assign sign_in = ff_history[2];
    end else begin : gen_hop
      assign up_valid = ff_valid[j-1];
      assign up_slot = ff_slot[j-1];
      assign up_xchg = ff_xchg[j-1];
      assign x_in = ff_x[j-1];
      assign eps_in = ff_eps[j-1];
      assign sign_in = ff_sign[j-1];
    end

    if (j == FF_LANES - 1) begin : gen_end
      assign sum_in = '0;
    end else begin : gen_neighbour
      assign sum_in = ff_sum[j+1];
    end

    tap_lane #(
      .FEEDBACK (1'b0),
      .HEAD     (j == 0),
      .LAST     (j == FF_LANES - 1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .hold      (hold),
      .swap_run  (swap_run),
      .restart   (restart),
      .up_valid  (up_valid),
      .up_slot   (up_slot),
      .up_xchg   (up_xchg),
      .x_in      (x_in),
      .eps_in    (eps_in),
      .sign_in   (sign_in),
      .sum_in    (sum_in),
      .valid     (ff_valid[j]),
      .slot      (ff_slot[j]),
      .xchg      (ff_xchg[j]),
      .x_out     (ff_x[j]),
      .eps_out   (ff_eps[j]),
      .sign_out  (ff_sign[j]),
      .sum_out   (ff_sum[j]),
      .sum_next  (ff_sum_next[j]),
      .product   (ff_product[j]),
      .sum_valid (ff_sum_valid[j]),
      .state_q   (ff_state_q[296*j +: 296]),
      .state_d   (ff_state_d[296*j +: 296])
    );
  end

  for (genvar j = 0; j < FB_LANES; j++) begin : gen_fb
    logic        up_valid;
    logic [1:0]  up_slot;
    logic        up_xchg;
    logic [9:0]  x_in;
    logic [29:0] eps_in;
    logic [1:0]  sign_in;
    logic [35:0] sum_in;

    if (j == 0) begin : gen_head
      assign up_valid = fb_start_valid[1];
      assign up_slot = fb_start_slot[1];
      assign up_xchg = xchg;
      assign x_in = {q_im, q_re};
      assign eps_in = fb_eps_head;
      assign sign_in = fb_history[1];
    end else begin : gen_hop
      assign up_valid = fb_valid[j-1];
      assign up_slot = fb_slot[j-1];
      assign up_xchg = fb_xchg[j-1];
      assign x_in = fb_x[j-1];
      assign eps_in = fb_eps[j-1];
      assign sign_in = fb_sign[j-1];
    end

    if (j == FB_LANES - 1) begin : gen_end
      assign sum_in = '0;
    end else begin : gen_neighbour
      assign sum_in = fb_sum[j+1];
    end

    tap_lane #(
      .FEEDBACK (1'b1),
      .HEAD     (j == 0),
      .LAST     (j == FB_LANES - 1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .hold      (hold),
      .swap_run  (swap_run),
      .restart   (restart),
      .up_valid  (up_valid),
      .up_slot   (up_slot),
      .up_xchg   (up_xchg),
      .x_in      (x_in),
      .eps_in    (eps_in),
      .sign_in   (sign_in),
      .sum_in    (sum_in),
      .valid     (fb_valid[j]),
      .slot      (fb_slot[j]),
      .xchg      (fb_xchg[j]),
      .x_out     (fb_x[j]),
      .eps_out   (fb_eps[j]),
      .sign_out  (fb_sign[j]),
      .sum_out   (fb_sum[j]),
      .sum_next  (fb_sum_next[j]),
      .product   (fb_product[j]),
      .sum_valid (fb_sum_valid[j]),
      .state_q   (fb_state_q[296*j +: 296]),
      .state_d   (fb_state_d[296*j +: 296])
    );
  end

  // sample signs x[n-1] to x[n-3], shifted with lane 0's last tap
  logic clk_ff_history;

  clock_gate u_gate_ff_history (
    .clk     (clk),
    .en      (advance & ((ff_valid[0] & (ff_slot[0] == 2'd3)) | ff_xchg[0])),
    .test_en (test_en),
    .gclk    (clk_ff_history)
  );

  always_ff @(posedge clk_ff_history) begin
    if (ff_xchg[0]) begin
      ff_history[0] <= ff_history_d[1:0];
      ff_history[1] <= ff_history_d[3:2];
      ff_history[2] <= ff_history_d[5:4];
    end else begin
      ff_history[0] <= {ff_x[0][19], ff_x[0][9]};
      ff_history[1] <= ff_history[0];
      ff_history[2] <= ff_history[1];
    end
  end

  assign ff_history_q = {ff_history[2], ff_history[1], ff_history[0]};

  // decision signs q[n-2] and q[n-3]; the decision register still holds q[n-1]
  logic clk_fb_history;

  clock_gate u_gate_fb_history (
    .clk     (clk),
    .en      (advance & ((fb_valid[0] & (fb_slot[0] == 2'd3)) | fb_xchg[0])),
    .test_en (test_en),
    .gclk    (clk_fb_history)
  );

  always_ff @(posedge clk_fb_history) begin
    if (fb_xchg[0]) begin
      fb_history[0] <= fb_history_d[1:0];
      fb_history[1] <= fb_history_d[3:2];
    end else begin
      fb_history[0] <= {q_im[4], q_re[4]};
      fb_history[1] <= fb_history[0];
    end
  end

  assign fb_history_q = {fb_history[1], fb_history[0]};

  // filter outputs
  assign y_valid = ff_sum_valid[0];
  assign y_re = ff_sum[0][17:0];
  assign y_im = ff_sum[0][35:18];

  // Q_1 goes straight to the slicer, inside the four-register decision loop
  assign fb_sum_re = saturate({{2{fb_sum_next[0][17]}}, fb_sum_next[0][17:0]} + {fb_product[0][18], fb_product[0][18:0]});
  assign fb_sum_im = saturate({{2{fb_sum_next[0][35]}}, fb_sum_next[0][35:18]} + {fb_product[0][37], fb_product[0][37:19]});

endmodule
