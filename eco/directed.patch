--- a/tests/directed/README.rst
+++ b/tests/directed/README.rst
@@ -45,9 +45,10 @@
                     port A is read through port B. Reads are presented up to
                     cycle x-1 and their data checked in x to x+3, after
                     ``bist_en`` has fallen, 11,272 reads in all. After exit ``STATUS``
-                    keeps only the overflow bit and every ``CHc_MSE`` reads
-                    0xFFFF, and after the last exit every channel's 600
-                    decisions must equal the model's.
+                    keeps the overflow bit, shows the four loss bits that
+                    the restart sets (release 1.3) and nothing else, and
+                    every ``CHc_MSE`` reads 0xFFFF. After the last exit every
+                    channel's 600 decisions must equal the model's.
 ``stall_overflow``  A stall of the FEC (``dec_ready`` low) while all four
                     channels keep sending until every buffer drops samples.
                     Twelve times an overflow bit (then all four) is cleared
@@ -56,6 +57,26 @@
                     32 ``hclk`` edges of the clear, because drops go on. The
                     status handshake repeats without pause, and this bound
                     fails when it does not.
+``loss``            The sticky loss-of-lock bits of release 1.3 in
+                    ``STATUS[15:12]``. A channel's bit must be set by each
+                    cause of a fall of its lock: 40 noise samples on channel
+                    2, a lower ``lock_threshold`` (all four bits), a disabled
+                    channel, and the restart at the exit of a memory test,
+                    which sets every bit after a test that writes and reads
+                    one SRAM (and none while it runs) and after ``bist_en``
+                    high for one cycle. A lock dip of 23 ``eq_clk`` cycles
+                    must be recorded at each of 23 phases of the status
+                    handshake. A bit stays set when the lock returns, reads
+                    cleared in the address phase after a write of 1 to it,
+                    is cleared by no other bit, and stays set when its fall
+                    and its clear meet at one edge. Acquisition, and the
+                    restart of a channel that is enabled again, set nothing.
+                    ``hresetn`` alone clears the bits. So does ``eq_rst_n``
+                    alone, entered with every channel locked and two bits
+                    set: every status access gets ERROR with ``hrdata`` 0
+                    while the domain is in reset, from the first edge after
+                    the fall on, and ``STATUS`` reads 0 after it. ``hrdata``
+                    is 0 in the IDLE cycles after a ``STATUS`` read.
 ==================  ===========================================================
 
 Every test also runs an SRAM clock check, which fails when a port's clock
@@ -79,6 +100,27 @@
 routed netlist. With both checks bound into one RTL run, twelve lines were
 printed and the run failed, as the count requires.
 
