diff -ruN a/rtl/apb_bridge.v b/rtl/apb_bridge.v
--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -29,6 +29,8 @@
     // ======================================================================
 
     wire apb_rst_n;
+    wire transfer_rst_sync;
+    wire transfer_rst_n;  // APB reset, asserted and released on pclk edges
     wire ack_apb;         // core acknowledge, synchronized
     wire core_alive_sync; // core out of reset, synchronized
     wire core_ready_sync; // core has seen the request low, synchronized
@@ -37,6 +39,7 @@
 
     reg        request;
     reg        active;      // the request belongs to the current transfer
+    reg        done;        // pready, as the transfer logic sees it
     reg [2:0]  refuse_wait; // edges with the core seen in reset
     reg [1:0]  settle;
     reg [11:2] held_addr;
@@ -55,9 +58,23 @@
         .rst_n_out (apb_rst_n)
     );
 
+    // The request and the held words have no APB reset and load on the transfer decode, so
+    // presetn may change that decode only at a pclk edge. The transfer logic is therefore
+    // reset synchronously from a copy of the APB reset taken through two more flip-flops, and
+    // the acknowledge synchronizer has no reset. Only pready, pslverr and prdata keep the
+    // raw asynchronous clear.
+    sync_2ff u_transfer_reset (
+        .clk   (pclk),
+        .rst_n (1'b1),
+        .d     (apb_rst_n),
+        .q     (transfer_rst_sync)
+    );
+
+    assign transfer_rst_n = scan_mode ? presetn : transfer_rst_sync;
+
     sync_2ff u_ack_sync (
         .clk   (pclk),
-        .rst_n (apb_rst_n),
+        .rst_n (1'b1),
         .d     (ack_core),
         .q     (ack_apb)
     );
@@ -81,8 +98,8 @@
     // A core reset clears both synchronizers at any time, so their outputs are sampled once
     // more before the transfer logic uses them. Otherwise a reset near a pclk edge could
     // reach pready, pslverr and prdata differently.
-    always @(posedge pclk or negedge apb_rst_n) begin
-        if (!apb_rst_n) begin
+    always @(posedge pclk) begin
+        if (!transfer_rst_n) begin
             core_alive <= 1'b0;
             core_ready <= 1'b0;
         end else begin
@@ -92,18 +109,22 @@
     end
 
     // transfer decode
-    wire access   = psel & penable & ~pready;
-    wire idle     = settle[1] & core_alive & core_ready & ~request & ~active;
-    wire start    = idle & psel & ~pready & ~ack_apb;
-    wire finish   = settle[1] & core_alive & active & ack_apb;
-    wire leftover = settle[1] & core_alive & ~active & request & ack_apb;
-    wire abandon  = settle[1] & active & ~core_alive;
-    wire in_reset = settle[1] & ~active & access & ~core_alive;
+    // A transfer stays active while the master presents it. psel or penable low at an edge
+    // after the take means that the master has left it, for example through its own reset.
+    wire running  = settle[1] & transfer_rst_n;
+    wire access   = psel & penable & ~done;
+    wire idle     = running & core_alive & core_ready & ~request & ~active;
+    wire start    = idle & psel & ~done & ~ack_apb;
+    wire finish   = running & core_alive & active & ack_apb;
+    wire leftover = running & core_alive & ~active & request & ack_apb;
+    wire abandon  = running & active & ~core_alive;
+    wire in_reset = running & ~active & access & ~core_alive;
+    wire left     = active & ~(psel & penable);
 
-    // The acknowledge synchronizer restarts from 0 after presetn, so nothing
-    // is decided until it holds real samples.
-    always @(posedge pclk or negedge apb_rst_n) begin
-        if (!apb_rst_n) begin
+    // After the transfer reset nothing is decided until the core status
+    // registers hold real samples.
+    always @(posedge pclk) begin
+        if (!transfer_rst_n) begin
             settle <= 2'b00;
         end else begin
             settle <= {settle[0], 1'b1};
@@ -140,45 +161,42 @@
     // A transfer that meets the core in reset fails only after five edges, so
     // that one started right after the core reset ends is not refused while
     // the release is still in the synchronizers.
-    always @(posedge pclk or negedge apb_rst_n) begin
-        if (!apb_rst_n) begin
-            active <= 1'b0;
+    wire refuse = in_reset & (refuse_wait == 3'd4);
+    wire answer = ((abandon | finish) & access) | refuse;
+
+    // The transfer reset keeps a transfer that the master still presents, so that one
+    // taken while presetn was already low is answered once the reset ends, and never taken
+    // a second time.
+    always @(posedge pclk) begin
+        if (!transfer_rst_n) begin
+            active <= active & psel & penable;
             refuse_wait <= 3'd0;
-            pready <= 1'b0;
-            pslverr <= 1'b0;
-            prdata <= 32'd0;
+            done <= 1'b0;
         end else begin
-            pready <= 1'b0;
-            pslverr <= 1'b0;
-            prdata <= 32'd0;
+            done <= answer;
             refuse_wait <= in_reset ? refuse_wait + 3'd1 : 3'd0;
 
-            if (abandon) begin
+            if (abandon || finish || left) begin
                 active <= 1'b0;
-                if (access) begin
-                    pready <= 1'b1;
-                    pslverr <= 1'b1;
-                end
-            end else if (in_reset) begin
-                if (refuse_wait == 3'd4) begin
-                    pready <= 1'b1;
-                    pslverr <= 1'b1;
-                end
             end else if (start) begin
                 active <= 1'b1;
-            end else if (finish) begin
-                active <= 1'b0;
-                if (access) begin
-                    pready <= 1'b1;
-                    pslverr <= error_core;
-                    if (!held_write) begin
-                        prdata <= rdata_core;
-                    end
-                end
             end
         end
     end
 
+    // The port registers alone are cleared at once by presetn.
+    always @(posedge pclk or negedge apb_rst_n) begin
+        if (!apb_rst_n) begin
+            pready <= 1'b0;
+            pslverr <= 1'b0;
+            prdata <= 32'd0;
+        end else begin
+            pready <= answer;
+            pslverr <= answer & (~finish | error_core);
+            prdata <= (finish & access & ~held_write) ? rdata_core : 32'd0;
+        end
+    end
+
     // ======================================================================
     // CORE SIDE
     // ======================================================================
