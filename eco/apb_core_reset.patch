--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -40,6 +40,7 @@
     reg        request;
     reg        taken;       // the held words belong to a transfer whose request is not yet raised
     reg        active;      // the request belongs to the current transfer
+    reg        reset_seen;  // a core reset was seen while the transfer was taken or active
     reg        done;        // pready, as the transfer logic sees it
     reg [2:0]  refuse_wait; // edges with the core seen in reset
     reg [1:0]  settle;
@@ -118,15 +119,16 @@
     // words that no request follows, and at the next edge it decides a single flip-flop whose
     // words were loaded an edge earlier. A transfer stays taken or active while the master
     // presents it. psel or penable low at an edge after the take means that the master has
-    // left it.
+    // left it. A core reset seen at or after the take ends the transfer with an error, however
+    // short the reset was, and in functional mode no request rises once the reset is seen.
     wire running  = settle[1] & transfer_rst_n;
     wire access   = psel & penable & ~done;
     wire idle     = running & core_alive & core_ready & ~request & ~taken & ~active;
     wire start    = idle & psel & ~done;
-    wire launch   = running & taken & psel & penable & ~ack_apb;
+    wire launch   = running & core_alive & ~reset_seen & taken & psel & penable & ~ack_apb;
     wire finish   = running & core_alive & active & ack_apb;
     wire leftover = running & core_alive & ~active & request & ack_apb;
-    wire abandon  = running & active & ~core_alive;
+    wire abandon  = running & (taken | active) & (~core_alive | reset_seen);
     wire in_reset = running & ~taken & ~active & access & ~core_alive;
     wire left     = active & ~(psel & penable);
 
@@ -179,7 +181,16 @@
     // a second time. A taken transfer waits for the decode to run and for the previous
     // acknowledge to fall before its request rises.
     always @(posedge pclk) begin
-        taken <= start | (taken & psel & penable & ~launch);
+        taken <= start | (taken & psel & penable & ~launch & ~abandon);
+    end
+
+    // A core reset clears the status synchronizers, so a sample of 0 at an edge where the
+    // transfer is taken or active means that the core reset came at or after the take. The
+    // mark is kept until the transfer ends, through the transfer reset too, so that a core
+    // reset that is over before the transfer logic runs again, or before the launch, still
+    // ends the transfer with an error. It has no reset and clears with the transfer.
+    always @(posedge pclk) begin
+        reset_seen <= (taken | active) & (reset_seen | ~core_alive_sync);
     end
 
     always @(posedge pclk) begin
