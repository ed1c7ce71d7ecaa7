# ----------------------------------------------------------------------------
# frame_errors.patch
# Saturating frame-error counter, the late change
# ----------------------------------------------------------------------------
# Applied with patch -p1 to a copy of rtl/ and tb/. The next count is
# forced to all ones when the value that the increment is added to is all
# ones. The ECO builds the all-ones detector and one OR of it with each bit
# of the frozen adder's result from spare cells, ahead of the count's
# registers (flow/eco_metal/patch_cone.py). Sign-off proves the changed
# netlist equal to the patched RTL.

--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -40,6 +40,7 @@
   logic [15:0] error_count;
   logic [15:0] error_base;
   logic [15:0] error_count_next;
+  logic        count_full;
   logic        count_enable;
   logic        count_clk;
 
@@ -83,9 +84,12 @@
 
   // FRAME_ERRORS
   // A write and an increment in the same cycle add the increment to the
-  // written value, so no error is lost
+  // written value, so no error is lost. The count saturates: every bit of
+  // the next value is forced high when the value that the increment is
+  // added to, written or held, is all ones.
   assign error_base       = errors_write ? hwdata[15:0] : error_count;
-  assign error_count_next = error_base + 16'(error_increment);
+  assign count_full       = &error_base;
+  assign error_count_next = (error_base + 16'(error_increment)) | {16{count_full}};
   assign count_enable     = errors_write | error_increment;
 
   clk_gate u_count_gate (
--- a/tb/aradec_top_tb.sv
+++ b/tb/aradec_top_tb.sv
@@ -456,6 +456,14 @@
         end
       end
     end
+
+    // The count stops at 0xFFFF
+    if (low > 'hFFFF) begin
+      low = 'hFFFF;
+    end
+    if (high > 'hFFFF) begin
+      high = 'hFFFF;
+    end
   endfunction
 
   function automatic bit count_fits(input logic [15:0] value, input int low, input int high);
@@ -1738,8 +1746,11 @@
     end
     note($sformatf("the increment shows on hclk edge %0d after the last beat", due));
 
+    // The write meets the increment at a saturated count, where the
+    // increment must still apply to the written value
     settled = 1'b0;
     for (int attempt = 0; attempt < 2 && !settled; attempt++) begin
+      ahb_write(ADDR_FRAME_ERRORS, 32'hFFFF);
       written = 16'h0A00 + 16'(attempt);
       reads_ahead = due - 2;
       write_at_repeat(cycle_first, reads_ahead, written, placed);
@@ -1764,10 +1775,11 @@
     end
 
     // 0xFFFF written in the cycle of an increment, then 0x0B00 to show
-    // that the timing held
+    // that the timing held. The increment is added to the written 0xFFFF,
+    // where the count saturates.
     for (int k = 0; k < 2; k++) begin
       written = k == 0 ? 16'hFFFF : 16'h0B00;
-      expected = written + 16'd1;
+      expected = k == 0 ? 16'hFFFF : written + 16'd1;
       write_at_repeat(cycle_first, reads_ahead, written, placed);
       if (!placed) begin
         return;
@@ -1899,10 +1911,14 @@
       fail($sformatf("CTRL is %h after the held write, expected 19", value));
     end
 
-    // Counting failing frames through the wrap
+    // Counting failing frames into saturation
     ahb_write(ADDR_CTRL, 32'h15);
     hclk_wait(21);
     ahb_write(ADDR_FRAME_ERRORS, 32'hFFFE);
+    ahb_read(ADDR_FRAME_ERRORS, value);
+    if (value !== 32'h0000_FFFE) begin
+      fail($sformatf("FRAME_ERRORS is %h after a write of FFFE", value));
+    end
     sink_mode = SINK_HOLD_LAST;
     queue_frames(SYM_NOISE, 8);
     for (int k = 0; k < 3; k++) begin
@@ -1910,11 +1926,13 @@
       release_last(dec_cycle + 2);
       hclk_wait(10);
       ahb_read(ADDR_FRAME_ERRORS, value);
-      if (value !== {16'd0, 16'hFFFF + 16'(k)}) begin
-        fail($sformatf("FRAME_ERRORS is %h after %0d failing frames from FFFE", value, k + 1));
+      if (value !== 32'h0000_FFFF) begin
+        fail($sformatf("FRAME_ERRORS is %h after %0d failing frames from FFFE, expected FFFF", value, k + 1));
       end
     end
 
+    // A saturated count gives no increment to time the write against
+    ahb_write(ADDR_FRAME_ERRORS, 32'h0);
     test_write_with_increment();
     sink_mode = SINK_ALWAYS;
     wait_idle(20000);
