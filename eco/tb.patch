--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -26,11 +26,15 @@
   localparam logic [7:0] REG_STATUS = 8'h01;
   localparam logic [7:0] REG_BIST_FAIL = 8'h02;
   localparam logic [7:0] REG_DROPPED = 8'h03;
+  localparam logic [7:0] REG_ID = 8'h04;
+
+  localparam logic [31:0] ID_VALUE = 32'h5152_0102;
 
   localparam int STATUS_IDLE = 0;
   localparam int STATUS_BUSY = 1;
   localparam int STATUS_DONE = 2;
   localparam int STATUS_ERROR = 3;
+  localparam int STATUS_DROP_SEEN = 4;
 
   // Engine that owns a tone; tones above the band go to -1
   function automatic int owner(int tone);
@@ -276,7 +280,7 @@
     string folder;
     folder = {"tests/cases/", test, "/"};
     for (int i = 0; i < LAYOUT_WORDS; i++) layout[i] = '0;
-    $readmemh({folder, "layout.hex"}, layout);
+    if (test != "registers") $readmemh({folder, "layout.hex"}, layout);
     anchor_base[0] = 0;
     vector_base[0] = 0;
     for (int s = 0; s < SEGMENTS; s++) begin
@@ -584,8 +588,20 @@
     fail($sformatf("%s: STATUS never shows idle", what));
   endtask
 
+  // DROP_SEEN is set exactly when DROPPED is not 0, as long as DROPPED has
+  // not saturated.
   task automatic check_dropped(string what);
