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
diff -ruN a/tb/channelizer_tb.sv b/tb/channelizer_tb.sv
--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -11,7 +11,8 @@
     localparam logic [11:0] ADDR_CARRIER = 12'h100;
     localparam logic [11:0] ADDR_PROFILE = 12'h200;
 
-    localparam logic [31:0] ID_VALUE        = 32'h4348_4E01;
+    // Rev B3 (release 1.2) reads 0x43484E02, every earlier revision 0x43484E01.
+    localparam logic [31:0] ID_VALUE        = 32'h4348_4E02;
     localparam logic [31:0] PROFILE_A_RESET = 32'hF8D2_0000;  // W 0, H1 63698
     localparam logic [31:0] PROFILE_B_RESET = 32'h3C33_B505;  // H2 46341, H3 15411
     localparam logic [31:0] CARRIER_MASK    = 32'h8007_71FF;
@@ -188,6 +189,8 @@
     int     extras_sent       = 0;
     int     burst_left        = 0;
     int     pause_sample      = -1;    // sample index that waits pause_cycles more
+    int     shift_sample      = -1;    // sample index that waits shift_cycles more
+    int     shift_cycles      = 0;
     int     pause_cycles      = 0;
 
     int     ready_offset     = 300;
@@ -440,6 +443,7 @@
         bit     acted;          // the open transfer has reached the core
         longint act_edge;
         int     read_value;
+        int     read_count;     // STALL_COUNT of a 0x010 read (release 1.2)
         bit     met_stall;      // the transfer's edge counted a stall
         bit     met_budget;     // the transfer's edge counted the 17th stall of a count
         int     locked_offset;  // edge of the last phase-locked write from its start, or -1
@@ -458,6 +462,7 @@
     bit     accepted_before  = 1'b0;
     bit     stall_before     = 1'b0;
     longint last_stall_edge  = -1;
+    longint stall_run_start  = -1;     // first edge of the current run of stalls at every edge
     bit     output_seen      = 1'b0;
     longint latency_floor    = 1;
     longint latency_ceiling  = LATENCY_OPEN;
@@ -488,13 +493,21 @@
     int monitor_reads       = 0;
     int monitor_exact_reads = 0;
     bit monitor_require_exact = 1'b0;
