// Unit check of the APB register bridge against presetn falling at any time.
`timescale 1ns / 1ps

module apb_reset_tb;

    localparam realtime PCLK_PERIOD = 25.0;
    localparam realtime WINDOW = 1.0;       // setup window of the load registers, before each pclk edge
    localparam realtime DRIVE_DELAY = 1.0;  // master outputs after the pclk edge
    localparam int TIMEOUT = 64;            // pclk edges in the access phase before a transfer counts as hung

    // CLOCKS

    logic    clk = 1'b0;
    logic    pclk = 1'b0;
    real     clk_period = 8.85;
    realtime edge_time;                // the next rising pclk edge, or the current one until pclk rises
    realtime reset_edge = -1.0;        // presetn falls at this edge, ahead of the pclk processes
    logic    presetn = 1'b0;
    logic    kick = 1'b0;

    initial begin
        void'($value$plusargs("clk_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // Each nonblocking round lets one level of the asynchronous clears settle.
    task automatic settle_deltas();
        repeat (8) begin
            kick <= ~kick;
            @(kick);
        end
    endtask

    // A reset placed at an edge is driven and settled before pclk rises, so the transfer
    // logic is already cleared when the edge is sampled.
    initial begin
        edge_time = PCLK_PERIOD;
        forever begin
            #(edge_time - $realtime);
            if (reset_edge >= 0.0 && $realtime - reset_edge < 0.0001 && reset_edge - $realtime < 0.0001) begin
                reset_edge = -1.0;
                presetn = 1'b0;
                settle_deltas();
            end
            edge_time += PCLK_PERIOD;
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
        end
    end

    // DEVICE

    logic        rst_n = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;

    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        acc_valid;
    wire        acc_write;
    wire [11:2] acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    wire        acc_error;

    apb_bridge dut (
        .pclk      (pclk),
        .presetn   (presetn),
        .scan_mode (1'b0),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .clk       (clk),
        .rst_n     (rst_n),
        .acc_valid (acc_valid),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_rdata (acc_rdata),
        .acc_error (acc_error)
    );

    // REGISTER MAP

    function automatic string register_name(logic [11:2] word);
        logic [11:0] address = {word, 2'b00};
        if (address == 12'h000) return "ID";
        if (address == 12'h004) return "STATUS";
        if (address == 12'h008) return "OVERRUN_COUNT";
        if (address == 12'h00C) return "BLOCK_COUNT";
        if (address == 12'h010) return "STALL_MAX";
        if (address >= 12'h100 && address < 12'h180) return $sformatf("CARRIER[%0d]", (address - 12'h100) / 4);
        if (address >= 12'h200 && address < 12'h240)
            return $sformatf("PROFILE_%s[%0d]", address[2] ? "B" : "A", (address - 12'h200) / 8);
        return "";
    endfunction

    function automatic bit read_only(logic [11:2] word);
        return word == 10'h000 || word == 10'h003;
    endfunction

    function automatic string register_text(logic [11:2] word);
        string name = register_name(word);
        return $sformatf("%s (0x%03h)", name == "" ? "unmapped" : name, {word, 2'b00});
    endfunction

    function automatic string access_text(logic write, logic [11:2] word, logic [31:0] data);
        if (write === 1'b1) return $sformatf("write of 0x%08h to %s", data, register_text(word));
        if (write === 1'b0) return $sformatf("read of %s", register_text(word));
        return $sformatf("access of unknown direction to %s", register_text(word));
    endfunction

    // RECORD OF TRANSFERS

    typedef struct {
        logic        write;
        logic [11:2] word;
        logic [31:0] data;
        int          performed;  // times the core performed it
        bit          answered;   // the master saw pready for it
    } transfer_t;

    transfer_t issued [$];
    int current = -1;  // transfer on the bus
    int faults = 0;

    function automatic void fail(string text);
        faults++;
        $error("%s", text);
    endfunction

    function automatic bit same_access(transfer_t record, logic write, logic [11:2] word, logic [31:0] data);
        return record.write === write && record.word === word && (write !== 1'b1 || record.data === data);
    endfunction

    // CORE MODEL

    logic [31:0] model_regs [0:1023];
    int core_accesses = 0;

    assign acc_rdata = model_regs[acc_addr];
    assign acc_error = register_name(acc_addr) == "";

    // The newest transfer with the same words that is neither performed nor answered takes
    // the access. A transfer dropped by presetn stays open, because its request may already
    // be on its way to the core.
    function automatic void core_access(logic write, logic [11:2] word, logic [31:0] data);
        int repeated = -1;
        int refused_id = -1;
        core_accesses++;
        for (int id = issued.size() - 1; id >= 0; id--) begin
            if (same_access(issued[id], write, word, data)) begin
                if (issued[id].performed == 0 && !issued[id].answered) begin
                    issued[id].performed = 1;
                    return;
                end
                if (issued[id].performed > 0 && repeated < 0) repeated = id;
                if (issued[id].performed == 0 && refused_id < 0) refused_id = id;
            end
        end
        if (repeated >= 0) begin
            issued[repeated].performed++;
            fail($sformatf("%0.3f ns: the core performed transfer %0d a second time: %s",
                           $realtime, repeated, access_text(write, word, data)));
        end else if (refused_id >= 0) begin
            fail($sformatf("%0.3f ns: the core performed transfer %0d after the master saw it end with pslverr: %s",
                           $realtime, refused_id, access_text(write, word, data)));
        end else begin
            fail($sformatf("%0.3f ns: the core performed a %s, not issued by the master",
                           $realtime, access_text(write, word, data)));
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int word = 0; word < 1024; word++) model_regs[word] <= 32'd0;
        end else if (acc_valid === 1'b1) begin
            core_access(acc_write, acc_addr, acc_wdata);
            if (acc_write === 1'b1 && !acc_error && !read_only(acc_addr)) model_regs[acc_addr] <= acc_wdata;
        end else if (acc_valid !== 1'b0) begin
            fail($sformatf("%0.3f ns: acc_valid is %b out of core reset", $realtime, acc_valid));
        end
    end

    // APB MASTER

    // The master is reset by presetn on its own pclk edges, so its outputs change only after
    // an edge. It drops a transfer at the first edge that sees presetn low and starts the next
    // one in the first cycle after presetn is seen high again.
    localparam int COMPLETED = 0;
    localparam int ABANDONED = 1;
    localparam int HUNG = 2;

    int completed = 0;
    int refused = 0;
    int abandoned = 0;
    int first_cycle_accesses = 0;
    bit after_reset = 1'b0;

    task automatic drive_idle();
        #DRIVE_DELAY;
        psel = 1'b0;
        penable = 1'b0;
        current = -1;
    endtask

    task automatic wait_reset_end();
        while (presetn !== 1'b1) @(posedge pclk);
        after_reset = 1'b1;
    endtask

    task automatic idle_cycles(int cycles);
        drive_idle();
        if (cycles > 0) after_reset = 1'b0;
        repeat (cycles) @(posedge pclk);
        if (presetn !== 1'b1) wait_reset_end();
    endtask

    function automatic void check_completion(int id);
        transfer_t record = issued[id];
        issued[id].answered = 1'b1;
        if (pslverr === 1'b1) begin
            refused++;
            return;
        end
        completed++;
        if (pslverr !== 1'b0) fail($sformatf("%0.3f ns: pslverr is %b at pready", $realtime, pslverr));
        if (record.performed != 1)
            fail($sformatf("%0.3f ns: transfer %0d (%s) completed without error, but the core performed it %0d times",
                           $realtime, id, access_text(record.write, record.word, record.data), record.performed));
        if (!record.write && prdata !== model_regs[record.word])
            fail($sformatf("%0.3f ns: %s returned 0x%08h, the core holds 0x%08h",
                           $realtime, access_text(record.write, record.word, record.data), prdata, model_regs[record.word]));
    endfunction

    // Called at a pclk edge. Returns at the edge that ends the transfer, with psel still high
    // after a completion so that the next transfer can follow back to back.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output int result);
        int id = issued.size();
        int waited = 0;

        issued.push_back('{write: write, word: address[11:2], data: data, performed: 0, answered: 1'b0});
        #DRIVE_DELAY;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        current = id;
        if (after_reset) first_cycle_accesses++;
        after_reset = 1'b0;

        @(posedge pclk);
        if (presetn !== 1'b1) begin
            abandoned++;
            drive_idle();
            wait_reset_end();
            result = ABANDONED;
            return;
        end
        #DRIVE_DELAY;
        penable = 1'b1;

        forever begin
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                abandoned++;
                drive_idle();
                wait_reset_end();
                result = ABANDONED;
                return;
            end
            if (pready === 1'b1) begin
                check_completion(id);
                result = COMPLETED;
                return;
            end
            if (++waited > TIMEOUT) begin
                fail($sformatf("%0.3f ns: transfer %0d (%s) got no pready in %0d cycles",
                               $realtime, id, access_text(write, address[11:2], data), TIMEOUT));
                drive_idle();
                result = HUNG;
                return;
            end
        end
    endtask

    // A transfer that must complete without error, for the directed cases.
    task automatic served(input logic write, input logic [11:0] address, input logic [31:0] data);
        int result;
        transfer(write, address, data, result);
        if (result != COMPLETED || pslverr !== 1'b0)
            fail($sformatf("%0.3f ns: %s was not served (result %0d, pslverr %b)",
                           $realtime, access_text(write, address[11:2], data), result, pslverr));
    endtask

    // SETUP WINDOW

    // A change of these nets in the window can reach their loads on different sides of the
    // edge. A zero-delay run cannot split the loads, so the effect of a split is derived.
    wire [10:0] watched = {dut.start, dut.finish, dut.leftover, dut.idle, dut.access, dut.settle,
                           dut.core_alive, dut.core_ready, dut.active, dut.ack_apb};
    localparam int ACCESS = 6;
    localparam int SETTLE_1 = 5;
    localparam int CORE_ALIVE = 3;
    localparam int CORE_READY = 2;
    localparam int ACTIVE = 1;
    localparam int ACK_APB = 0;
    string watched_names [11] = '{"ack_apb", "active", "core_ready", "core_alive", "settle[0]", "settle[1]",
                                  "access", "idle", "leftover", "finish", "start"};

    bit         window_armed = 1'b0;
    logic [10:0] watched_last;
    logic [10:0] window_changed = '0;
    realtime    change_time [11];
    logic [10:0] start_watched;  // values at the start of the window
    logic       start_request;
    logic       start_psel;
    logic       start_penable;
    logic       start_pready;
    int         edges_checked = 0;
    int         window_faults = 0;

    always @(watched) begin
        if (window_armed && $realtime > edge_time - WINDOW) begin
            for (int bit_index = 0; bit_index < 11; bit_index++) begin
                if (watched[bit_index] !== watched_last[bit_index] && !window_changed[bit_index]) begin
                    window_changed[bit_index] = 1'b1;
                    change_time[bit_index] = $realtime;
                end
            end
        end
        watched_last = watched;
    end

    always @(posedge pclk) begin
        #(PCLK_PERIOD - WINDOW);
        start_watched = watched;
        start_request = dut.request;
        start_psel = psel;
        start_penable = penable;
        start_pready = pready;
    end

    // Each net may have kept or taken its new value at a load, so a decoded condition can be
    // seen as 1 (or 0) if some mix of old and new inputs gives it.
    typedef struct packed {
        bit can_0;
        bit can_1;
    } span_t;

    function automatic span_t span(logic old_value, logic new_value);
        return '{can_0: old_value !== 1'b1 || new_value !== 1'b1, can_1: old_value !== 1'b0 || new_value !== 1'b0};
    endfunction

    function automatic span_t span_and(span_t a, span_t b);
        return '{can_0: a.can_0 | b.can_0, can_1: a.can_1 & b.can_1};
    endfunction

    function automatic span_t span_not(span_t a);
        return '{can_0: a.can_1, can_1: a.can_0};
    endfunction

    // The decode may use a registered copy of pready rather than the port, so its pready term
    // is read through access in the access phase. Outside that phase pready is low.
    function automatic logic ready_term(logic psel_value, logic penable_value, logic access_value, logic pready_value);
        return (psel_value && penable_value) ? access_value : !pready_value;
    endfunction

    function automatic string split_effect();
        span_t settle_span = span(start_watched[SETTLE_1], watched[SETTLE_1]);
        span_t alive_span = span(start_watched[CORE_ALIVE], watched[CORE_ALIVE]);
        span_t ready_span = span(start_watched[CORE_READY], watched[CORE_READY]);
        span_t active_span = span(start_watched[ACTIVE], watched[ACTIVE]);
        span_t ack_span = span(start_watched[ACK_APB], watched[ACK_APB]);
        span_t request_span = span(start_request, dut.request);
        span_t psel_span = span(start_psel, psel);
        span_t term_span = span(ready_term(start_psel, start_penable, start_watched[ACCESS], start_pready),
                                ready_term(psel, penable, watched[ACCESS], pready));
        span_t idle_span = span_and(span_and(span_and(settle_span, alive_span), span_and(ready_span, span_not(request_span))),
                                    span_not(active_span));
        span_t start_span = span_and(span_and(idle_span, psel_span), span_and(term_span, span_not(ack_span)));
        span_t finish_span = span_and(span_and(settle_span, alive_span), span_and(active_span, ack_span));
        span_t leftover_span = span_and(span_and(span_and(settle_span, alive_span), span_not(active_span)),
                                        span_and(request_span, ack_span));
        string effect = "";
        logic [11:2] held_word = dut.held_addr;
        logic [31:0] held_data = dut.held_wdata;
        logic        held_write = dut.held_write;

        if (start_span.can_0 && start_span.can_1) begin
            string bus_text;
            int match = -1;

            // request from start = 1, the held words from start = 0
            effect = $sformatf("request may rise while the held words keep %s", access_text(held_write, held_word, held_data));
            bus_text = current >= 0 ? access_text(pwrite, paddr[11:2], pwdata) : "nothing";
            if (current >= 0 && same_access(issued[current], held_write, held_word, held_data)) begin
                if (issued[current].performed > 0)
                    effect = {effect, $sformatf(", the master's transfer %0d, which the core already performed: performed a second time",
                                                current)};
                else
                    effect = {effect, $sformatf(", the master's own transfer %0d", current)};
            end else begin
                effect = {effect, $sformatf(", not issued by the master (the bus holds %s)", bus_text)};
                foreach (issued[id])
                    if (issued[id].performed > 0 && same_access(issued[id], held_write, held_word, held_data)) match = id;
                if (match >= 0) effect = {effect, $sformatf("; the core already performed these words for transfer %0d", match)};
            end
            if (current >= 0 && held_write !== pwrite)
                effect = {effect, "; the direction may also be the bus's"};
            if (current >= 0 && held_word !== paddr[11:2])
                effect = {effect, $sformatf("; address bits 0x%03h may also be the bus's", {held_word ^ paddr[11:2], 2'b00})};
            if (current >= 0 && (held_write || pwrite) && held_data !== pwdata)
                effect = {effect, $sformatf("; data bits 0x%08h may also be the bus's", held_data ^ pwdata)};
        end
        if (finish_span.can_0 && finish_span.can_1)
            effect = {effect, effect == "" ? "" : "; ", "finish may split, so request, active and pready may disagree after the edge"};
        if (leftover_span.can_0 && leftover_span.can_1)
            effect = {effect, effect == "" ? "" : "; ", "leftover may split, so request may stay raised or fall"};
        if (effect == "")
            effect = "start, finish and leftover keep one value in every mix of old and new inputs";
        return effect;
    endfunction

    // The transfer logic may run on for two edges after presetn falls, so a transfer can still
    // be taken at an edge that sees presetn low. The master drops psel at the first such edge,
    // so only that edge is reached. This is counted, not judged.
    int starts_in_reset = 0;

    always @(posedge pclk) begin
        if (window_armed) begin
            edges_checked++;
            if (presetn === 1'b0 && dut.start === 1'b1) starts_in_reset++;
            if (window_changed != 0) begin
                string moved;
                moved = "";
                for (int bit_index = 10; bit_index >= 0; bit_index--) begin
                    if (window_changed[bit_index])
                        moved = {moved, moved == "" ? "" : ", ",
                                 $sformatf("%s %b->%b at %0.3f ns", watched_names[bit_index], start_watched[bit_index],
                                           watched[bit_index], change_time[bit_index])};
                end
                window_faults++;
                fail($sformatf("%0.3f ns: within %0.1f ns before this pclk edge %s. Derived, not simulated: %s",
                               $realtime, WINDOW, moved, split_effect()));
            end
        end
        window_changed = '0;
    end

    // RESETS

    int resets = 0;
    int resets_at_edge = 0;
    int resets_in_window = 0;
    int resets_in_cycle = 0;
    int resets_on_start = 0;     // start was high when presetn fell
    int resets_on_pready = 0;    // pready was high when presetn fell

    // An offset of 0 places the fall at the edge itself, ahead of the pclk processes.
    task automatic drop_reset(realtime target, realtime offset);
        realtime lead = offset == 0.0 ? 0.5 : offset;
        if (target - lead < $realtime) $fatal(1, "presetn placed at %0.3f ns, in the past", target - lead);
        #(target - lead - $realtime);
        if (dut.start === 1'b1) resets_on_start++;
        if (pready === 1'b1) resets_on_pready++;
        resets++;
        if (offset == 0.0) begin
            resets_at_edge++;
            reset_edge = target;
            wait (presetn === 1'b0);
        end else begin
            presetn = 1'b0;
            if (offset < WINDOW) resets_in_window++;
            else resets_in_cycle++;
        end
    endtask

    // The release is moved clear of the edges, where it would race pclk.
    task automatic release_reset(realtime release_time);
        realtime phase = release_time - PCLK_PERIOD * $floor(release_time / PCLK_PERIOD);
        if (phase < 0.5 || phase > PCLK_PERIOD - 1.5) release_time += 3.0;
        if (release_time < $realtime) $fatal(1, "presetn release placed at %0.3f ns, in the past", release_time);
        #(release_time - $realtime);
        presetn = 1'b1;
    endtask

    task automatic start_up();
        presetn = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(posedge pclk);
        #10.0;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (8) @(posedge pclk);
        window_armed = 1'b1;
    endtask

    // CASES

    string case_name;
    int case_faults;
    int cases_failed = 0;

    task automatic begin_case(string name);
        case_name = name;
        case_faults = faults;
    endtask

    task automatic end_case();
        if (faults == case_faults) begin
            $display("case %s: pass", case_name);
        end else begin
            cases_failed++;
            $display("case %s: FAIL, %0d faults", case_name, faults - case_faults);
        end
    endtask

    // A write to CARRIER[3] leaves its words in the held registers, then the read of STATUS
    // starts on an idle bridge and presetn falls before the edge that ends its setup phase.
    task automatic setup_phase_case(string name, realtime offset, logic [31:0] data);
        int result;
        realtime target;

        begin_case(name);
        served(1'b1, 12'h10C, data);
        idle_cycles(6);
        target = edge_time;
        fork
            transfer(1'b0, 12'h004, $urandom, result);
            begin
                #(target - 0.5 - $realtime);
                if (dut.start !== 1'b1 || dut.held_write !== 1'b1 || dut.held_addr !== 10'h043)
                    fail($sformatf("%0.3f ns: case %s: start is %b with held address 0x%03h before the edge, so the case tests nothing",
                                   $realtime, name, dut.start, {dut.held_addr, 2'b00}));
                drop_reset(target, offset);
                release_reset(target + PCLK_PERIOD + 10.0);
            end
        join
        if (result != ABANDONED) fail($sformatf("%0.3f ns: case %s: the read was not dropped by the reset", $realtime, name));
        served(1'b0, 12'h10C, 32'd0);
        served(1'b0, 12'h004, 32'd0);
        idle_cycles(6);
        end_case();
    endtask

    // presetn falls in the cycle in which pready is high for a finished write.
    task automatic answer_cycle_case(string name, realtime offset, logic [31:0] data);
        int result;

        begin_case(name);
        fork
            transfer(1'b1, 12'h114, data, result);
            begin
                realtime target;
                @(posedge pready);
                target = edge_time;
                #0.5;
                if (pready !== 1'b1 || dut.ack_apb !== 1'b1 || dut.request !== 1'b0)
                    fail($sformatf("%0.3f ns: case %s: pready %b, ack_apb %b, request %b in the answer cycle, so the case tests nothing",
                                   $realtime, name, pready, dut.ack_apb, dut.request));
                drop_reset(target, offset);
                release_reset(target + PCLK_PERIOD + 10.0);
            end
        join
        if (result == HUNG) fail($sformatf("%0.3f ns: case %s: the write hung", $realtime, name));
        wait_reset_end();
        served(1'b0, 12'h114, 32'd0);
        served(1'b1, 12'h118, ~data);
        served(1'b0, 12'h118, 32'd0);
        idle_cycles(6);
        end_case();
    endtask

    // A take at the edge that ends the setup phase is counted, not judged. A bridge that holds
    // its decode in reset until after that edge takes the transfer later.
    int answers = 0;       // pclk edges with pready high
    int pulse_takes = 0;
    int pulse_cases = 0;

    always @(posedge pclk) if (pready === 1'b1) answers++;

    // presetn falls in an idle cycle, stays low over a given number of edges and rises
    // mid-cycle, and the master starts a transfer right after the rise, so its setup phase ends
    // at the first edge after the pulse. The transfer must be performed once and answered once.
    task automatic pulse_case(string name, logic write, int edges, realtime fall_phase, realtime rise_phase,
                              realtime lead, logic [11:0] address, logic [31:0] data);
        realtime first_edge = edge_time;
        realtime fall_time = first_edge + fall_phase;
        realtime rise_time = first_edge + edges * PCLK_PERIOD + rise_phase;
        realtime setup_time = rise_time + lead;
        realtime setup_edge = first_edge + (edges + 1) * PCLK_PERIOD;
        int answers_before;

        begin_case(name);
        if (fall_time >= rise_time || setup_time > setup_edge - WINDOW - 0.5 || rise_phase < 0.5 || rise_phase > PCLK_PERIOD - 1.5)
            $fatal(1, "case %s: pulse from %0.3f to %0.3f ns and setup at %0.3f ns do not fit before the edge at %0.3f ns",
                   name, fall_time, rise_time, setup_time, setup_edge);
        answers_before = answers;
        pulse_cases++;
        fork
            begin
                drop_reset(first_edge + PCLK_PERIOD, PCLK_PERIOD - fall_phase);
                release_reset(rise_time);
            end
            begin
                #(setup_time - DRIVE_DELAY - $realtime);
                served(write, address, data);
            end
            begin
                #(setup_edge - 0.5 - $realtime);
                if (presetn !== 1'b1 || psel !== 1'b1 || penable !== 1'b0)
                    fail($sformatf("%0.3f ns: case %s: presetn %b, psel %b, penable %b before the setup edge, so the case tests nothing",
                                   $realtime, name, presetn, psel, penable));
                if (dut.start === 1'b1) pulse_takes++;
            end
        join
        idle_cycles(6);
        if (answers - answers_before != 1)
            fail($sformatf("%0.3f ns: case %s: pready was high at %0d edges for one transfer", $realtime, name, answers - answers_before));
        served(1'b0, address, 32'd0);
        idle_cycles(6);
        end_case();
    endtask

    // RANDOM PART

    bit random_running = 1'b0;
    bit injector_done = 1'b0;

    function automatic logic [11:0] random_address();
        int pick = $urandom_range(0, 63);
        if (pick < 5) return 12'(pick * 4);
        if (pick < 37) return 12'h100 + 12'((pick - 5) * 4);
        if (pick < 53) return 12'h200 + 12'((pick - 37) * 4);
        if (pick < 60) return 12'h004;
        return 12'h400 + 12'($urandom_range(0, 255) * 4);  // unmapped
    endfunction

    // Resets aim at the edge that ends a setup phase, at the edge that ends a cycle with
    // pready high, or at any edge, and fall at the edge, within the window or earlier.
    task automatic reset_injector(int seed);
        process::self().srandom(seed + 1);
        while (random_running) begin
            int aim = $urandom_range(0, 9);
            int place = $urandom_range(0, 7);
            int hold = $urandom_range(1, 4);
            int tries = 0;
            realtime offset;
            realtime target;

            repeat ($urandom_range(3, 30)) @(posedge pclk);
            if (!random_running) break;
            if (aim >= 4) begin
                forever begin
                    @(posedge pclk);
                    #1.5;
                    if (aim < 7 && psel === 1'b1 && penable === 1'b0) break;
                    if (aim >= 7 && pready === 1'b1) break;
                    if (++tries > 40) break;
                end
            end else begin
                @(posedge pclk);
                #1.5;
            end
            target = edge_time;
            if (place < 2) offset = 0.0;
            else if (place < 5) offset = 0.05 + 0.01 * $urandom_range(0, 90);
            else offset = 1.5 + 0.01 * $urandom_range(0, 2100);
            drop_reset(target, offset);
            release_reset(target - offset + hold * PCLK_PERIOD);
        end
        injector_done = 1'b1;
    endtask

    task automatic random_part(int count, int seed);
        int result;

        begin_case("random");
        completed = 0;
        refused = 0;
        abandoned = 0;
        first_cycle_accesses = 0;
        resets = 0;
        resets_at_edge = 0;
        resets_in_window = 0;
        resets_in_cycle = 0;
        resets_on_start = 0;
        resets_on_pready = 0;
        random_running = 1'b1;
        fork
            reset_injector(seed);
        join_none
        for (int number = 0; number < count; number++) begin
            logic write = $urandom_range(0, 1);
            transfer(write, random_address(), $urandom, result);
            if ($urandom_range(0, 1)) idle_cycles($urandom_range(1, 3));
        end
        random_running = 1'b0;
        drive_idle();
        wait (injector_done);
        idle_cycles(1);
        $display("apb_reset: random part, %0d transfers: %0d completed, %0d with pslverr, %0d dropped by presetn, %0d started in the first cycle after presetn",
                 count, completed, refused, abandoned, first_cycle_accesses);
        $display("apb_reset: random part, %0d presetn falls: %0d at an edge, %0d within %0.1f ns before one, %0d earlier in the cycle; %0d with start high, %0d with pready high",
                 resets, resets_at_edge, resets_in_window, WINDOW, resets_in_cycle, resets_on_start, resets_on_pready);
        served(1'b1, 12'h208, 32'h600D_0001);
        served(1'b0, 12'h208, 32'd0);
        idle_cycles(6);
        end_case();
    endtask

    // SEQUENCE

    initial begin
        #5ms;
        $fatal(1, "apb_reset: no end after 5 ms");
    end

    initial begin
        int seed;
        int count;
        int result;
        realtime target;

        seed = 1;
        count = 300;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("transfers=%d", count));
        process::self().srandom(seed);
        $display("apb_reset: seed %0d, pclk %0.2f ns, clk %0.2f ns", seed, PCLK_PERIOD, clk_period);

        start_up();
        @(posedge pclk);

        begin_case("warm-up");
        served(1'b1, 12'h100, 32'h8000_1234);
        served(1'b0, 12'h100, 32'd0);
        idle_cycles(2);
        end_case();

        setup_phase_case("a: presetn 0.3 ns before the setup edge", 0.3, 32'hA5A5_0103);
        setup_phase_case("b: presetn at the setup edge", 0.0, 32'h5A5A_0203);

        answer_cycle_case("c: presetn 0.3 ns before the end of the pready cycle", 0.3, 32'hC0DE_0001);
        answer_cycle_case("c: presetn 0.8 ns before the end of the pready cycle", 0.8, 32'hC0DE_0002);
        answer_cycle_case("c: presetn at the end of the pready cycle", 0.0, 32'hC0DE_0003);
        answer_cycle_case("c: presetn 12.5 ns before the end of the pready cycle", 12.5, 32'hC0DE_0004);
        answer_cycle_case("c: presetn 23.0 ns before the end of the pready cycle", 23.0, 32'hC0DE_0005);

        // presetn alone on an idle bus, then an access in the first cycle after it
        begin_case("presetn alone");
        begin
            target = edge_time;
            drop_reset(target + PCLK_PERIOD, 12.0);
            release_reset(target + 3.0 * PCLK_PERIOD + 8.0);
            wait_reset_end();
            served(1'b1, 12'h204, 32'h1357_9BDF);
            served(1'b0, 12'h204, 32'd0);
        end
        idle_cycles(6);
        end_case();

        // presetn pulses over one edge and within one cycle, each followed by a setup phase
        // that starts right after the rise
        begin
            realtime falls [3];
            realtime rises [3];
            realtime leads [2];
            realtime short_pulses [3][2];  // fall and rise in one cycle
            int number;
            logic write;
            string kind;

            falls = '{2.0, 12.5, 23.0};
            rises = '{1.0, 8.0, 16.0};
            leads = '{0.5, 6.0};
            short_pulses = '{'{2.0, 8.0}, '{6.0, 16.0}, '{12.5, 17.0}};
            number = 0;
            for (int direction = 1; direction >= 0; direction--) begin
                write = 1'(direction);
                kind = write ? "write" : "read";
                foreach (falls[fall])
                    foreach (rises[rise])
                        foreach (leads[lead]) begin
                            pulse_case($sformatf("d: %s, presetn from %0.1f ns in a cycle to %0.1f ns after the next edge, setup %0.1f ns later",
                                                 kind, falls[fall], rises[rise], leads[lead]),
                                       write, 1, falls[fall], rises[rise], leads[lead],
                                       12'h140 + 12'((number % 16) * 4), 32'hD000_0000 + number);
                            number++;
                        end
                foreach (short_pulses[pulse])
                    foreach (leads[lead]) begin
                        pulse_case($sformatf("e: %s, presetn from %0.1f to %0.1f ns in one cycle, setup %0.1f ns later",
                                             kind, short_pulses[pulse][0], short_pulses[pulse][1], leads[lead]),
                                   write, 0, short_pulses[pulse][0], short_pulses[pulse][1], leads[lead],
                                   12'h140 + 12'((number % 16) * 4), 32'hD000_0000 + number);
                        number++;
                    end
            end
            $display("apb_reset: presetn pulse cases, %0d of %0d transfers taken at the edge that ends their setup phase",
                     pulse_takes, pulse_cases);
        end

        // rst_n alone: a transfer in flight, one during the core reset and one after it
        begin_case("rst_n alone");
        served(1'b1, 12'h120, 32'h2468_ACE0);
        fork
            transfer(1'b1, 12'h124, 32'h1111_2222, result);
            begin
                #(edge_time + 2.0 * PCLK_PERIOD - 12.0 - $realtime);
                rst_n = 1'b0;
            end
        join
        idle_cycles(4);
        transfer(1'b0, 12'h120, 32'd0, result);
        if (result != COMPLETED || pslverr !== 1'b1)
            fail($sformatf("%0.3f ns: rst_n alone: a read during the core reset gave result %0d, pslverr %b",
                           $realtime, result, pslverr));
        idle_cycles(3);
        #12.0;
        rst_n = 1'b1;
        @(posedge pclk);
        served(1'b1, 12'h124, 32'h3333_4444);
        served(1'b0, 12'h124, 32'd0);
        served(1'b0, 12'h120, 32'd0);
        idle_cycles(6);
        end_case();

        random_part(count, seed);

        $display("apb_reset: %0d pclk edges checked, %0d window faults, %0d transfers issued, %0d core accesses, %0d starts at an edge with presetn low",
                 edges_checked, window_faults, issued.size(), core_accesses, starts_in_reset);
        if (faults == 0 && cases_failed == 0) $display("apb_reset: pass");
        else $display("apb_reset: FAIL, %0d faults in %0d cases", faults, cases_failed);
        $finish;
    end

endmodule
