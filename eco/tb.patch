--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,7 +14,8 @@
 every phase. ``+period_ns`` sets the ``clk_core`` period, and ``+window=N``
 the length of the workload's sustained window (default 30,000 cycles). The
 last line is ``BENCH PASS`` or ``BENCH FAIL``; a failing run also raises
-``$error``. A phase in which no port moves for 10,000 cycles fails at once,
+``$error``. A phase in which no port moves for 10,000 cycles fails at once
+(the loopback phase of ``backpressure`` bounds its stalls as given below),
 and a watchdog ends a run that overstays its time. ``tb/files.f`` lists the
 kit's SRAM and cell models, the RTL and the bench, from the project's root::
 
@@ -84,7 +85,14 @@
        write, then traffic after BIST
    * - ``backpressure``
      - random ready and valid on every port with key installs meanwhile,
-       then 32 frames of TX looped back to RX under the same keys
+       then 32 frames of TX looped back to RX under the same keys with
+       ``RX_LOSS_TIMER`` at 16,000. A stall (a TX line offers a byte and no
+       RX line takes one) fails when it lasts over ``RX_LOSS_TIMER`` + 4,096
+       cycles. Every frame missing at the host must be a loss counted in
+       ``RX_LOST_FRAGMENTS`` with a stall of 1,000 cycles or more in the
+       ``RX_LOSS_TIMER`` cycles before it, and leaves 1 to n - 1 of its n
+       fragments stale. Prints ``FIGURE loopback_stall_cycles`` (the longest
+       stall) and ``loopback_lost_frames``
    * - ``registers``
      - reset values, fields, refused transfers, read-only writes, transfers
        back to back and pipelined, also behind an ERROR response, foreign
--- a/tb/bench_score_pkg.sv
+++ b/tb/bench_score_pkg.sv
@@ -513,6 +513,9 @@
   class rx_scoreboard;
     rx_expect pending [8][$];
     bit settling [8];
+    // frames that a run may lose are listed here instead of failing
+    bit lossy;
+    rx_expect missed [$];
     bytes_t frame;
     int dest;
     bit open;
@@ -536,6 +539,8 @@
       released = 0;
       blocks = 0.0;
       payload_bits = 0;
+      lossy = 0;
+      missed = {};
       for (int g = 0; g < 8; g++)
         released_group[g] = 0;
     endfunction
@@ -600,9 +605,13 @@
       end
       // a group that is settling may lose frames until its first release
       for (int i = 0; i < found; i++)
-        if (pending[dest][i].kind == MUST && !settling[dest])
-          fail($sformatf("group %0d: frame %0d released before frame %0d, which never came", dest,
-                         pending[dest][found].id, pending[dest][i].id));
+        if (pending[dest][i].kind == MUST && !settling[dest]) begin
+          if (lossy)
+            missed.push_back(pending[dest][i]);
+          else
+            fail($sformatf("group %0d: frame %0d released before frame %0d, which never came", dest,
+                           pending[dest][found].id, pending[dest][i].id));
+        end
       settling[dest] = 0;
       if (pending[dest][found].kind == NEVER)
         fail($sformatf("group %0d: frame %0d was released but must be dropped", dest, pending[dest][found].id));
@@ -620,6 +629,16 @@
       return count;
     endfunction
 
+    // the frames still owed when a lossy run has settled
+    function void give_up();
+      for (int g = 0; g < 8; g++) begin
+        for (int i = 0; i < pending[g].size(); i++)
+          if (pending[g][i].kind == MUST)
+            missed.push_back(pending[g][i]);
+        pending[g] = {};
+      end
+    endfunction
+
     function void final_check();
       for (int g = 0; g < 8; g++) begin
         for (int i = 0; i < pending[g].size(); i++)
--- a/tb/shendi_bef_tb.sv
+++ b/tb/shendi_bef_tb.sv
@@ -1352,9 +1352,145 @@
     final_checks();
   endtask
 
