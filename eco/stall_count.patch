diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -29,7 +29,8 @@
     output wire [15:0] cfg_profile_h3
 );
 
-    localparam [31:0] ID_VALUE = 32'h43484E01;
+    // Rev B3 (release 1.2) reads 0x43484E02, every earlier revision 0x43484E01.
+    localparam [31:0] ID_VALUE = 32'h43484E02;
     localparam [5:0]  W_RESET  = 6'd0;
     localparam [15:0] H1_RESET = 16'd63698;
     localparam [15:0] H2_RESET = 16'd46341;
@@ -224,7 +225,8 @@
                 default: acc_rdata = block_count;
             endcase
         end else if (in_monitor) begin
-            acc_rdata = {22'd0, stall_max};
+            // STALL_COUNT in bits 25:16 (release 1.2, Rev B3); writes ignore it
+            acc_rdata = {6'd0, stall_count, 6'd0, stall_max};
         end else if (in_carrier) begin
             acc_rdata = {read_entry[15], 12'd0, read_entry[14:12], 1'b0,
                          read_entry[11:9], 3'd0, read_entry[8:0]};