+The loss test belongs to release 1.3. ``make eco1-directed`` runs it with the
+other four on the changed RTL, or with ``DIRECTED_NETLIST`` on a netlist, and
+writes the logs into build/eco1/directed_rtl or build/eco1/directed_final (the
+netlist's folder name). The test also reaches three registers inside the
+block, because a lock dip shorter than a turn and a fall that meets a clear
+at one edge cannot be made at the ports. The ``hclk`` side takes a status
+snapshot every 109 to 164 ns, so only a dip of at least 164 ns (23
+``eq_clk`` cycles) is sure to be recorded. The test forces the lock field of
+the snapshot (``u_config_sync.snapshot[67:64]``) low for the dip, which starts
+0 to 22 ``eq_clk`` edges after the snapshot acknowledge
+(``u_config_sync.status_ack``) rises. It watches the ``hclk`` copy of the lock
+(``u_config_sync.status_lock_h``) and writes the clear into the data phase
+that ends at the edge after its fall. The snapshot is forced rather than the
+equalizer's lock register, because in a netlist that register feeds its own
+hold multiplexer and would keep the forced value. A netlist keeps the three
+registers as flat nets with escaped names, and ``run_directed.py`` defines
+``NETLIST`` on a netlist run so that the bench uses those names. In the RTL
+the bench forces ``snapshot_lock``, the continuously assigned alias of the
+field, which returns to the register's value at the release. With 21-cycle
+dips (153 ns) the sweep failed at phase 21.
+
 ``make ci`` runs the tests on the RTL and on the placed netlist, and ``make
 signoff`` on the routed netlist; the logs of a netlist run go to
 build/directed_placed or build/directed_final.
@@ -89,4 +131,7 @@
 without the restart, or the read-back register clocked one cycle too few after
 exit (``memory``), and a cleared overflow bit left blocked or a
 status handshake that pauses 512 cycles between rounds (``stall_overflow``).
+The loss test failed on each of fifteen mutated copies of the release 1.3
+change to the RTL, which are kept in eco/tests/mutants with the checks that
+failed on each.
 
--- a/tests/directed/run_directed.py
+++ b/tests/directed/run_directed.py
@@ -13,7 +13,7 @@
 # bound into the SRAM wrapper, which only the RTL has, and into the kit's SRAM model in a netlist
 CLOCK_CHECK = Path(__file__).resolve().parent / "sram_clock_check.sv"
 MACRO_CLOCK_CHECK = Path(__file__).resolve().parent / "sram_macro_clock_check.sv"
-TESTS = ["eq_reset", "h_reset", "memory", "stall_overflow"]
+TESTS = ["eq_reset", "h_reset", "memory", "stall_overflow", "loss"]
 # the clock check reports once for each SRAM, and a run without six reports did not check
 SRAMS = 6
 CLOCK_REPORT = re.compile(r"SRAM clock check \S+: port A clocked in \d+, port B in \d+ of (\d+) cycles")
@@ -24,6 +24,9 @@
     command = shlex.split(args.simulator) + sources + [str(BENCH)] + checks
     command += [word for model in args.models for word in ("-v", model)]
     command += ["--top", "tb_directed", f"+test={test}", f"+cases={args.cases}"]
+    # the netlist's names of the registers that the loss test forces and watches
+    if args.netlist:
+        command += ["+define+NETLIST"]
     log = Path(args.log_dir) / f"{test}.log"
     start = time.time()
     try:
--- a/tests/directed/tb_directed.sv
+++ b/tests/directed/tb_directed.sv
@@ -180,6 +180,7 @@
   // sample streams, one sample a cycle at most
   bit feed_on [4];
   bit flooding [4];
+  bit noisy [4];
   int unsigned feed_step [4];
   int unsigned feed_phase [4];
   int feed_next [4];
@@ -204,6 +205,7 @@
   function automatic void fresh_channel(int c);
     feed_on[c] = 1'b0;
     flooding[c] = 1'b0;
+    noisy[c] = 1'b0;
     feed_next[c] = 0;
     feed_phase[c] = 32'(c) << 30;
     compared[c] = 1'b1;
@@ -242,6 +244,8 @@
     end
     if (chosen >= 0) begin
       word = sample_store[chosen * DEPTH + feed_next[chosen] % case_length[chosen]];
+      if (noisy[chosen])
+        word = 20'($urandom);
       smp_valid = 1'b1;
       smp_chan = 2'(chosen);
       smp_i = word[9:0];
@@ -798,17 +802,18 @@
       for (int c = 0; c < 4; c++)
         feed_on[c] = 1'b0;
       eq_clocks(8);
-      // every channel restarts from the reset record, the overflow bit is kept
+      // every channel restarts from the reset record, the overflow bit is kept, and the restart sets the loss
+      // bits of the four locked channels
       h_clocks(40);
       ahb_read(ADDR_STATUS, data);
-      if (data !== 32'h0000_0040)
-        fail($sformatf("round %0d: STATUS %h after the memory test, expected 00000040", round, data));
+      if (data !== 32'h0000_F040)
+        fail($sformatf("round %0d: STATUS %h after the memory test, expected 0000f040", round, data));
       for (int c = 0; c < 4; c++) begin
         ahb_read(mse_addr(c), data);
         if (data !== RESET_MSE)
           fail($sformatf("round %0d: CH%0d_MSE %h after the memory test, expected %h", round, c, data, RESET_MSE));
       end
-      ahb_write(ADDR_STATUS, 32'h0000_0040);
+      ahb_write(ADDR_STATUS, 32'h0000_F040);
     end
     $display("  %0d memory-test reads compared", bist_reads);
     if (bist_reads != 2 * (16 * 256 + 6 * 256 + 4))
@@ -883,6 +888,394 @@
       fail($sformatf("after the stall: STATUS %h, expected no overflow", status));
   endtask
 
+  // loss of lock, STATUS[15:12]
+  localparam logic [11:0] ADDR_THRESH = 12'h008;
+  localparam logic [31:0] THRESH_CASE = 32'h0050_015E;
+  localparam logic [31:0] THRESH_LOW = 32'h0001_015E;
+  localparam logic [31:0] LOCKED = 32'h0000_0F0F;
+  localparam int DIP_CYCLES = 23;
+  localparam int PHASES = 23;
+  // hclk cycles in which a take and a turn of every channel follow a write, with margin
+  localparam int TAKE_LIMIT = int'(4 * ROTATION * EQ_PERIOD / HCLK_PERIOD);
+
+  function automatic logic [31:0] loss_bit(int c);
+    return 32'h0000_1000 << c;
+  endfunction
+
+  // the dips and the fall that meets a clear reach registers that a netlist keeps as flat nets, under NETLIST by
+  // those names; the RTL forces the snapshot's lock alias, because a released variable would keep the forced value
+  logic [3:0] dip_mask = 4'h0;
+
+  function automatic logic lock_copy(int c);
+`ifdef NETLIST
+    case (c)
+      0: return dut.\u_config_sync.status_lock_h[0] ;
+      1: return dut.\u_config_sync.status_lock_h[1] ;
+      2: return dut.\u_config_sync.status_lock_h[2] ;
+      default: return dut.\u_config_sync.status_lock_h[3] ;
+    endcase
+`else
+    return dut.u_config_sync.status_lock_h[c];
+`endif
+  endfunction
+
+  function automatic logic snapshot_taken();
+`ifdef NETLIST
+    return dut.\u_config_sync.status_ack ;
+`else
+    return dut.u_config_sync.status_ack;
+`endif
+  endfunction
+
+  task automatic lock_dip(input int c, input int cycles);
+`ifdef NETLIST
+    case (c)
+      0: force dut.\u_config_sync.snapshot[64]  = 1'b0;
+      1: force dut.\u_config_sync.snapshot[65]  = 1'b0;
+      2: force dut.\u_config_sync.snapshot[66]  = 1'b0;
+      default: force dut.\u_config_sync.snapshot[67]  = 1'b0;
+    endcase
+    eq_clocks(cycles);
+    case (c)
+      0: release dut.\u_config_sync.snapshot[64] ;
+      1: release dut.\u_config_sync.snapshot[65] ;
+      2: release dut.\u_config_sync.snapshot[66] ;
+      default: release dut.\u_config_sync.snapshot[67] ;
+    endcase
+`else
+    dip_mask = 4'b0001 << c;
+    force dut.u_config_sync.snapshot_lock = dut.u_config_sync.snapshot[67:64] & ~dip_mask;
+    eq_clocks(cycles);
+    release dut.u_config_sync.snapshot_lock;
+`endif
+  endtask
+
+  // stand at the first eq_clk edge after the hclk side has taken a snapshot
+  task automatic wait_snapshot();
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge hclk);
+      waited++;
+    end while (snapshot_taken() !== 1'b0 && waited < 64);
+    while (snapshot_taken() !== 1'b1 && waited < 64) begin
+      @(negedge hclk);
+      waited++;
+    end
+    if (waited >= 64)
+      fail("no status handshake within 64 hclk cycles");
+    @(posedge eq_clk);
+  endtask
+
+  task automatic expect_status(input logic [31:0] expected, input string what);
+    logic [31:0] status;
+    ahb_read(ADDR_STATUS, status);
+    if (status !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
+  endtask
+
+  // a clearing write and the read in its data phase, which sees the cleared value
+  task automatic clear_loss(input logic [31:0] data, input logic [31:0] expected, input string what);
+    logic [31:0] status;
+    longint write_edge;
+    ahb_write_then_read(ADDR_STATUS, data, status, write_edge);
+    if (status !== expected)
+      fail($sformatf("%s: STATUS %h in the address phase after writing %h, expected %h", what, status, data, expected));
+    expect_status(expected, {what, ", read again"});
+  endtask
+
+  // a STATUS read, and hrdata 0 in the two IDLE cycles after its data phase
+  task automatic expect_status_then_idle(input logic [31:0] expected, input string what);
+    expect_status(expected, what);
+    for (int k = 0; k < 2; k++) begin
+      if (hrdata !== 32'h0)
+        fail($sformatf("%s: hrdata %h in IDLE cycle %0d after a STATUS read", what, hrdata, k + 1));
+      @(negedge hclk);
+    end
+  endtask
+
+  // a refused status access from the falling edge before its address phase, hrdata 0 in both ERROR cycles
+  task automatic expect_refused(input bit write, input logic [31:0] wdata, input string what);
+    hsel = 1'b1;
+    haddr = ADDR_STATUS;
+    htrans = 2'b10;
+    hwrite = write;
+    hsize = 3'd2;
+    @(negedge hclk);
+    ahb_idle();
+    hwdata = wdata;
+    if (hreadyout !== 1'b0 || hresp !== 1'b1 || hrdata !== 32'h0)
+      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the first ERROR cycle with hrdata 0", what,
+                     hreadyout, hresp, hrdata));
+    @(negedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0)
+      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected the second ERROR cycle with hrdata 0", what,
+                     hreadyout, hresp, hrdata));
+    hwdata = 32'h0;
+  endtask
+
+  // polls STATUS until the masked bits show the value
+  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
+                             output logic [31:0] status);
+    longint start;
+    start = h_cycle;
+    do begin
+      h_clocks(16);
+      ahb_read(ADDR_STATUS, status);
+    end while ((status & mask) !== value && h_cycle - start < limit);
+    if ((status & mask) !== value)
+      fail($sformatf("%s: STATUS %h after %0d hclk cycles, expected %h in %h", what, status, h_cycle - start, value, mask));
+  endtask
+
+  // each step starts with every bit cleared, so that a failing step leaves no bit set for the next
+  task automatic clear_every_loss();
+    ahb_write(ADDR_STATUS, 32'h0000_F000);
+  endtask
+
+  // a 23-cycle dip of one channel's lock, starting k eq_clk edges after a snapshot was taken
+  task automatic dip_at_phase(input int c, input int k, input logic [31:0] kept = 32'h0);
+    wait_snapshot();
+    eq_clocks(k);
+    lock_dip(c, DIP_CYCLES);
+    h_clocks(24);
+    expect_status(LOCKED | kept | loss_bit(c), $sformatf("dip of channel %0d at phase %0d", c, k));
+  endtask
+
+  // STATUS writes back to back, whose data clears channel c's bit only in the data phase that ends at the edge
+  // where the fall of the hclk copy sets it; the read in that edge's address phase must see the bit set
+  task automatic clear_at_fall(input int c);
+    logic previous;
+    bit fell;
+    int waited;
+    @(negedge hclk);
+    hsel = 1'b1;
+    haddr = ADDR_STATUS;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    hwdata = 32'h0;
+    fork
+      begin
+        @(posedge eq_clk);
+        lock_dip(c, DIP_CYCLES);
+      end
+    join_none
+    previous = lock_copy(c);
+    fell = 1'b0;
+    waited = 0;
+    while (!fell && waited < 64) begin
+      @(negedge hclk);
+      waited++;
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("fall and clear: write to STATUS answered hreadyout %b hresp %b", hreadyout, hresp));
+      fell = previous === 1'b1 && lock_copy(c) === 1'b0;
+      previous = lock_copy(c);
+      hwdata = fell ? loss_bit(c) : 32'h0;
+      hwrite = !fell;
+    end
+    if (!fell)
+      fail($sformatf("fall and clear: the lock copy of channel %0d did not fall", c));
+    @(negedge hclk);
+    ahb_idle();
+    if (hrdata !== ((LOCKED & ~(32'h1 << c)) | loss_bit(c)))
+      fail($sformatf("fall and clear of channel %0d at one edge: STATUS %h in the address phase of that edge, expected %h",
+                     c, hrdata, (LOCKED & ~(32'h1 << c)) | loss_bit(c)));
+    wait fork;
+    h_clocks(24);
+    expect_status(LOCKED | loss_bit(c), $sformatf("fall and clear of channel %0d at one edge, read later", c));
+    clear_loss(loss_bit(c), LOCKED, "clear after the fall and clear");
+  endtask
+
+  task automatic run_loss();
+    logic [31:0] status;
+    bit error;
+    longint edge_count;
+    int noise_end;
+    int errors_before;
+    load_case("mod16");
+    start_both();
+
+    // acquisition sets nothing
+    start_streams(600);
+    for (int c = 0; c < 4; c++)
+      wait_decisions(c, 300, 8 * ROTATION);
+    ahb_read(ADDR_STATUS, status);
+    if (status[15:12] !== 4'h0)
+      fail($sformatf("acquisition: STATUS %h, expected no loss", status));
+    wait_drained();
+    check_bit_exact(600, "acquisition");
+    expect_status(LOCKED, "after acquisition");
+    stop_streams();
+
+    // dips of 23 cycles at every phase of the status handshake; a failing dip ends the sweep, so that the later
+    // steps still run
+    errors_before = error_count;
+    for (int k = 0; k < PHASES && error_count == errors_before; k++) begin
+      dip_at_phase(k % 4, k);
+      clear_loss(loss_bit(k % 4), LOCKED, $sformatf("clear after the dip at phase %0d", k));
+    end
+    $display("  %0d dips of %0d eq_clk cycles, one at each phase of the status handshake", PHASES, DIP_CYCLES);
+
+    clear_every_loss();
+    errors_before = error_count;
+    for (int c = 0; c < 4 && error_count == errors_before; c++)
+      clear_at_fall(c);
+    $display("  a fall and a clear at one edge on every channel");
+
+    // hresetn alone
+    clear_every_loss();
+    dip_at_phase(0, 5);
+    dip_at_phase(3, 9, loss_bit(0));
+    expect_status(LOCKED | loss_bit(0) | loss_bit(3), "before hresetn");
+    @(negedge hclk);
+    #2.291;
+    hresetn = 1'b0;
+    h_clocks(4);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_at_edge(1'b0, ADDR_STATUS, 32'h0, status, error, edge_count);
+    if (error || status !== 32'h0)
+      fail($sformatf("hresetn: STATUS %h (%0s) at the first edge after the release, expected 00000000", status,
+                     error ? "ERROR" : "OKAY"));
+    write_case_config();
+    h_clocks(40);
+    expect_status(LOCKED, "hresetn, lock shown again");
+    $display("  hresetn: STATUS %h after the release, %h once the status shows again", status, LOCKED);
+
+    // eq_rst_n alone, entered with every channel locked and two bits set
+    clear_every_loss();
+    dip_at_phase(1, 13);
+    dip_at_phase(2, 17, loss_bit(1));
+    expect_status(LOCKED | loss_bit(1) | loss_bit(2), "before eq_rst_n");
+    @(negedge hclk);
+    eq_rst_n = 1'b0;
+    expect_refused(1'b0, 32'h0, "STATUS read at the first edge after the eq_rst_n fall");
+    for (int k = 0; k < 3; k++) begin
+      @(negedge hclk);
+      expect_refused(1'b1, 32'h0000_F000, "clearing write during eq_rst_n");
+      @(negedge hclk);
+      expect_refused(1'b0, 32'h0, "STATUS read during eq_rst_n");
+    end
+    @(negedge eq_clk);
+    eq_rst_n = 1'b1;
+    release_h_cycle = h_cycle;
+    wait_h_edge_after_release(3);
+    expect_refused(1'b0, 32'h0, "STATUS read at the third edge after the eq_rst_n release");
+    // the next address phase after the ERROR response is the fifth edge
+    ahb_at_edge(1'b0, ADDR_STATUS, 32'h0, status, error, edge_count);
+    if (error || status !== 32'h0 || edge_count != release_h_cycle + 5)
+      fail($sformatf("STATUS %h (%0s) at edge %0d after the eq_rst_n release, expected 00000000 at edge 5", status,
+                     error ? "ERROR" : "OKAY", edge_count - release_h_cycle));
+    for (int k = 0; k < 4; k++) begin
+      expect_status(32'h0, $sformatf("read %0d after the eq_rst_n release", k));
+      h_clocks(10);
+    end
+    $display("  eq_rst_n: ERROR with hrdata 0 during it, STATUS 00000000 after it");
+
+    // a new epoch after eq_rst_n
+    start_streams(600);
+    wait_drained();
+    check_bit_exact(600, "after eq_rst_n");
+    expect_status(LOCKED, "after eq_rst_n and acquisition");
+    stop_streams();
+
+    // memory test: the status holds while it runs, and the restart at its exit sets every bit
+    clear_every_loss();
+    @(negedge eq_clk);
+    bist_en = 1'b1;
+    repeat (2) @(negedge eq_clk);
+    fork
+      begin
+        bist_write_all(1'b0, 0, 32'hFFFF_FFFF);
+        bist_read_all(1'b1, 0);
+      end
+      begin
+        h_clocks(20);
+        expect_status(LOCKED, "during the memory test");
+        h_clocks(60);
+        expect_status(LOCKED, "later in the memory test");
+      end
+    join
+    @(negedge eq_clk);
+    bist_quiet();
+    bist_en = 1'b0;
+    h_clocks(40);
+    expect_status_then_idle(32'h0000_F000, "after the memory test");
+    clear_loss(32'h0000_F000, 32'h0, "clear after the memory test");
+
+    // restart: bist_en high for one cycle
+    start_streams(600);
+    wait_drained();
+    check_bit_exact(600, "after the memory test");
+    expect_status(LOCKED, "after the memory test and acquisition");
+    stop_streams();
+    clear_every_loss();
+    @(negedge eq_clk);
+    bist_en = 1'b1;
+    @(negedge eq_clk);
+    bist_en = 1'b0;
+    h_clocks(40);
+    expect_status(32'h0000_F000, "after a restart");
+    clear_loss(32'h0000_F000, 32'h0, "clear after the restart");
+
+    // lower lock_threshold, with the streams running from here on
+    start_streams(600);
+    for (int c = 0; c < 4; c++)
+      feed_stop[c] = DEPTH;
+    for (int c = 0; c < 4; c++)
+      wait_decisions(c, 400, 8 * ROTATION);
+    check_bit_exact(400, "after the restart");
+    expect_status(LOCKED, "after the restart and acquisition");
+    for (int c = 0; c < 4; c++)
+      compared[c] = 1'b0;
+    clear_every_loss();
+    ahb_write(ADDR_THRESH, THRESH_LOW);
+    poll_status(32'h0000_000F, 32'h0, TAKE_LIMIT, "lower lock_threshold", status);
+    if (status[15:12] !== 4'hF)
+      fail($sformatf("lower lock_threshold: STATUS %h, expected every loss bit set", status));
+    ahb_write(ADDR_THRESH, THRESH_CASE);
+    poll_status(32'h0000_000F, 32'hF, TAKE_LIMIT, "lock_threshold restored", status);
+    if (status[15:12] !== 4'hF)
+      fail($sformatf("lock_threshold restored: STATUS %h, expected every loss bit still set", status));
+
+    // clears: other bits clear nothing, each bit clears only itself
+    clear_loss(32'h0000_0FFF, LOCKED | 32'h0000_F000, "write of the bits below LOSS");
+    clear_loss(32'hFFFF_0000, LOCKED | 32'h0000_F000, "write of the bits above LOSS");
+    clear_loss(loss_bit(0), LOCKED | 32'h0000_E000, "clear of channel 0");
+    expect_status_then_idle(LOCKED | 32'h0000_E000, "after the clear of channel 0");
+    clear_loss(loss_bit(2), LOCKED | 32'h0000_A000, "clear of channel 2");
+    clear_loss(32'h0000_A000, LOCKED, "clear of channels 1 and 3");
+    $display("  lower lock_threshold: every bit set, kept after the lock returned, cleared bit by bit");
+
+    // disable
+    clear_every_loss();
+    ahb_write(ctrl_addr(1), 32'h0);
+    poll_status(32'h0000_0002, 32'h0, TAKE_LIMIT, "channel 1 disabled", status);
+    if (status[15:12] !== 4'b0010)
+      fail($sformatf("channel 1 disabled: STATUS %h, expected loss of channel 1 alone", status));
+    clear_loss(loss_bit(1), LOCKED & ~32'h0000_0202, "clear while channel 1 is disabled");
+
+    // the restart of the channel when enabled again sets nothing while it acquires
+    ahb_write(ctrl_addr(1), 32'h1);
+    poll_status(32'h0000_0002, 32'h2, 4 * TAKE_LIMIT, "channel 1 enabled again", status);
+    if (status[15:12] !== 4'h0)
+      fail($sformatf("channel 1 enabled again: STATUS %h, expected no loss", status));
+    $display("  disable of channel 1: its bit alone set, none while it acquired again");
+
+    // MSE rise on channel 2
+    clear_every_loss();
+    noise_end = feed_next[2] + 40;
+    noisy[2] = 1'b1;
+    while (feed_next[2] < noise_end)
+      @(posedge eq_clk);
+    noisy[2] = 1'b0;
+    poll_status(32'h0000_0004, 32'h0, TAKE_LIMIT, "noise on channel 2", status);
+    if (status[15:12] !== 4'b0100)
+      fail($sformatf("noise on channel 2: STATUS %h, expected loss of channel 2 alone", status));
+    $display("  noise on channel 2: STATUS %h", status);
+    stop_streams();
+  endtask
+
   initial begin
     eq_rst_n = 1'b1;
     hresetn = 1'b1;
@@ -907,6 +1300,7 @@
       "h_reset": run_h_reset();
       "memory": run_memory();
       "stall_overflow": run_stall_overflow();
+      "loss": run_loss();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d eq_clk cycles, %0d mismatches, %0d failures", test_name, eq_cycle, mismatches, error_count);
