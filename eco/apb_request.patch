diff -ruN a/rtl/apb_bridge.v b/rtl/apb_bridge.v
--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -38,6 +38,7 @@
     reg  core_ready;
 
     reg        request;
+    reg        taken;       // the held words belong to a transfer whose request is not yet raised
     reg        active;      // the request belongs to the current transfer
     reg        done;        // pready, as the transfer logic sees it
     reg [2:0]  refuse_wait; // edges with the core seen in reset
@@ -109,16 +110,24 @@
     end
 
     // transfer decode
-    // A transfer stays active while the master presents it. psel or penable low at an edge
-    // after the take means that the master has left it, for example through its own reset.
+    // The held words follow the bus at every edge while the bridge is idle, so their load
+    // condition never depends on the APB inputs. The request rises no earlier than one edge
+    // after the take, once the previous acknowledge has fallen and only while the master
+    // presents the access phase. An APB reset that changes psel, paddr,
+    // pwdata or pwrite at the take, through the master's own clear, can therefore mix only
+    // words that no request follows, and at the next edge it decides a single flip-flop whose
+    // words were loaded an edge earlier. A transfer stays taken or active while the master
+    // presents it. psel or penable low at an edge after the take means that the master has
+    // left it.
     wire running  = settle[1] & transfer_rst_n;
     wire access   = psel & penable & ~done;
-    wire idle     = running & core_alive & core_ready & ~request & ~active;
-    wire start    = idle & psel & ~done & ~ack_apb;
+    wire idle     = running & core_alive & core_ready & ~request & ~taken & ~active;
+    wire start    = idle & psel & ~done;
+    wire launch   = running & taken & psel & penable & ~ack_apb;
     wire finish   = running & core_alive & active & ack_apb;
     wire leftover = running & core_alive & ~active & request & ack_apb;
     wire abandon  = running & active & ~core_alive;
-    wire in_reset = running & ~active & access & ~core_alive;
+    wire in_reset = running & ~taken & ~active & access & ~core_alive;
     wire left     = active & ~(psel & penable);
 
     // After the transfer reset nothing is decided until the core status
@@ -140,7 +149,7 @@
     always @(posedge pclk or negedge request_rst_n) begin
         if (!request_rst_n) begin
             request <= 1'b0;
-        end else if (start) begin
+        end else if (launch) begin
             request <= 1'b1;
         end else if (finish || leftover) begin
             request <= 1'b0;
@@ -148,9 +157,10 @@
     end
 
     // These registers have no reset, so that presetn cannot change a word
-    // the core may be reading. They only load while the request is low.
+    // the core may be reading. They load only while the bridge is idle, and
+    // hold from the take until the handshake ends.
     always @(posedge pclk) begin
-        if (start) begin
+        if (idle) begin
             held_addr <= paddr[11:2];
             held_wdata <= pwdata;
             held_write <= pwrite;
@@ -166,7 +176,12 @@
 
     // The transfer reset keeps a transfer that the master still presents, so that one
     // taken while presetn was already low is answered once the reset ends, and never taken
-    // a second time.
+    // a second time. A taken transfer waits for the decode to run and for the previous
+    // acknowledge to fall before its request rises.
+    always @(posedge pclk) begin
+        taken <= start | (taken & psel & penable & ~launch);
+    end
+
     always @(posedge pclk) begin
         if (!transfer_rst_n) begin
             active <= active & psel & penable;
@@ -178,7 +193,7 @@
 
             if (abandon || finish || left) begin
                 active <= 1'b0;
-            end else if (start) begin
+            end else if (launch) begin
                 active <= 1'b1;
             end
         end
