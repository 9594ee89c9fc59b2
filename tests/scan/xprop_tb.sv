`timescale 1ns / 1ps

module xprop_tb;

    logic [31:0] id_value;   // 0x43484E02 on Rev B3, 0x43484E01 before
    localparam logic [31:0] CARRIER_ENTRY = 32'h80000010;  // enabled, k0 16, N 8, profile 0

    // CLOCKS

    logic clk = 1'b0;
    logic pclk = 1'b0;
    always #5 clk = ~clk;
    always #7 pclk = ~pclk;

    // DEVICE

    // Every register and memory starts at X. The resets fall from X at time 0.
    logic        rst_n;
    logic        presetn;
    logic        s_valid = 1'b0;
    logic [11:0] s_data_i = '0;
    logic [11:0] s_data_q = '0;
    logic        m_ready = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;

    wire        m_valid;
    wire        m_first;
    wire [11:0] m_data_i;
    wire [11:0] m_data_q;
    wire [4:0]  m_tag;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [7:0]  scan_out;

    channelizer dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .s_valid   (s_valid),
        .s_data_i  (s_data_i),
        .s_data_q  (s_data_q),
        .m_valid   (m_valid),
        .m_ready   (m_ready),
        .m_data_i  (m_data_i),
        .m_data_q  (m_data_q),
        .m_tag     (m_tag),
        .m_first   (m_first),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    // X CHECKS

    // Checks start at the second falling edge of each clock, once the asynchronous
    // resets have cleared the flip-flops. Data is only checked where it is qualified.
    int  errors = 0;
    bit  checking = 0;
    int  outputs = 0;
    int  reported = 0;

    task automatic unknown(input string what, input string value);
        errors++;
        if (reported < 20) begin
            reported++;
            $display("%t: %s is %s", $time, what, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if ($isunknown(m_valid)) unknown("m_valid", $sformatf("%b", m_valid));
            if ($isunknown(m_first)) unknown("m_first", $sformatf("%b", m_first));
            if ($isunknown(m_tag)) unknown("m_tag", $sformatf("%b", m_tag));
            if (m_valid === 1'b1) begin
                if ($isunknown(m_data_i)) unknown("m_data_i", $sformatf("%b", m_data_i));
                if ($isunknown(m_data_q)) unknown("m_data_q", $sformatf("%b", m_data_q));
                if (m_ready) outputs++;
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
            if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
            if (pready === 1'b1 && $isunknown(prdata)) unknown("prdata", $sformatf("%h", prdata));
        end
    end

    // SAMPLES

    logic [23:0] noise = 24'h5a3c91;
    bit sending = 0;

    always @(posedge clk) begin
        if (sending) begin
            s_valid <= ~s_valid;
            noise <= {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
            s_data_i <= noise[23:12];
            s_data_q <= noise[11:0];
        end
    end

    // Mostly ready, low about one cycle in sixteen.
    always @(posedge clk) begin
        if (sending) m_ready <= noise[3:0] != 4'hf;
    end

    // APB

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited = 0;
        @(posedge pclk);
        psel <= 1'b1;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 64);
        read_data = prdata;
        error = pslverr;
        psel <= 1'b0;
        penable <= 1'b0;
        if (waited >= 64) begin
            errors++;
            $display("%t: APB transfer to %h never completed", $time, address);
        end
    endtask

    // SEQUENCE

    int cycles;
    logic [31:0] read_data;
    logic error;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        rst_n = 1'b0;
        presetn = 1'b0;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
        if (!$value$plusargs("id=%h", id_value)) id_value = 32'h43484e01;

        repeat (2) @(negedge clk);
        checking = 1;

        // Both resets are held for a while with the clocks running.
        repeat (10) @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge clk);
        sending = 1;

        apb_transfer(1, 12'h100, CARRIER_ENTRY, read_data, error);
        if (error !== 1'b0) begin
            errors++;
            $display("write to CARRIER[0] ended with pslverr %b", error);
        end
        apb_transfer(0, 12'h000, 32'd0, read_data, error);
        if (error !== 1'b0 || read_data !== id_value) begin
            errors++;
            $display("ID read %h, pslverr %b, expected %h", read_data, error, id_value);
        end

        repeat (cycles) @(posedge clk);

        $display("%0d clk cycles, %0d output samples taken, %0d errors", cycles, outputs, errors);
        if (errors != 0) begin
            $error("xprop: %0d errors", errors);
        end else begin
            $display("xprop: pass");
        end
        $finish;
    end

endmodule
