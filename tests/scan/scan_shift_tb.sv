`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int CORE_CHAINS = 7;
    localparam int TAIL = 256;  // shifts compared after each chain has filled
    localparam int MAX_SHIFTS = 1 << 13;

    // CLOCKS

    // The two periods differ so that a chain crossing into the wrong domain shows up.
    logic clk = 1'b0;
    logic pclk = 1'b0;
    always #5 clk = ~clk;
    always #7 pclk = ~pclk;

    // DEVICE

    logic       rst_n = 1'b0;
    logic       presetn = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire        m_valid;
    wire        m_first;
    wire [11:0] m_data_i;
    wire [11:0] m_data_q;
    wire [4:0]  m_tag;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    channelizer dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .s_valid   (1'b0),
        .s_data_i  (12'd0),
        .s_data_q  (12'd0),
        .m_valid   (m_valid),
        .m_ready   (1'b1),
        .m_data_i  (m_data_i),
        .m_data_q  (m_data_q),
        .m_tag     (m_tag),
        .m_first   (m_first),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .paddr     (12'd0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // EXPECTED LENGTHS

    int length [CHAINS];
    int core_shifts;
    int test_shifts;

    initial begin
        core_shifts = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no +length%0d given", chain);
            end
            if (chain < CORE_CHAINS && length[chain] > core_shifts) begin
                core_shifts = length[chain];
            end
        end
        core_shifts += TAIL;
        test_shifts = length[CHAINS - 1] + TAIL;
        if (core_shifts > MAX_SHIFTS || test_shifts > MAX_SHIFTS) begin
            $fatal(1, "chains longer than %0d flip-flops", MAX_SHIFTS - TAIL);
        end
    end

    // STIMULUS AND CAPTURE

    // Every chain gets its own 16-bit LFSR sequence. The output is sampled and the next
    // input driven at the falling edge, half a period clear of the shifting edge.
    logic sent     [CHAINS][MAX_SHIFTS];
    logic received [CHAINS][MAX_SHIFTS];
    logic [15:0] lfsr [CHAINS];

    function automatic logic [15:0] lfsr_step(logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    task automatic shift_domain(input int first, input int last, input int shifts, input bit core);
        for (int step = 0; step < shifts; step++) begin
            if (core) @(negedge clk);
            else @(negedge pclk);
            for (int chain = first; chain <= last; chain++) begin
                received[chain][step] = scan_out[chain];
                lfsr[chain] = lfsr_step(lfsr[chain]);
                sent[chain][step] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end
    endtask

    // CHECK

    int errors = 0;

    // The lowest delay at which the output follows the input, or -1.
    function automatic int measured_delay(int chain, int shifts);
        for (int delay = 1; delay < shifts - 64; delay++) begin
            bit follows = 1;
            for (int step = delay; step < shifts && follows; step++) begin
                if (received[chain][step] !== sent[chain][step - delay]) follows = 0;
            end
            if (follows) return delay;
        end
        return -1;
    endfunction

    task automatic check_chain(int chain, int shifts);
        int mismatches = 0;

        for (int step = length[chain]; step < shifts; step++) begin
            if (received[chain][step] !== sent[chain][step - length[chain]]) mismatches++;
        end

        if (mismatches == 0) begin
            $display("chain %0d: length %0d, %0d shifts, pass", chain, length[chain], shifts);
        end else begin
            errors++;
            $display("chain %0d: expected length %0d, measured %0d, %0d of %0d bits wrong, FAIL",
                     chain, length[chain], measured_delay(chain, shifts), mismatches, shifts - length[chain]);
        end
    endtask

    // SEQUENCE

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hace1 + 16'(chain) * 16'h1f3b;
        end

        // The resets reach the flip-flops straight from the pins in scan mode. The pulse
        // clears most of the chains, but the APB bridge's held address and data have no
        // reset, so the first bits out of chain 7 are X and are never compared.
        #1;
        repeat (4) @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (2) @(negedge pclk);

        fork
            shift_domain(0, CORE_CHAINS - 1, core_shifts, 1);
            shift_domain(CHAINS - 1, CHAINS - 1, test_shifts, 0);
        join

        for (int chain = 0; chain < CORE_CHAINS; chain++) begin
            check_chain(chain, core_shifts);
        end
        check_chain(CHAINS - 1, test_shifts);

        if (errors != 0) begin
            $error("scan shift: %0d of %0d chains failed", errors, CHAINS);
        end else begin
            $display("scan shift: all %0d chains pass", CHAINS);
        end
        $finish;
    end

endmodule