+  // In the loopback phase a far end can stall the buffer, which the loss timer must end within the bound. A stall
+  // is a span of cycles in which a TX line offers a byte and no RX line takes one. The timer is set above the
+  // time that a long frame takes on the lines here (up to 11,017 cycles), since a group that waits for a page
+  // while such a frame assembles would otherwise lose its frame with no stall.
+  localparam int LOOP_LOSS_TIMER = 16000;
+  localparam int LOOP_STALL_BOUND = LOOP_LOSS_TIMER + 4096;
+  localparam int LOOP_STALL_MIN = 1000;
+  bit loop_watch = 0;
+  bit loop_polling = 0;
+  bit loop_overdue = 0;
+  int loop_still;
+  int loop_stall_most;
+  longint stall_from [$];
+  longint stall_to [$];
+  longint loss_after [$];
+  longint loss_by [$];
+
+  // read at the falling edge, where the handshake of the next rising edge is set up
+  always @(negedge clk_core) begin
+    if (loop_watch) begin
+      if ((line_rx_valid & line_rx_ready) == 8'h00 && line_tx_valid != 8'h00) begin
+        loop_still++;
+        if (loop_still > loop_stall_most)
+          loop_stall_most = loop_still;
+        if (loop_still > LOOP_STALL_BOUND && !loop_overdue) begin
+          loop_overdue = 1;
+          fail($sformatf("loopback: no RX line took a byte for %0d cycles, over RX_LOSS_TIMER + 4096 (line_rx_ready %b, line_tx_valid %b, host_rx_tvalid %b)",
+                         loop_still, line_rx_ready, line_tx_valid, host_rx_tvalid));
+        end
+      end else begin
+        if (loop_still >= LOOP_STALL_MIN) begin
+          stall_from.push_back(cycle - loop_still);
+          stall_to.push_back(cycle);
+          if (verbose)
+            $display("[%0d] loopback: stall of %0d cycles", cycle, loop_still);
+        end
+        loop_still = 0;
+      end
+    end
+  end
+
+  // The timer is written beside the first cycles of traffic rather than ahead of them, because a write ahead moves
+  // every later cycle of the phase and with it the seeds that stall. RX_LOST_FRAGMENTS is then read back to back,
+  // so that each loss falls between two reads.
+  task automatic watch_losses();
+    logic [31:0] count;
+    logic [31:0] seen;
+    longint asked;
+    longint previous;
+    bit last;
+    loop_polling = 1;
+    reg_write(RX_LOSS_TIMER, LOOP_LOSS_TIMER);
+    seen = 0;
+    previous = cycle;
+    do begin
+      last = !loop_watch;
+      asked = cycle;
+      reg_read(RX_LOST_FRAGMENTS, count);
+      for (int k = int'(seen); k < int'(count); k++) begin
+        loss_after.push_back(previous);
+        loss_by.push_back(cycle);
+        if (verbose)
+          $display("[%0d] loopback: loss counted after cycle %0d", cycle, previous);
+      end
+      seen = count;
+      previous = asked;
+    end while (!last);
+    loop_polling = 0;
+  endtask
+
+  task automatic start_loop_watch();
+    stall_from = {};
+    stall_to = {};
+    loss_after = {};
+    loss_by = {};
+    loop_still = 0;
+    loop_stall_most = 0;
+    loop_overdue = 0;
+    loop_watch = 1;
+    fork
+      watch_losses();
+    join_none
+  endtask
+
+  task automatic stop_loop_watch();
+    @(negedge clk_core);
+    loop_watch = 0;
+    wait (!loop_polling);
+  endtask
+
+  // A frame that a recovery drops never comes, so the phase also ends once the lines are settled and no port has
+  // moved for STALL_CYCLES.
+  task automatic loop_drain(int limit);
+    longint start;
+    start = cycle;
+    while (!drained() && !loop_overdue && cycle - start < limit) begin
+      @(negedge clk_core);
+      if (host_idle() && tx_settled() && !rxs.open && tx_quiet > 100 && quiet_since(start) > STALL_CYCLES)
+        break;
+    end
+    if (!loop_overdue && !(host_idle() && tx_settled() && !rxs.open))
+      fail($sformatf("loopback: traffic did not drain in %0d cycles (host idle %0d, TX settled %0d)", limit,
+                     host_idle(), tx_settled()));
+  endtask
+
+  // Every frame missing at the host must be a loss counted in RX_LOST_FRAGMENTS. A loss ends RX_LOSS_TIMER cycles
+  // in which its group made no progress, and a stall must fall in them. Of a lost frame the start was taken and
+  // the fragment declared lost arrives later, so it leaves 1 to n - 1 of its n fragments stale.
+  task automatic account_losses();
+    int fragments;
+    int stale_most;
+    bit placed;
+    rxs.give_up();
+    stale_most = 0;
+    foreach (rxs.missed[k]) begin
+      fragments = (rxs.missed[k].payload.size() + 26 + txs.frag_size - 1) / txs.frag_size;
+      stale_most += fragments - 1;
+      $display("  lost frame %0d of group %0d, %0d bytes in %0d fragments", rxs.missed[k].id, rxs.missed[k].group,
+               rxs.missed[k].payload.size(), fragments);
+    end
+    if (loss_by.size() != rxs.missed.size())
+      fail($sformatf("loopback: %0d frames missing at the host, %0d losses counted", rxs.missed.size(),
+                     loss_by.size()));
+    foreach (loss_by[k]) begin
+      placed = 0;
+      foreach (stall_from[j])
+        if (stall_from[j] <= loss_by[k] && stall_to[j] >= loss_after[k] - LOOP_LOSS_TIMER)
+          placed = 1;
+      if (!placed)
+        fail($sformatf("loopback: a loss counted between cycles %0d and %0d with no stall in the %0d cycles before",
+                       loss_after[k], loss_by[k], LOOP_LOSS_TIMER));
+    end
+    expect_count(LOST, loss_by.size(), loss_by.size());
+    expect_count(STALE, rxs.missed.size(), stale_most);
+    $display("FIGURE loopback_lost_frames %0d", rxs.missed.size());
+  endtask
+
   task automatic run_backpressure();
     int sent;
