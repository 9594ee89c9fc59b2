diff -ruN a/rtl/bin_crossbar.v b/rtl/bin_crossbar.v
--- a/rtl/bin_crossbar.v
+++ b/rtl/bin_crossbar.v
@@ -2,6 +2,7 @@
 module bin_crossbar (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
 
     input  wire         lane_req_valid,
     input  wire         lane_req_pair,
@@ -100,9 +101,31 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            valid_addr   <= 1'b0;
-            valid_mem    <= 1'b0;
-            mask_valid   <= 1'b0;
+            valid_addr <= 1'b0;
+            valid_mem  <= 1'b0;
+            mask_valid <= 1'b0;
+        end else begin
+            valid_addr <= lane_req_valid;
+            valid_mem  <= valid_addr;
+            mask_valid <= valid_mem;
+        end
+    end
+
+    // The gate is also open while rst_n is low, so that the stages reset at a clock edge in a
+    // simulator that sees no falling edge of the reset.
+    // The three side stages share one gate, open while a request is in any of them, and
+    // each stage still loads only on its own valid bit.
+    wire side_clk;
+
+    clock_gate u_side_clk_gate (
+        .clk         (clk),
+        .enable      (lane_req_valid || valid_addr || valid_mem || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (side_clk)
+    );
+
+    always @(posedge side_clk or negedge rst_n) begin
+        if (!rst_n) begin
             side_addr    <= {SIDE{1'b0}};
             side_mem     <= {SIDE{1'b0}};
             mask_offset0 <= 8'd0;
@@ -113,9 +136,6 @@
             mask_h2      <= 16'd0;
             mask_h3      <= 16'd0;
         end else begin
-            valid_addr <= lane_req_valid;
-            valid_mem  <= valid_addr;
-            mask_valid <= valid_mem;
             if (lane_req_valid)
                 side_addr <= side_req;
             if (valid_addr)
diff -ruN a/rtl/carrier_scheduler.v b/rtl/carrier_scheduler.v
--- a/rtl/carrier_scheduler.v
+++ b/rtl/carrier_scheduler.v
@@ -2,6 +2,7 @@
 module carrier_scheduler (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     input  wire        blk_done,
     input  wire        blk_parity,
@@ -227,51 +228,80 @@
     wire [5:0] lane_last     = (6'd4 << snap_size) - 6'd1;
 
     always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            lane_req_valid <= 1'b0;
+        else
+            lane_req_valid <= start_grant || lane_on;
+    end
+
+    // REQUEST CLOCKS
+    // start_grant comes combinationally from the engine, so both enables carry its path
+    // into the gate latches.
+    // Both gates are also open while rst_n is low, so that their groups reset at a clock edge
+    // in a simulator that sees no falling edge of the reset.
+    wire grant_clk;
+    wire request_clk;
+
+    clock_gate u_grant_clk_gate (
+        .clk         (clk),
+        .enable      (start_grant || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (grant_clk)
+    );
+
+    clock_gate u_request_clk_gate (
+        .clk         (clk),
+        .enable      (start_grant || lane_on || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (request_clk)
+    );
+
+    // carrier context, taken at the grant
+    always @(posedge grant_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            snap_k0         <= 9'd0;
+            snap_size       <= 3'd0;
+            lane_req_pair   <= 1'b0;
+            lane_req_negate <= 1'b0;
+            ctx_w           <= 6'd0;
+            ctx_h1          <= 16'd0;
+            ctx_h2          <= 16'd0;
+            ctx_h3          <= 16'd0;
+        end else begin
+            snap_k0         <= entry_k0;
+            snap_size       <= entry_size;
+            lane_req_pair   <= walk_parity;
+            lane_req_negate <= entry_k0[0] & walk_parity;
+            ctx_w           <= entry_w;
+            ctx_h1          <= entry_h1;
+            ctx_h2          <= entry_h2;
+            ctx_h3          <= entry_h3;
+        end
+    end
+
+    // request walk, first request at the grant
+    always @(posedge request_clk or negedge rst_n) begin
         if (!rst_n) begin
             lane_on          <= 1'b0;
             lane_index       <= 6'd0;
-            snap_k0          <= 9'd0;
-            snap_size        <= 3'd0;
-            lane_req_valid   <= 1'b0;
-            lane_req_pair    <= 1'b0;
             lane_req_bin0    <= 9'd0;
             lane_req_bin1    <= 9'd0;
             lane_req_offset0 <= 8'd0;
             lane_req_offset1 <= 8'd0;
-            lane_req_negate  <= 1'b0;
-            ctx_w            <= 6'd0;
-            ctx_h1           <= 16'd0;
-            ctx_h2           <= 16'd0;
-            ctx_h3           <= 16'd0;
+        end else if (start_grant) begin
+            lane_on          <= 1'b1;
+            lane_index       <= 6'd1;
+            lane_req_bin0    <= entry_k0;
+            lane_req_bin1    <= entry_bin1;
+            lane_req_offset0 <= 8'd0;
+            lane_req_offset1 <= first_offset1;
         end else begin
-            if (start_grant) begin
-                lane_on         <= 1'b1;
-                lane_index      <= 6'd1;
-                snap_k0         <= entry_k0;
-                snap_size       <= entry_size;
-                lane_req_pair   <= walk_parity;
-                lane_req_negate <= entry_k0[0] & walk_parity;
-                ctx_w           <= entry_w;
-                ctx_h1          <= entry_h1;
-                ctx_h2          <= entry_h2;
-                ctx_h3          <= entry_h3;
-            end else if (lane_on) begin
-                lane_index <= lane_index + 6'd1;
-                lane_on    <= (lane_index != lane_last);
-            end
-
-            lane_req_valid <= start_grant || lane_on;
-            if (start_grant) begin
-                lane_req_bin0    <= entry_k0;
-                lane_req_bin1    <= entry_bin1;
-                lane_req_offset0 <= 8'd0;
-                lane_req_offset1 <= first_offset1;
-            end else if (lane_on) begin
-                lane_req_bin0    <= snap_k0 + {next_offset0[7], next_offset0};
-                lane_req_bin1    <= snap_k0 + {next_offset1[7], next_offset1};
-                lane_req_offset0 <= next_offset0;
-                lane_req_offset1 <= next_offset1;
-            end
+            lane_on          <= (lane_index != lane_last);
+            lane_index       <= lane_index + 6'd1;
+            lane_req_bin0    <= snap_k0 + {next_offset0[7], next_offset0};
+            lane_req_bin1    <= snap_k0 + {next_offset1[7], next_offset1};
+            lane_req_offset0 <= next_offset0;
+            lane_req_offset1 <= next_offset1;
         end
     end
 
diff -ruN a/rtl/channelizer.v b/rtl/channelizer.v
--- a/rtl/channelizer.v
+++ b/rtl/channelizer.v
@@ -185,6 +185,7 @@
     config_regs u_config_regs (
         .clk                (clk),
         .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
         .acc_valid          (acc_valid),
         .acc_write          (acc_write),
         .acc_addr           (acc_addr),
@@ -226,6 +227,7 @@
     ) u_fwd_fft (
         .clk       (clk),
         .rst_n     (core_rst_n),
+        .scan_en   (scan_en),
         .ob_valid  (ob_valid),
         .ob_first  (ob_first),
         .ob_data   (ob_data),
@@ -259,6 +261,7 @@
     bin_crossbar u_bin_crossbar (
         .clk              (clk),
         .rst_n            (core_rst_n),
+        .scan_en          (scan_en),
         .lane_req_valid   (lane_req_valid),
         .lane_req_pair    (lane_req_pair),
         .lane_req_bin0    (lane_req_bin0),
@@ -327,6 +330,7 @@
     carrier_scheduler u_carrier_scheduler (
         .clk                (clk),
         .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
         .blk_done           (blk_done),
         .blk_parity         (blk_parity),
         .cfg_carrier_index  (cfg_carrier_index),
@@ -383,6 +387,7 @@
     output_formatter u_output_formatter (
         .clk          (clk),
         .rst_n        (core_rst_n),
+        .scan_en      (scan_en),
         .head_valid   (head_valid),
         .head_slot    (head_slot),
         .head_size    (head_size),
diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -3,6 +3,7 @@
 module config_regs (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     // register access
     input  wire        acc_valid,
@@ -78,21 +79,43 @@
         end
     end
 
+    // counter clocks
+    // Each gate of this block is also open while rst_n is low. The reset comes from a register, so a
+    // simulator may see no falling edge on it, and the registers then take their reset values
+    // only at a clock edge.
+    wire overrun_clk;
+    wire block_count_clk;
+
+    // A saturated count holds because its clock stops.
+    clock_gate u_overrun_clk_gate (
+        .clk         (clk),
+        .enable      (write_overrun || (overrun_event && overrun_count != 16'hFFFF) || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (overrun_clk)
+    );
+
+    clock_gate u_block_count_clk_gate (
+        .clk         (clk),
+        .enable      (blk_done || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (block_count_clk)
+    );
+
     // a write clears first, the overrun counts after it
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge overrun_clk or negedge rst_n) begin
         if (!rst_n) begin
             overrun_count <= 16'd0;
         end else if (write_overrun) begin
             overrun_count <= {15'd0, overrun_event};
-        end else if (overrun_event && overrun_count != 16'hFFFF) begin
+        end else begin
             overrun_count <= overrun_count + 16'd1;
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge block_count_clk or negedge rst_n) begin
         if (!rst_n) begin
             block_count <= 32'd0;
-        end else if (blk_done) begin
+        end else begin
             block_count <= block_count + 32'd1;
         end
     end
@@ -124,15 +147,30 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stall_count <= 10'd0;
-            stall_max   <= 10'd0;
         end else if (write_stall) begin
             stall_count <= restart;
-            stall_max   <= restart;
         end else begin
             stall_count <= count_next;
-            if (raise) begin
-                stall_max <= count_next;
-            end
+        end
+    end
+
+    // maximum clock
+    wire stall_max_clk;
+
+    clock_gate u_stall_max_clk_gate (
+        .clk         (clk),
+        .enable      (write_stall || raise || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (stall_max_clk)
+    );
+
+    always @(posedge stall_max_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall_max <= 10'd0;
+        end else if (write_stall) begin
+            stall_max <= restart;
+        end else begin
+            stall_max <= count_next;
         end
     end
 
@@ -142,16 +180,24 @@
 
     // stored as {enable, prof, size, k0}
     wire [32*16-1:0] carrier_table;
+    wire [31:0]      carrier_clk;       // one gate per entry, open on its write
 
     genvar n;
     generate
         for (n = 0; n < 32; n = n + 1) begin : carrier
             reg [15:0] entry;
 
-            always @(posedge clk or negedge rst_n) begin
+            clock_gate u_carrier_clk_gate (
+                .clk         (clk),
+                .enable      ((write_carrier && carrier_select == n) || !rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (carrier_clk[n])
+            );
+
+            always @(posedge carrier_clk[n] or negedge rst_n) begin
                 if (!rst_n) begin
                     entry <= 16'd0;
-                end else if (write_carrier && carrier_select == n) begin
+                end else begin
                     entry <= {acc_wdata[31], acc_wdata[18:16], acc_wdata[14:12], acc_wdata[8:0]};
                 end
             end
@@ -166,6 +212,8 @@
 
     // active profile {h3, h2, h1, w}, staged first word {h1, w}
     wire [8*54-1:0] profile_table;
+    wire [7:0]      staged_clk;         // first word writes
+    wire [7:0]      active_clk;         // second word writes
 
     genvar p;
     generate
@@ -173,18 +221,32 @@
             reg [21:0] staged;
             reg [53:0] active;
 
-            always @(posedge clk or negedge rst_n) begin
+            clock_gate u_staged_clk_gate (
+                .clk         (clk),
+                .enable      ((write_profile && !profile_b && profile_number == p) || !rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (staged_clk[p])
+            );
+
+            clock_gate u_active_clk_gate (
+                .clk         (clk),
+                .enable      ((write_profile && profile_b && profile_number == p) || !rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (active_clk[p])
+            );
+
+            always @(posedge staged_clk[p] or negedge rst_n) begin
                 if (!rst_n) begin
                     staged <= {H1_RESET, W_RESET};
-                end else if (write_profile && !profile_b && profile_number == p) begin
+                end else begin
                     staged <= {acc_wdata[31:16], acc_wdata[5:0]};
                 end
             end
 
-            always @(posedge clk or negedge rst_n) begin
+            always @(posedge active_clk[p] or negedge rst_n) begin
                 if (!rst_n) begin
                     active <= {H3_RESET, H2_RESET, H1_RESET, W_RESET};
-                end else if (write_profile && profile_b && profile_number == p) begin
+                end else begin
                     active <= {acc_wdata[31:16], acc_wdata[15:0], staged};
                 end
             end
diff -ruN a/rtl/fwd_fft.v b/rtl/fwd_fft.v
--- a/rtl/fwd_fft.v
+++ b/rtl/fwd_fft.v
@@ -4,6 +4,7 @@
 ) (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
     input  wire        ob_valid,
     input  wire        ob_first,
     input  wire [31:0] ob_data,
@@ -148,6 +149,7 @@
     fwd_fft_stage #(.DELAY(256), .ROTATE(0), .EXTERNAL_DELAY(1)) u_stage1 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (in_valid),
         .in_pos          (in_pos),
         .in_data         (in_data),
@@ -162,6 +164,7 @@
     fwd_fft_stage #(.DELAY(128), .ROTATE(1), .EXTERNAL_DELAY(1)) u_stage2 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (stage1_valid),
         .in_pos          (stage1_pos),
         .in_data         (stage1_data),
@@ -189,6 +192,7 @@
     fwd_fft_stage #(.DELAY(64), .ROTATE(0)) u_stage3 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (twiddle1_valid),
         .in_pos          (twiddle1_pos),
         .in_data         (twiddle1_data),
@@ -200,9 +204,10 @@
         .feedback_return (32'd0)
     );
 
-    fwd_fft_stage #(.DELAY(32), .ROTATE(1)) u_stage4 (
+    fwd_fft_stage #(.DELAY(32), .ROTATE(1), .ADDRESSED(1)) u_stage4 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (stage3_valid),
         .in_pos          (stage3_pos),
         .in_data         (stage3_data),
@@ -230,6 +235,7 @@
     fwd_fft_stage #(.DELAY(16), .ROTATE(0)) u_stage5 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (twiddle2_valid),
         .in_pos          (twiddle2_pos),
         .in_data         (twiddle2_data),
@@ -244,6 +250,7 @@
     fwd_fft_stage #(.DELAY(8), .ROTATE(1)) u_stage6 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (stage5_valid),
         .in_pos          (stage5_pos),
         .in_data         (stage5_data),
@@ -271,6 +278,7 @@
     fwd_fft_stage #(.DELAY(4), .ROTATE(0)) u_stage7 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (twiddle3_valid),
         .in_pos          (twiddle3_pos),
         .in_data         (twiddle3_data),
@@ -285,6 +293,7 @@
     fwd_fft_stage #(.DELAY(2), .ROTATE(1)) u_stage8 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (stage7_valid),
         .in_pos          (stage7_pos),
         .in_data         (stage7_data),
@@ -312,6 +321,7 @@
     fwd_fft_stage #(.DELAY(1), .ROTATE(0)) u_stage9 (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .in_valid        (twiddle4_valid),
         .in_pos          (twiddle4_pos),
         .in_data         (twiddle4_data),
diff -ruN a/rtl/fwd_fft_stage.v b/rtl/fwd_fft_stage.v
--- a/rtl/fwd_fft_stage.v
+++ b/rtl/fwd_fft_stage.v
@@ -2,10 +2,12 @@
 module fwd_fft_stage #(
     parameter DELAY = 64,          // feedback length in words, a power of two
     parameter ROTATE = 0,          // 1 in stage B of a pair: -j on the second half
-    parameter EXTERNAL_DELAY = 0   // 1 when the delay line is a memory outside
+    parameter EXTERNAL_DELAY = 0,  // 1 when the delay line is a memory outside
+    parameter ADDRESSED = 0        // 1 for a gated row store in place of the shift line
 ) (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
     input  wire        in_valid,
     input  wire [8:0]  in_pos,
     input  wire [31:0] in_data,
@@ -92,6 +94,75 @@
     generate
         if (EXTERNAL_DELAY != 0) begin : g_external
             assign returned = feedback_return;
+        end else if (ADDRESSED != 0 && DELAY >= 4) begin : g_addressed
+            localparam ROWS = DELAY - 2;
+            localparam ROW_BITS = $clog2(ROWS);
+            localparam [ROW_BITS-1:0] LAST_ROW = ROWS - 1;
+
+            // write pointer, one row per edge
+            reg [ROW_BITS-1:0] write_row;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    write_row <= {ROW_BITS{1'b0}};
+                else if (write_row == LAST_ROW)
+                    write_row <= {ROW_BITS{1'b0}};
+                else
+                    write_row <= write_row + 1'b1;
+            end
+
+            // rows, each on its own gated clock
+            // With scan_en high every gate is open and every row loads feedback_data, so
+            // the line holds no valid data after scan until the next reset.
+            wire [ROWS-1:0]    row_select;
+            wire [ROWS-1:0]    row_clk;
+            wire [32*ROWS-1:0] row_table;
+
+            genvar r;
+            for (r = 0; r < ROWS; r = r + 1) begin : row
+                reg [31:0] word;
+
+                assign row_select[r] = (write_row == r);
+
+                // open while rst_n is low, so that the row resets at a clock edge in any simulator
+                clock_gate u_clock_gate (
+                    .clk         (clk),
+                    .enable      (row_select[r] || !rst_n),
+                    .test_enable (scan_en),
+                    .gated_clk   (row_clk[r])
+                );
+
+                always @(posedge row_clk[r] or negedge rst_n) begin
+                    if (!rst_n)
+                        word <= 32'd0;
+                    else
+                        word <= feedback_data;
+                end
+
+                assign row_table[r*32 +: 32] = word;
+            end
+
+            // read before write
+            // The output word takes the row that the same edge overwrites, which was
+            // written DELAY - 2 edges before, so the line returns a word DELAY - 1 edges old.
+            reg [31:0] row_read;
+            reg [31:0] line_out;
+            integer index;
+
+            always @(*) begin
+                row_read = 32'd0;
+                for (index = 0; index < ROWS; index = index + 1)
+                    row_read = row_read | ({32{row_select[index]}} & row_table[index*32 +: 32]);
+            end
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    line_out <= 32'd0;
+                else
+                    line_out <= row_read;
+            end
+
+            assign returned = line_out;
         end else if (DELAY > 2) begin : g_shift
             reg [32*(DELAY-1)-1:0] line;  // newest word in the low bits
 
diff -ruN a/rtl/output_fifo.v b/rtl/output_fifo.v
--- a/rtl/output_fifo.v
+++ b/rtl/output_fifo.v
@@ -5,6 +5,7 @@
 ) (
     input  wire                  clk,
     input  wire                  rst_n,
+    input  wire                  scan_en,
     input  wire                  push,
     input  wire [WIDTH-1:0]      push_data,
     input  wire                  pop,
@@ -17,20 +18,16 @@
     reg [WIDTH-1:0]      store [0:DEPTH-1];
     reg [ADDR_WIDTH-1:0] write_pointer;
     reg [ADDR_WIDTH-1:0] read_pointer;
-    integer entry;
 
+    // POINTERS AND COUNT
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            for (entry = 0; entry < DEPTH; entry = entry + 1)
-                store[entry] <= {WIDTH{1'b0}};
             write_pointer <= {ADDR_WIDTH{1'b0}};
             read_pointer  <= {ADDR_WIDTH{1'b0}};
             count         <= {(ADDR_WIDTH + 1){1'b0}};
         end else begin
-            if (push) begin
-                store[write_pointer] <= push_data;
+            if (push)
                 write_pointer <= write_pointer + 1'b1;
-            end
             if (pop)
                 read_pointer <= read_pointer + 1'b1;
             if (push && !pop)
@@ -40,6 +37,30 @@
         end
     end
 
+    // ENTRIES
+    wire [DEPTH-1:0] entry_clk;         // one gate per entry, open on a push to it
+
+    // Each entry's gate is also open while rst_n is low, so that the entries take their reset
+    // values at a clock edge in a simulator that sees no falling edge of the reset.
+    genvar e;
+    generate
+        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
+            clock_gate u_entry_clk_gate (
+                .clk         (clk),
+                .enable      ((push && write_pointer == e) || !rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (entry_clk[e])
+            );
+
+            always @(posedge entry_clk[e] or negedge rst_n) begin
+                if (!rst_n)
+                    store[e] <= {WIDTH{1'b0}};
+                else
+                    store[e] <= push_data;
+            end
+        end
+    endgenerate
+
     assign head_data = store[read_pointer];
 
 endmodule
diff -ruN a/rtl/output_formatter.v b/rtl/output_formatter.v
--- a/rtl/output_formatter.v
+++ b/rtl/output_formatter.v
@@ -4,6 +4,7 @@
 ) (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     input  wire        head_valid,
     input  wire        head_slot,
@@ -149,6 +150,7 @@
     ) u_fifo (
         .clk       (clk),
         .rst_n     (rst_n),
+        .scan_en   (scan_en),
         .push      (flight_valid[2]),
         .push_data ({flight_tag2, flight_first[2], round12(word[31:16]), round12(word[15:0])}),
         .pop       (fifo_pop),
