module sample_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              smp_valid,
  input  logic [1:0]        smp_chan,
  input  logic [9:0]        smp_i,
  input  logic [9:0]        smp_q,
  input  logic [3:0]        chan_enable,

  input  logic              hold,
  input  logic              bist_hold,
  input  logic              bist_block,
  input  logic              flush,
  input  logic              rd_req,
  input  logic [1:0]        rd_chan,
  output logic [3:0]        not_empty,
  output logic [19:0]       rd_data,
  output logic [3:0]        overflow,
  input  logic [3:0]        overflow_clear,

  input  logic              bist_en,
  input  logic              bist_a_men,
  input  logic              bist_a_wen,
  input  logic              bist_a_ren,
  input  logic [7:0]        bist_a_addr,
  input  logic [31:0]       bist_a_din,
  input  logic [31:0]       bist_a_bm,
  input  logic              bist_b_men,
  input  logic              bist_b_wen,
  input  logic              bist_b_ren,
  input  logic [7:0]        bist_b_addr,
  input  logic [31:0]       bist_b_din,
  input  logic [31:0]       bist_b_bm,
  output logic [3:0][31:0]  bist_a_dout,
  output logic [3:0][31:0]  bist_b_dout
);

  // sample port register
  logic       port_valid;
  logic [1:0] port_chan;
  logic [9:0] port_i;
  logic [9:0] port_q;
  logic       port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .en(smp_valid),
    .test_en(test_mode),
    .gclk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_chan <= smp_chan;
    port_i <= smp_i;
    port_q <= smp_q;
  end

  // issue: the head of each buffer is read ahead into its pin register, and an
  // issue read fetches the next sample while the popped one is still presented
  logic       issue;
  logic [1:0] issue_chan;

  assign issue = rd_req & ~hold & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_chan <= 2'd0;
    end else if (issue) begin
      issue_chan <= rd_chan;
    end
  end

  logic [3:0]        write;
  logic [3:0]        pop;
  logic [3:0]        fetch;
  logic [3:0]        fetch_late;
  logic [3:0]        a_men;
  logic [3:0]        b_men;
  logic [3:0][7:0]   write_ptr;
  logic [3:0][7:0]   fetch_ptr;
  logic [3:0][8:0]   count;
  logic [3:0][8:0]   unfetched;
  logic [3:0]        more;
  logic [3:0]        head_ready;
  logic [3:0][31:0]  a_dout;
  logic [3:0][31:0]  b_dout;
  logic [3:0][31:0]  b_pin;
  logic [31:0]       write_word;

  assign write_word = {12'd0, port_q, port_i};

  for (genvar c = 0; c < 4; c++) begin : gen_chan
    logic enabled_sample;
    logic [8:0] unfetched_next;
    logic b_pin_clk;
    logic a_pin_clk;
    logic [31:0] b_pin_word;
    logic [31:0] a_pin_word;

    assign enabled_sample = port_valid & (port_chan == 2'(c)) & chan_enable[c] & ~bist_block;
    assign write[c] = enabled_sample & ~count[c][8];
    assign pop[c] = issue & (rd_chan == 2'(c));
    assign fetch[c] = ~bist_hold & more[c] & (~head_ready[c] | pop[c]);
    assign unfetched_next = unfetched[c] + {8'd0, write[c]} - {8'd0, fetch[c]};

    // occupancy and pointers, a disabled channel's buffer kept empty; reset opens the gate, as it may be held
    // from power-up
    logic state_clk;

    clock_gate u_state_gate (
      .clk(clk),
      .en(write[c] | pop[c] | fetch[c] | fetch_late[c] | flush | ~chan_enable[c] | ~rst_n),
      .test_en(test_mode),
      .gclk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[c] <= 8'd0;
        fetch_ptr[c] <= 8'd0;
        count[c] <= 9'd0;
        unfetched[c] <= 9'd0;
        more[c] <= 1'b0;
        head_ready[c] <= 1'b0;
        fetch_late[c] <= 1'b0;
      end else if (flush | ~chan_enable[c]) begin
        write_ptr[c] <= 8'd0;
        fetch_ptr[c] <= 8'd0;
        count[c] <= 9'd0;
        unfetched[c] <= 9'd0;
        more[c] <= 1'b0;
        head_ready[c] <= 1'b0;
        fetch_late[c] <= 1'b0;
      end else begin
        write_ptr[c] <= write_ptr[c] + {7'd0, write[c]};
        fetch_ptr[c] <= fetch_ptr[c] + {7'd0, fetch[c]};
        count[c] <= count[c] + {8'd0, write[c]} - {8'd0, pop[c]};
        unfetched[c] <= unfetched_next;
        more[c] <= (unfetched_next != 9'd0);
        head_ready[c] <= fetch[c] | (head_ready[c] & ~pop[c]);
        fetch_late[c] <= fetch[c];
      end
    end

    // overflow, a new drop wins over a clear in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow[c] <= 1'b0;
      end else if (enabled_sample & count[c][8]) begin
        overflow[c] <= 1'b1;
      end else if (overflow_clear[c]) begin
        overflow[c] <= 1'b0;
      end
    end

    // pin registers, loaded every cycle while the test owns the macros
    clock_gate u_b_pin_gate (
      .clk(clk),
      .en(fetch_late[c] | bist_en),
      .test_en(test_mode),
      .gclk(b_pin_clk)
    );

    clock_gate u_a_pin_gate (
      .clk(clk),
      .en(bist_en),
      .test_en(test_mode),
      .gclk(a_pin_clk)
    );

    always_ff @(posedge b_pin_clk) begin
      b_pin_word <= b_dout[c];
    end

    always_ff @(posedge a_pin_clk) begin
      a_pin_word <= a_dout[c];
    end

    assign b_pin[c] = b_pin_word;
    assign bist_b_dout[c] = b_pin_word;
    assign bist_a_dout[c] = a_pin_word;

    // memory enables, the last gate of each port
    assign a_men[c] = write[c] & ~test_mode;
    assign b_men[c] = fetch[c] & ~test_mode;
  end

  sram_2p_256x32 u_ram [3:0] (
    .clk(clk),
    .test_en(test_mode),
    .a_men(a_men),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(write_ptr),
    .a_din({4{write_word}}),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(a_dout),
    .b_men(b_men),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(fetch_ptr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(b_dout),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_bm(bist_a_bm),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_bm(bist_b_bm)
  );

  assign not_empty = head_ready;
  assign rd_data = b_pin[issue_chan][19:0];

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  no_issue_from_empty: assert property (@(posedge clk) disable iff (in_reset)
    issue |-> head_ready[rd_chan]);

  no_access_in_test: assert property (@(posedge clk) disable iff (in_reset)
    bist_hold |-> (a_men == 4'd0) && (b_men == 4'd0));

  // the popped sample leaves its pin register one cycle after the issue
  issued_sample_taken: assert property (@(posedge clk) disable iff (in_reset)
    issue |=> !hold || bist_hold);

  for (genvar c = 0; c < 4; c++) begin : gen_check
    ports_apart: assert property (@(posedge clk) disable iff (in_reset)
      (a_men[c] && b_men[c]) |-> (write_ptr[c] != fetch_ptr[c]));
  end

endmodule
