--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -100,6 +100,27 @@
   assign cfg_write = write_step | write_thresh | write_status | (|write_ctrl) | (|write_radius);
   assign overflow_clear = write_status ? hwdata[7:4] : 4'd0;
 
+  // loss of lock, held until cleared; both registers run on the free hclk
+  logic [3:0] lock_previous;
+  logic [3:0] loss;
+  logic [3:0] loss_clear;
+  logic [3:0] loss_set;
+  logic [3:0] loss_next;
+
+  assign loss_clear = write_status ? hwdata[15:12] : 4'd0;
+  assign loss_set = lock_previous & ~status_lock;
+  assign loss_next = eq_in_reset ? 4'd0 : loss_set | (loss & ~loss_clear);
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      lock_previous <= 4'd0;
+      loss <= 4'd0;
+    end else begin
+      lock_previous <= status_lock;
+      loss <= loss_next;
+    end
+  end
+
   // register file, the next values also serve reads so that a write is forwarded
   logic [3:0]       enable_next;
   logic [3:0][2:0]  modulation_next;
@@ -225,7 +246,7 @@
     end else if (address_word == WORD_THRESH) begin
       read_value = {lock_thr_next, dd_thr_next};
     end else if (address_word == WORD_STATUS) begin
-      read_value = {20'd0, status_dd, status_overflow & ~overflow_clear, status_lock};
+      read_value = {16'd0, loss_next, status_dd, status_overflow & ~overflow_clear, status_lock};
     end else if (is_channel_word(address_word, 2'd0)) begin
       read_value = {26'd0, mode_next[read_channel], modulation_next[read_channel], enable_next[read_channel]};
     end else if (is_channel_word(address_word, 2'd1)) begin
@@ -252,7 +273,7 @@
         hreadyout <= 1'b1;
         hresp <= 1'b0;
       end
-      hrdata <= (sample & ~refused & ~hwrite) ? read_value : 32'd0;
+      if (sample) hrdata <= (~refused & ~hwrite) ? read_value : 32'd0;
     end
   end
 
