module decision_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        push,
  input  logic [10:0] push_data,
  output logic [3:0]  count,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [1:0]  dec_chan,
  output logic [3:0]  dec_i,
  output logic [3:0]  dec_q,
  output logic        dec_lock
);

  // the head sits in the output register, the other seven entries in a ring
  localparam int DEPTH = 7;

  logic [10:0] ring [DEPTH];
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [2:0]  stored;
  logic [10:0] head;
  logic        pop;
  logic        load_head;
  logic        head_from_ring;
  logic        head_from_push;
  logic        ring_write;
  logic        ring_read;

  assign pop = dec_valid & dec_ready;
  assign load_head = pop | ~dec_valid;
  assign head_from_ring = load_head & (stored != 3'd0);
  assign head_from_push = load_head & (stored == 3'd0) & push;
  assign ring_read = head_from_ring;
  assign ring_write = push & ~head_from_push;

  // ring, clocked only for a write
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk(clk),
    .en(ring_write),
    .test_en(test_en),
    .gclk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[write_index] <= push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 3'd0;
      write_index <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (ring_read) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      if (ring_write) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      stored <= stored + {2'd0, ring_write} - {2'd0, ring_read};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      head <= '0;
    end else if (load_head) begin
      dec_valid <= head_from_ring | head_from_push;
      if (head_from_ring) begin
        head <= ring[read_index];
      end else if (head_from_push) begin
        head <= push_data;
      end
    end
  end

  assign dec_chan = head[10:9];
  assign dec_lock = head[8];
  assign dec_q = head[7:4];
  assign dec_i = head[3:0];
  assign count = {1'b0, stored} + {3'd0, dec_valid};

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  no_push_when_full: assert property (@(posedge clk) disable iff (in_reset)
    push |-> (count != 4'd8) || pop);

endmodule