-    longint start;
     layout(0);
     load_groups = 4;
     load_length = 0;
@@ -1392,9 +1528,10 @@
     loop_percent = 70;
     for (int n = 0; n < 8; n++)
       tx_random[n] = 0;
+    rxs.lossy = 1;
+    start_loop_watch();
     sent = 0;
-    start = cycle;
-    while (sent < 32 && quiet_since(start) <= STALL_CYCLES) begin
+    while (sent < 32 && !loop_overdue) begin
       @(negedge clk_core);
       for (int g = 0; g < 4; g++)
         if (host_queue[g].size() < 2) begin
@@ -1402,11 +1539,11 @@
           sent++;
         end
     end
-    if (sent < 32)
-      fail($sformatf("loopback: no port moved for %0d cycles with %0d of 32 frames given to the host (line_rx_ready %b, line_tx_valid %b, host_rx_tvalid %b)",
-                     STALL_CYCLES, sent, line_rx_ready, line_tx_valid, host_rx_tvalid));
-    else
-      drain(80000, "loopback");
+    loop_drain(80000);
+    stop_loop_watch();
+    $display("FIGURE loopback_stall_cycles %0d", loop_stall_most);
+    if (!loop_overdue)
+      account_losses();
     @(negedge clk_core);
     loopback = 1'b0;
     host_gap = 0;
--- a/tb/unit/rx/rx_path_tb.sv
+++ b/tb/unit/rx/rx_path_tb.sv
@@ -262,37 +262,80 @@
   int         stall_bytes = 0;
   int         stalled_group = -1;
 
-  // a far end whose owner bytes come only after another group's frame has
-  // been released, as with a TX path looped back: the owner's lines stop once
-  // when its frame holds wait_bytes, for at most owner_wait cycles
+  // a far end whose owner bytes come only after a line of another group that
+  // the buffer held back takes a byte again, or after another group's frame
+  // has been released, as with a TX path looped back: with owner_wait set, the
+  // owner's lines stop once when its frame holds wait_bytes. A line counts as
+  // held back after 100 cycles, longer than a wait for a page grant.
   int         owner_wait = 0;
   int         wait_bytes = 0;
   int         waited_group = -1;
   int         waited_cycles = 0;
   int         frames_at_wait = 0;
+  bit         hold_first = 0;
+  logic [7:0] wait_hold;
+  int         held_for [8];
+  logic [7:0] refused;
+  logic [7:0] moved_again;
   // lines that stop once, for pause_for cycles, after pause_at bytes
   int         pause_at [8];
   int         pause_for [8];
+  // lines that the test stops and starts itself
+  logic [7:0] line_stop = 8'd0;
 