+    int monitor_count_reads       = 0;   // reads of STALL_COUNT (release 1.2)
+    int monitor_exact_count_reads = 0;
+    bit monitor_max_band   = 1'b0;       // the next 0x010 read may leave a band of STALL_MAX values
+    bit monitor_count_band = 1'b0;       // and of STALL_COUNT values
+    bit monitor_band_notes = 1'b1;       // print each STALL_COUNT band
 
     function automatic bit core_active();
         return (scan_mode === 1'b1) ? rst_n === 1'b1 : core_up();
     endfunction
 
-    function automatic longint unsigned monitor_key(input monitor_state_t state);
-        return {1'b0, 10'(state.count), 10'(state.maximum), state.budget, 12'(state.windows), state.acted,
+    typedef logic [79:0] monitor_key_t;
+
+    function automatic monitor_key_t monitor_key(input monitor_state_t state);
+        return {6'd0, 10'(state.read_count),
+                1'b0, 10'(state.count), 10'(state.maximum), state.budget, 12'(state.windows), state.acted,
                 10'(state.act_edge), 10'(state.read_value), state.met_stall, state.met_budget,
                 7'(state.locked_offset + 1)};
     endfunction
@@ -502,8 +515,8 @@
     // merge identical states
     function automatic void monitor_merge();
         monitor_state_t merged [$];
-        int at [longint unsigned];
-        longint unsigned key;
+        int at [monitor_key_t];
+        monitor_key_t key;
         int j;
         foreach (monitor_states[i]) begin
             key = monitor_key(monitor_states[i]);
@@ -642,8 +655,13 @@
             state.budget = budget_event;
         else
             state.budget = state.budget | budget_event;
-        if (act && access_kind == ACCESS_READ_MAX)
+        // A read acting at edge e returns the state after e's update: the core takes it at edge
+        // e + 1, before that edge's update, as STALL_COUNT (release 1.2) states. Both fields come
+        // from the one state, so a read never shows STALL_COUNT above STALL_MAX.
+        if (act && access_kind == ACCESS_READ_MAX) begin
             state.read_value = state.maximum;
+            state.read_count = state.count;
+        end
         if (act && access_kind == ACCESS_READ_STATUS)
             state.read_value = state.budget;
         return state;
@@ -670,7 +688,8 @@
         monitor_states_before = monitor_states;
         foreach (monitor_states[i]) begin
             parts.delete();
-            if (stall)
+            // A STALL_COUNT read needs the window starts up to its edge, stall or not.
+            if (stall || (may_act && access_kind == ACCESS_READ_MAX))
                 monitor_split(monitor_states[i], edge_cycle, parts);
             else
                 parts.push_back(monitor_states[i]);
@@ -715,8 +734,11 @@
             end
 
             stall_before = m_valid === 1'b1 && m_ready === 1'b0;
-            if (stall_before)
+            if (stall_before) begin
+                if (last_stall_edge != cycle)
+                    stall_run_start = cycle + 1;
                 last_stall_edge = cycle + 1;
+            end
         end
     end
 
@@ -733,6 +755,7 @@
     // transfer start
     function automatic void monitor_open(input bit write, input logic [11:0] addr, input logic [31:0] data);
         monitor_state_t added [$];
+        monitor_state_t parts [$];
         monitor_state_t state;
         if (access_kind != ACCESS_NONE)
             monitor_close(1'b0, 1'b0, 32'd0);
@@ -755,11 +778,19 @@
         // read of the last edge
         if (!access_locked && (access_kind == ACCESS_READ_MAX || access_kind == ACCESS_READ_STATUS)) begin
             foreach (monitor_states[i]) begin
-                state = monitor_states[i];
-                state.acted = 1'b1;
-                state.act_edge = cycle;
-                state.read_value = (access_kind == ACCESS_READ_MAX) ? state.maximum : state.budget;
-                added.push_back(state);
+                parts.delete();
+                if (access_kind == ACCESS_READ_MAX)
+                    monitor_split(monitor_states[i], cycle, parts);
+                else
+                    parts.push_back(monitor_states[i]);
+                foreach (parts[j]) begin
+                    state = parts[j];
+                    state.acted = 1'b1;
+                    state.act_edge = cycle;
+                    state.read_value = (access_kind == ACCESS_READ_MAX) ? state.maximum : state.budget;
+                    state.read_count = (access_kind == ACCESS_READ_MAX) ? state.count : 0;
+                    added.push_back(state);
+                end
             end
             foreach (added[i])
                 monitor_states.push_back(added[i]);
@@ -781,8 +812,13 @@
     function automatic void monitor_close(input bit done, input bit error, input logic [31:0] value);
         monitor_state_t kept [$];
         monitor_state_t matched [$];
+        monitor_state_t max_matched [$];
         int values [$];
+        int counts [$];
         int observed;
+        int observed_count;
+        longint band_low;
+        longint band_high;
         logic [63:0] offsets;
         string name;
         if (access_kind == ACCESS_NONE)
@@ -794,6 +830,17 @@
             return;
         end
 
+        // Release 1.2: every read of 0x010 has 0 in bits 31:26 and 15:10, and STALL_COUNT and
+        // STALL_MAX are read at one edge, so the count is never above the maximum. These hold
+        // whatever the model knows.
+        if (access_kind == ACCESS_READ_MAX && done && !error) begin
+            if (value[31:26] !== 6'd0 || value[15:10] !== 6'd0)
+                fail($sformatf("0x010 reads %08h, bits 31:26 and 15:10 must read 0", value));
+            if (value[25:16] > value[9:0])
+                fail($sformatf("0x010 reads %08h: STALL_COUNT %0d above STALL_MAX %0d", value,
+                               value[25:16], value[9:0]));
+        end
+
         if (!monitor_lost && done && !error && !access_reset_seen) begin
             foreach (monitor_states[i])
                 if (monitor_states[i].acted && monitor_states[i].act_edge <= cycle)
@@ -806,6 +853,7 @@
             if (access_kind == ACCESS_READ_MAX || access_kind == ACCESS_READ_STATUS) begin
                 name = (access_kind == ACCESS_READ_MAX) ? "STALL_MAX" : "STATUS.stall_budget";
                 observed = (access_kind == ACCESS_READ_MAX) ? int'(value[9:0]) : int'(value[STATUS_STALL_BUDGET]);
+                observed_count = int'(value[25:16]);
                 foreach (kept[i]) begin
                     bit known;
                     known = 1'b0;
@@ -818,15 +866,58 @@
                 monitor_reads++;
                 if (values.size() == 1)
                     monitor_exact_reads++;
-                else if (monitor_require_exact)
+                else if (monitor_require_exact && !(access_kind == ACCESS_READ_MAX && monitor_max_band))
                     fail($sformatf("%s read where the monitor model allows %s; the stimulus should leave one value",
                                    name, value_list(values)));
                 foreach (kept[i])
                     if (kept[i].read_value == observed)
-                        matched.push_back(kept[i]);
-                if (matched.size() == 0)
+                        max_matched.push_back(kept[i]);
+                if (max_matched.size() == 0)
                     fail($sformatf("%s reads %0d, the monitor model expects %s", name, observed, value_list(values)));
-                else
+
+                // STALL_COUNT (release 1.2) against the states that the STALL_MAX field leaves,
+                // so the two fields must come from one state, that is from one edge.
+                if (access_kind == ACCESS_READ_MAX) begin
+                    foreach (kept[i]) begin
+                        bit known;
+                        known = 1'b0;
+                        foreach (counts[j])
+                            known |= counts[j] == kept[i].read_count;
+                        if (!known)
+                            counts.push_back(kept[i].read_count);
+                    end
+                    counts.sort();
+                    monitor_count_reads++;
+                    if (counts.size() == 1)
+                        monitor_exact_count_reads++;
+                    else if (monitor_require_exact && !monitor_count_band)
+                        fail($sformatf("STALL_COUNT read where the monitor model allows %s; the stimulus should leave one value",
+                                       value_list(counts)));
+                    else if (monitor_count_band && monitor_band_notes)
+                        note($sformatf("STALL_COUNT band %s, read %0d", value_list(counts), observed_count));
+                    if (max_matched.size() > 0) begin
+                        counts.delete();
+                        foreach (max_matched[i]) begin
+                            bit known;
+                            known = 1'b0;
+                            foreach (counts[j])
+                                known |= counts[j] == max_matched[i].read_count;
+                            if (!known)
+                                counts.push_back(max_matched[i].read_count);
+                            if (max_matched[i].read_count == observed_count)
+                                matched.push_back(max_matched[i]);
+                        end
+                        counts.sort();
+                        if (matched.size() == 0) begin
+                            monitor_hull(band_low, band_high);
+                            fail($sformatf("STALL_COUNT reads %0d with STALL_MAX %0d, the monitor model expects %s (window starts %0d to %0d edges after the last sample)",
+                                           observed_count, observed, value_list(counts), band_low, band_high));
+                        end
+                    end
+                end else begin
+                    matched = max_matched;
+                end
+                if (matched.size() > 0)
                     kept = matched;
             end
 
@@ -857,6 +948,7 @@
             monitor_states[i].acted = 1'b0;
             monitor_states[i].act_edge = 0;
             monitor_states[i].read_value = 0;
+            monitor_states[i].read_count = 0;
             monitor_states[i].met_stall = 1'b0;
             monitor_states[i].met_budget = 1'b0;
         end
@@ -947,6 +1039,8 @@
             ending = "; model dropped";
         $display("NOTE monitor model: %0d reads checked, %0d against a single value; window starts %0d to %0d edges after the last sample%s",
                  monitor_reads, monitor_exact_reads, low, high, ending);
+        $display("NOTE monitor model: %0d STALL_COUNT reads checked, %0d against a single value",
+                 monitor_count_reads, monitor_exact_count_reads);
     endfunction
 
     // STALL CONTROL
@@ -1017,6 +1111,7 @@
     bit     lock_request  = 1'b0;
     longint lock_start_ps = 0;
     longint lock_anchor   = 0;
+    longint trial_anchor  = 0;     // anchor of the last same-edge trial's second write
 
     function automatic longint time_ps();
         return longint'($realtime * 1000.0);
@@ -1109,6 +1204,27 @@
             fail($sformatf("phase-locked %s %03h did not complete", write ? "write to" : "read of", addr));
     endtask
 
+    // A read of 0x010 whose setup phase starts at start_ps, a pclk edge with the reference
+    // phase. The model takes it as any read, at any edge of its span.
+    task automatic read_stall_max_at(input longint start_ps, output logic [31:0] value, output bit started);
+        longint step;
+        step = longint'(pclk_period_ns * 1000.0);
+        started = 1'b0;
+        value = 32'd0;
+        while (time_ps() < start_ps - step)
+            @(negedge pclk);
+        if (apb_busy || time_ps() != start_ps - step)
+            return;
+        monitor_max_band = 1'b1;
+        monitor_count_band = 1'b1;
+        monitor_band_notes = 1'b0;
+        apb_read(ADDR_STALL_MAX, value);
+        monitor_max_band = 1'b0;
+        monitor_count_band = 1'b0;
+        monitor_band_notes = 1'b1;
+        started = apb_result == APB_DONE && apb_err === 1'b0;
+    endtask
+
     // WINDOW TRACKING
 
     // BLOCK_COUNT is read back to back from a block's last sample until it counts the block,
@@ -1255,6 +1371,8 @@
                 idle--;
             if (j == pause_sample)
                 idle += pause_cycles;
+            if (j == shift_sample)
+                idle += shift_cycles;
             repeat (idle) begin
                 @(negedge clk);
                 s_valid = 1'b0;
@@ -1400,12 +1518,13 @@
                            value, expected));
     endtask
 
-    // STALL_MAX against the model
+    // STALL_MAX and STALL_COUNT against the model, which checks every read of 0x010 at the
+    // transfer's end, with bits 31:26 and 15:10 (release 1.2: STALL_COUNT is bits 25:16)
     task automatic apb_check_stall_max(input string name);
         logic [31:0] value;
         apb_read(ADDR_STALL_MAX, value);
-        if (apb_result == APB_DONE && value[31:10] !== 22'd0)
-            fail($sformatf("%s reads %08h, bits 31:10 set", name, value));
+        if (apb_result == APB_DONE && (value[31:26] !== 6'd0 || value[15:10] !== 6'd0))
+            fail($sformatf("%s reads %08h, bits 31:26 or 15:10 set", name, value));
     endtask
 
     task automatic check_stall_budget(input bit expected, input string name);
@@ -1811,8 +1930,27 @@
 
     // MONITOR CASES
 
-    task automatic check_stall_max(input int expected, input string name);
-        apb_check(ADDR_STALL_MAX, 32'(expected), name);
+    // A read of 0x010 with STALL_MAX (bits 9:0) and STALL_COUNT (bits 25:16, release 1.2)
+    // compared with the values that the case sets up, and always with the model. A negative
+    // expected value leaves that field to the model alone, which then allows a band of values
+    // where the ports cannot pin one (the comment at each such call says what the band rests on).
+    task automatic check_stall_max(input int expected_max, input int expected_count, input string name);
+        logic [31:0] value;
+        monitor_max_band = expected_max < 0;
+        monitor_count_band = expected_count < 0;
+        apb_read(ADDR_STALL_MAX, value);
+        monitor_max_band = 1'b0;
+        monitor_count_band = 1'b0;
+        if (apb_result != APB_DONE)
+            return;
+        if (expected_max >= 0 && value[9:0] !== 10'(expected_max))
+            fail($sformatf("%s: 0x010 reads %08h, STALL_MAX %0d, expected %0d", name, value, value[9:0],
+                           expected_max));
+        if (expected_count >= 0 && value[25:16] !== 10'(expected_count))
+            fail($sformatf("%s: 0x010 reads %08h, STALL_COUNT %0d, expected %0d", name, value, value[25:16],
+                           expected_count));
+        if (value[31:26] !== 6'd0 || value[15:10] !== 6'd0)
+            fail($sformatf("%s: 0x010 reads %08h, bits 31:26 or 15:10 set", name, value));
     endtask
 
     task automatic presetn_pulse();
@@ -1834,14 +1972,16 @@
             fail("no window with room for 16 stalls");
         end else begin
             stall_burst(STALL_LIMIT);
-            check_stall_max(STALL_LIMIT, "STALL_MAX after a window with 16 stalls");
+            // the only stalls of this window and of the run so far: STALL_COUNT in mid-window
+            check_stall_max(STALL_LIMIT, STALL_LIMIT, "STALL_MAX and STALL_COUNT after a window with 16 stalls");
             check_stall_budget(1'b0, "window with 16 stalls");
             wait_next_window(440, cycle + 6000, found);
             if (!found) begin
                 fail("no next window with room for 17 stalls");
             end else begin
                 stall_burst(STALL_LIMIT + 1);
-                check_stall_max(STALL_LIMIT + 1, "STALL_MAX right after the 17th stall");
+                // the next window's count restarted at its start, before the burst
+                check_stall_max(STALL_LIMIT + 1, STALL_LIMIT + 1, "STALL_MAX and STALL_COUNT right after the 17th stall");
                 check_stall_budget(1'b1, "right after the 17th stall");
             end
         end
@@ -1860,10 +2000,15 @@
             apb_write(ADDR_STATUS, 32'd1 << STATUS_STALL_BUDGET);
             check_stall_budget(1'b0, "after writing 1 to stall_budget");
             stall_burst(10);
-            apb_write(ADDR_STALL_MAX, 32'h0000_03FF);
-            check_stall_max(0, "STALL_MAX after a write in mid-window");
+            // STALL_COUNT in mid-window: m_ready is high but for the burst, and the window has
+            // room, so the count is 10. STALL_MAX holds the long stall of phase two, whose
+            // window starts the model knows only as a band.
+            check_stall_max(-1, 10, "STALL_COUNT after 10 stalls in mid-window");
+            // ones in bits 25:16 too, which a write ignores
+            apb_write(ADDR_STALL_MAX, 32'hFFFF_FFFF);
+            check_stall_max(0, 0, "STALL_MAX and STALL_COUNT after a write in mid-window");
             stall_burst(STALL_LIMIT);
-            check_stall_max(STALL_LIMIT, "STALL_MAX after a write in mid-window and 16 more stalls");
+            check_stall_max(STALL_LIMIT, STALL_LIMIT, "STALL_MAX and STALL_COUNT after a write in mid-window and 16 more stalls");
             check_stall_budget(1'b0, "10 stalls, a STALL_MAX write and 16 stalls in one window");
         end
         monitor_require_exact = 1'b0;
@@ -1880,12 +2025,14 @@
         end else begin
             stall_burst(9);
             presetn_pulse();
-            check_stall_max(9, "STALL_MAX in the first transfer after presetn");
+            // presetn alone keeps the count: STALL_COUNT reads the 9 stalls in the first transfer
+            check_stall_max(9, 9, "STALL_MAX and STALL_COUNT in the first transfer after presetn");
             check_stall_budget(1'b0, "after presetn, 9 stalls in the window");
             stall_burst(8);
             check_stall_budget(1'b1, "8 more stalls in the window across presetn");
             presetn_pulse();
-            check_stall_max(STALL_LIMIT + 1, "STALL_MAX in the first transfer after a second presetn");
+            check_stall_max(STALL_LIMIT + 1, STALL_LIMIT + 1,
+                            "STALL_MAX and STALL_COUNT in the first transfer after a second presetn");
             check_stall_budget(1'b1, "after a second presetn");
         end
         monitor_require_exact = 1'b0;
@@ -1995,6 +2142,7 @@
             note($sformatf("same-edge trial: the target moved %0d times for output at the first counted stall", moves));
         if (quiet_after)
             plan_ready(target, target + 60, 1'b1);
+        trial_anchor = anchor_target;
 
         apb_transfer_locked(start_target, anchor_target, 1'b1, addr, data, started);
         if (!started || !access_met_stall)
@@ -2002,6 +2150,43 @@
         lined_up = (counted == STALL_LIMIT) ? access_met_budget : 1'b1;
     endtask
 
+    // STALL_COUNT read at a chosen distance from a write on a counted stall (release 1.2)
+    //
+    // The last trial's write to 0x010 met a stall at its edge and stalls are held on, so the count
+    // is 1 after the write's edge and rises by one at every edge. A read started with the same
+    // phase is taken the same number of edges after its start as the write, as the bench assumes
+    // for its phase-locked writes, here for a read and a write alike. The read then returns the
+    // stalls counted at the edges before its own, which is the distance between the two starts:
+    // a read that showed the stall of its own edge would read one more.
+    task automatic read_at_write_distance(input string name);
+        longint start_r;
+        longint anchor_r;
+        longint run_start;
+        logic [31:0] value;
+        bit started;
+        int offset;
+        int expected;
+        if (!phase_offset(offset))
+            return;
+        run_start = stall_run_start;
+        if (run_start < 0 || run_start > trial_anchor + offset - 1 || last_stall_edge != cycle) begin
+            fail($sformatf("%s: stalls not held since the write's edge", name));
+            return;
+        end
+        find_phase_anchor(cycle + 2, 0, start_r, anchor_r);
+        read_stall_max_at(start_r, value, started);
+        if (!started || stall_run_start != run_start || last_stall_edge != cycle) begin
+            fail($sformatf("%s: read did not complete under held stalls", name));
+            return;
+        end
+        expected = int'(anchor_r - trial_anchor);
+        if (value[25:16] !== 10'(expected) || value[9:0] !== 10'(expected))
+            fail($sformatf("%s: 0x010 reads %08h (STALL_MAX %0d, STALL_COUNT %0d), expected %0d in both, the edges between the write and the read",
+                           name, value, value[9:0], value[25:16], expected));
+        else
+            note($sformatf("%s: %0d in both fields, %0d edges after the write", name, expected, expected));
+    endtask
+
     // hold in a window with room
     task automatic hold_in_window(input longint needed, output bit found);
         int started_all;
@@ -2040,10 +2225,12 @@
             calibrate_phase(known);
         if (found && known) begin
             clear_budget_held();
-            same_edge_trial(ADDR_STALL_MAX, 32'h0000_0155, STALL_LIMIT, 1'b1, lined_up);
+            // ones in bits 25:16, which the write ignores
+            same_edge_trial(ADDR_STALL_MAX, 32'h0155_0155, STALL_LIMIT, 1'b1, lined_up);
             if (!lined_up)
                 fail("STALL_MAX write not on the 17th stall of the count");
-            check_stall_max(1, "STALL_MAX after a write on a counted stall");
+            // the stall counted at the write's edge is the first after the clear, in both fields
+            check_stall_max(1, 1, "STALL_MAX and STALL_COUNT after a write on a counted stall");
             check_stall_budget(1'b0, "STALL_MAX write on the 17th stall");
             @(negedge clk);
             cancel_plan(cycle + 2);
@@ -2054,10 +2241,12 @@
         hold_in_window(360, found);
         if (found && known) begin
             clear_budget_held();
-            same_edge_trial(ADDR_STALL_MAX, 32'h0000_02AA, STALL_LIMIT + 1, 1'b0, lined_up);
+            same_edge_trial(ADDR_STALL_MAX, 32'h02AA_02AA, STALL_LIMIT + 1, 1'b0, lined_up);
             if (!lined_up)
                 fail("STALL_MAX write not one edge after the 17th stall");
             check_stall_budget(1'b1, "STALL_MAX write one edge after the 17th stall");
+            // stalls held on since the write: both fields count the edges from it to the read
+            read_at_write_distance("STALL_MAX and STALL_COUNT under held stalls after a write on a counted stall");
 
             // STATUS write on and after the 17th
             clear_budget_held();
@@ -2089,13 +2278,21 @@
             window_position(started_all, started_any, room);
             window = started_all;
             apb_write(ADDR_STALL_MAX, 32'd0);
+
+            // STALL_COUNT in mid-window under held stalls: both fields count the edges from the
+            // write's edge to the read's, which the ports show only as the spans of the two
+            // transfers, so the model checks the band and that the fields come from one edge.
+            repeat (200) @(negedge clk);
+            check_stall_max(-1, -1, "STALL_MAX and STALL_COUNT under held stalls in mid-window");
+
             count_range(low, high);
             while (low < STALL_SATURATION && cycle < watchdog_end) begin
                 @(negedge clk);
                 count_range(low, high);
             end
             repeat (60) @(negedge clk);
-            check_stall_max(STALL_SATURATION, "STALL_MAX after more than 1023 held stalls");
+            // both fields stop at 1023
+            check_stall_max(STALL_SATURATION, STALL_SATURATION, "STALL_MAX and STALL_COUNT after more than 1023 held stalls");
             check_stall_budget(1'b1, "more than 1023 held stalls");
             apb_check(ADDR_BLOCKS, 32'(window), "BLOCK_COUNT in the stretched window");
             clear_budget_held();
@@ -2108,9 +2305,12 @@
             end else begin
                 repeat (STALL_LIMIT + 24) @(negedge clk);
                 window_position(started_all, started_any, room);
-                if (started_any != window || room < 40)
-                    fail("no room to read stall_budget between the block's last sample and its window");
+                if (started_any != window || room < 80)
+                    fail("no room to read stall_budget and 0x010 between the block's last sample and its window");
                 check_stall_budget(1'b0, "stalls held after the block's last sample, before its window");
+                // the window stretches until the block completes, so the count stays at 1023
+                check_stall_max(STALL_SATURATION, STALL_SATURATION,
+                                "STALL_MAX and STALL_COUNT after the block's last sample, before its window");
 
                 // past the window start and its 17th stall
                 while (started_all == window && cycle < watchdog_end) begin
@@ -2119,7 +2319,12 @@
                 end
                 repeat (STALL_LIMIT + 4) @(negedge clk);
                 check_stall_budget(1'b1, "17 stalls held into the next window");
-                check_stall_max(STALL_SATURATION, "STALL_MAX in the next window");
+                // Right after stall_budget sets, STALL_COUNT counts the edges from the window
+                // start to the read's edge. The window start is known only as the model's band of
+                // latencies after the block's last sample (narrowed by the BLOCK_COUNT, output and
+                // monitor reads), and the read's edge only as the span of the transfer, so the
+                // count is checked against the band. STALL_MAX keeps 1023.
+                check_stall_max(STALL_SATURATION, -1, "STALL_MAX and STALL_COUNT in the next window, after stall_budget");
             end
         end
         stall_hold = 1'b0;
@@ -2136,12 +2341,126 @@
             fail("no window with room for stalls before the core reset");
         end else begin
             stall_burst(20);
-            check_stall_max(20, "STALL_MAX before the core reset");
+            check_stall_max(20, 20, "STALL_MAX and STALL_COUNT before the core reset");
             check_stall_budget(1'b1, "20 stalls before the core reset");
         end
         monitor_require_exact = 1'b0;
     endtask
 
+    // STALL_COUNT read at the edge at which the count restarts (release 1.2)
+    //
+    // Such a read returns the count of the window that ends there. Neither that edge nor the edge at
+    // which the core takes a read shows at the ports, so the case builds the meeting from three
+    // things, and the check rests on them:
+    // - with a stall at every edge, a read returns the number of edges from its window's start to
+    //   its own edge (the stall of the edge before the start is the first of the window);
+    // - two reads started at pclk edges with the same phase to clk are taken the same number of clk
+    //   edges after their start, as the bench assumes for its phase-locked writes;
+    // - a window starts a fixed number of edges after its block's last sample, so input held back
+    //   by g cycles moves the later window starts by g edges.
+    // Read A gives its distance to a window start. The input is then held back so that a later
+    // window start falls on the edge of read B, which must return the whole count of the window
+    // that ends there, never the 0 of the restarted count. The model checks both reads as any other.
+    task automatic monitor_restart_edge_read();
+        int started_all;
+        int started_any;
+        longint room;
+        longint low;
+        longint high;
+        longint give_up;
+        longint start_a;
+        longint anchor_a;
+        longint start_b;
+        longint anchor_b;
+        longint run_start;
+        longint end_t;      // last sample edge of block t without the shift
+        longint gap;
+        logic [31:0] value;
+        bit started;
+        int x;              // block whose window read A falls in
+        int t;              // block whose window start read B meets
+        int k_a;
+        int expected;
+
+        // read A in a window that started with stalls held since the edge before it
+        give_up = cycle + 1500;
+        x = -1;
+        while (cycle < give_up) begin
+            @(negedge clk);
+            window_position(started_all, started_any, room);
+            monitor_hull(low, high);
+            if (stall_run_start >= 0 && last_stall_edge == cycle && started_all == started_any && started_all > 0
+                && room >= 60 && block_end_edge[started_all - 1] + low - 1 >= stall_run_start) begin
+                x = started_all - 1;
+                break;
+            end
+        end
+        if (x < 0) begin
+            fail("no window that starts under held stalls for the restart-edge read");
+            return;
+        end
+        run_start = stall_run_start;
+        find_phase_anchor(cycle + 2, 0, start_a, anchor_a);
+        read_stall_max_at(start_a, value, started);
+        k_a = int'(value[25:16]);
+        if (!started || stall_run_start != run_start || last_stall_edge != cycle) begin
+            fail("restart-edge read: read A did not complete under held stalls");
+            return;
+        end
+        if (k_a < 1 || k_a > 400) begin
+            fail($sformatf("restart-edge read: STALL_COUNT %0d under held stalls just after a window start", k_a));
+            return;
+        end
+
+        // the first block that the input can still move, with a few samples to spare
+        t = block_end_edge.size();
+        if (t < 1 || input_mode != INPUT_STEADY || extras_planned != 0) begin
+            fail("restart-edge read needs steady input and a block end before it");
+            return;
+        end
+        end_t = block_end_edge[t - 1] + 512;
+        if (samples_sent + 6 > 511 + 256 * t) begin
+            t++;
+            end_t += 512;
+        end
+
+        // read B at the window start of block t: R_B - R_A = anchor_b - anchor_a, and the
+        // window start is (R_A - k_a) + (E_t - E_x)
+        find_phase_anchor(anchor_a - k_a + (end_t - block_end_edge[x]), 0, start_b, anchor_b);
+        gap = anchor_b - (anchor_a - k_a + (end_t - block_end_edge[x]));
+        if (gap < 0 || gap > 300 || samples_sent + 4 > 511 + 256 * t) begin
+            fail($sformatf("restart-edge read: no shift of the input fits (gap %0d)", gap));
+            return;
+        end
+        shift_cycles = int'(gap);
+        shift_sample = samples_sent + 2;
+        if (stall_to < anchor_b + 100)
+            stall_to = anchor_b + 100;
+
+        while (block_end_edge.size() <= t && cycle < anchor_b)
+            @(negedge clk);
+        shift_sample = -1;
+        if (block_end_edge.size() <= t || block_end_edge[t] != end_t + gap) begin
+            fail($sformatf("restart-edge read: block %0d ended at edge %0d, not at %0d", t,
+                           (block_end_edge.size() > t) ? block_end_edge[t] : -1, end_t + gap));
+            return;
+        end
+        read_stall_max_at(start_b, value, started);
+        if (!started || stall_run_start != run_start || last_stall_edge != cycle) begin
+            fail("restart-edge read: read B did not complete under held stalls");
+            return;
+        end
+        expected = int'(block_end_edge[t] - block_end_edge[t - 1]);
+        if (expected > STALL_SATURATION)
+            expected = STALL_SATURATION;
+        if (value[25:16] !== 10'(expected))
+            fail($sformatf("STALL_COUNT read at the edge at which the count restarts reads %0d, expected %0d, the count of the window that ends there (read A %0d edges after the previous start)",
+                           value[25:16], expected, k_a));
+        else
+            note($sformatf("STALL_COUNT read at a window start: %0d, the count of the ending window (read A %0d edges after a start, input held back %0d cycles)",
+                           value[25:16], k_a, gap));
+    endtask
+
     // RUN STEPS
 
     task automatic bring_up();
@@ -2548,6 +2867,8 @@
         stall_from = cycle + 4;
         stall_to = stall_from + 2000;
         note($sformatf("m_ready held low from cycle %0d to %0d", stall_from, stall_to));
+        // the stall may be held longer for a read at the edge at which the count restarts
+        monitor_restart_edge_read();
         while (cycle < stall_to)
             @(posedge clk);
 
@@ -2854,7 +3175,8 @@
         // for a clk edge. The core samples the request low at E3 and sees it through its
         // synchronizer at E4, samples it high at E5 at the earliest, sees it at E6 and sets the
         // acknowledge at E7, so pready cannot come before the seventh edge after the release.
-        apb_check(ADDR_STALL_MAX, 32'd0, "STALL_MAX in the first transfer after the core reset");
+        // the core reset clears both fields: STALL_COUNT reads 0 although stalls were held into it
+        check_stall_max(0, 0, "STALL_MAX and STALL_COUNT in the first transfer after the core reset");
         if (apb_result == APB_DONE && release_edges < 7)
             fail($sformatf("first transfer after the core reset ended at clk edge %0d after the release",
                            release_edges));
@@ -2932,7 +3254,7 @@
         apb_check(ADDR_STATUS, 32'd0, "STATUS");
         apb_check(ADDR_OVERRUN, 32'd0, "OVERRUN_COUNT");
         apb_check(ADDR_BLOCKS, 32'd0, "BLOCK_COUNT");
-        apb_check(ADDR_STALL_MAX, 32'd0, "STALL_MAX");
+        apb_check(ADDR_STALL_MAX, 32'd0, "STALL_MAX and STALL_COUNT");
         for (int n = 0; n < 32; n++)
             apb_check(carrier_addr(n), 32'd0, "CARRIER reset value");
         for (int p = 0; p < 8; p++) begin
@@ -2946,8 +3268,9 @@
         apb_check(ADDR_ID, ID_VALUE, "ID after a write");
         apb_write(ADDR_BLOCKS, 32'h0000_0055);
         apb_check(ADDR_BLOCKS, 32'd0, "BLOCK_COUNT after a write");
+        // STALL_COUNT (bits 25:16) is read only: the ones written there read back 0
         apb_write(ADDR_STALL_MAX, 32'hFFFF_FFFF);
-        apb_check(ADDR_STALL_MAX, 32'd0, "STALL_MAX after a write of ones");
+        apb_check(ADDR_STALL_MAX, 32'd0, "STALL_MAX and STALL_COUNT after a write of ones");
         apb_check(ADDR_STALL_MAX | 12'h003, 32'd0, "STALL_MAX with address bits 1:0 set");
         apb_expect_error(1'b0, 12'h014, "unmapped");
         apb_expect_error(1'b0, 12'h0FC, "unmapped");
