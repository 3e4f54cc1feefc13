--- a/rtl/rx_reseq.sv
+++ b/rtl/rx_reseq.sv
@@ -133,7 +133,7 @@
     for (int g = 0; g < 8; g++) begin
       all_ahead[g] = (mask[g] != 8'd0) && ((mask[g] & ~(head_valid & ahead)) == 8'd0);
       queued[g] = (mask[g] & head_valid) != 8'd0;
-      held_back[g] = (mask[g] & (page_waited | take_wait)) != 8'd0;
+      held_back[g] = (mask[g] & ((page_waited & entitled) | take_wait)) != 8'd0;
       group_event[g] = forced[g] || (!sync[g] && (all_ahead[g] || expired[g]));
     end
     for (int n = 0; n < 8; n++) begin
@@ -767,7 +767,10 @@
 
   // loss timers count down from RX_LOSS_TIMER while the group has a frame in
   // assembly or a queued fragment; they stand still while the buffer holds the
-  // group back. Expiry is registered.
+  // group's next fragment back. Expiry is registered.
+  // A wait for a page counts only on the line that carries fragment E. A far
+  // end can hold E back until a line that waits for a page moves, so a wait
+  // on any other line must not stop the timer.
   for (genvar g = 0; g < 8; g++) begin : g_timer
     logic        restart;
     logic        timer_clk;
