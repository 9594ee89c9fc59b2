diff -ruN a/rtl/channelizer.v b/rtl/channelizer.v
--- a/rtl/channelizer.v
+++ b/rtl/channelizer.v
@@ -77,6 +77,9 @@
     wire        overrun_event;
     wire        config_error_event;
 
+    // back-pressure monitor (from release 1.1): east port stall, registered at the east pins
+    wire        east_stall;
+
     // bin store banks, bank b serves lane 0 and bank a lane 1
     wire [3:0]   bank_a_read;
     wire [31:0]  bank_a_addr;
@@ -192,6 +195,7 @@
         .overrun_event      (overrun_event),
         .config_error_event (config_error_event),
         .blk_done           (blk_done),
+        .east_stall         (east_stall),
         .cfg_carrier_index  (cfg_carrier_index),
         .cfg_carrier_entry  (cfg_carrier_entry),
         .cfg_profile_index  (cfg_profile_index),
@@ -396,7 +400,8 @@
         .m_data_i     (m_data_i),
         .m_data_q     (m_data_q),
         .m_tag        (m_tag),
-        .m_first      (m_first)
+        .m_first      (m_first),
+        .stall        (east_stall)
     );
 
 endmodule
diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -1,4 +1,5 @@
-// Register map of the channelizer: identity, status, counters, carrier table and mask profiles.
+// Register map of the channelizer: identity, status, counters, back-pressure monitor, carrier
+// table and mask profiles.
 module config_regs (
     input  wire        clk,
     input  wire        rst_n,
@@ -16,6 +17,7 @@
     input  wire        overrun_event,
     input  wire        config_error_event,
     input  wire        blk_done,
+    input  wire        east_stall,          // a stall cycle at the east port, one edge late
 
     // scheduler read ports
     input  wire [4:0]  cfg_carrier_index,
@@ -38,6 +40,7 @@
     // ======================================================================
 
     wire in_low     = (acc_addr[11:4] == 8'h00);           // 0x000 to 0x00C
+    wire in_monitor = (acc_addr[11:2] == 10'h004);         // 0x010
     wire in_carrier = (acc_addr[11:7] == 5'b00010);        // 0x100 to 0x17C
     wire in_profile = (acc_addr[11:6] == 6'b001000);       // 0x200 to 0x23C
 
@@ -49,6 +52,7 @@
 
     wire write_status   = write & in_low & (acc_addr[3:2] == 2'd1);
     wire write_overrun  = write & in_low & (acc_addr[3:2] == 2'd2);
+    wire write_stall    = write & in_monitor;
     wire write_carrier  = write & in_carrier;
     wire write_profile  = write & in_profile;
 
@@ -56,17 +60,18 @@
     // STATUS AND COUNTERS
     // ======================================================================
 
-    reg [2:0]  status;
+    reg [3:0]  status;
     reg [15:0] overrun_count;
     reg [31:0] block_count;
 
-    wire [2:0] events = {input_error_event, overrun_event, config_error_event};
-    wire [2:0] clears = write_status ? acc_wdata[2:0] : 3'b000;
+    wire       stall_budget_event;
+    wire [3:0] events = {stall_budget_event, input_error_event, overrun_event, config_error_event};
+    wire [3:0] clears = write_status ? acc_wdata[3:0] : 4'b0000;
 
     // an event in the cycle of a clearing write wins
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            status <= 3'b000;
+            status <= 4'b0000;
         end else begin
             status <= (status & ~clears) | events;
         end
@@ -92,6 +97,45 @@
     end
 
     // ======================================================================
+    // BACK-PRESSURE MONITOR
+    // ======================================================================
+
+    // The window's stall count restarts with each block count increment and with each write
+    // to STALL_MAX; a stall counted at that edge is the first of the new count. STALL_MAX is
+    // the running maximum of the count, so it already holds the stall that sets the budget
+    // bit. Both saturate at 1023.
+    reg [9:0] stall_count;
+    reg [9:0] stall_max;
+
+    wire [9:0] count_base = blk_done ? 10'd0 : stall_count;
+    wire       count_up   = east_stall && (count_base != 10'd1023);
+    wire [9:0] count_next = count_up ? count_base + 10'd1 : count_base;
+    wire [9:0] restart    = {9'd0, east_stall};
+
+    // The count never exceeds STALL_MAX, so the maximum rises exactly when a stall is counted
+    // with the count at the maximum. The write only selects the restart value, which keeps
+    // the APB decode off the compare.
+    wire raise = count_up && (count_base == stall_max);
+
+    // the 17th stall of a window
+    assign stall_budget_event = east_stall && !write_stall && (count_base == 10'd16);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall_count <= 10'd0;
+            stall_max   <= 10'd0;
+        end else if (write_stall) begin
+            stall_count <= restart;
+            stall_max   <= restart;
+        end else begin
+            stall_count <= count_next;
+            if (raise) begin
+                stall_max <= count_next;
+            end
+        end
+    end
+
+    // ======================================================================
     // CARRIER TABLE
     // ======================================================================
 
@@ -175,10 +219,12 @@
         if (in_low) begin
             case (acc_addr[3:2])
                 2'd0: acc_rdata = ID_VALUE;
-                2'd1: acc_rdata = {29'd0, status};
+                2'd1: acc_rdata = {28'd0, status};
                 2'd2: acc_rdata = {16'd0, overrun_count};
                 default: acc_rdata = block_count;
             endcase
+        end else if (in_monitor) begin
+            acc_rdata = {22'd0, stall_max};
         end else if (in_carrier) begin
             acc_rdata = {read_entry[15], 12'd0, read_entry[14:12], 1'b0,
                          read_entry[11:9], 3'd0, read_entry[8:0]};
diff -ruN a/rtl/output_formatter.v b/rtl/output_formatter.v
--- a/rtl/output_formatter.v
+++ b/rtl/output_formatter.v
@@ -23,7 +23,10 @@
     output reg  [11:0] m_data_i,
     output reg  [11:0] m_data_q,
     output reg  [4:0]  m_tag,
-    output reg         m_first
+    output reg         m_first,
+
+    // back-pressure monitor (from release 1.1): a stall cycle at the east port, registered
+    output reg         stall
 );
 
     localparam FIFO_DEPTH = 1 << FIFO_ADDR_WIDTH;
@@ -171,4 +174,16 @@
         end
     end
 
+    // STALL MONITOR
+
+    // A stall cycle is an edge at which m_valid is high and m_ready low. It is registered
+    // here beside the east pins and carried north to the register block as one bit.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall <= 1'b0;
+        end else begin
+            stall <= m_valid & ~m_ready;
+        end
+    end
+
 endmodule