-  always @(posedge clk) begin
+  // a far end that stops the reserve owner's line as soon as the owner is
+  // picked, and sends again once a frame of another group has left the
+  // buffer (released or dropped), or after empty_wait cycles
+  int         empty_wait = 0;
+  int         empty_group = -1;
+  int         empty_count = -1;
+  int         empty_sent = 0;
+  int         empty_cycles = 0;
+  bit         empty_freed = 0;
+  logic [7:0] empty_hold;
+
+  always_comb begin
+    for (int n = 0; n < 8; n++) begin
+      moved_again[n] = refused[n] && line_rx_valid[n] && line_rx_ready[n];
+    end
+  end
+
+  always @(posedge clk) begin : far_wait
+    bit held;
     if (rst_n && owner_wait > 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held
         && int'(dut.u_reseq.bytes[dut.u_buffer.owner_group]) >= wait_bytes) begin
       waited_group <= int'(dut.u_buffer.owner_group);
       frames_at_wait <= got_frames.size();
+      refused <= 8'd0;
+      held = 1'b0;
       for (int n = 0; n < 8; n++) begin
-        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group) begin
-          line_hold[n] <= owner_wait;
+        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group && !(hold_first && held)) begin
+          wait_hold[n] <= 1'b1;
+          held = 1'b1;
         end
       end
       owner_wait <= 0;
     end
-    if (waited_group >= 0 && waited_cycles >= 0) begin
-      if (got_frames.size() > frames_at_wait) begin
-        for (int n = 0; n < 8; n++) begin
-          if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == 3'(waited_group)) begin
-            line_hold[n] <= 0;
+    if (!rst_n) begin
+      wait_hold <= 8'd0;
+      refused <= 8'd0;
+      for (int n = 0; n < 8; n++) begin
+        held_for[n] <= 0;
+      end
+    end else if (waited_group >= 0 && waited_cycles >= 0) begin
+      for (int n = 0; n < 8; n++) begin
+        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] != 3'(waited_group)
+            && line_rx_valid[n] && !line_rx_ready[n]) begin
+          held_for[n] <= held_for[n] + 1;
+          if (held_for[n] >= 100) begin
+            refused[n] <= 1'b1;
           end
+        end else begin
+          held_for[n] <= 0;
         end
