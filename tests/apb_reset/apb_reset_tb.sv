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
    realtime clk_stretch = 0.0;        // added once to a low phase of clk, to move its edges against pclk

    initial begin
        void'($value$plusargs("clk_ns=%f", clk_period));
        forever begin
            #(clk_period / 2.0) clk = ~clk;
            if (!clk && clk_stretch > 0.0) begin
                #(clk_stretch);
                clk_stretch = 0.0;
            end
        end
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
    int repeat_allowed = -1;  // transfer that the core may perform once more before its answer
    logic [31:0] read_values [int];  // what the core read for each transfer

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
                    if (write !== 1'b1) read_values[id] = model_regs[word];
                    return;
                end
                if (issued[id].performed > 0 && repeated < 0) repeated = id;
                if (issued[id].performed == 0 && refused_id < 0) refused_id = id;
            end
        end
        if (repeated >= 0 && repeated == repeat_allowed && issued[repeated].performed == 1 && !issued[repeated].answered) begin
            issued[repeated].performed++;
            return;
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

    // A master cleared at once by presetn instead takes each output bit to 0 on its own, 0.1
    // to 0.9 ns after the fall, and drives nothing more until presetn is high again.
    localparam int ANY_ORDER = 0;
    localparam int CONTROL_LAST = 1;  // psel and penable after the address, data and direction

    bit master_cleared_at_once = 1'b0;
    int clear_order = ANY_ORDER;
    int master_clears = 0;

    // A bit is moved off the next pclk edge and off the start of its window, where it would
    // race the edge or the window's sample.
    function automatic realtime clear_delay(int bit_index);
        realtime delay;
        realtime clear_time;
        if (clear_order == CONTROL_LAST)
            delay = 0.01 * (bit_index < 2 ? $urandom_range(70, 90) : $urandom_range(10, 50));
        else
            delay = 0.01 * $urandom_range(10, 90);
        clear_time = $realtime + delay;
        if ((clear_time > edge_time - 0.005 && clear_time < edge_time + 0.005) ||
            (clear_time > edge_time - WINDOW - 0.005 && clear_time < edge_time - WINDOW + 0.005))
            delay += 0.02;
        return delay;
    endfunction

    // bits: psel, penable, pwrite, paddr[11:0], pwdata[31:0]
    function automatic void clear_master_bit(int bit_index);
        if (bit_index == 0) psel = 1'b0;
        else if (bit_index == 1) penable = 1'b0;
        else if (bit_index == 2) pwrite = 1'b0;
        else if (bit_index < 15) paddr[bit_index - 3] = 1'b0;
        else pwdata[bit_index - 15] = 1'b0;
    endfunction

    task automatic clear_master();
        master_clears++;
        for (int bit_index = 0; bit_index < 47; bit_index++) begin
            fork
                automatic int index = bit_index;
                automatic realtime delay = clear_delay(bit_index);
                begin
                    #(delay);
                    clear_master_bit(index);
                end
            join_none
        end
    endtask

    always @(negedge presetn) if (master_cleared_at_once) clear_master();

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
    // after a completion so that the next transfer can follow back to back. A master cleared
    // at once drops the transfer at the first edge after its clear.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output int result);
        int id;
        int clears;
        int waited = 0;

        #DRIVE_DELAY;
        if (master_cleared_at_once && presetn !== 1'b1) begin
            abandoned++;
            wait_reset_end();
            result = ABANDONED;
            return;
        end
        id = issued.size();
        clears = master_clears;
        issued.push_back('{write: write, word: address[11:2], data: data, performed: 0, answered: 1'b0});
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        current = id;
        if (after_reset) first_cycle_accesses++;
        after_reset = 1'b0;

        @(posedge pclk);
        if (presetn !== 1'b1 || master_clears != clears) begin
            abandoned++;
            drive_idle();
            wait_reset_end();
            result = ABANDONED;
            return;
        end
        #DRIVE_DELAY;
        if (master_clears == clears) penable = 1'b1;

        forever begin
            @(posedge pclk);
            if (presetn !== 1'b1 || master_clears != clears) begin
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

    // A change in the window can reach the loads of one net on different sides of the edge.
    // A zero-delay run cannot split the loads, so the effect of a split is derived. The
    // request and the held words must keep their load conditions through the window at the
    // edge that ends a setup phase, and the request must never be able to rise while the held
    // words may be a mix.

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

    function automatic span_t span_or(span_t a, span_t b);
        return '{can_0: a.can_0 & b.can_0, can_1: a.can_1 | b.can_1};
    endfunction

    function automatic span_t span_not(span_t a);
        return '{can_0: a.can_1, can_1: a.can_0};
    endfunction

    function automatic span_t span_union(span_t a, span_t b);
        return '{can_0: a.can_0 | b.can_0, can_1: a.can_1 | b.can_1};
    endfunction

    function automatic bit splits(span_t a);
        return a.can_0 && a.can_1;
    endfunction

    // The check script writes the bridge's own decode of the request and the held words:
    // decode_nets and their names, request_set, request_clear and held_load with their
    // spans, and REQUEST_NET.
`include "apb_decode.svh"

    wire [42:0] bus_words = {pwrite, paddr[11:2], pwdata};

    bit                     window_armed = 1'b0;
    logic [DECODE_NETS-1:0] nets_last;
    logic [DECODE_NETS-1:0] window_changed = '0;
    realtime                change_time [DECODE_NETS];
    logic [DECODE_NETS-1:0] start_nets;  // values at the start of the window
    logic [42:0]            bus_last;
    bit                     address_moved = 1'b0;  // direction or address
    bit                     data_moved = 1'b0;
    realtime                bus_move_time;
    logic                   start_psel;
    logic                   start_penable;
    logic [42:0]            start_bus;
    logic [42:0]            start_held;
    int                     start_current;
    realtime                last_fall = -1.0;
    int                     edges_checked = 0;
    int                     setup_edges = 0;
    int                     rise_edges = 0;    // edges at which the request may rise
    int                     mixing_edges = 0;  // edges that may leave the held words mixed
    int                     window_faults = 0;
    int                     setup_faults = 0;
    int                     mixed_faults = 0;

    function automatic span_t net_span(int index);
        if (window_changed[index]) return '{can_0: 1'b1, can_1: 1'b1};
        return span(start_nets[index], decode_nets[index]);
    endfunction

    always @(decode_nets) begin
        if (window_armed && $realtime > edge_time - WINDOW) begin
            for (int bit_index = 0; bit_index < DECODE_NETS; bit_index++) begin
                if (decode_nets[bit_index] !== nets_last[bit_index] && !window_changed[bit_index]) begin
                    window_changed[bit_index] = 1'b1;
                    change_time[bit_index] = $realtime;
                end
            end
        end
        nets_last = decode_nets;
    end

    always @(bus_words) begin
        if (window_armed && $realtime > edge_time - WINDOW) begin
            if (!address_moved && !data_moved) bus_move_time = $realtime;
            if (bus_words[42:32] !== bus_last[42:32]) address_moved = 1'b1;
            if (bus_words[31:0] !== bus_last[31:0]) data_moved = 1'b1;
        end
        bus_last = bus_words;
    end

    always @(negedge presetn) last_fall = $realtime;

    always @(posedge pclk) begin
        #(PCLK_PERIOD - WINDOW);
        start_nets = decode_nets;
        start_psel = psel;
        start_penable = penable;
        start_bus = bus_words;
        start_held = {dut.held_write, dut.held_addr, dut.held_wdata};
        start_current = current;
    end

    // HELD WORDS

    // The accesses that the held words may be a bit mix of, after the last edge
    typedef struct {
        logic [42:0] words;
        string       source;
    } held_source_t;

    held_source_t held_sources [$];
    bit           held_mixed = 1'b0;
    string        mixed_reason = "";

    // A read's data bits are not part of its access.
    function automatic bit same_words(logic [42:0] a, logic [42:0] b);
        return a[42:32] === b[42:32] && (a[42] === 1'b0 || a[31:0] === b[31:0]);
    endfunction

    function automatic void add_source(logic [42:0] words, string source);
        foreach (held_sources[index])
            if (same_words(held_sources[index].words, words)) return;
        held_sources.push_back('{words: words, source: source});
    endfunction

    function automatic string words_text(logic [42:0] words);
        return access_text(words[42], words[41:32], words[31:0]);
    endfunction

    function automatic string transfer_text(int id);
        if (id < 0) return "no transfer";
        return $sformatf("transfer %0d (%s)", id, access_text(issued[id].write, issued[id].word, issued[id].data));
    endfunction

    // What the core does with these words if the request rises for them
    function automatic string words_outcome(logic [42:0] words);
        int match = -1;
        string text;
        if (current >= 0 && same_access(issued[current], words[42], words[41:32], words[31:0])) begin
            if (issued[current].performed > 0)
                return $sformatf("the master's transfer %0d, which the core already performed: performed a second time", current);
            return $sformatf("the master's own transfer %0d", current);
        end
        foreach (issued[id])
            if (issued[id].performed > 0 && same_access(issued[id], words[42], words[41:32], words[31:0])) match = id;
        text = $sformatf("not issued by the master (the bus holds %s)", current >= 0 ? transfer_text(current) : "no transfer");
        if (match >= 0) text = {text, $sformatf("; the core already performed these words for transfer %0d", match)};
        return text;
    endfunction

    // A mix is shown by the bits that may differ and by one mixed access, field by field where
    // that gives a new access, else with one bit of the last source.
    function automatic string held_text();
        logic [42:0] first;
        logic [42:0] last;
        logic [42:0] differ = '0;
        logic [42:0] example;
        bit    any_write = 1'b0;
        string text = "";
        string bits = "";

        if (held_sources.size() == 0) return "not loaded since the check began";
        first = held_sources[0].words;
        last = held_sources[held_sources.size() - 1].words;
        if (held_sources.size() == 1) return {words_text(first), ", ", words_outcome(first)};
        foreach (held_sources[index]) begin
            text = {text, index == 0 ? "" : (index == held_sources.size() - 1 ? " and " : ", "),
                    words_text(held_sources[index].words), " (", held_sources[index].source, ")"};
            differ |= held_sources[index].words ^ first;
            if (held_sources[index].words[42] !== 1'b0) any_write = 1'b1;
        end
        if (!any_write) differ[31:0] = '0;
        if (differ[42]) bits = "the direction";
        if (differ[41:32] != 0) bits = {bits, bits == "" ? "" : ", ", $sformatf("address bits 0x%03h", {differ[41:32], 2'b00})};
        if (differ[31:0] != 0) bits = {bits, bits == "" ? "" : ", ", $sformatf("data bits 0x%08h", differ[31:0])};
        example = {first[42], last[41:32], first[31:0]};
        if (same_words(example, first) || same_words(example, last)) example = {last[42], first[41:32], last[31:0]};
        if (same_words(example, first) || same_words(example, last)) begin
            example = last;
            for (int bit_index = 0; bit_index < 43; bit_index++)
                if (differ[bit_index] && first[bit_index] !== last[bit_index]) begin
                    example = first;
                    example[bit_index] = last[bit_index];
                    break;
                end
        end
        return $sformatf("that may be any bit mix of %s (%s may differ), for example a %s, %s",
                         text, bits, words_text(example), words_outcome(example));
    endfunction

    // EDGE JUDGEMENT

    // The transfer logic may run on for two edges after presetn falls, so a transfer can still
    // be taken at an edge that sees presetn low. The master drops psel at the first such edge,
    // so only that edge is reached. This is counted, not judged.
    int starts_in_reset = 0;

    function automatic string moved_text();
        string moved = "";
        for (int bit_index = DECODE_NETS - 1; bit_index >= 0; bit_index--) begin
            if (window_changed[bit_index])
                moved = {moved, moved == "" ? "" : ", ",
                         $sformatf("%s %b->%b at %0.3f ns", decode_names[bit_index], start_nets[bit_index],
                                   decode_nets[bit_index], change_time[bit_index])};
        end
        if (address_moved || data_moved)
            moved = {moved, moved == "" ? "" : ", ", $sformatf("bus %s from %0.3f ns",
                     address_moved ? (data_moved ? "address, direction and data" : "address and direction") : "data", bus_move_time)};
        if (moved == "") return $sformatf("Nothing moved within %0.1f ns before this edge", WINDOW);
        return $sformatf("Within %0.1f ns before this edge: %s", WINDOW, moved);
    endfunction

    function automatic string fall_text();
        if (last_fall < 0.0 || $realtime - last_fall >= PCLK_PERIOD) return "";
        return $sformatf(", presetn having fallen %0.3f ns before it%s", $realtime - last_fall,
                         master_cleared_at_once ? " with the master cleared at once" : "");
    endfunction

    function automatic void judge_edge();
        span_t request_span = net_span(REQUEST_NET);
        span_t set_span = request_set_span();
        span_t clear_span = request_clear_span();
        span_t load_span = held_load_span();
        bit    setup_edge = start_psel === 1'b1 && start_penable === 1'b0;
        bit    rise = request_span.can_0 && set_span.can_1;
        bit    bus_moved = address_moved || (data_moved && (start_bus[42] !== 1'b0 || bus_words[42] !== 1'b0));
        string unsteady = "";
        string rules = "";
        string place;
        string effect = "";

        edges_checked++;
        if (presetn === 1'b0 && dut.start === 1'b1) starts_in_reset++;
        if (setup_edge) setup_edges++;
        if (rise) rise_edges++;

        // held words after this edge
        if (splits(load_span)) begin
            held_sources.delete();
            add_source(start_held, "held before the edge");
            add_source(start_bus, $sformatf("on the bus %0.1f ns before the edge", WINDOW));
            add_source(bus_words, "on the bus at the edge");
            held_mixed = 1'b1;
            mixed_reason = $sformatf("%s may split, so some bits may load and others not", held_load_text);
            mixing_edges++;
        end else if (load_span.can_1) begin
            held_sources.delete();
            add_source(start_bus, $sformatf("on the bus %0.1f ns before the edge", WINDOW));
            add_source(bus_words, "on the bus at the edge");
            held_mixed = bus_moved;
            mixed_reason = "they load while the bus words move";
            if (bus_moved) mixing_edges++;
        end

        if (setup_edge) begin
            if (splits(set_span)) unsteady = request_set_text;
            if (splits(clear_span)) unsteady = {unsteady, unsteady == "" ? "" : ", ", request_clear_text};
            if (splits(load_span) && held_load_text != request_set_text)
                unsteady = {unsteady, unsteady == "" ? "" : ", ", held_load_text};
            if (unsteady != "") begin
                setup_faults++;
                rules = $sformatf("%s may split there", unsteady);
            end
        end
        if (rise && held_mixed) begin
            mixed_faults++;
            rules = {rules, rules == "" ? "" : "; ",
                     $sformatf("the request may rise (%s %s) while the held words may be mixed (%s)",
                               request_set_text, splits(set_span) ? "may split" : "is 1", mixed_reason)};
        end
        if (rules == "") return;
        place = setup_edge ? $sformatf("at the edge that ends the setup phase of %s", transfer_text(start_current)) : "at this pclk edge";

        if (rise) effect = {"the request may rise with held words ", held_text()};
        else if (held_mixed) effect = {"the request cannot rise at this edge, and it leaves held words ", held_text()};
        if (splits(clear_span))
            effect = {effect, effect == "" ? "" : "; ", request_clear_text,
                      " may split, so request, active and pready may disagree after the edge"};
        if (effect == "") effect = "the request is already raised, so it cannot rise at this edge";
        window_faults++;
        fail($sformatf("%0.3f ns: %s%s: %s. %s. Derived, not simulated: %s", $realtime, place, fall_text(), rules, moved_text(), effect));
    endfunction

    always @(posedge pclk) begin
        if (window_armed) judge_edge();
        window_changed = '0;
        address_moved = 1'b0;
        data_moved = 1'b0;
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

    // MASTER CLEARED AT ONCE

    // A write to CARRIER[3] leaves its words on the bus and in the held registers. Then a read
    // of PROFILE_B[7] or a write of other data to CARRIER[30] starts on an idle bridge, and
    // presetn falls before the edge that ends its setup phase, clearing the master's outputs
    // within the window or just after the edge.
    task automatic cleared_setup_case(string name, logic write, realtime offset, int order, logic [31:0] data);
        logic [11:0] address = write ? 12'h178 : 12'h23C;
        int result;
        realtime target;

        begin_case(name);
        served(1'b1, 12'h10C, data);
        idle_cycles(6);
        master_cleared_at_once = 1'b1;
        clear_order = order;
        target = edge_time;
        fork
            transfer(write, address, ~data, result);
            begin
                #(target - WINDOW - 0.05 - $realtime);
                if (presetn !== 1'b1 || psel !== 1'b1 || penable !== 1'b0 || dut.start !== 1'b1 ||
                    dut.held_write !== 1'b1 || dut.held_addr !== 10'h043 || dut.held_wdata !== data)
                    fail($sformatf("%0.3f ns: case %s: psel %b, penable %b, start %b, held words %s before the setup edge, so the case tests nothing",
                                   $realtime, name, psel, penable, dut.start, access_text(dut.held_write, dut.held_addr, dut.held_wdata)));
                drop_reset(target, offset);
                release_reset(target + PCLK_PERIOD + 10.0);
            end
        join
        if (result != ABANDONED) fail($sformatf("%0.3f ns: case %s: the transfer was not dropped by the reset", $realtime, name));
        served(1'b0, 12'h10C, 32'd0);
        served(1'b0, address, 32'd0);
        idle_cycles(6);
        master_cleared_at_once = 1'b0;
        clear_order = ANY_ORDER;
        end_case();
    endtask

    // presetn falls before the edge that follows the setup phase, at which the request may
    // rise, and clears the master's outputs in the window.
    task automatic cleared_access_case(string name, logic write, realtime offset, logic [31:0] data);
        logic [11:0] address = write ? 12'h20C : 12'h008;
        int result;
        realtime target;

        begin_case(name);
        served(1'b1, 12'h110, data);
        idle_cycles(6);
        master_cleared_at_once = 1'b1;
        target = edge_time + PCLK_PERIOD;
        fork
            transfer(write, address, ~data, result);
            begin
                #(target - WINDOW - 0.05 - $realtime);
                if (presetn !== 1'b1 || psel !== 1'b1 || penable !== 1'b1 || (request_set !== 1'b1 && dut.request !== 1'b1))
                    fail($sformatf("%0.3f ns: case %s: psel %b, penable %b, %s %b, request %b before the edge, so the case tests nothing",
                                   $realtime, name, psel, penable, request_set_text, request_set, dut.request));
                drop_reset(target, offset);
                release_reset(target + PCLK_PERIOD + 10.0);
            end
        join
        if (result != ABANDONED) fail($sformatf("%0.3f ns: case %s: the transfer was not dropped by the reset", $realtime, name));
        served(1'b0, 12'h110, 32'd0);
        served(1'b0, address, 32'd0);
        idle_cycles(6);
        master_cleared_at_once = 1'b0;
        end_case();
    endtask

    // MASTER NOT RESET BY PRESETN

    int presented_cases = 0;
    int acknowledged_in_reset = 0;
    int performed_twice = 0;

    // The master sets up a transfer two cycles after the call and presents it until pready,
    // whatever presetn does. presetn falls mid-cycle at a given offset from the setup edge and
    // rises one cycle later, so the core's acknowledge reaches the APB side before, during or
    // after the transfer reset (from the third edge after the fall to the fifth). The transfer
    // must be answered exactly once after the reset ends, without error and with the core's
    // data. A second performance is accepted only when the core performed the transfer before the fall,
    // because the bridge may then have finished it at an edge whose pready presetn cleared.
    task automatic presented_case(string name, logic write, realtime fall_offset, logic [11:0] address, logic [31:0] data);
        realtime setup_edge = edge_time + 2.0 * PCLK_PERIOD;
        realtime fall_time = setup_edge + fall_offset;
        int id = issued.size();
        int answers_before = answers;
        int ack_edge = 0;  // edge after the fall that first sees the acknowledge, 0 if it was high before
        int waited = 0;
        bit hung = 1'b0;

        begin_case(name);
        presented_cases++;
        fork
            begin
                drop_reset(fall_time + PCLK_PERIOD / 2.0, PCLK_PERIOD / 2.0);
                if (issued.size() > id && issued[id].performed > 0) repeat_allowed = id;
                release_reset(fall_time + PCLK_PERIOD);
            end
            begin
                wait (presetn === 1'b0);
                if (dut.ack_apb !== 1'b1) begin
                    for (int edge_number = 1; edge_number <= 12 && ack_edge == 0; edge_number++) begin
                        @(posedge pclk);
                        if (dut.ack_apb === 1'b1) ack_edge = edge_number;
                    end
                end
            end
            begin
                repeat (2) @(posedge pclk);
                #DRIVE_DELAY;
                issued.push_back('{write: write, word: address[11:2], data: data, performed: 0, answered: 1'b0});
                psel = 1'b1;
                penable = 1'b0;
                pwrite = write;
                paddr = address;
                pwdata = data;
                current = id;
                @(posedge pclk);
                #DRIVE_DELAY;
                penable = 1'b1;
                forever begin
                    @(posedge pclk);
                    if (pready === 1'b1) break;
                    if (++waited > TIMEOUT) begin
                        hung = 1'b1;
                        break;
                    end
                end
                if (hung) begin
                    fail($sformatf("%0.3f ns: case %s: transfer %0d (%s) got no pready in %0d cycles",
                                   $realtime, name, id, access_text(write, address[11:2], data), TIMEOUT));
                end else begin
                    issued[id].answered = 1'b1;
                    if (pslverr !== 1'b0)
                        fail($sformatf("%0.3f ns: case %s: %s ended with pslverr %b", $realtime, name, access_text(write, address[11:2], data), pslverr));
                    if (issued[id].performed == 0)
                        fail($sformatf("%0.3f ns: case %s: transfer %0d (%s) was answered, but the core never performed it",
                                       $realtime, name, id, access_text(write, address[11:2], data)));
                    else if (issued[id].performed > (repeat_allowed == id ? 2 : 1))
                        fail($sformatf("%0.3f ns: case %s: transfer %0d (%s) was answered, but the core performed it %0d times, %s before presetn fell",
                                       $realtime, name, id, access_text(write, address[11:2], data), issued[id].performed,
                                       repeat_allowed == id ? "once" : "never"));
                    if (!write && prdata !== model_regs[address[11:2]])
                        fail($sformatf("%0.3f ns: case %s: %s returned 0x%08h, the core holds 0x%08h",
                                       $realtime, name, access_text(write, address[11:2], data), prdata, model_regs[address[11:2]]));
                    if (issued[id].performed == 2) performed_twice++;
                end
                drive_idle();
            end
        join
        if (ack_edge >= 3 && ack_edge <= 5) acknowledged_in_reset++;
        idle_cycles(6);
        if (answers - answers_before != 1)
            fail($sformatf("%0.3f ns: case %s: pready was high at %0d edges for one transfer", $realtime, name, answers - answers_before));
        repeat_allowed = -1;
        served(1'b0, address, 32'd0);
        idle_cycles(6);
        end_case();
    endtask

    // CORE RESET BETWEEN BACK-TO-BACK TRANSFERS

    int      back_cases = 0;
    int      back_seen_before = 0;     // core reset seen before the edge that takes the second transfer
    int      back_seen_at_take = 0;
    int      back_e2_before_take = 0;  // of those, with E2 before that edge
    int      back_started = 0;         // of those, with start high before that edge
    int      back_ack_falling = 0;     // of those, with the first transfer's acknowledge still on the APB side at the next edge
    int      back_seen_after = 0;
    int      back_undecided = 0;       // rst_n fell within the window before an edge
    int      back_completed = 0;
    int      back_refused = 0;
    int      back_hung = 0;
    realtime clk_rise = 0.0;

    always @(posedge clk) clk_rise = $realtime;

    // rst_n is moved off the clk edges, where it would race the core model.
    task automatic clear_of_clk();
        if ($realtime - clk_rise < 0.05 || clk_rise + clk_period - $realtime < 0.05) #0.1;
    endtask

    // The master sets up the opposite access directly after the first transfer's pready edge
    // P0, so the second transfer is taken at its setup edge P1. rst_n falls at an offset from
    // P0 and is seen at the first pclk edge after the fall. Seen before P1, the core reset
    // finds the transfer in reset, and it may be served or refused. Seen at P1 or later, it
    // must end the transfer with pslverr, unless the transfer's own acknowledge reached the
    // APB side at an earlier edge. A fall within the window before an edge may be seen at
    // that edge or the next, so either outcome is accepted there.
    //
    // The register that is read is loaded first, so that a read shows whose value it
    // returned. One clk low phase is stretched to set the clk phase against the start edge of
    // the first transfer, because the outcome depends on it and each case must not depend on
    // the cases before it.
    task automatic core_reset_case(string name, logic first_write, logic [11:0] first_address,
                                   logic [11:0] second_address, realtime clk_phase, realtime fall_offset,
                                   realtime low_time, logic [31:0] data);
        logic [11:0] read_address = first_write ? second_address : first_address;
        int          id = -1;
        int          result;
        int          answers_before;
        int          waited = 0;
        bit          first_failed = 1'b0;
        bit          hung = 1'b0;
        bit          ended = 1'b0;
        bit          started = 1'b0;
        bit          ack_falling = 1'b0;
        bit          undecided;
        bit          allow_completed = 1'b0;
        bit          allow_refused = 1'b0;
        logic        end_pslverr;
        logic [31:0] end_prdata;
        realtime     first_edge = -1.0;
        realtime     setup_edge;
        realtime     fall_time;
        realtime     rise_time;
        realtime     e2_time = -1.0;
        realtime     ack_time = -1.0;  // edge at which the second transfer's acknowledge reached the APB side
        realtime     seen_first;
        realtime     lag;
        string       seen_text;

        begin_case(name);
        back_cases++;
        served(1'b1, read_address, data);
        lag = clk_rise - $realtime - 2.0 * PCLK_PERIOD;
        lag = clk_phase - (lag - clk_period * $floor(lag / clk_period));
        if (lag < 0.0) lag += clk_period;
        if (lag > 0.001 && lag < clk_period - 0.001) clk_stretch = lag;
        idle_cycles(2);
        fork
            begin
                transfer(first_write, first_address, ~data, result);
                if (result != COMPLETED || pslverr !== 1'b0) begin
                    first_failed = 1'b1;
                    fail($sformatf("%0.3f ns: case %s: the first transfer gave result %0d, pslverr %b, so the case tests nothing",
                                   $realtime, name, result, pslverr));
                end else begin
                    #DRIVE_DELAY;
                    answers_before = answers;
                    id = issued.size();
                    issued.push_back('{write: ~first_write, word: second_address[11:2], data: data ^ 32'h0000_FFFF,
                                       performed: 0, answered: 1'b0});
                    psel = 1'b1;
                    penable = 1'b0;
                    pwrite = ~first_write;
                    paddr = second_address;
                    pwdata = data ^ 32'h0000_FFFF;
                    current = id;
                    @(posedge pclk);
                    #DRIVE_DELAY;
                    penable = 1'b1;
                    forever begin
                        @(posedge pclk);
                        if (pready === 1'b1) break;
                        if (++waited > TIMEOUT) begin
                            hung = 1'b1;
                            break;
                        end
                    end
                    if (!hung) issued[id].answered = 1'b1;
                    end_pslverr = pslverr;
                    end_prdata = prdata;
                    drive_idle();
                end
                ended = 1'b1;
            end
            begin
                wait (pready === 1'b1 || first_failed);
                if (!first_failed) begin
                    first_edge = edge_time;
                    #(first_edge + fall_offset - $realtime);
                    clear_of_clk();
                    rst_n = 1'b0;
                    fall_time = $realtime;
                    #(low_time);
                    clear_of_clk();
                    rst_n = 1'b1;
                    rise_time = $realtime;
                    repeat (2) @(posedge clk);
                    e2_time = $realtime;
                end
            end
            begin
                bit ack_low;

                wait (pready === 1'b1 || first_failed);
                if (!first_failed) begin
                    #(edge_time + PCLK_PERIOD - 0.5 - $realtime);
                    if (presetn !== 1'b1 || psel !== 1'b1 || penable !== 1'b0)
                        fail($sformatf("%0.3f ns: case %s: presetn %b, psel %b, penable %b before the setup edge, so the case tests nothing",
                                       $realtime, name, presetn, psel, penable));
                    started = dut.start === 1'b1;
                    ack_low = dut.ack_apb !== 1'b1;
                    @(posedge pclk);
                    #0.1;
                    ack_falling = dut.ack_apb === 1'b1;
                    while (!ended) begin
                        if (dut.ack_apb !== 1'b1) ack_low = 1'b1;
                        else if (ack_low && ack_time < 0.0) ack_time = $realtime - 0.1;
                        @(posedge pclk);
                        #0.1;
                    end
                end
            end
        join

        if (!first_failed) begin
            setup_edge = first_edge + PCLK_PERIOD;
            seen_first = PCLK_PERIOD * ($floor(fall_time / PCLK_PERIOD) + 1.0);
            undecided = seen_first - fall_time < WINDOW;
            for (int later = 0; later <= int'(undecided); later++) begin
                realtime seen = seen_first + later * PCLK_PERIOD;
                if (seen < setup_edge - 0.5) begin
                    allow_completed = 1'b1;
                    allow_refused = 1'b1;
                end else if (ack_time >= 0.0 && ack_time < seen - 0.5) begin
                    allow_completed = 1'b1;
                end else begin
                    allow_refused = 1'b1;
                end
            end
            if (undecided) begin
                back_undecided++;
            end else if (seen_first < setup_edge - 0.5) begin
                back_seen_before++;
            end else if (seen_first < setup_edge + 0.5) begin
                back_seen_at_take++;
                if (e2_time < setup_edge) back_e2_before_take++;
                if (started) back_started++;
                if (ack_falling) back_ack_falling++;
            end else begin
                back_seen_after++;
            end
            seen_text = $sformatf("rst_n low from %0.3f to %0.3f ns (E2 at %0.3f ns), seen at the edge at %0.3f ns%s, setup edge at %0.3f ns, %s",
                                  fall_time, rise_time, e2_time, seen_first, undecided ? " or the next" : "", setup_edge,
                                  ack_time < 0.0 ? "no acknowledge on the APB side" : $sformatf("acknowledge on the APB side from %0.3f ns", ack_time));

            if (hung) begin
                back_hung++;
                fail($sformatf("%0.3f ns: case %s: %s got no pready in %0d cycles (%s)", $realtime, name, transfer_text(id), TIMEOUT, seen_text));
            end else begin
                if (end_pslverr === 1'b1) begin
                    back_refused++;
                    if (!allow_refused)
                        fail($sformatf("%0.3f ns: case %s: %s ended with pslverr, but the acknowledge had reached the APB side (%s)",
                                       $realtime, name, transfer_text(id), seen_text));
                    if (end_prdata !== 32'd0)
                        fail($sformatf("%0.3f ns: case %s: %s ended with pslverr and prdata 0x%08h", $realtime, name, transfer_text(id), end_prdata));
                end else if (end_pslverr === 1'b0) begin
                    back_completed++;
                    if (!allow_completed)
                        fail($sformatf("%0.3f ns: case %s: %s completed without error after the core reset was seen at or after the edge that ends its setup phase (%s)",
                                       $realtime, name, transfer_text(id), seen_text));
                    if (issued[id].performed != 1)
                        fail($sformatf("%0.3f ns: case %s: %s completed without error, but the core performed it %0d times",
                                       $realtime, name, transfer_text(id), issued[id].performed));
                    else if (issued[id].write !== 1'b1 && end_prdata !== read_values[id])
                        fail($sformatf("%0.3f ns: case %s: %s returned 0x%08h, the core read 0x%08h",
                                       $realtime, name, transfer_text(id), end_prdata, read_values[id]));
                end else begin
                    fail($sformatf("%0.3f ns: case %s: pslverr is %b at pready", $realtime, name, end_pslverr));
                end
            end
        end

        idle_cycles(10);
        if (!first_failed && !hung && answers - answers_before != 1)
            fail($sformatf("%0.3f ns: case %s: pready was high at %0d edges for one transfer", $realtime, name, answers - answers_before));
        served(1'b0, read_address, 32'd0);
        idle_cycles(2);
        end_case();
    endtask

    task automatic back_to_back_case(int direction, realtime fall_offset, realtime low_time,
                                     logic [11:0] read_address, logic [11:0] write_address, int number);
        logic        first_write = 1'(direction);
        logic [11:0] first_address = first_write ? write_address : read_address;
        logic [11:0] second_address = first_write ? read_address : write_address;
        realtime     fraction = 0.381966 * number;
        realtime     clk_phase = clk_period * (fraction - $floor(fraction));

        core_reset_case($sformatf("j: clk %0.2f ns rising %0.2f ns after the start edge, %s %s then %s %s, rst_n low %0.1f ns from %0.1f ns %s the first pready edge",
                                  clk_period, clk_phase, first_write ? "write to" : "read of", register_text(first_address[11:2]),
                                  first_write ? "read of" : "write to", register_text(second_address[11:2]),
                                  low_time, fall_offset < 0.0 ? -fall_offset : fall_offset, fall_offset < 0.0 ? "before" : "after"),
                        first_write, first_address, second_address, clk_phase, fall_offset, low_time, 32'hB2B0_0000 + 32'(number));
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

    task automatic random_part(string name, int count, int seed, bit cleared);
        int result;

        begin_case(name);
        master_cleared_at_once = cleared;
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
        injector_done = 1'b0;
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
        master_cleared_at_once = 1'b0;
        $display("apb_reset: %s, %0d transfers: %0d completed, %0d with pslverr, %0d dropped by presetn, %0d started in the first cycle after presetn",
                 name, count, completed, refused, abandoned, first_cycle_accesses);
        $display("apb_reset: %s, %0d presetn falls: %0d at an edge, %0d within %0.1f ns before one, %0d earlier in the cycle; %0d with start high, %0d with pready high",
                 name, resets, resets_at_edge, resets_in_window, WINDOW, resets_in_cycle, resets_on_start, resets_on_pready);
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

        // the master cleared at once by presetn
        begin
            realtime offsets [5];
            int orders [5];
            string kind;

            offsets = '{0.95, 0.6, 0.3, 0.3, 0.1};
            orders = '{ANY_ORDER, ANY_ORDER, ANY_ORDER, CONTROL_LAST, ANY_ORDER};
            for (int direction = 0; direction <= 1; direction++) begin
                kind = direction ? "write" : "read";
                foreach (offsets[index])
                    cleared_setup_case($sformatf("f: master cleared at once, %s, presetn %0.2f ns before the setup edge%s",
                                                 kind, offsets[index], orders[index] == CONTROL_LAST ? ", psel last" : ""),
                                       1'(direction), offsets[index], orders[index], 32'hF000_0000 + 32'(direction * 16 + index));
                cleared_access_case($sformatf("g: master cleared at once, %s, presetn 0.60 ns before the edge after the setup edge", kind),
                                    1'(direction), 0.6, 32'h6000_0000 + 32'(direction));
                cleared_access_case($sformatf("g: master cleared at once, %s, presetn 0.30 ns before the edge after the setup edge", kind),
                                    1'(direction), 0.3, 32'h6000_0010 + 32'(direction));
            end
            master_cleared_at_once = 1'b1;
            answer_cycle_case("h: master cleared at once, presetn 0.8 ns before the end of the pready cycle", 0.8, 32'hC1EA_0001);
            answer_cycle_case("h: master cleared at once, presetn 0.3 ns before the end of the pready cycle", 0.3, 32'hC1EA_0002);
            answer_cycle_case("h: master cleared at once, presetn at the end of the pready cycle", 0.0, 32'hC1EA_0003);
            master_cleared_at_once = 1'b0;
        end

        random_part("random", count, seed, 1'b0);
        random_part("random, master cleared at once", count, seed + 100, 1'b1);

        // a master that presetn does not reset, with the pulse swept over the acknowledge
        begin
            realtime offset;
            string kind;

            for (int direction = 1; direction >= 0; direction--) begin
                kind = direction ? "write" : "read";
                for (int position = 0; position < 7; position++) begin
                    offset = (position - 2) * PCLK_PERIOD + PCLK_PERIOD / 2.0;
                    presented_case($sformatf("i: master not reset, %s, presetn low for one cycle from %0.1f ns %s the setup edge",
                                             kind, offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after"),
                                   1'(direction), offset, 12'h200 + 12'(position * 4), 32'h9000_0000 + 32'(direction * 16 + position));
                end
            end
            $display("apb_reset: master not reset, %0d of %0d transfers acknowledged on the APB side in the transfer reset, %0d performed a second time",
                     acknowledged_in_reset, presented_cases, performed_twice);
            if (acknowledged_in_reset == 0)
                fail("master not reset: no acknowledge reached the APB side in the transfer reset, so the cases test nothing");
        end

        // core resets between back-to-back transfers, at both core clock periods
        begin
            realtime     run_period;
            realtime     periods [2];
            realtime     offsets [9];
            realtime     lows [6];
            realtime     late_offsets [6];
            realtime     early_offsets [2];
            logic [11:0] reads [2];
            logic [11:0] writes [2];
            int          number;

            run_period = clk_period;
            number = 0;
            periods = '{8.85, 8.51};
            offsets = '{0.3, 1.6, 2.9, 4.2, 6.0, 8.5, 12.0, 17.0, 24.3};
            lows = '{0.3, 1.5, 2.7, 3.9, 5.1, 6.3};
            late_offsets = '{28.0, 37.0, 53.0, 62.0, 87.0, 112.0};
            early_offsets = '{-3.0, -0.5};
            reads = '{12'h114, 12'h210};
            writes = '{12'h134, 12'h150};
            foreach (periods[period]) begin
                clk_period = periods[period];
                idle_cycles(4);
                for (int direction = 0; direction <= 1; direction++) begin
                    foreach (offsets[offset])
                        foreach (lows[low]) begin
                            back_to_back_case(direction, offsets[offset], lows[low], reads[number % 2], writes[number % 2], number);
                            number++;
                        end
                    foreach (late_offsets[offset]) begin
                        back_to_back_case(direction, late_offsets[offset], 3.9, reads[number % 2], writes[number % 2], number);
                        number++;
                    end
                end

                // The first transfer is a write here, because the master checks a read against
                // the core registers at its pready edge, and the core reset has cleared them by then.
                foreach (early_offsets[offset]) begin
                    back_to_back_case(1, early_offsets[offset], 3.9, reads[number % 2], writes[number % 2], number);
                    number++;
                end
            end
            clk_period = run_period;
            idle_cycles(4);
            $display("apb_reset: core reset between back-to-back transfers, %0d transfers: %0d completed, %0d with pslverr, %0d without pready",
                     back_cases, back_completed, back_refused, back_hung);
            $display("apb_reset: core reset between back-to-back transfers, seen %0d before the take, %0d at the take (%0d with E2 before it, %0d with start high, %0d with the first acknowledge still falling), %0d after it, %0d undecided within %0.1f ns",
                     back_seen_before, back_seen_at_take, back_e2_before_take, back_started, back_ack_falling, back_seen_after, back_undecided, WINDOW);
            if (back_seen_at_take == 0 || back_e2_before_take == 0 || back_ack_falling == 0)
                fail($sformatf("core reset between back-to-back transfers: %0d seen at the take, %0d of them with E2 before it and %0d with the first acknowledge still falling, so the cases miss the window",
                               back_seen_at_take, back_e2_before_take, back_ack_falling));
        end

        $display("apb_reset: %0d pclk edges checked, %0d ending a setup phase, %0d at which the request may rise, %0d that may leave the held words mixed",
                 edges_checked, setup_edges, rise_edges, mixing_edges);
        $display("apb_reset: %0d window faults, %0d at setup edges, %0d with the request and mixed held words; %0d transfers issued, %0d core accesses, %0d starts at an edge with presetn low",
                 window_faults, setup_faults, mixed_faults, issued.size(), core_accesses, starts_in_reset);
        if (faults == 0 && cases_failed == 0) $display("apb_reset: pass");
        else $display("apb_reset: FAIL, %0d faults in %0d cases", faults, cases_failed);
        $finish;
    end

endmodule