+    logic [31:0] status;
     expect_register(REG_DROPPED, drops_expected, 32'hffff_ffff, {what, ": DROPPED"});
+    read_status(status);
+    if (status[STATUS_DROP_SEEN] !== (drops_expected != 0)) begin
+      fail($sformatf("%s: STATUS.DROP_SEEN reads %b with %0d drops counted", what,
+                     status[STATUS_DROP_SEEN], drops_expected));
+    end
+  endtask
+
+  task automatic expect_drop_seen(bit value, string what);
+    expect_status(32'(value) << STATUS_DROP_SEEN, 32'h1 << STATUS_DROP_SEEN, {what, ": DROP_SEEN"});
   endtask
 
   // Waits until every expected result has arrived.
@@ -1136,6 +1152,7 @@
         wait_bist_end(closed, "BIST in mid-slot");
         read_status(status);
         if (status[3:1] !== 3'b010) fail($sformatf("STATUS after the BIST run reads %h", status));
+        if (status[STATUS_DROP_SEEN] !== 1'b0) fail("DROP_SEEN set after a BIST run without drops");
         expect_register(REG_BIST_FAIL, 32'h0, 32'hffff, "BIST in mid-slot");
         if (closed < 5120) fail($sformatf("est closed for %0d cycles only", closed));
       end
@@ -1144,6 +1161,7 @@
     // the rest of slot 10 is dropped, slot 11 works
     send_vector_segment(1);
     check_dropped("slot 10 vectors");
+    expect_drop_seen(1'b1, "slot 10 vectors dropped after the BIST run");
     send_anchor_segment(3);
     send_vector_segment(2);
     wait_results("slot 11");
@@ -1161,18 +1179,18 @@
     expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after reset");
     expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL");
     expect_register(REG_DROPPED, 32'h0, 32'hffff_ffff, "DROPPED");
-    expect_register(8'h04, 32'h0, 32'hffff_ffff, "unused register");
+    expect_register(8'h05, 32'h0, 32'hffff_ffff, "unused register");
     expect_register(8'h80, 32'h0, 32'hffff_ffff, "unused register");
     expect_register(8'hff, 32'h0, 32'hffff_ffff, "unused register");
     reg_write_register(REG_STATUS, 32'hffff_ffff);
     reg_write_register(REG_BIST_FAIL, 32'hffff_ffff);
-    reg_write_register(8'h04, 32'h1234_5678);
+    reg_write_register(8'h05, 32'h1234_5678);
     reg_write_register(8'hff, 32'hffff_ffff);
     reg_write_register(REG_CONTROL, 32'hffff_fffe);
     expect_register(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writes");
     expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after writes");
     expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL after writes");
-    expect_register(8'h04, 32'h0, 32'hffff_ffff, "unused register after a write");
+    expect_register(8'h05, 32'h0, 32'hffff_ffff, "unused register after a write");
     expect_register(8'hff, 32'h0, 32'hffff_ffff, "unused register after a write");
     if (est_ready !== 1'b1) fail("est_ready low after writes without a BIST start");
 
@@ -1493,6 +1511,189 @@
     check_dropped("partial_slot");
   endtask
 
+  // DROP VECTORS
+  // Tones above the band, made here and placed from the top of the vector
+  // array, so that they never meet the case's own vectors.
+  int drop_vectors_made = 0;
+
+  function automatic int make_drops(int count);
+    int first;
+    logic [31:0] seed;
+    first = MAX_VECTORS - drop_vectors_made - count;
+    seed = 32'h0bad_5eed ^ 32'(first);
+    for (int i = 0; i < count; i++) begin
+      seed = seed * 32'd1664525 + 32'd1013904223;
+      vectors[first + i] = {4'd1, 4'd0, 4'd0, 12'(TONES + (first + i) % 820), {4{seed}}, 416'd0};
+    end
+    drop_vectors_made += count;
+    return first;
+  endfunction
+
+  task automatic send_drops(int count, int gap = 0);
+    send_vectors(make_drops(count), count, gap);
+  endtask
+
+  task automatic run_registers();
+    logic [31:0] data;
+    logic [31:0] status;
+    int first;
+    int cleared;
+    int counted;
+    int start;
+    longint closed;
+    watchdog(80000);
+
+    // ID and the addresses above it
+    expect_status(32'h1, 32'hffff_ffff, "STATUS after reset");
+    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
+    reg_write_register(REG_ID, 32'hffff_ffff);
+    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of ones");
+    reg_write_register(REG_ID, 32'h0);
+    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of zeros");
+    reg_write_register(REG_ID, ~ID_VALUE);
+    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of its inverse");
+    expect_register(8'h05, 32'h0, 32'hffff_ffff, "register 05");
+    reg_write_register(8'h05, 32'hffff_ffff);
+    expect_register(8'h05, 32'h0, 32'hffff_ffff, "register 05 after a write");
+    expect_register(8'h84, 32'h0, 32'hffff_ffff, "register 84");
+    expect_status(32'h1, 32'hffff_ffff, "STATUS after the writes to ID");
+
+    // set by a drop, held, and left by writes to the other registers
+    send_drops(1);
+    check_dropped("one drop");
+    repeat (500) @(negedge clk);
+    expect_drop_seen(1'b1, "500 cycles after the drop");
+    reg_write_register(REG_STATUS, 32'h0);
+    reg_write_register(REG_ID, 32'h0);
+    reg_write_register(REG_CONTROL, 32'h0);
+    reg_write_register(8'h05, 32'h0);
+    expect_status(32'h11, 32'hffff_ffff, "STATUS after writes to other registers");
+    check_dropped("writes to other registers");
+
+    // cleared by a write to DROPPED, whatever the data
+    reg_write_register(REG_DROPPED, 32'hffff_ffff);
+    drops_expected = 0;
+    expect_status(32'h1, 32'hffff_ffff, "STATUS after a clear");
+    check_dropped("clear with ones");
+    send_drops(5, 3);
+    check_dropped("five drops");
+    reg_write_register(REG_DROPPED, 32'h0);
+    drops_expected = 0;
+    check_dropped("clear with zeros");
+
+    // A drop meets the clear in its cycle. The ports do not show in which
+    // clk cycle the clear acts, so a single drop moves one cycle at a time
+    // from ten cycles before the request to thirty after it. The drops
+    // before the clear are cleared, and the first that counts is the one in
+    // the cycle of the clear.
+    cleared = 0;
+    counted = 0;
+    for (int delay = 0; delay < 40; delay++) begin
+      longint request;
+      first = make_drops(1);
+      fork
+        begin
+          repeat (3) @(negedge reg_clk);
+          request = cycle;
+          reg_write_register(REG_DROPPED, 32'h0, 1'b1);
+        end
+        begin
+          @(negedge reg_clk);
+          repeat (delay) @(negedge clk);
+          send_vectors(first, 1, 0, 1'b1);
+        end
+      join
+      repeat (10) @(negedge clk);
+      reg_read(REG_DROPPED, data);
+      read_status(status);
+      if (data > 1) fail($sformatf("DROPPED reads %0d after one drop and a clear", data));
+      if (status[STATUS_DROP_SEEN] !== (data != 0)) begin
+        fail($sformatf("drop %0d cycles from the clear's request: DROPPED %0d, DROP_SEEN %b",
+                       vector_accept_cycle[first] - request, data, status[STATUS_DROP_SEEN]));
+      end
+      if (data == 0 && counted > 0) fail("a drop later than a counted one is cleared");
+      if (data != 0 && counted == 0) begin
+        $display("first drop that counts: accepted %0d cycles after the clear's request",
+                 vector_accept_cycle[first] - request);
+      end
+      if (data == 0) cleared++;
+      else counted++;
+      drops_expected = int'(data);
+    end
+    if (cleared == 0 || counted == 0) begin
+      fail($sformatf("the drops did not cross the clear: %0d cleared, %0d counted", cleared, counted));
+    end
+    check_dropped("drop and clear in one cycle");
+
+    // reg_rst_n alone leaves DROP_SEEN, and the first access after it
+    send_drops(2);
+    reg_reset_assert();
+    reg_reset_release(4);
+    reg_read(REG_STATUS, data, 1'b1);
+    if (data !== 32'h11) fail($sformatf("STATUS in the first access after a register reset reads %h", data));
+    check_dropped("register reset");
+    reg_reset_assert();
+    reg_reset_release(4);
+    reg_read(REG_ID, data, 1'b1);
+    if (data !== ID_VALUE) fail($sformatf("ID in the first access after a register reset reads %h", data));
+    reg_reset_assert();
+    reg_reset_release(4);
+    reg_write_register(REG_DROPPED, 32'h0, 1'b1);
+    drops_expected = 0;
+    check_dropped("clear in the first access after a register reset");
+
+    // a BIST start leaves DROP_SEEN, and so does a refused one
+    send_drops(3);
+    start_bist("BIST with DROP_SEEN set");
+    expect_status(32'h12, 32'hffff_fffe, "BIST busy with DROP_SEEN set");
+    reg_write_register(REG_CONTROL, 32'h1);
+    expect_status(32'h1a, 32'hffff_fffe, "BIST start while busy with DROP_SEEN set");
+    wait_bist_end(closed, "BIST with DROP_SEEN set");
+    expect_status(32'h1d, 32'hffff_ffff, "BIST done with DROP_SEEN set");
+    check_dropped("after the BIST run");
+
+    // The core reset alone clears DROP_SEEN. Idle can still be low in the
+    // first access after it, so that bit is not judged there.
+    core_reset_assert();
+    core_reset_release(10);
+    reg_read(REG_STATUS, data, 1'b1);
+    if (data[31:1] !== 31'h0) fail($sformatf("STATUS in the first access after a core reset reads %h", data));
+    check_dropped("core reset");
+    send_drops(1);
+    core_reset_assert();
+    core_reset_release(10);
+    reg_read(REG_ID, data, 1'b1);
+    if (data !== ID_VALUE) fail($sformatf("ID in the first access after a core reset reads %h", data));
+    check_dropped("core reset after one drop");
+
+    // core reset alone in mid-traffic: the drops before it are gone
+    start = vectors_accepted;
+    fork
+      send_drops(200, 1);
+      begin
+        wait (vectors_accepted >= start + 60);
+        expect_drop_seen(1'b1, "drops before the core reset");
+        core_reset_assert();
+        core_reset_release(10);
+        expect_progress(1'b1, 20, "rx after the core reset");
+      end
+    join
+    check_dropped("drops around a core reset");
+
+    // both resets with DROP_SEEN set, then an access at once
+    core_reset_assert();
+    reg_reset_assert();
+    repeat (10) @(negedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    reg_abandon = 1'b0;
+    reg_read(REG_ID, data, 1'b1);
+    if (data !== ID_VALUE) fail($sformatf("ID in the first access after both resets reads %h", data));
+    expect_status(32'h1, 32'hffff_ffff, "STATUS after both resets");
+    check_dropped("registers");
+  endtask
+
   // MAIN
   initial begin
     for (int e = 0; e < ENGINES; e++) begin
@@ -1521,6 +1722,7 @@
       "edges": run_edges();
       "est_ahead": run_est_ahead();
       "partial_slot": run_partial_slot();
+      "registers": run_registers();
       default: fail($sformatf("unknown run %s", test));
     endcase
     finish_run();
