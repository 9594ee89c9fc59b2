`timescale 1ns/1ps

module channelizer_tb;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_STATUS  = 12'h004;
    localparam logic [11:0] ADDR_OVERRUN = 12'h008;
    localparam logic [11:0] ADDR_BLOCKS  = 12'h00C;
    localparam logic [11:0] ADDR_CARRIER = 12'h100;
    localparam logic [11:0] ADDR_PROFILE = 12'h200;

    localparam logic [31:0] ID_VALUE        = 32'h4348_4E01;
    localparam logic [31:0] PROFILE_A_RESET = 32'hF8D2_0000;  // W 0, H1 63698
    localparam logic [31:0] PROFILE_B_RESET = 32'h3C33_B505;  // H2 46341, H3 15411
    localparam logic [31:0] CARRIER_MASK    = 32'h8007_71FF;
    localparam logic [31:0] PROFILE_A_MASK  = 32'hFFFF_003F;

    localparam int STATUS_CONFIG_ERROR = 0;
    localparam int STATUS_OVERRUN      = 1;
    localparam int STATUS_INPUT_ERROR  = 2;

    // VECTOR SIZES
    localparam int SAMPLE_WORDS   = 1 << 16;
    localparam int EXPECTED_WORDS = 1 << 17;
    localparam int WRITE_WORDS    = 1 << 12;
    localparam int MAX_GROUPS     = 1 << 15;
    localparam int MAX_BLOCKS     = 1 << 11;
    localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

    // RUN TIMING
    localparam int DRAIN_CYCLES     = 3000;
    localparam int QUIET_CYCLES     = 400;
    localparam int APB_TIMEOUT      = 400;
    localparam int APB_RESET_BOUND  = 40;    // pclk cycles of a transfer cut by a core reset
    localparam int MAX_PRINTED_FAIL = 40;

    // Stall phases in cycles from the first sample of a segment. A longer stall swept over the
    // phases loses a carrier block soonest at these two, after 256 and 388 cycles.
    localparam int WORST_PHASE_LATE  = 68;
    localparam int WORST_PHASE_MIXED = 11;

    typedef enum int {MODE_EXACT, MODE_BLOCK_PREFIX, MODE_STREAM_PREFIX} check_mode_t;
    typedef enum int {READY_ALWAYS, READY_BURST, READY_RANDOM, READY_SWEEP, READY_PATTERN} ready_mode_t;
    typedef enum int {INPUT_STEADY, INPUT_GAPS} input_mode_t;
    typedef enum int {APB_DONE, APB_ABORTED, APB_TIMEOUT_HIT} apb_result_t;
    typedef enum int {VECTOR_SAMPLES, VECTOR_EXPECTED, VECTOR_CONFIG, VECTOR_CONFIG2, VECTOR_UPDATE} vector_t;

    // CLOCKS, RESETS AND PORTS
    real clk_period_ns  = 8.85;
    real pclk_period_ns = 25.0;
    real clk_step_ns    = 0.0;   // slow clk cycle while nonzero

    logic clk     = 1'b0;
    logic pclk    = 1'b0;
    logic rst_n   = 1'b1;
    logic presetn = 1'b1;

    logic        s_valid  = 1'b0;
    logic [11:0] s_data_i = 12'd0;
    logic [11:0] s_data_q = 12'd0;

    wire         m_valid;
    logic        m_ready = 1'b1;
    wire  [11:0] m_data_i;
    wire  [11:0] m_data_q;
    wire  [4:0]  m_tag;
    wire         m_first;

    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [11:0] paddr   = 12'd0;
    logic [31:0] pwdata  = 32'd0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    logic        scan_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [7:0]  scan_in   = 8'd0;
    wire  [7:0]  scan_out;

    channelizer dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .s_valid  (s_valid),
        .s_data_i (s_data_i),
        .s_data_q (s_data_q),
        .m_valid  (m_valid),
        .m_ready  (m_ready),
        .m_data_i (m_data_i),
        .m_data_q (m_data_q),
        .m_tag    (m_tag),
        .m_first  (m_first),
        .pclk     (pclk),
        .presetn  (presetn),
        .psel     (psel),
        .penable  (penable),
        .pwrite   (pwrite),
        .paddr    (paddr),
        .pwdata   (pwdata),
        .prdata   (prdata),
        .pready   (pready),
        .pslverr  (pslverr),
        .scan_mode(scan_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // RUN STATE
    string test_name = "";
    string case_dir  = "";
    int    errors    = 0;
    bit    finished  = 1'b0;
    bit    checker_closed = 1'b0;

    longint cycle        = 0;
    longint watchdog_end = 0;

    int unsigned random_state = 32'h2545_F491;

    // VECTORS
    logic [31:0] sample_word   [SAMPLE_WORDS];
    logic [31:0] expected_word [EXPECTED_WORDS];
    logic [31:0] config_word   [WRITE_WORDS];
    logic [31:0] config2_word  [WRITE_WORDS];
    logic [31:0] update_word   [WRITE_WORDS];

    int sample_count   = 0;
    int expected_count = 0;
    int block_total    = 0;
    bit update_present = 1'b0;

    // EXPECTED STREAM INDEX
    int group_count = 0;
    int group_start   [MAX_GROUPS];
    int group_length  [MAX_GROUPS];
    int group_block   [MAX_GROUPS];
    int group_tag     [MAX_GROUPS];
    int group_variant [MAX_GROUPS];

    int slot_count = 0;
    int slot_tag     [MAX_GROUPS];
    int slot_block   [MAX_GROUPS];
    int slot_option0 [MAX_GROUPS];
    int slot_option1 [MAX_GROUPS];
    int slot_taken   [MAX_GROUPS];

    int expected_blocks = 0;
    int block_number     [MAX_BLOCKS];
    int block_first_slot [MAX_BLOCKS];
    int block_slots      [MAX_BLOCKS];

    // CHECKER STATE
    check_mode_t check_mode = MODE_EXACT;
    int current_block  = 0;
    int current_slot   = 0;
    int cut_blocks     = 0;
    int blocks_checked = 0;
    int tag_variant [32];

    int          rx_count = 0;
    logic [23:0] rx_data [64];
    logic [4:0]  rx_tag  [64];
    int          rx_length_hint = 0;

    // TRAFFIC STATE
    input_mode_t input_mode = INPUT_STEADY;
    ready_mode_t ready_mode = READY_ALWAYS;
    int     samples_sent      = 0;
    int     samples_total     = 0;
    longint last_sample_cycle = 0;
    bit     driver_done       = 1'b0;
    bit     driver_stop       = 1'b0;
    int     extras_planned    = 0;
    int     extras_sent       = 0;
    int     burst_left        = 0;

    int     ready_offset     = 300;
    int     ready_step       = 0;
    bit     ready_anchored   = 1'b0;  // stall phases count from the first sample of the segment
    logic [31:0] ready_pattern = '1;  // m_ready in each cycle of a ready_period
    int     ready_period     = 32;
    longint traffic_anchor   = 0;
    longint stall_from       = 0;
    longint stall_to         = 0;

    int     transfers          = 0;
    longint last_transfer_cycle = 0;
    int     carrier_blocks_seen = 0;
    int     segment_transfers   = 0;

    longint first_transfer_cycle = -1;
    longint inverse_from   = 0;
    longint inverse_to     = 0;
    int     inverse_blocks = 0;
    int     inverse_count  = 0;

    // RESET TRACKING
    int core_up_count = 0;
    int release_edges = 0;
    bit reset_acted   = 1'b0;
    bit apb_acted     = 1'b0;
    int rst_low_edges = 0;
    int presetn_low_edges = 0;

    // REGISTER MODEL
    logic [31:0] carrier_reg [32];
    logic [31:0] profile_a   [8];
    logic [31:0] profile_b   [8];
    logic [31:0] staged_a    [8];
    int          config_size [32];
    bit          config_error_expected = 1'b0;

    // APB RESULT
    logic [31:0] apb_rdata  = 32'd0;
    logic        apb_err    = 1'b0;
    apb_result_t apb_result = APB_DONE;
    bit          apb_busy   = 1'b0;
    int          apb_wait   = 0;      // pclk cycles in the access phase

    // REPORTING

    function automatic void fail(input string message);
        errors++;
        if (errors <= MAX_PRINTED_FAIL)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
        else if (errors == MAX_PRINTED_FAIL + 1)
            $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void note(input string message);
        $display("NOTE %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    task automatic finish_run();
        if (!finished) begin
            finished = 1'b1;
            $display("FIGURE cycles %0d", cycle);
            $display("SUMMARY test=%s samples=%0d blocks=%0d carrier_blocks=%0d transfers=%0d cut_blocks=%0d errors=%0d",
                     test_name, samples_total, block_total, blocks_checked, transfers, cut_blocks, errors);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    endtask

    // PSEUDO-RANDOM NUMBERS

    // A local generator keeps every run the same whatever the simulator seeds $urandom with.
    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // CLOCKS

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 8.85;
        forever #(((clk_step_ns > 0.0) ? clk_step_ns : clk_period_ns) / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // RESET TRACKING

    // The core leaves reset after the second edge with rst_n high, so a sample can be offered
    // for the third.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_up_count <= 0;
        else if (core_up_count < 2)
            core_up_count <= core_up_count + 1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_edges <= 0;
        else if (release_edges < 1000)
            release_edges <= release_edges + 1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rst_low_edges <= rst_low_edges + 1;
            if (rst_low_edges >= 2)
                reset_acted <= 1'b1;
        end else begin
            rst_low_edges <= 0;
        end
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            presetn_low_edges <= presetn_low_edges + 1;
            if (presetn_low_edges >= 2)
                apb_acted <= 1'b1;
        end else begin
            presetn_low_edges <= 0;
        end
    end

    function automatic bit core_up();
        return rst_n === 1'b1 && core_up_count == 2;
    endfunction

    // WATCHDOG

    initial begin
        wait (watchdog_end > 0);
        while (cycle < watchdog_end)
            @(posedge clk);
        fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
        finish_run();
    end

    // EAST PORT HOLD RULE

    property hold_while_stalled;
        @(posedge clk) disable iff (!rst_n || !reset_acted)
            (m_valid && !m_ready) |=> (m_valid && $stable(m_data_i) && $stable(m_data_q)
                                       && $stable(m_tag) && $stable(m_first));
    endproperty

    assert property (hold_while_stalled)
        else fail("east port changed while m_valid was high and m_ready low");

    // EAST PORT MONITOR

    // Outputs are sampled a quarter period after the falling edge, where they hold the values
    // that the next rising edge will see, whatever the event order of the simulator.
    always begin
        @(negedge clk);
        #(clk_period_ns / 4.0);
        if (reset_acted) begin
            if ($isunknown(m_valid) || $isunknown(m_first))
                fail("m_valid or m_first is unknown after reset");
            if (!core_up() && m_valid !== 1'b0)
                fail("m_valid high while the core is in reset");
            if (core_up() && m_valid === 1'b1) begin
                if ($isunknown({m_data_i, m_data_q, m_tag}))
                    fail("east port data or tag unknown while m_valid is high");
                if (m_ready === 1'b1)
                    take_transfer(cycle + 1);
            end
        end
    end

    function automatic void take_transfer(input longint edge_cycle);
        if (checker_closed) begin
            fail($sformatf("output of tag %0d after the expected stream was complete", m_tag));
            return;
        end
        if (m_first === 1'b1) begin
            finalize_carrier_block(1'b0);
            carrier_blocks_seen++;
            rx_length_hint = (config_size[m_tag] >= 0) ? (8 << config_size[m_tag]) / 2 : 0;
        end else if (rx_count == 0) begin
            fail($sformatf("sample of tag %0d arrived without m_first at the start of a carrier block", m_tag));
        end

        if (rx_count < 64) begin
            rx_data[rx_count] = {m_data_i, m_data_q};
            rx_tag[rx_count] = m_tag;
        end
        rx_count++;

        transfers++;
        last_transfer_cycle = edge_cycle;
        if (first_transfer_cycle < 0) begin
            first_transfer_cycle = edge_cycle;
            inverse_from = edge_cycle + 512 - 16;
            inverse_to = inverse_from + 512 * inverse_blocks;
        end
        if (edge_cycle >= inverse_from && edge_cycle < inverse_to)
            inverse_count++;
    endfunction

    // APB SIDE MONITOR

    always begin
        @(negedge pclk);
        #(pclk_period_ns / 4.0);
        if (apb_acted) begin
            if ($isunknown({pready, pslverr}))
                fail("pready or pslverr is unknown after reset");
            if (presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0))
                fail("pready or pslverr high while presetn is low");
            if (pready === 1'b0 && prdata !== 32'd0)
                fail($sformatf("prdata is %08h while pready is low", prdata));
        end
    end

    // M_READY PATTERNS

    function automatic logic ready_for(input longint edge_cycle);
        int phase;
        longint since;
        since = edge_cycle - (ready_anchored ? traffic_anchor : 0);
        phase = int'(since % 512);
        if (edge_cycle >= stall_from && edge_cycle < stall_to)
            return 1'b0;
        case (ready_mode)
            READY_BURST:  return !(phase >= ready_offset && phase < ready_offset + 16);
            // Stalls stay inside one 16-cycle window at the same phase of every 512 cycles,
            // so any 512 consecutive cycles hold at most 16 of them.
            READY_RANDOM: return !(phase >= ready_offset && phase < ready_offset + 16
                                   && random_next() % 3 != 0);
            // Stalls 512 + ready_step cycles apart from the first output of the segment come
            // ready_step cycles later in each block, and any 512 cycles still hold 16 at most.
            READY_SWEEP:  return first_transfer_cycle < 0 || edge_cycle < first_transfer_cycle + ready_offset
                                 || (edge_cycle - first_transfer_cycle - ready_offset) % (512 + ready_step) >= 16;
            READY_PATTERN: return since < 0 || ready_pattern[int'((since + ready_offset) % ready_period)];
            default:      return 1'b1;
        endcase
    endfunction

    always begin
        @(negedge clk);
        m_ready <= ready_for(cycle + 1);
    end

    // SAMPLE DRIVER

    task automatic drive_junk();
        s_data_i = 12'(random_next());
        s_data_q = 12'(random_next());
    endtask

    function automatic int idle_before_next();
        if (input_mode == INPUT_STEADY)
            return 1;
        if (burst_left > 0) begin
            burst_left--;
            return 1;
        end
        if (random_range(0, 1) == 0) begin
            burst_left = random_range(8, 200);
            return 1;
        end
        return random_range(2, 60);
    endfunction

    function automatic bit extra_after(input int index);
        if (extras_planned == 0 || sample_count < 4 * (extras_planned + 1))
            return 1'b0;
        return (index + 1) % (sample_count / (extras_planned + 1)) == 0
               && extras_sent < extras_planned;
    endfunction

    task automatic drive_samples();
        int idle;
        bit extra_taken;
        extra_taken = 1'b0;
        driver_done = 1'b0;
        for (int j = 0; j < sample_count && !driver_stop; j++) begin
            idle = (j == 0) ? 0 : idle_before_next();
            if (extra_taken && idle > 0)
                idle--;
            repeat (idle) begin
                @(negedge clk);
                s_valid = 1'b0;
                drive_junk();
            end

            @(negedge clk);
            s_valid = 1'b1;
            s_data_i = sample_word[j][23:12];
            s_data_q = sample_word[j][11:0];
            samples_sent = j + 1;
            samples_total++;
            last_sample_cycle = cycle + 1;
            if (j == 0)
                traffic_anchor = cycle + 1;

            // An extra sample right after an accepted one must be dropped.
            extra_taken = extra_after(j);
            if (extra_taken) begin
                @(negedge clk);
                s_valid = 1'b1;
                s_data_i = 12'h7FF;
                s_data_q = 12'h800;
                extras_sent++;
            end
        end
        @(negedge clk);
        s_valid = 1'b0;
        drive_junk();
        driver_done = 1'b1;
    endtask

    // APB MASTER

    // Drives at the falling edge of pclk and samples a quarter period later, so each value
    // is settled well before the rising edge that the slave acts on.
    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
        int waited;
        while (apb_busy)
            @(negedge pclk);
        apb_busy = 1'b1;
        apb_result = APB_DONE;
        apb_rdata = 32'd0;
        apb_err = 1'b0;
        apb_wait = 0;

        // setup phase
        @(negedge pclk);
        if (presetn !== 1'b1) begin
            apb_result = APB_ABORTED;
        end else begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = addr;
            pwdata = write ? data : random_next();

            // access phase
            @(negedge pclk);
            if (presetn !== 1'b1) begin
                apb_result = APB_ABORTED;
            end else begin
                penable = 1'b1;
                waited = 0;
                forever begin
                    #(pclk_period_ns / 4.0);
                    if (presetn !== 1'b1) begin
                        apb_result = APB_ABORTED;
                        break;
                    end
                    if (pready === 1'b1) begin
                        apb_rdata = prdata;
                        apb_err = pslverr;
                        if (write && prdata !== 32'd0)
                            fail($sformatf("prdata is %08h during a write to %03h", prdata, addr));
                        if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
                            fail($sformatf("unknown pslverr or prdata at the end of a transfer to %03h", addr));
                        @(negedge pclk);
                        break;
                    end
                    if (waited == APB_TIMEOUT) begin
                        apb_result = APB_TIMEOUT_HIT;
                        fail($sformatf("APB transfer to %03h got no pready in %0d pclk cycles", addr, APB_TIMEOUT));
                        @(negedge pclk);
                        break;
                    end
                    @(negedge pclk);
                    waited++;
                    apb_wait = waited;
                end
            end
        end
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        apb_busy = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        apb_transfer(1'b1, addr, data);
        if (apb_result == APB_DONE && apb_err !== 1'b0)
            fail($sformatf("write of %08h to %03h returned pslverr", data, addr));
        if (apb_result == APB_DONE && apb_err === 1'b0)
            model_write(addr, data);
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
        apb_transfer(1'b0, addr, 32'd0);
        if (apb_result == APB_DONE && apb_err !== 1'b0)
            fail($sformatf("read of %03h returned pslverr", addr));
        data = apb_rdata;
    endtask

    task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input string name);
        logic [31:0] value;
        apb_read(addr, value);
        if (apb_result == APB_DONE && value !== expected)
            fail($sformatf("%s at %03h reads %08h, expected %08h", name, addr, value, expected));
    endtask

    task automatic apb_expect_error(input bit write, input logic [11:0] addr, input string why);
        apb_transfer(write, addr, 32'hA5C3_0F96);
        if (apb_result == APB_DONE) begin
            if (apb_err !== 1'b1)
                fail($sformatf("%s %03h (%s) did not return pslverr", write ? "write to" : "read of", addr, why));
            if (apb_rdata !== 32'd0)
                fail($sformatf("%s %03h (%s) read %08h, expected 0", write ? "write to" : "read of", addr, why, apb_rdata));
        end
    endtask

    function automatic logic [11:0] carrier_addr(input int n);
        return ADDR_CARRIER + 12'(4 * n);
    endfunction

    function automatic logic [11:0] profile_addr(input int p, input bit second);
        return ADDR_PROFILE + 12'(8 * p) + (second ? 12'd4 : 12'd0);
    endfunction

    // REGISTER MODEL

    function automatic void model_reset();
        for (int n = 0; n < 32; n++)
            carrier_reg[n] = 32'd0;
        for (int p = 0; p < 8; p++) begin
            profile_a[p] = PROFILE_A_RESET;
            profile_b[p] = PROFILE_B_RESET;
            staged_a[p] = PROFILE_A_RESET;
        end
    endfunction

    function automatic void model_write(input logic [11:0] addr, input logic [31:0] data);
        if (addr[11:8] == 4'h1 && addr[7] == 1'b0) begin
            carrier_reg[addr[6:2]] = data & CARRIER_MASK;
        end else if (addr[11:8] == 4'h2 && addr[7:6] == 2'b00) begin
            if (addr[2] == 1'b0) begin
                staged_a[addr[5:3]] = data & PROFILE_A_MASK;
            end else begin
                profile_a[addr[5:3]] = staged_a[addr[5:3]];
                profile_b[addr[5:3]] = data;
            end
        end
    endfunction

    function automatic bit model_config_error();
        int size_code;
        int points;
        int width;
        bit bad;
        bad = 1'b0;
        for (int n = 0; n < 32; n++) begin
            if (carrier_reg[n][31]) begin
                size_code = int'(carrier_reg[n][14:12]);
                width = int'(profile_a[carrier_reg[n][18:16]][5:0]);
                if (size_code > 4) begin
                    bad = 1'b1;
                end else begin
                    points = 8 << size_code;
                    if (width + 3 > points / 2 - 1)
                        bad = 1'b1;
                end
            end
        end
        return bad;
    endfunction

    // 200-point admission of one walk
    function automatic bit model_overrun();
        int size_code;
        int points;
        int total;
        int width;
        total = 0;
        for (int n = 0; n < 32; n++) begin
            if (carrier_reg[n][31]) begin
                size_code = int'(carrier_reg[n][14:12]);
                width = int'(profile_a[carrier_reg[n][18:16]][5:0]);
                points = 8 << size_code;
                if (size_code <= 4 && width + 3 <= points / 2 - 1) begin
                    if (total + points > 200)
                        return 1'b1;
                    total += points;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic void model_take_sizes();
        for (int n = 0; n < 32; n++)
            config_size[n] = (carrier_reg[n][31] && carrier_reg[n][14:12] <= 3'd4)
                           ? int'(carrier_reg[n][14:12]) : -1;
    endfunction

    // Highest table entry left disabled by the configuration, for writes that must not touch the stream.
    function automatic int free_carrier();
        for (int n = 31; n >= 0; n--)
            if (!carrier_reg[n][31])
                return n;
        return -1;
    endfunction

    // VECTOR LOADING

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic logic [31:0] vector_word(input vector_t which, input int i);
        case (which)
            VECTOR_SAMPLES:  return sample_word[i];
            VECTOR_EXPECTED: return expected_word[i];
            VECTOR_CONFIG:   return config_word[i];
            VECTOR_CONFIG2:  return config2_word[i];
            default:         return update_word[i];
        endcase
    endfunction

    function automatic int count_words(input string name, input int limit, input vector_t which);
        for (int i = 0; i < limit; i++) begin
            logic [31:0] word;
            word = vector_word(which, i);
            if ($isunknown(word)) begin
                fail($sformatf("%s has an unreadable word at line %0d", name, i + 1));
                return i;
            end
            if (word == END_MARK)
                return i;
        end
        fail($sformatf("%s has no end mark", name));
        return limit;
    endfunction

    task automatic load_samples(input string file);
        string path;
        path = {case_dir, "/", file};
        for (int i = 0; i < SAMPLE_WORDS; i++)
            sample_word[i] = END_MARK;
        if (!file_exists(path)) begin
            fail($sformatf("missing vector file %s", path));
        end else begin
            $readmemh(path, sample_word);
        end
        sample_count = count_words(file, SAMPLE_WORDS, VECTOR_SAMPLES);
        block_total = (sample_count >= 512) ? (sample_count - 512) / 256 + 1 : 0;
    endtask

    task automatic load_expected(input string file);
        string path;
        path = {case_dir, "/", file};
        for (int i = 0; i < EXPECTED_WORDS; i++)
            expected_word[i] = END_MARK;
        if (!file_exists(path)) begin
            fail($sformatf("missing vector file %s", path));
        end else begin
            $readmemh(path, expected_word);
        end
        expected_count = count_words(file, EXPECTED_WORDS, VECTOR_EXPECTED);
        index_expected(file);
        reset_checker();
    endtask

    task automatic load_writes(input string file, input vector_t which, output bit present);
        string path;
        path = {case_dir, "/", file};
        present = file_exists(path);
        for (int i = 0; i < WRITE_WORDS; i++) begin
            case (which)
                VECTOR_CONFIG:  config_word[i] = END_MARK;
                VECTOR_CONFIG2: config2_word[i] = END_MARK;
                default:        update_word[i] = END_MARK;
            endcase
        end
        if (present) begin
            case (which)
                VECTOR_CONFIG:  $readmemh(path, config_word);
                VECTOR_CONFIG2: $readmemh(path, config2_word);
                default:        $readmemh(path, update_word);
            endcase
            void'(count_words(file, WRITE_WORDS, which));
        end
    endtask

    // Groups are (block, tag, variant) headers with their samples. Consecutive groups of one
    // (block, tag) form a slot, the unit that one carrier block of the stream must match.
    function automatic void index_expected(input string name);
        int i;
        int points;
        logic [31:0] header;
        group_count = 0;
        slot_count = 0;
        expected_blocks = 0;
        i = 0;
        while (i < expected_count) begin
            header = expected_word[i];
            if (!header[31] || header[14:12] > 3'd4 || header[11:8] > 4'd1 || group_count == MAX_GROUPS) begin
                fail($sformatf("%s: bad header %08h at line %0d", name, header, i + 1));
                return;
            end
            points = 8 << header[14:12];
            group_start[group_count] = i;
            group_length[group_count] = points / 2;
            group_block[group_count] = int'(header[30:20]);
            group_tag[group_count] = int'(header[19:15]);
            group_variant[group_count] = int'(header[11:8]);
            for (int k = 1; k <= points / 2; k++)
                if (i + k >= expected_count || expected_word[i + k][31]) begin
                    fail($sformatf("%s: group at line %0d is shorter than %0d samples", name, i + 1, points / 2));
                    return;
                end

            if (slot_count > 0 && slot_block[slot_count - 1] == group_block[group_count]
                && slot_tag[slot_count - 1] == group_tag[group_count]) begin
                if (group_variant[group_count] == 0 || slot_option1[slot_count - 1] >= 0)
                    fail($sformatf("%s: repeated group for block %0d tag %0d", name,
                                   group_block[group_count], group_tag[group_count]));
                slot_option1[slot_count - 1] = group_count;
            end else begin
                if (expected_blocks == 0 || block_number[expected_blocks - 1] != group_block[group_count]) begin
                    if (expected_blocks == MAX_BLOCKS) begin
                        fail($sformatf("%s: more than %0d blocks", name, MAX_BLOCKS));
                        return;
                    end
                    if (expected_blocks > 0 && block_number[expected_blocks - 1] > group_block[group_count])
                        fail($sformatf("%s: block %0d listed after block %0d", name,
                                       group_block[group_count], block_number[expected_blocks - 1]));
                    block_number[expected_blocks] = group_block[group_count];
                    block_first_slot[expected_blocks] = slot_count;
                    block_slots[expected_blocks] = 0;
                    expected_blocks++;
                end
                slot_tag[slot_count] = group_tag[group_count];
                slot_block[slot_count] = group_block[group_count];
                slot_option0[slot_count] = (group_variant[group_count] == 0) ? group_count : -1;
                slot_option1[slot_count] = (group_variant[group_count] == 1) ? group_count : -1;
                slot_taken[slot_count] = -1;
                block_slots[expected_blocks - 1]++;
                slot_count++;
            end
            group_count++;
            i += 1 + points / 2;
        end
    endfunction

    // OUTPUT CHECKER

    function automatic void reset_checker();
        checker_closed = 1'b0;
        current_block = 0;
        current_slot = 0;
        cut_blocks = 0;
        blocks_checked = 0;
        rx_count = 0;
        for (int t = 0; t < 32; t++)
            tag_variant[t] = 0;
    endfunction

    function automatic int group_mismatch(input int g, input bit partial_ok);
        int limit;
        limit = (rx_count < 64) ? rx_count : 64;
        if (rx_count > group_length[g])
            return group_length[g];
        for (int k = 0; k < limit; k++)
            if (rx_tag[k] !== 5'(group_tag[g]) || rx_data[k] !== expected_word[group_start[g] + 1 + k][23:0])
                return k;
        if (rx_count < group_length[g] && !partial_ok)
            return rx_count;
        return -1;
    endfunction

    // Variant 0 is preferred while the carrier has not shown variant 1, so that data equal in
    // both variants leaves the carrier free to change later.
    function automatic int slot_match(input int s, input bit partial_ok);
        bit allow_old;
        allow_old = slot_option0[s] >= 0 && !(slot_option1[s] >= 0 && tag_variant[slot_tag[s]] == 1);
        if (allow_old && group_mismatch(slot_option0[s], partial_ok) < 0)
            return 0;
        if (slot_option1[s] >= 0 && group_mismatch(slot_option1[s], partial_ok) < 0)
            return 1;
        return -1;
    endfunction

    function automatic void take_slot(input int s, input int variant);
        slot_taken[s] = variant;
        if (variant == 1)
            tag_variant[slot_tag[s]] = 1;
        blocks_checked++;
        current_slot++;
        if (current_slot == block_slots[current_block]) begin
            current_block++;
            current_slot = 0;
        end
    endfunction

    function automatic void report_mismatch(input int s);
        int g;
        int k;
        string variant_note;
        variant_note = "";
        if (slot_option1[s] >= 0)
            variant_note = " (variant 0)";
        g = (slot_option0[s] >= 0) ? slot_option0[s] : slot_option1[s];
        k = group_mismatch(g, 1'b0);
        if (rx_count != group_length[g])
            fail($sformatf("carrier block of tag %0d has %0d samples; expected block %0d tag %0d with %0d",
                           rx_tag[0], rx_count, slot_block[s], slot_tag[s], group_length[g]));
        else if (k >= 0)
            fail($sformatf("block %0d tag %0d sample %0d: got tag %0d I %0d Q %0d, expected I %0d Q %0d%s",
                           slot_block[s], slot_tag[s], k, rx_tag[k],
                           $signed(rx_data[k][23:12]), $signed(rx_data[k][11:0]),
                           $signed(expected_word[group_start[g] + 1 + k][23:12]),
                           $signed(expected_word[group_start[g] + 1 + k][11:0]), variant_note));
        else
            fail($sformatf("block %0d tag %0d matches only a variant that is no longer allowed",
                           slot_block[s], slot_tag[s]));
    endfunction

    function automatic void finalize_carrier_block(input bit partial_ok);
        int s;
        int variant;
        if (rx_count == 0)
            return;
        if (current_block >= expected_blocks) begin
            fail($sformatf("carrier block of tag %0d (%0d samples) beyond the expected list", rx_tag[0], rx_count));
            rx_count = 0;
            return;
        end

        s = block_first_slot[current_block] + current_slot;
        variant = slot_match(s, partial_ok);
        if (variant >= 0) begin
            take_slot(s, variant);
            rx_count = 0;
            return;
        end

        // Blocks cut short by the overrun rule: the carrier block must open a later block.
        if (check_mode == MODE_BLOCK_PREFIX) begin
            for (int b = current_block + 1; b < expected_blocks; b++) begin
                variant = slot_match(block_first_slot[b], 1'b0);
                if (variant >= 0) begin
                    cut_blocks += b - current_block;
                    current_block = b;
                    current_slot = 0;
                    take_slot(block_first_slot[b], variant);
                    rx_count = 0;
                    return;
                end
            end
        end

        report_mismatch(s);
        take_slot(s, -1);
        rx_count = 0;
    endfunction

    function automatic bit stream_complete();
        int s;
        if (check_mode != MODE_EXACT)
            return 1'b0;
        if (current_block >= expected_blocks)
            return rx_count == 0;
        if (current_block != expected_blocks - 1 || current_slot != block_slots[current_block] - 1 || rx_count == 0)
            return 1'b0;
        s = block_first_slot[current_block] + current_slot;
        return slot_match(s, 1'b0) >= 0;
    endfunction

    function automatic void close_check();
        int last;
        finalize_carrier_block(check_mode == MODE_STREAM_PREFIX);
        checker_closed = 1'b1;
        if (current_block < expected_blocks) begin
            if (check_mode == MODE_EXACT)
                fail($sformatf("missing output from block %0d tag %0d on (%0d of %0d carrier blocks received)",
                               block_number[current_block], slot_tag[block_first_slot[current_block] + current_slot],
                               blocks_checked, slot_count));
            else if (check_mode == MODE_BLOCK_PREFIX)
                cut_blocks += expected_blocks - current_block;
        end

        // the last block must show the update wherever it lists one
        if (check_mode == MODE_EXACT && expected_blocks > 0) begin
            last = expected_blocks - 1;
            for (int s = block_first_slot[last]; s < block_first_slot[last] + block_slots[last]; s++)
                if (slot_option1[s] >= 0 && slot_taken[s] == 0)
                    fail($sformatf("last block %0d still shows variant 0 for tag %0d", block_number[last], slot_tag[s]));
        end
    endfunction

    // RUN STEPS

    task automatic bring_up();
        model_reset();
        model_take_sizes();

        // Both resets start high and fall before the first clock edges, so that the
        // asynchronous reset clears flip-flops that start at random before anything is clocked.
        #1.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (8) @(posedge clk);
        @(posedge pclk);
        #6.1;
        presetn = 1'b1;
        @(negedge clk);
        #(clk_period_ns * 0.13);
        rst_n = 1'b1;
        while (!core_up())
            @(negedge clk);
        repeat (2) @(posedge pclk);
        if (m_valid !== 1'b0)
            fail("m_valid is not low after reset");
    endtask

    task automatic apply_writes(input vector_t which, input int first);
        logic [31:0] addr;
        logic [31:0] data;
        for (int i = first; i + 1 < WRITE_WORDS; i += 2) begin
            addr = vector_word(which, i);
            data = vector_word(which, i + 1);
            if (addr == END_MARK || $isunknown(addr))
                break;
            apb_write(addr[11:0], data);
        end
    endtask

    task automatic start_traffic();
        samples_sent = 0;
        driver_done = 1'b0;
        driver_stop = 1'b0;
        fork
            drive_samples();
        join_none
    endtask

    task automatic drain();
        wait (driver_done);
        forever begin
            @(posedge clk);
            if (stream_complete()) begin
                repeat (QUIET_CYCLES) @(posedge clk);
                break;
            end
            if (cycle - last_sample_cycle >= longint'(DRAIN_CYCLES) && cycle - last_transfer_cycle >= 600
                && cycle >= stall_to)
                break;
        end
        close_check();
    endtask

    task automatic end_checks(input int overruns, input bit input_error_expected);
        logic [31:0] expected_status;
        expected_status = 32'd0;
        expected_status[STATUS_CONFIG_ERROR] = config_error_expected && block_total > 0;
        expected_status[STATUS_OVERRUN] = overruns > 0;
        expected_status[STATUS_INPUT_ERROR] = input_error_expected;
        apb_check(ADDR_STATUS, expected_status, "STATUS");
        apb_check(ADDR_OVERRUN, 32'(overruns), "OVERRUN_COUNT");
        apb_check(ADDR_BLOCKS, 32'(block_total), "BLOCK_COUNT");
    endtask

    task automatic set_watchdog(input int samples);
        watchdog_end = cycle + 8 * longint'(samples) + 60000;
    endtask

    task automatic configure_from_vectors();
        apply_writes(VECTOR_CONFIG, 0);
        model_take_sizes();
        config_error_expected = model_config_error();
    endtask

    // Common body of the stream runs: configure, send, drain and read the status back.
    // Every block is walked with the same table, so either all of them overrun or none.
    task automatic stream_run();
        configure_from_vectors();
        start_traffic();
        drain();
        end_checks(model_overrun() ? block_total : 0, extras_sent > 0);
    endtask

    task automatic load_case(input bit update_allowed, input string suffix = "");
        bit present;
        load_writes({"config", suffix, ".hex"}, VECTOR_CONFIG, present);
        if (!present)
            fail($sformatf("missing vector file %s/config%s.hex", case_dir, suffix));
        load_samples({"samples", suffix, ".hex"});
        load_expected({"expected", suffix, ".hex"});
        update_present = 1'b0;
        if (suffix == "") begin
            load_writes("update.hex", VECTOR_UPDATE, present);
            if (present && !update_allowed)
                note("update.hex ignored in this run");
            update_present = present && update_allowed;
        end
    endtask

    // SEGMENTS

    // core reset between segments
    task automatic core_restart();
        @(negedge clk);
        #(clk_period_ns * 0.29);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        @(negedge clk);
        #(clk_period_ns * 0.13);
        rst_n = 1'b1;
        while (!core_up())
            @(negedge clk);
        repeat (10) @(posedge pclk);
        model_reset();
        model_take_sizes();
        config_error_expected = 1'b0;
        first_transfer_cycle = -1;
        stall_from = 0;
        stall_to = 0;
    endtask

    task automatic start_segment(input string suffix, input check_mode_t mode);
        core_restart();
        check_mode = mode;
        load_case(1'b0, suffix);
        set_watchdog(sample_count);
        segment_transfers = transfers;
        note($sformatf("segment %s, %0d blocks", suffix, block_total));
    endtask

    // expected samples up to the end of block index bi
    function automatic int samples_through(input int bi);
        int total;
        total = 0;
        for (int b = 0; b <= bi && b < expected_blocks; b++)
            for (int s = block_first_slot[b]; s < block_first_slot[b] + block_slots[b]; s++)
                total += group_length[(slot_option0[s] >= 0) ? slot_option0[s] : slot_option1[s]];
        return total;
    endfunction

    // last value written by the configuration
    function automatic logic [31:0] config_value(input logic [11:0] addr);
        logic [31:0] value;
        value = 32'd0;
        for (int i = 0; i + 1 < WRITE_WORDS && config_word[i] != END_MARK; i += 2)
            if (config_word[i][11:0] == addr)
                value = config_word[i + 1];
        return value;
    endfunction

    // UPDATE MID-RUN

    task automatic run_update();
        int threshold;
        bit error_before;
        threshold = int'(update_word[0]);
        wait (carrier_blocks_seen > threshold
              || (carrier_blocks_seen == threshold && rx_count >= rx_length_hint && rx_length_hint > 0)
              || driver_done);
        note($sformatf("applying update.hex after %0d carrier blocks", carrier_blocks_seen));
        error_before = config_error_expected;
        apply_writes(VECTOR_UPDATE, 1);
        model_take_sizes();
        config_error_expected = error_before || model_config_error();
    endtask

    // RUNS

    task automatic run_plain();
        load_case(1'b0);
        set_watchdog(sample_count);
        bring_up();
        stream_run();
    endtask

    // other 200-point loads, stalled at their worst phase
    task automatic run_small25();
        run_plain();
        ready_mode = READY_BURST;
        ready_anchored = 1'b1;
        for (int segment = 2; segment <= 3; segment++) begin
            start_segment($sformatf("%0d", segment), MODE_EXACT);
            ready_offset = (segment == 2) ? WORST_PHASE_LATE : WORST_PHASE_MIXED;
            stream_run();
        end
    endtask

    task automatic run_wide_mask();
        run_plain();
        if (!config_error_expected)
            fail("configuration has no enabled carrier whose mask does not fit");
    endtask

    task automatic run_workload();
        logic [31:0] count_start;
        logic [31:0] count_end;
        logic [31:0] value;
        longint read_start;
        longint read_end;
        longint previous_mid;
        longint increment;
        longint window_start;
        int window_blocks;
        int forward;
        int inverse;

        load_case(1'b0);
        set_watchdog(sample_count);
        inverse_blocks = block_total - 2;
        window_blocks = block_total - 3;
        bring_up();
        configure_from_vectors();
        start_traffic();

        // The first BLOCK_COUNT step fixes the phase of all later ones, because the input is
        // steady. Reads are then placed half a block away from any step.
        previous_mid = cycle;
        value = 32'd0;
        forever begin
            read_start = cycle;
            apb_read(ADDR_BLOCKS, value);
            read_end = cycle;
            if (value != 0 || apb_result != APB_DONE || driver_done)
                break;
            previous_mid = (read_start + read_end) / 2;
        end
        increment = (previous_mid + (read_start + read_end) / 2) / 2;
        window_start = increment + 512 + 256 - (read_end - read_start) / 2;

        // The window is a whole number of blocks long, and both reads land mid-block, where
        // BLOCK_COUNT is stable for about 200 cycles either way.
        forward = 0;
        if (window_blocks < 1) begin
            fail($sformatf("workload has %0d blocks, too few for a throughput window", block_total));
        end else begin
            while (cycle < window_start)
                @(posedge clk);
            apb_read(ADDR_BLOCKS, count_start);
            while (cycle < window_start + 512 * window_blocks)
                @(posedge clk);
            apb_read(ADDR_BLOCKS, count_end);
            forward = int'(((longint'(count_end) - longint'(count_start)) * 512 * 512 + 256 * window_blocks)
                           / (512 * window_blocks));
            note($sformatf("forward window %0d cycles from cycle %0d, BLOCK_COUNT %0d to %0d",
                           512 * window_blocks, window_start, count_start, count_end));
        end

        drain();
        end_checks(0, 1'b0);

        // output counted from just before block 1 to just before the last block
        inverse = 0;
        if (inverse_blocks >= 1)
            inverse = (2 * inverse_count * 512 + 256 * inverse_blocks) / (512 * inverse_blocks);
        note($sformatf("inverse window %0d cycles from cycle %0d, %0d samples",
                       512 * inverse_blocks, inverse_from, inverse_count));
        $display("FIGURE forward_points_per_512_cycles %0d", forward);
        $display("FIGURE inverse_points_per_512_cycles %0d", inverse);
        if (forward < 512)
            fail($sformatf("forward throughput %0d points per 512 cycles, below 512", forward));
        if (inverse < 200)
            fail($sformatf("inverse throughput %0d points per 512 cycles, below 200", inverse));
    endtask

    task automatic run_overload();
        logic [31:0] status;
        load_case(1'b0);
        set_watchdog(sample_count);
        bring_up();
        stream_run();
        if (!model_overrun())
            fail("overload table does not go beyond 200 points");
        note($sformatf("%0d of %0d blocks served in part, every one as the model predicts",
                       block_total, expected_blocks));

        // any write clears the count, and the overrun bit clears by W1C
        apb_write(ADDR_OVERRUN, 32'h0000_1234);
        apb_check(ADDR_OVERRUN, 32'd0, "OVERRUN_COUNT after a write");
        apb_read(ADDR_STATUS, status);
        apb_write(ADDR_STATUS, 32'h0000_0002);
        status[STATUS_OVERRUN] = 1'b0;
        apb_check(ADDR_STATUS, status, "STATUS after clearing overrun");

        run_heavy_segment();
    endtask

    task automatic set_table(input bit heavy);
        logic [11:0] addr;
        for (int i = 1; i + 1 < WRITE_WORDS && update_word[i] != END_MARK; i += 2) begin
            addr = update_word[i][11:0];
            apb_write(addr, heavy ? update_word[i + 1] : config_value(addr));
        end
        model_take_sizes();
    endtask

    // Each table change waits until the block before has sent what the model expects and
    // is half a block past its first output. That walk has then passed the large entries,
    // and the next one reaches them hundreds of cycles later. The time bound keeps the
    // changes in step with the blocks when a design sends more than the model.
    task automatic run_heavy_segment();
        bit present;
        bit heavy;
        logic [31:0] heavy_mask;
        int overruns;
        int heavy_blocks;
        longint block_start;
        longint give_up;

        start_segment("2", MODE_EXACT);
        load_writes("heavy2.hex", VECTOR_UPDATE, present);
        if (!present)
            fail($sformatf("missing vector file %s/heavy2.hex", case_dir));
        heavy_mask = update_word[0];
        configure_from_vectors();
        heavy = heavy_mask[0];
        if (heavy)
            set_table(1'b1);
        overruns = int'(model_overrun());
        heavy_blocks = int'(heavy);
        start_traffic();
        give_up = cycle + 4000;
        while (first_transfer_cycle < 0 && cycle < give_up)
            @(posedge clk);

        for (int b = 0; b + 1 < block_total && b < 31; b++) begin
            block_start = (first_transfer_cycle < 0) ? cycle : first_transfer_cycle + 512 * b;
            give_up = block_start + 1500;
            while ((transfers - segment_transfers < samples_through(b) || cycle < block_start + 256)
                   && cycle < give_up)
                @(posedge clk);
            if (transfers - segment_transfers < samples_through(b))
                fail($sformatf("output of block %0d incomplete, %0d of %0d samples", b,
                               transfers - segment_transfers, samples_through(b)));
            apb_check(ADDR_OVERRUN, 32'(overruns), $sformatf("OVERRUN_COUNT after block %0d", b));
            if (heavy_mask[b + 1] != heavy) begin
                heavy = heavy_mask[b + 1];
                set_table(heavy);
            end
            overruns += int'(model_overrun());
            heavy_blocks += int'(heavy);
        end
        if (overruns != heavy_blocks || overruns == 0)
            fail($sformatf("%0d overloaded blocks of %0d with the heavy table", overruns, heavy_blocks));

        drain();
        end_checks(overruns, 1'b0);
        note($sformatf("%0d of %0d blocks overloaded, every block served as the model predicts",
                       overruns, block_total));
    endtask

    task automatic run_rewrite(input ready_mode_t mode);
        ready_mode = mode;
        ready_offset = random_range(0, 495);
        load_case(1'b1);
        set_watchdog(sample_count);
        bring_up();
        configure_from_vectors();
        start_traffic();
        if (update_present)
            run_update();
        drain();
        end_checks(0, 1'b0);
    endtask

    task automatic run_backpressure();
        logic [31:0] value;
        check_mode = MODE_BLOCK_PREFIX;
        ready_mode = READY_BURST;
        ready_offset = 300;
        load_case(1'b0);
        set_watchdog(sample_count + 1000);
        bring_up();
        configure_from_vectors();
        start_traffic();

        // phase one: 16 stalled cycles per block must cost nothing
        wait (samples_sent >= sample_count / 2 || driver_done);
        apb_read(ADDR_OVERRUN, value);
        if (value !== 32'd0)
            fail($sformatf("OVERRUN_COUNT is %0d after short stalls only", value));
        if (cut_blocks != 0)
            fail($sformatf("%0d blocks cut short under short stalls only", cut_blocks));

        // phase two: a long stall may skip whole blocks only
        stall_from = cycle + 4;
        stall_to = stall_from + 2000;
        note($sformatf("m_ready held low from cycle %0d to %0d", stall_from, stall_to));
        while (cycle < stall_to)
            @(posedge clk);
        drain();
        end_checks(cut_blocks, 1'b0);
        note($sformatf("%0d of %0d blocks cut short", cut_blocks, expected_blocks));

        // slot reuse behind a large carrier, the stall 7 cycles later in each block
        start_segment("2", MODE_EXACT);
        ready_mode = READY_SWEEP;
        ready_offset = 1;
        ready_step = 7;
        stream_run();
    endtask

    // Both slots' passes ready in one cycle, once in every block of this table, with m_ready
    // high in 2 of every 7 cycles. That stalls far longer than the 16 cycles a block that the
    // interface guarantees, but the design still serves every block whole under it, so the
    // run is checked exactly.
    task automatic run_slot_order();
        ready_mode = READY_PATTERN;
        ready_pattern = 32'h0000_0003;
        ready_period = 7;
        ready_offset = 0;
        ready_anchored = 1'b1;
        run_plain();
    endtask

    task automatic run_gaps();
        input_mode = INPUT_GAPS;
        extras_planned = 5;
        load_case(1'b0);
        set_watchdog(3 * sample_count);
        bring_up();
        stream_run();
        if (extras_sent == 0)
            fail("no extra sample was offered");
    endtask

    task automatic run_apb_reset();
        int entry;
        logic [31:0] old_value;
        logic [31:0] first_read;
        logic [31:0] new_value [2];
        int access_cycles [2];

        new_value[0] = 32'h0005_30A5;
        new_value[1] = 32'h0002_1153;
        access_cycles[0] = 0;
        access_cycles[1] = 4;

        load_case(1'b0);
        set_watchdog(sample_count);
        bring_up();
        configure_from_vectors();
        entry = free_carrier();
        start_traffic();

        for (int cut = 0; cut < 2; cut++) begin
            wait (samples_sent >= sample_count * (cut + 1) / 3 || driver_done);
            if (entry < 0) begin
                fail("no disabled table entry left for the APB reset write");
                break;
            end
            apb_read(carrier_addr(entry), old_value);

            // presetn falls while the write waits for pready
            fork
                apb_transfer(1'b1, carrier_addr(entry), new_value[cut]);
                begin
                    wait (psel === 1'b1 && penable === 1'b1);
                    repeat (access_cycles[cut]) @(posedge pclk);
                    @(posedge pclk);
                    #(pclk_period_ns * 0.29);
                    presetn = 1'b0;
                    psel = 1'b0;
                    penable = 1'b0;
                end
            join
            if (apb_result == APB_DONE)
                note($sformatf("presetn asserted %0d pclk cycles into the access phase, write completed",
                               access_cycles[cut] + 1));
            else
                note($sformatf("presetn asserted %0d pclk cycles into the access phase, write cut",
                               access_cycles[cut] + 1));
            repeat (5) @(posedge pclk);
            #(pclk_period_ns * 0.24);
            presetn = 1'b1;

            // a transfer in the first cycle after the release is served normally
            apb_read(carrier_addr(entry), first_read);
            if (apb_result != APB_DONE) begin
                fail("read right after the presetn release did not complete");
            end else begin
                if (first_read !== old_value && first_read !== (new_value[cut] & CARRIER_MASK))
                    fail($sformatf("CARRIER[%0d] reads %08h after the cut write, neither old %08h nor new %08h",
                                   entry, first_read, old_value, new_value[cut] & CARRIER_MASK));
                repeat (20) @(posedge pclk);
                apb_check(carrier_addr(entry), first_read, "CARRIER after the cut write, read again");
                carrier_reg[entry] = first_read;
            end
        end

        drain();
        end_checks(0, 1'b0);
    endtask

    // CORE RESET AGAINST ONE TRANSFER

    // Delays count from the edge that samples the setup phase. The extra 0.1 ns keeps the
    // reset edges off the clk edges, where the simulator would only pick an event order.
    task automatic pulse_core_reset(input real delay_ns, input real width_ns);
        wait (psel === 1'b1);
        @(posedge pclk);
        #(delay_ns + 0.1);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
    endtask

    // 6 ns core resets across a write, ten phases per pclk cycle
    // A write that ends without pslverr may still have been undone by the reset.
    task automatic sweep_write_resets();
        logic [31:0] pattern;
        logic [31:0] value;
        bit written;
        int entry;
        int completed;
        int refused;
        real delay;

        entry = 17;
        pattern = 32'h0006_31A7;
        completed = 0;
        refused = 0;
        for (int i = 0; i < 50; i++) begin
            delay = 12.5 + 2.5 * i;
            fork
                apb_transfer(1'b1, carrier_addr(entry), pattern);
                pulse_core_reset(delay, 6.0);
            join
            if (apb_result == APB_TIMEOUT_HIT)
                break;
            if (apb_wait > APB_RESET_BOUND)
                fail($sformatf("write cut by a core reset %0.1f ns after setup waited %0d pclk cycles",
                               delay, apb_wait));
            written = apb_err === 1'b0;
            if (written)
                completed++;
            else
                refused++;

            while (!core_up())
                @(negedge clk);
            model_reset();
            apb_read(carrier_addr(entry), value);
            if (apb_result != APB_DONE)
                fail($sformatf("read after a core reset %0.1f ns into a write did not complete", delay));
            else if (value !== 32'd0 && !(written && value === pattern))
                fail($sformatf("CARRIER[%0d] reads %08h after a core reset %0.1f ns into a write that %s",
                               entry, value, delay, written ? "completed" : "ended in pslverr"));
            carrier_reg[entry] = value;
        end
        note($sformatf("writes cut by a short core reset: %0d completed, %0d ended in pslverr",
                       completed, refused));
    endtask

    // short and long core resets every 2.5 ns across a read
    task automatic sweep_read_resets();
        logic [31:0] pattern;
        int entry;
        int served [2];
        int refused [2];
        real width [2];
        real delay;

        entry = 9;
        width[0] = 6.0;
        width[1] = 40.0;
        for (int pass = 0; pass < 2; pass++) begin
            served[pass] = 0;
            refused[pass] = 0;
            for (int i = 0; i < 65; i++) begin
                delay = 2.5 * i;
                pattern = 32'h0005_0000 | (32'(i % 5) << 12) | 32'((37 * i + 11) % 512);
                apb_write(carrier_addr(entry), pattern);
                fork
                    apb_transfer(1'b0, carrier_addr(entry), 32'd0);
                    pulse_core_reset(delay, width[pass]);
                join
                if (apb_result == APB_TIMEOUT_HIT)
                    break;
                if (apb_wait > APB_RESET_BOUND)
                    fail($sformatf("read cut by a core reset %0.1f ns after setup waited %0d pclk cycles",
                                   delay, apb_wait));
                if (apb_err === 1'b1) begin
                    refused[pass]++;
                    if (apb_rdata !== 32'd0)
                        fail($sformatf("read ended in pslverr with data %08h", apb_rdata));
                end else if (apb_rdata === pattern) begin
                    served[pass]++;
                end else begin
                    fail($sformatf("read cut by a %0.0f ns core reset %0.1f ns after setup returned %08h without pslverr, expected %08h",
                                   width[pass], delay, apb_rdata, pattern));
                end

                while (!core_up())
                    @(negedge clk);
                model_reset();
                apb_check(carrier_addr(entry), 32'd0, "CARRIER after a core reset");
            end
            note($sformatf("reads cut by a %0.0f ns core reset: %0d returned the value, %0d ended in pslverr",
                           width[pass], served[pass], refused[pass]));
        end
    endtask

    task automatic run_core_reset();
        bit present;
        int entry;

        check_mode = MODE_STREAM_PREFIX;
        load_case(1'b0);
        load_writes("config2.hex", VECTOR_CONFIG2, present);
        if (!present)
            fail($sformatf("missing vector file %s/config2.hex", case_dir));
        set_watchdog(2 * sample_count + 20000);
        bring_up();
        configure_from_vectors();
        entry = free_carrier();
        if (entry < 0)
            entry = 31;
        start_traffic();

        // core reset in mid-traffic, while a write is in flight
        wait (transfers >= 40 || driver_done);
        if (driver_done)
            note("samples ran out before the core reset");
        fork
            apb_transfer(1'b1, carrier_addr(entry), 32'h0001_2077);
            begin
                wait (psel === 1'b1 && penable === 1'b1);
                repeat (2) @(posedge pclk);
                @(posedge clk);
                #(clk_period_ns * 0.37);
                rst_n = 1'b0;
                driver_stop = 1'b1;
            end
        join
        if (apb_result != APB_DONE)
            fail("write in flight at the core reset did not complete");
        finalize_carrier_block(1'b1);
        note($sformatf("core reset after %0d samples, %0d carrier blocks matched a prefix of segment one",
                       samples_sent, blocks_checked));
        wait (driver_done);

        // samples offered during reset are dropped, and transfers end in pslverr
        fork
            repeat (80) begin
                @(negedge clk);
                s_valid = ~s_valid;
                drive_junk();
            end
            apb_expect_error(1'b0, ADDR_ID, "core in reset");
        join
        apb_expect_error(1'b1, carrier_addr(0), "core in reset");

        // release, and offer one more sample at the second edge, which is still in reset
        @(negedge clk);
        s_valid = 1'b0;
        #(clk_period_ns * 0.13);
        rst_n = 1'b1;
        @(posedge clk);
        @(negedge clk);
        s_valid = 1'b1;
        drive_junk();
        clk_step_ns = 8.0 * pclk_period_ns;
        @(posedge clk);
        @(negedge clk);
        s_valid = 1'b0;
        if (!core_up())
            fail("core not out of reset two edges after the release");

        // first transfer after the release, on a slowed clk
        // Each clk cycle after E2 lasts eight pclk periods, so every step of the handshake waits
        // for a clk edge. The core samples the request low at E3 and sees it through its
        // synchronizer at E4, samples it high at E5 at the earliest, sees it at E6 and sets the
        // acknowledge at E7, so pready cannot come before the seventh edge after the release.
        apb_check(carrier_addr(entry), 32'd0, "CARRIER written in flight, after core reset");
        if (apb_result == APB_DONE && release_edges < 7)
            fail($sformatf("first transfer after the core reset ended at clk edge %0d after the release",
                           release_edges));
        else
            note($sformatf("first transfer after the core reset ended at clk edge %0d after the release",
                           release_edges));
        clk_step_ns = 0.0;

        // reset values
        apb_check(ADDR_ID, ID_VALUE, "ID");
        apb_check(ADDR_STATUS, 32'd0, "STATUS after core reset");
        apb_check(ADDR_OVERRUN, 32'd0, "OVERRUN_COUNT after core reset");
        apb_check(ADDR_BLOCKS, 32'd0, "BLOCK_COUNT after core reset");
        for (int i = 0; i + 1 < WRITE_WORDS && config_word[i] != END_MARK; i += 2) begin
            logic [11:0] addr;
            addr = config_word[i][11:0];
            if (addr[11:8] == 4'h1)
                apb_check(addr, 32'd0, "CARRIER after core reset");
            else if (addr[11:8] == 4'h2)
                apb_check(addr, addr[2] ? PROFILE_B_RESET : PROFILE_A_RESET, "PROFILE after core reset");
        end

        // segment two starts from block 0 of its own count
        check_mode = MODE_EXACT;
        load_samples("samples2.hex");
        load_expected("expected2.hex");
        set_watchdog(sample_count);
        first_transfer_cycle = -1;
        model_reset();
        apply_writes(VECTOR_CONFIG2, 0);
        model_take_sizes();
        config_error_expected = model_config_error();
        start_traffic();
        drain();
        end_checks(0, 1'b0);

        sweep_write_resets();

        // scan mode reset
        // The synchronizers are bypassed, so the core leaves reset with the pin. The sample
        // offered for the first edge after the release is accepted, and 512 samples make a block.
        scan_mode = 1'b1;
        @(negedge clk);
        #(clk_period_ns * 0.29);
        rst_n = 1'b0;
        apb_expect_error(1'b0, ADDR_BLOCKS, "core in reset, scan mode");
        @(negedge clk);
        #(clk_period_ns * 0.13);
        rst_n = 1'b1;
        for (int j = 0; j < 512; j++) begin
            s_valid = 1'b1;
            drive_junk();
            @(negedge clk);
            s_valid = 1'b0;
            @(negedge clk);
        end
        repeat (1600) @(posedge clk);
        apb_check(ADDR_BLOCKS, 32'd1, "BLOCK_COUNT after 512 samples from a scan mode release");
        apb_check(ADDR_STATUS, 32'd0, "STATUS after the scan mode reset");
    endtask

    task automatic run_registers();
        logic [31:0] pattern [32];
        logic [31:0] value;
        logic [31:0] staged [8];
        int entry;

        load_case(1'b0);
        set_watchdog(sample_count + 10000);
        bring_up();

        // reset values
        apb_check(ADDR_ID, ID_VALUE, "ID");
        apb_check(ADDR_STATUS, 32'd0, "STATUS");
        apb_check(ADDR_OVERRUN, 32'd0, "OVERRUN_COUNT");
        apb_check(ADDR_BLOCKS, 32'd0, "BLOCK_COUNT");
        for (int n = 0; n < 32; n++)
            apb_check(carrier_addr(n), 32'd0, "CARRIER reset value");
        for (int p = 0; p < 8; p++) begin
            apb_check(profile_addr(p, 1'b0), PROFILE_A_RESET, "PROFILE_A reset value");
            apb_check(profile_addr(p, 1'b1), PROFILE_B_RESET, "PROFILE_B reset value");
        end

        // decoding
        apb_check(ADDR_ID | 12'h003, ID_VALUE, "ID with address bits 1:0 set");
        apb_write(ADDR_ID, 32'h1234_5678);
        apb_check(ADDR_ID, ID_VALUE, "ID after a write");
        apb_write(ADDR_BLOCKS, 32'h0000_0055);
        apb_check(ADDR_BLOCKS, 32'd0, "BLOCK_COUNT after a write");
        apb_expect_error(1'b0, 12'h010, "unmapped");
        apb_expect_error(1'b0, 12'h0FC, "unmapped");
        apb_expect_error(1'b0, 12'h180, "unmapped");
        apb_expect_error(1'b0, 12'h240, "unmapped");
        apb_expect_error(1'b0, 12'hFFC, "unmapped");
        apb_expect_error(1'b1, 12'h180, "unmapped");
        apb_expect_error(1'b1, 12'h244, "unmapped");
        apb_expect_error(1'b1, 12'h300, "unmapped");
        apb_check(carrier_addr(0), 32'd0, "CARRIER[0] after unmapped writes");
        apb_check(profile_addr(0, 1'b1), PROFILE_B_RESET, "PROFILE_B[0] after unmapped writes");
        apb_check(profile_addr(1, 1'b0), PROFILE_A_RESET, "PROFILE_A[1] after unmapped writes");

        // carrier table read-back, every entry distinct
        for (int n = 0; n < 32; n++) begin
            pattern[n] = random_next();
            apb_write(carrier_addr(n), pattern[n]);
        end
        for (int n = 0; n < 32; n++)
            apb_check(carrier_addr(n), pattern[n] & CARRIER_MASK, "CARRIER read-back");
        apb_write(carrier_addr(5), 32'hFFFF_FFFF);
        apb_check(carrier_addr(5), CARRIER_MASK, "CARRIER all ones");
        for (int n = 0; n < 32; n++)
            apb_write(carrier_addr(n), 32'd0);

        // profile staging: B alone takes the staged reset value of A
        apb_write(profile_addr(7, 1'b1), 32'h1357_9BDF);
        apb_check(profile_addr(7, 1'b0), PROFILE_A_RESET, "PROFILE_A[7] after a write of B alone");
        apb_check(profile_addr(7, 1'b1), 32'h1357_9BDF, "PROFILE_B[7]");

        // A alone is invisible, each profile has its own staging word
        for (int p = 0; p < 7; p++) begin
            staged[p] = random_next();
            apb_write(profile_addr(p, 1'b0), staged[p]);
        end
        for (int p = 0; p < 7; p++) begin
            apb_check(profile_addr(p, 1'b0), PROFILE_A_RESET, "PROFILE_A with a staged write only");
            apb_check(profile_addr(p, 1'b1), PROFILE_B_RESET, "PROFILE_B with a staged write of A");
        end
        for (int p = 6; p >= 0; p--) begin
            pattern[p] = random_next();
            apb_write(profile_addr(p, 1'b1), pattern[p]);
        end
        for (int p = 0; p < 7; p++) begin
            apb_check(profile_addr(p, 1'b0), staged[p] & PROFILE_A_MASK, "PROFILE_A after B");
            apb_check(profile_addr(p, 1'b1), pattern[p], "PROFILE_B after B");
        end
        for (int p = 0; p < 8; p++) begin
            apb_write(profile_addr(p, 1'b0), PROFILE_A_RESET);
            apb_write(profile_addr(p, 1'b1), PROFILE_B_RESET);
        end
        apb_check(profile_addr(3, 1'b0), PROFILE_A_RESET, "PROFILE_A restored");

        // cleared registers
        apb_write(ADDR_OVERRUN, 32'h0000_FFFF);
        apb_check(ADDR_OVERRUN, 32'd0, "OVERRUN_COUNT after a write");
        apb_write(ADDR_STATUS, 32'h0000_0007);
        apb_check(ADDR_STATUS, 32'd0, "STATUS after a write of ones");

        sweep_read_resets();

        // short data check, with a disabled-size carrier added to raise config_error
        configure_from_vectors();
        entry = free_carrier();
        if (entry >= 0) begin
            apb_write(carrier_addr(entry), 32'h8000_7000 | 32'(entry));
            config_error_expected = 1'b1;
        end
        start_traffic();
        drain();
        end_checks(0, 1'b0);

        // one sample right after another raises input_error and adds no block
        if (sample_count >= 512 && (sample_count - 512) % 256 != 255) begin
            @(negedge clk);
            s_valid = 1'b1;
            @(negedge clk);
            s_valid = 1'b1;
            @(negedge clk);
            s_valid = 1'b0;
            repeat (40) @(posedge clk);
            value = 32'd0;
            value[STATUS_INPUT_ERROR] = 1'b1;
            value[STATUS_CONFIG_ERROR] = config_error_expected;
            apb_check(ADDR_STATUS, value, "STATUS after a dropped sample");

            // W1C: each bit clears alone, zeros change nothing
            apb_write(ADDR_STATUS, 32'h0000_0000);
            apb_check(ADDR_STATUS, value, "STATUS after writing 0");
            apb_write(ADDR_STATUS, 32'h0000_0001);
            value[STATUS_CONFIG_ERROR] = 1'b0;
            apb_check(ADDR_STATUS, value, "STATUS after clearing config_error");
            apb_write(ADDR_STATUS, 32'h0000_0004);
            apb_check(ADDR_STATUS, 32'd0, "STATUS after clearing input_error");
            repeat (200) @(posedge clk);
            apb_check(ADDR_BLOCKS, 32'(block_total), "BLOCK_COUNT after the extra sample");
        end else begin
            note("sample count leaves no room for the input_error check");
        end
    endtask

    // MAIN

    initial begin
        random_state = 32'h2545_F491;
        for (int t = 0; t < 32; t++)
            config_size[t] = -1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        case_dir = {"tests/cases/", test_name};
        $display("RUN test=%s period_ns=%0.3f", test_name, clk_period_ns);

        case (test_name)
            "workload":     run_workload();
            "small25":      run_small25();
            "edge_bins":    run_plain();
            "wide_mask":    run_wide_mask();
            "overload":     run_overload();
            "rewrite":      run_rewrite(READY_ALWAYS);
            "random":       run_rewrite(READY_RANDOM);
            "backpressure": run_backpressure();
            "slot_order":   run_slot_order();
            "gaps":         run_gaps();
            "apb_reset":    run_apb_reset();
            "core_reset":   run_core_reset();
            "registers":    run_registers();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
