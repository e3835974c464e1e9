module turn_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [3:0]  not_empty,
  input  logic [3:0]  fifo_count,
  input  logic [3:0]  chan_enable,
  input  logic        bist_hold,
  input  logic        bist_restart,
  input  logic [11:0] cfg_modulation,
  input  logic [7:0]  cfg_mode,
  input  logic [87:0] cfg_radius,
  input  logic [3:0]  cfg_mu_ff_cma,
  input  logic [3:0]  cfg_mu_ff_dd,
  input  logic [3:0]  cfg_mu_fb,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic [15:0] cfg_dd_thr,
  input  logic [15:0] cfg_lock_thr,
  output logic        hold,
  output logic        swap_run,
  output logic        restart,
  output logic        rd_req,
  output logic [1:0]  rd_chan,
  output logic        issue_valid,
  output logic [1:0]  issue_slot,
  output logic        cfg_take,
  output logic        xchg,
  output logic [1:0]  cur_chan,
  output logic [2:0]  cur_modulation,
  output logic [1:0]  cur_mode,
  output logic [21:0] cur_radius,
  output logic [3:0]  cur_mu_ff_cma,
  output logic [3:0]  cur_mu_ff_dd,
  output logic [3:0]  cur_mu_fb,
  output logic [4:0]  cur_kp,
  output logic [4:0]  cur_ki,
  output logic [15:0] cur_dd_thr,
  output logic [15:0] cur_lock_thr,
  output logic        chain_start,
  output logic        chain_write,
  output logic [1:0]  chain_prev,
  output logic [1:0]  chain_next,
  output logic        chain_recirculate,
  output logic        chain_reset,
  input  logic        chain_busy
);

  localparam int SWAP_CYCLES = 44;
  localparam int TURN_SYMBOLS = 128;
  localparam int TURN_CYCLES = 512;

  // a slot decided in cycle t reads at t+1 and occupies t+3 .. t+6
  localparam int LAST_DECISION = TURN_CYCLES - 5;

  // gap cycles; the first slot of the next turn reads in the last two
  localparam int TAKE_CYCLE = 10;
  localparam int XCHG_CYCLE = 12;
  localparam int LOAD_CYCLE = 13;
  localparam int FIRST_DECISION = SWAP_CYCLES - 3;

  // turn cycles counted from the first read, two cycles ahead of the first slot
  localparam int CHOOSE_CYCLE = 2;
  localparam int CHAIN_CYCLE = 3;
  localparam int CHAIN_START = 15;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BOOT = 2'd1,
    GAP = 2'd2,
    TURN = 2'd3
  } state_t;

  function automatic logic [1:0] next_after(input logic [1:0] current, input logic [3:0] enable);
    logic [1:0] choice;
    logic       found;
    choice = current;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && enable[2'(current + 2'(step))]) begin
        choice = 2'(current + 2'(step));
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  state_t      state;
  logic [9:0]  count;
  logic [1:0]  ending;
  logic [7:0]  issues;
  logic [10:0] in_flight;
  logic [1:0]  next_chan;
  logic [1:0]  prev_chan;
  logic        write_pending;
  logic        boot_gap;
  logic        rollover;
  logic        go;
  logic [4:0]  quiet;
  logic [3:0]  fresh;
  logic        stale;
  logic        renew;
  logic        hold_next;
  logic        go_next;

  logic       advance;
  logic       boundary;
  logic       decision;
  logic       over;
  logic       swap_next;
  logic       room;
  logic       ready;
  logic [3:0] in_flight_count;
  logic       follows;
  logic       park;
  logic       available;

  assign advance = ~hold | swap_run;
  assign boundary = ~issue_valid | (issue_slot == 2'd3);
  assign rd_req = (state == TURN) & boundary & go & ~hold & (ending == 2'd0) & ~bist_hold;
  assign rd_chan = cur_chan;

  always_comb begin
    in_flight_count = '0;
    for (int k = 0; k < 11; k++) begin
      in_flight_count = in_flight_count + 4'(in_flight[k]);
    end
  end

  // every decision of a symbol in flight must still fit the output FIFO
  assign room = (5'(fifo_count) + 5'(in_flight_count) + 5'd1) <= 5'd8;
  // a channel disabled since its record was loaded issues nothing more
  assign available = not_empty[cur_chan] & ~stale;
  assign ready = available & room;
  assign decision = (state == TURN) & (ending == 2'd0) & ((advance & issue_valid & (issue_slot == 2'd2)) | (boundary & ~go));

  // a full FIFO freezes at once; an empty buffer first lets the symbols in flight leave
  assign park = ~room | (~available & quiet[4]);
  assign over = (issues == 8'(TURN_SYMBOLS)) | (count > 10'(LAST_DECISION));
  assign swap_next = (next_chan != cur_chan) | renew;
  assign follows = write_pending & (next_chan == prev_chan);

  // an issue slot that reads or holds
  logic opportunity;
  assign opportunity = (state == TURN) & boundary & (ending == 2'd0) & ~bist_hold;

  // hold register, the only source of hold, and the read permission of the next boundary
  always_comb begin
    hold_next = hold;
    go_next = go & ~rd_req;
    if (bist_restart || bist_hold) begin
      hold_next = 1'b1;
      go_next = 1'b0;
    end else begin
      case (state)
        IDLE, BOOT: begin
          hold_next = 1'b1;
          go_next = 1'b0;
        end
        GAP: begin
          hold_next = count == 10'(FIRST_DECISION) ? park : 1'b1;
          go_next = (count == 10'(FIRST_DECISION)) & ready;
        end
        TURN: begin
          if (decision) begin
            hold_next = over & swap_next ? 1'b0 : park;
            go_next = over & swap_next ? 1'b0 : ready;
          end else if (ending == 2'd2) begin
            hold_next = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      go <= 1'b0;
    end else begin
      hold <= hold_next;
      go <= go_next;
    end
  end

  // turn sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      swap_run <= 1'b0;
      restart <= 1'b0;
      ending <= 2'd0;
      issues <= '0;
      issue_valid <= 1'b0;
      issue_slot <= 2'd0;
      in_flight <= '0;
      cur_chan <= 2'd3;
      next_chan <= 2'd0;
      prev_chan <= 2'd0;
      write_pending <= 1'b0;
      boot_gap <= 1'b0;
      rollover <= 1'b0;
      quiet <= 5'd16;
      fresh <= 4'hF;
      stale <= 1'b0;
      renew <= 1'b0;
      cfg_take <= 1'b0;
      xchg <= 1'b0;
      chain_start <= 1'b0;
      chain_write <= 1'b0;
      chain_prev <= 2'd0;
      chain_next <= 2'd0;
      chain_recirculate <= 1'b0;
      chain_reset <= 1'b0;
    end else if (bist_restart) begin
      state <= IDLE;
      count <= '0;
      swap_run <= 1'b0;
      restart <= 1'b1;
      ending <= 2'd0;
      issue_valid <= 1'b0;
      in_flight <= '0;
      cur_chan <= 2'd3;
      write_pending <= 1'b0;
      rollover <= 1'b0;
      quiet <= 5'd16;
      fresh <= 4'hF;
      stale <= 1'b0;
      renew <= 1'b0;
      cfg_take <= 1'b0;
      xchg <= 1'b0;
      chain_start <= 1'b0;
    end else if (bist_hold) begin
      swap_run <= 1'b0;
      restart <= 1'b0;
      cfg_take <= 1'b0;
      xchg <= 1'b0;
      chain_start <= 1'b0;
    end else begin
      restart <= 1'b0;
      cfg_take <= 1'b0;
      xchg <= 1'b0;
      chain_start <= 1'b0;

      // a channel seen disabled restarts from the reset record
      fresh <= fresh | ~chan_enable;
      stale <= stale | ~chan_enable[cur_chan];

      // issue slot and the symbols whose decisions are not yet counted by the FIFO
      if (advance) begin
        if (rd_req) begin
          issue_valid <= 1'b1;
          issue_slot <= 2'd0;
        end else if (issue_valid) begin
          issue_valid <= issue_slot != 2'd3;
          issue_slot <= issue_slot + 2'd1;
        end
        in_flight <= {in_flight[9:0], rd_req};
        if (rd_req) begin
          quiet <= 5'd0;
        end else if (!quiet[4]) begin
          quiet <= quiet + 5'd1;
        end
      end

      case (state)
        IDLE: begin
          count <= count + 10'd1;
          cfg_take <= count[3:0] == 4'hF;
          if (|chan_enable) begin
            state <= BOOT;
            count <= '0;
            fresh <= (fresh | ~chan_enable) & ~(4'd1 << next_after(2'd3, chan_enable));
            next_chan <= next_after(2'd3, chan_enable);
            chain_start <= 1'b1;
            chain_write <= 1'b0;
            chain_next <= next_after(2'd3, chan_enable);
            chain_recirculate <= 1'b0;
            chain_reset <= 1'b1;
          end
        end

        // the first channel's reset record passes through the chain
        BOOT: begin
          count <= count + 10'd1;
          if (count > 10'd1 && !chain_busy) begin
            state <= GAP;
            count <= '0;
            swap_run <= 1'b1;
            boot_gap <= 1'b1;
          end
        end

        GAP: begin
          count <= count + 10'd1;
          cfg_take <= count == 10'(TAKE_CYCLE - 1);
          xchg <= count == 10'(XCHG_CYCLE - 1);
          if (count == 10'(LOAD_CYCLE)) begin
            cur_chan <= next_chan;
            prev_chan <= cur_chan;
            write_pending <= ~boot_gap;
            stale <= 1'b0;
          end
          if (count == 10'(FIRST_DECISION)) begin
            state <= TURN;
            count <= '0;
            swap_run <= 1'b0;
            issues <= '0;
            boot_gap <= 1'b0;
            rollover <= 1'b0;
          end
        end

        TURN: begin
          count <= count + 10'd1;
          if (rd_req) begin
            issues <= issues + 8'd1;
          end

          // the only enabled channel swaps with itself when its state is stale
          if (count == 10'(CHOOSE_CYCLE)) begin
            next_chan <= next_after(cur_chan, chan_enable);
            renew <= stale & chan_enable[cur_chan];
          end

          // the chain writes the last outgoing record and loads the next incoming one
          if (count == 10'(CHAIN_CYCLE)) begin
            chain_write <= write_pending;
            chain_prev <= prev_chan;
            chain_next <= next_chan;
            chain_recirculate <= ~swap_next | (follows & ~fresh[next_chan]);
            chain_reset <= swap_next & fresh[next_chan];
          end

          if (count == 10'(CHAIN_START - 1)) begin
            chain_start <= 1'b1;
            if (chain_reset) begin
              fresh <= (fresh | ~chan_enable) & ~(4'd1 << chain_next);
            end
            write_pending <= 1'b0;
          end

          // without a swap the next turn starts at once
          if (decision && over) begin
            if (swap_next) begin
              ending <= 2'd1;
            end else begin
              count <= '0;
              issues <= '0;
              cfg_take <= 1'b1;
              rollover <= 1'b1;
            end
          end

          if (ending == 2'd1) begin
            ending <= 2'd2;
          end
          if (ending == 2'd2) begin
            state <= GAP;
            count <= '0;
            swap_run <= 1'b1;
            ending <= 2'd0;
          end
        end
      endcase
    end
  end

  // configuration of the running channel
  logic config_load;
  logic clk_config;

  assign config_load = ~bist_restart & ~bist_hold & (((state == GAP) & (count == 10'(LOAD_CYCLE))) | ((state == TURN) & rollover & (count == 10'd1)));

  clock_gate u_gate_config (
    .clk     (clk),
    .en      (config_load),
    .test_en (test_en),
    .gclk    (clk_config)
  );

  always_ff @(posedge clk_config) begin
    cur_modulation <= cfg_modulation[3*next_chan +: 3];
    cur_mode <= cfg_mode[2*next_chan +: 2];
    cur_radius <= cfg_radius[22*next_chan +: 22];
    cur_mu_ff_cma <= cfg_mu_ff_cma;
    cur_mu_ff_dd <= cfg_mu_ff_dd;
    cur_mu_fb <= cfg_mu_fb;
    cur_kp <= cfg_kp;
    cur_ki <= cfg_ki;
    cur_dd_thr <= cfg_dd_thr;
    cur_lock_thr <= cfg_lock_thr;
  end

  hold_register : assert property (@(posedge clk) disable iff (!rst_n) hold == $past(hold_next));
  // A read sampled before a reset or memory test is not followed into the restarted control's IDLE, BOOT and boot
  // gap. disable iff acts on the values after the edge, so the cycles with bist_hold or bist_restart sampled high
  // are left out explicitly, as is the fall of swap_run that bist_hold forces.
  swap_length : assert property (@(posedge clk) disable iff (!rst_n || bist_hold || bist_restart) $fell(swap_run) && !$past(bist_hold) |-> $past(swap_run, FIRST_DECISION + 1) && !$past(swap_run, FIRST_DECISION + 2));
  gap_after_full_turn : assert property (@(posedge clk) disable iff (!rst_n || bist_hold || bist_restart) $past(rd_req && issues == 8'(TURN_SYMBOLS - 1), SWAP_CYCLES + 4) && (state == TURN || state == GAP && !boot_gap) && !bist_hold && !bist_restart |-> opportunity || $past(opportunity, SWAP_CYCLES));
  drained_before_exchange : assert property (@(posedge clk) disable iff (!rst_n) xchg |-> in_flight == '0 && $past(in_flight, 6) == '0);
  exchanged_before_issue : assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> !($past(xchg, 1) || $past(xchg, 2) || $past(xchg, 3) || $past(xchg, 4) || $past(xchg, 5) || $past(xchg, 6)));
  issue_with_sample : assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> not_empty[rd_chan]);

endmodule
