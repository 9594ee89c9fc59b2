// APB3 slave on pclk that hands each transfer to the core registers through a four-phase handshake.
module apb_bridge (
    // APB side
    input  wire        pclk,
    input  wire        presetn,
    input  wire        scan_mode,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // core side
    input  wire        clk,
    input  wire        rst_n,
    output wire        acc_valid,
    output wire        acc_write,
    output wire [11:2] acc_addr,
    output wire [31:0] acc_wdata,
    input  wire [31:0] acc_rdata,
    input  wire        acc_error
);

    // ======================================================================
    // APB SIDE
    // ======================================================================

    wire apb_rst_n;
    wire ack_apb;         // core acknowledge, synchronized
    wire core_alive_sync; // core out of reset, synchronized
    wire core_ready_sync; // core has seen the request low, synchronized
    reg  core_alive;
    reg  core_ready;

    reg        request;
    reg        active;      // the request belongs to the current transfer
    reg [2:0]  refuse_wait; // edges with the core seen in reset
    reg [1:0]  settle;
    reg [11:2] held_addr;
    reg [31:0] held_wdata;
    reg        held_write;

    reg        ack_core;
    reg        seen_low;
    reg [31:0] rdata_core;
    reg        error_core;

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    sync_2ff u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_core),
        .q     (ack_apb)
    );

    // Both status synchronizers are cleared by the core reset itself, so that
    // a core reset shorter than a pclk period is still seen on the APB side.
    sync_2ff u_alive_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_alive_sync)
    );

    sync_2ff u_ready_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (seen_low),
        .q     (core_ready_sync)
    );

    // A core reset clears both synchronizers at any time, so their outputs are sampled once
    // more before the transfer logic uses them. Otherwise a reset near a pclk edge could
    // reach pready, pslverr and prdata differently.
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            core_alive <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            core_alive <= core_alive_sync;
            core_ready <= core_ready_sync;
        end
    end

    // transfer decode
    wire access   = psel & penable & ~pready;
    wire idle     = settle[1] & core_alive & core_ready & ~request & ~active;
    wire start    = idle & psel & ~pready & ~ack_apb;
    wire finish   = settle[1] & core_alive & active & ack_apb;
    wire leftover = settle[1] & core_alive & ~active & request & ack_apb;
    wire abandon  = settle[1] & active & ~core_alive;
    wire in_reset = settle[1] & ~active & access & ~core_alive;

    // The acknowledge synchronizer restarts from 0 after presetn, so nothing
    // is decided until it holds real samples.
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // The request is not reset by presetn, so that a request the core may
    // already have seen always runs the whole handshake. It is held low from a
    // core reset until the core has seen it low. In scan mode the core reset
    // pin clears it instead, because shifting the synchronizer must not.
    wire request_rst_n = scan_mode ? rst_n : core_ready_sync;

    always @(posedge pclk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish || leftover) begin
            request <= 1'b0;
        end
    end

    // These registers have no reset, so that presetn cannot change a word
    // the core may be reading. They only load while the request is low.
    always @(posedge pclk) begin
        if (start) begin
            held_addr <= paddr[11:2];
            held_wdata <= pwdata;
            held_write <= pwrite;
        end
    end

    // completion
    // A transfer that meets the core in reset fails only after five edges, so
    // that one started right after the core reset ends is not refused while
    // the release is still in the synchronizers.
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            active <= 1'b0;
            refuse_wait <= 3'd0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            refuse_wait <= in_reset ? refuse_wait + 3'd1 : 3'd0;

            if (abandon) begin
                active <= 1'b0;
                if (access) begin
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end
            end else if (in_reset) begin
                if (refuse_wait == 3'd4) begin
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end
            end else if (start) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
                if (access) begin
                    pready <= 1'b1;
                    pslverr <= error_core;
                    if (!held_write) begin
                        prdata <= rdata_core;
                    end
                end
            end
        end
    end

    // ======================================================================
    // CORE SIDE
    // ======================================================================

    wire request_core;
    reg [1:0] warm;  // synchronizer holds real samples

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_core)
    );

    assign acc_valid = request_core & seen_low & ~ack_core;
    assign acc_write = held_write;
    assign acc_addr = held_addr;
    assign acc_wdata = held_wdata;

    // request seen low since reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= 2'b00;
            seen_low <= 1'b0;
        end else begin
            warm <= {warm[0], 1'b1};
            if (warm[1] && !request_core) begin
                seen_low <= 1'b1;
            end
        end
    end

    // access and acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_core <= 1'b0;
        end else if (acc_valid) begin
            ack_core <= 1'b1;
        end else if (ack_core && !request_core) begin
            ack_core <= 1'b0;
        end
    end

    // The read data and error have no reset, so that a core reset after the acknowledge
    // cannot change them while pclk may be taking them. They load only for a new access.
    always @(posedge clk) begin
        if (acc_valid) begin
            rdata_core <= acc_rdata;
            error_core <= acc_error;
        end
    end

endmodule
