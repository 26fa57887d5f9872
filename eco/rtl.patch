--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -22,9 +22,13 @@
   localparam logic [7:0] ADDR_STATUS = 8'h01;
   localparam logic [7:0] ADDR_BIST_FAIL = 8'h02;
   localparam logic [7:0] ADDR_DROPPED = 8'h03;
+  localparam logic [7:0] ADDR_ID = 8'h04;
+
+  localparam logic [31:0] ID_VALUE = 32'h5152_0102;  // release 1.2
 
   logic [31:0] dropped;
   logic        clear_dropped;
+  logic        drop_seen;
 
   // WRITES
   // The start request is registered to keep the address decode off the
@@ -50,12 +54,25 @@
     end
   end
 
+  // DROP SEEN
+  // A drop wins over a clearing write in the same cycle, as in DROPPED
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else if (drop) begin
+      drop_seen <= 1'b1;
+    end else if (clear_dropped) begin
+      drop_seen <= 1'b0;
+    end
+  end
+
   // READS
   always_comb begin
     case (access_addr)
-      ADDR_STATUS: access_rdata = {28'h0, bist_error, bist_done, bist_busy, status_idle};
+      ADDR_STATUS: access_rdata = {27'h0, drop_seen, bist_error, bist_done, bist_busy, status_idle};
       ADDR_BIST_FAIL: access_rdata = {16'h0, bist_fail};
       ADDR_DROPPED: access_rdata = dropped;
+      ADDR_ID: access_rdata = ID_VALUE;
       default: access_rdata = 32'h0;
     endcase
   end