+      end
+      if (got_frames.size() > frames_at_wait || moved_again != 8'd0) begin
+        wait_hold <= 8'd0;
         waited_cycles <= -waited_cycles - 1;
       end else begin
         waited_cycles <= waited_cycles + 1;
@@ -306,6 +349,29 @@
     end
   end
 
+  always @(posedge clk) begin : far_empty
+    if (!rst_n) begin
+      empty_hold <= 8'd0;
+    end else if (empty_wait > 0 && empty_group < 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held) begin
+      empty_group <= int'(dut.u_buffer.owner_group);
+      empty_count <= int'(dut.u_reseq.count[dut.u_buffer.owner_group]);
+      empty_sent <= line_sent[dut.u_buffer.owner_group];
+      for (int n = 0; n < 8; n++) begin
+        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group) begin
+          empty_hold[n] <= 1'b1;
+        end
+      end
+    end else if (empty_hold != 8'd0) begin
+      if (dut.u_check.release_end && int'(dut.u_check.r_group) != empty_group) begin
+        empty_hold <= 8'd0;
+        empty_freed <= 1'b1;
+      end else if (empty_cycles + 1 >= empty_wait) begin
+        empty_hold <= 8'd0;
+      end
+      empty_cycles <= empty_cycles + 1;
+    end
+  end
+
   always @(posedge clk) begin
     if (rst_n && owner_stall > 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held
         && int'(dut.u_reseq.bytes[dut.u_buffer.owner_group]) >= stall_bytes) begin
@@ -332,7 +398,7 @@
             line_wait[n] <= line_wait[n] - 1;
           end else if (line_hold[n] > 0) begin
             line_hold[n] <= line_hold[n] - 1;
-          end else if (line_q[n].size() > 0) begin
+          end else if (line_q[n].size() > 0 && !wait_hold[n] && !empty_hold[n] && !line_stop[n]) begin
             line_rx_valid[n] <= 1'b1;
             line_rx_data[8*n +: 8] <= line_q[n][0];
           end
@@ -358,6 +424,21 @@
     end
   end
 
+  // a stall: a line offers a byte and no line takes one
+  int still = 0;
+  int still_most = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && line_rx_valid != 8'd0 && (line_rx_valid & line_rx_ready) == 8'd0) begin
+      still <= still + 1;
+      if (still + 1 > still_most) begin
+        still_most <= still + 1;
+      end
+    end else begin
+      still <= 0;
+    end
+  end
+
   // host sink with back-pressure
   int          host_ready_pct = 100;
   logic [7:0]  rx_bytes [$];
@@ -720,8 +801,17 @@
     owner_stall = 0;
     stalled_group = -1;
     owner_wait = 0;
+    hold_first = 0;
     waited_group = -1;
     waited_cycles = 0;
+    still = 0;
+    still_most = 0;
+    line_stop = 8'd0;
+    empty_wait = 0;
+    empty_group = -1;
+    empty_count = -1;
+    empty_cycles = 0;
+    empty_freed = 0;
     for (int n = 0; n < 8; n++) begin
       pause_for[n] = 0;
     end
@@ -817,6 +907,215 @@
     end
   endtask
 
+  // Four groups with a 1,600-byte frame each, on one line (lines 0 to 3) or
+  // two (lines g and g + 4). The lines of groups 1 to 3 stop for 3,000 cycles
+  // once the frame has stop_at bytes on them, group 0 starts late, and the far
+  // end then holds the owner's line, or the first of its two, until the buffer
+  // lets another group move. A stall that this causes must end within
+  // RX_LOSS_TIMER + 4096 cycles, every frame it costs must be counted lost, and
+  // the rest must arrive intact. The timer exceeds both the 3,000-cycle stop
+  // and the 3,600 cycles of a frame on one line at a byte every two cycles.
+  localparam int WAIT_LOSS_TIMER = 5000;
+
+  task automatic owner_wait_case(input int stop_at, input int late, input bit pairs);
+    int lines [$];
+    int width;
+    int lost;
+    int fragments;
+    int quiet;
+    int busy;
+    string name;
+    name = $sformatf("%s %0d/%0d", pairs ? "owner_pair" : "owner_wait", stop_at, late);
+    start_test(name);
+    width = pairs ? 2 : 1;
+    for (int n = 0; n < 4 * width; n++) begin
+      set_line(n, n % 4, 1'b1);
+    end
+    for (int g = 0; g < 4; g++) begin
+      cfg_assoc_valid[4 * g + 2] = 1'b1;
+    end
+    cfg_rx_loss_timer = 20'(WAIT_LOSS_TIMER);
+    for (int g = 0; g < 4; g++) begin
+      lines = pairs ? '{g, g + 4} : '{g};
+      frame(g, 1600, 70 + g, lines, 1);
+    end
+    for (int n = 0; n < 4 * width; n++) begin
+      if (n % 4 == 0) begin
+        line_hold[n] = late;
+      end else begin
+        pause_at[n] = stop_at / width;
+        pause_for[n] = 3000;
+      end
+    end
+    hold_first = pairs;
+    owner_wait = 1;
+    wait_bytes = 1;
+    code_all();
+
+    quiet = 0;
+    for (int t = 0; t < 200000 && quiet < 3000 && still <= WAIT_LOSS_TIMER + 4096; t++) begin
+      @(posedge clk);
+      quiet = host_rx_tvalid ? 0 : quiet + 1;
+      for (int n = 0; n < 8; n++) begin
+        if (line_q[n].size() > 0) quiet = 0;
+      end
+    end
+
+    lost = events[4];
+    $display("  %s: owner group %0d held %0d cycles, longest stall %0d cycles, %0d frames lost", name,
+             waited_group, waited_cycles < 0 ? -waited_cycles - 1 : waited_cycles, still_most, lost);
+    check(waited_group >= 0, $sformatf("%s: an owner waited", name));
+    check(still_most <= WAIT_LOSS_TIMER + 4096,
+          $sformatf("%s: stall of %0d cycles, over RX_LOSS_TIMER + 4096", name, still_most));
+    check(waited_cycles < 0, $sformatf("%s: the owner's line was let go", name));
+    fragments = (1600 + 26 + frag_size - 1) / frag_size;
+    check(events[5] >= lost && events[5] <= lost * (fragments - 1),
+          $sformatf("%s: %0d stale fragments for %0d frames lost", name, events[5], lost));
+    busy = 0;
+    for (int n = 0; n < 8; n++) begin
+      if (line_q[n].size() > 0) busy++;
+    end
+    check(busy == 0, $sformatf("%s: %0d lines not drained", name, busy));
+    for (int g = 0; g < 4; g++) begin
+      bit arrived;
+      arrived = 0;
+      foreach (got_group[i]) begin
+        if (got_group[i] == g) arrived = 1;
+      end
+      if (!arrived) begin
+        $display("  group %0d: no frame released", g);
+        expect_frames[g].delete();
+      end
+    end
+    check_frames(4 - lost);
+    check_count(0, 4 - lost, "RX_FRAMES");
+    for (int i = 1; i < 4; i++) check_count(i, 0, $sformatf("event %0d", i));
+    for (int i = 6; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
+    $display("FIGURE %s_%0d_%0d_stall_cycles %0d", pairs ? "owner_pair" : "owner_wait", stop_at, late, still_most);
+    $display("FIGURE %s_%0d_%0d_lost_frames %0d", pairs ? "owner_pair" : "owner_wait", stop_at, late, lost);
+  endtask
+
+  task automatic owner_wait_settings(input bit pairs);
+    int stops [3] = '{1200, 1400, 1600};
+    int lates [3] = '{1000, 1800, 2600};
+    foreach (stops[i]) begin
+      foreach (lates[j]) begin
+        owner_wait_case(stops[i], lates[j], pairs);
+      end
+    end
+  endtask
+
+  // Four one-line groups with 1,600-byte frames at F = 64. Group 0 releases a
+  // frame, groups 1 to 3 fill the pool down to the reserve of 46 pages and
+  // stop, and group 0's next frame starts. Its first fragment takes the first
+  // page at or below the reserve, so group 0 owns the reserve while its frame
+  // holds no fragment, and the far end stops line 0 there. Lines 1 to 3 then
+  // go on and wait for pages below the owner's reserve of 38.
+  localparam int EMPTY_HOLD_MOST = 40000;
+
+  task automatic owner_empty_case();
+    int lines [$];
+    int free_at_start;
+    int quiet;
+    int sent;
+    int matched;
+    int total;
+    int lost;
+    int fragments;
+    int busy;
+    bytes_t sent_frames [8][$];
+    string how;
+
+    start_test("owner_empty");
+    for (int n = 0; n < 4; n++) begin
+      set_line(n, n, 1'b1);
+      cfg_assoc_valid[4 * n + 2] = 1'b1;
+    end
+    cfg_rx_loss_timer = 20'(WAIT_LOSS_TIMER);
+
+    // group 0's first frame
+    lines = '{0};
+    frame(0, 1600, 90, lines, 1);
+    code_line(0);
+    for (int t = 0; t < 20000 && got_frames.size() == 0; t++) @(posedge clk);
+    check(got_frames.size() == 1, "owner_empty: group 0's first frame released");
+
+    // groups 1 to 3 down to the reserve
+    for (int g = 1; g < 4; g++) begin
+      lines = '{g};
+      frame(g, 1600, 90 + g, lines, 1);
+      code_line(g);
+    end
+    for (int t = 0; t < 20000 && dut.u_buffer.free_count > 7'd46; t++) @(posedge clk);
+    line_stop = 8'b0000_1110;
+    repeat (200) @(posedge clk);
+    free_at_start = int'(dut.u_buffer.free_count);
+
+    // group 0's next frame takes the reserve, then lines 1 to 3 go on
+    lines = '{0};
+    frame(0, 1600, 94, lines, 1);
+    sent = line_sent[0];
+    empty_wait = EMPTY_HOLD_MOST;
+    code_line(0);
+    for (int t = 0; t < 20000 && empty_group < 0; t++) @(posedge clk);
+    line_stop = 8'd0;
+    $display("  %0d pages free, owner group %0d with %0d fragments, line 0 stopped %0d bytes into the frame",
+             free_at_start, empty_group, empty_count, empty_sent - sent);
+    check(empty_group == 0 && empty_count == 0, "owner_empty: group 0 owns the reserve with an empty frame");
+    check(!dut.u_reseq.sync[0], "owner_empty: group 0 assembling when its line stops");
+
+    // run until every line has drained and the host is quiet
+    quiet = 0;
+    for (int t = 0; t < 150000 && quiet < 3000; t++) begin
+      @(posedge clk);
+      quiet = host_rx_tvalid ? 0 : quiet + 1;
+      for (int n = 0; n < 8; n++) begin
+        if (line_q[n].size() > 0) quiet = 0;
+      end
+    end
+
+    // keep the frames that arrived, in order and intact; the rest are missing
+    total = 0;
+    for (int g = 0; g < 4; g++) begin
+      sent_frames[g] = expect_frames[g];
+      total += sent_frames[g].size();
+      expect_frames[g].delete();
+    end
+    matched = 0;
+    foreach (got_frames[i]) begin
+      int g;
+      g = got_group[i];
+      while (sent_frames[g].size() > 0 && sent_frames[g][0] != got_frames[i]) begin
+        void'(sent_frames[g].pop_front());
+      end
+      if (sent_frames[g].size() > 0) begin
+        expect_frames[g].push_back(sent_frames[g].pop_front());
+        matched++;
+      end
+    end
+    lost = events[4];
+    how = empty_freed ? "until another group's frame left" : "and gave up";
+    $display("  far end held line 0 for %0d cycles %s, longest stall %0d cycles, %0d of %0d frames missing, %0d lost",
+             empty_cycles, how, still_most, total - matched, total, lost);
+    check(still_most <= WAIT_LOSS_TIMER + 4096,
+          $sformatf("owner_empty: stall of %0d cycles, over RX_LOSS_TIMER + 4096", still_most));
+    check(total - matched <= lost, $sformatf("owner_empty: %0d frames missing, %0d lost", total - matched, lost));
+    fragments = (1600 + 26 + frag_size - 1) / frag_size;
+    check(events[5] <= lost * (fragments - 1),
+          $sformatf("owner_empty: %0d stale fragments for %0d lost", events[5], lost));
+    busy = 0;
+    for (int n = 0; n < 8; n++) begin
+      if (line_q[n].size() > 0) busy++;
+    end
+    check(busy == 0, $sformatf("owner_empty: %0d lines not drained", busy));
+    check_frames(got_frames.size());
+    check_count(0, got_frames.size(), "RX_FRAMES");
+    for (int i = 1; i < 4; i++) check_count(i, 0, $sformatf("event %0d", i));
+    for (int i = 6; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
+    $display("FIGURE owner_empty_stall_cycles %0d", still_most);
+    $display("FIGURE owner_empty_lost_frames %0d", lost);
+  endtask
+
   string which;
 
   initial begin
@@ -1067,33 +1366,18 @@
       for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
     end
 
-    // the owner frame's bytes wait for another group's frame, which needs a
-    // few pages more than the reserve for a whole next frame leaves
+    // the owner frame's bytes wait for another group's line, which waits for a
+    // page; the loss timer ends the stall where the pool cannot
     if (which == "all" || which == "owner_wait") begin
-      start_test("owner_wait");
-      for (int n = 0; n < 4; n++) begin
-        set_line(n, n, 1'b1);
-        cfg_assoc_valid[4 * n + 2] = 1'b1;
-      end
-      for (int n = 0; n < 4; n++) begin
-        lines = '{n};
-        frame(n, 1600, 70 + n, lines, 1);
-      end
-      for (int n = 1; n < 4; n++) begin
-        pause_at[n] = 1400;
-        pause_for[n] = 3000;
-      end
-      line_hold[0] = 1800;
-      owner_wait = 40000;
-      wait_bytes = 1;
-      code_all();
-      wait_idle(400000);
-      $display("  owner group %0d waited %0d cycles", waited_group,
-               waited_cycles < 0 ? -waited_cycles - 1 : waited_cycles);
-      check(waited_group >= 0, "an owner waited");
-      check(waited_cycles < 0 && -waited_cycles < 20000, "another group's frame was released while the owner waited");
-      check_frames(4);
-      check_count(0, 4, "RX_FRAMES");
+      owner_wait_settings(1'b0);
+    end
+    if (which == "all" || which == "owner_pair") begin
+      owner_wait_settings(1'b1);
+    end
+
+    // the owner's frame holds no fragment when the far end stops its line
+    if (which == "all" || which == "owner_empty") begin
+      owner_empty_case();
     end
 
     // more than 63 fragments of one line held by frames that wait for the host
