// Register map of the channelizer: identity, status, counters, carrier table and mask profiles.
module config_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register access
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [11:2] acc_addr,
    input  wire [31:0] acc_wdata,
    output reg  [31:0] acc_rdata,
    output reg         acc_error,

    // events
    input  wire        input_error_event,
    input  wire        overrun_event,
    input  wire        config_error_event,
    input  wire        blk_done,

    // scheduler read ports
    input  wire [4:0]  cfg_carrier_index,
    output wire [31:0] cfg_carrier_entry,
    input  wire [2:0]  cfg_profile_index,
    output wire [5:0]  cfg_profile_w,
    output wire [15:0] cfg_profile_h1,
    output wire [15:0] cfg_profile_h2,
    output wire [15:0] cfg_profile_h3
);

    localparam [31:0] ID_VALUE = 32'h43484E01;
    localparam [5:0]  W_RESET  = 6'd0;
    localparam [15:0] H1_RESET = 16'd63698;
    localparam [15:0] H2_RESET = 16'd46341;
    localparam [15:0] H3_RESET = 16'd15411;

    // ======================================================================
    // ADDRESS DECODE
    // ======================================================================

    wire in_low     = (acc_addr[11:4] == 8'h00);           // 0x000 to 0x00C
    wire in_carrier = (acc_addr[11:7] == 5'b00010);        // 0x100 to 0x17C
    wire in_profile = (acc_addr[11:6] == 6'b001000);       // 0x200 to 0x23C

    wire [4:0] carrier_select = acc_addr[6:2];
    wire       profile_b      = acc_addr[2];
    wire [2:0] profile_number = acc_addr[5:3];

    wire write = acc_valid & acc_write;

    wire write_status   = write & in_low & (acc_addr[3:2] == 2'd1);
    wire write_overrun  = write & in_low & (acc_addr[3:2] == 2'd2);
    wire write_carrier  = write & in_carrier;
    wire write_profile  = write & in_profile;

    // ======================================================================
    // STATUS AND COUNTERS
    // ======================================================================

    reg [2:0]  status;
    reg [15:0] overrun_count;
    reg [31:0] block_count;

    wire [2:0] events = {input_error_event, overrun_event, config_error_event};
    wire [2:0] clears = write_status ? acc_wdata[2:0] : 3'b000;

    // an event in the cycle of a clearing write wins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 3'b000;
        end else begin
            status <= (status & ~clears) | events;
        end
    end

    // a write clears first, the overrun counts after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (write_overrun) begin
            overrun_count <= {15'd0, overrun_event};
        end else if (overrun_event && overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 32'd0;
        end else if (blk_done) begin
            block_count <= block_count + 32'd1;
        end
    end

    // ======================================================================
    // CARRIER TABLE
    // ======================================================================

    // stored as {enable, prof, size, k0}
    wire [32*16-1:0] carrier_table;

    genvar n;
    generate
        for (n = 0; n < 32; n = n + 1) begin : carrier
            reg [15:0] entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 16'd0;
                end else if (write_carrier && carrier_select == n) begin
                    entry <= {acc_wdata[31], acc_wdata[18:16], acc_wdata[14:12], acc_wdata[8:0]};
                end
            end

            assign carrier_table[n*16 +: 16] = entry;
        end
    endgenerate

    // ======================================================================
    // PROFILES
    // ======================================================================

    // active profile {h3, h2, h1, w}, staged first word {h1, w}
    wire [8*54-1:0] profile_table;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : profile
            reg [21:0] staged;
            reg [53:0] active;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    staged <= {H1_RESET, W_RESET};
                end else if (write_profile && !profile_b && profile_number == p) begin
                    staged <= {acc_wdata[31:16], acc_wdata[5:0]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= {H3_RESET, H2_RESET, H1_RESET, W_RESET};
                end else if (write_profile && profile_b && profile_number == p) begin
                    active <= {acc_wdata[31:16], acc_wdata[15:0], staged};
                end
            end

            assign profile_table[p*54 +: 54] = active;
        end
    endgenerate

    // ======================================================================
    // SCHEDULER READ PORTS
    // ======================================================================

    wire [15:0] scheduler_entry   = carrier_table[cfg_carrier_index*16 +: 16];
    wire [53:0] scheduler_profile = profile_table[cfg_profile_index*54 +: 54];

    assign cfg_carrier_entry = {scheduler_entry[15], 12'd0, scheduler_entry[14:12], 1'b0,
                                scheduler_entry[11:9], 3'd0, scheduler_entry[8:0]};
    assign cfg_profile_w  = scheduler_profile[5:0];
    assign cfg_profile_h1 = scheduler_profile[21:6];
    assign cfg_profile_h2 = scheduler_profile[37:22];
    assign cfg_profile_h3 = scheduler_profile[53:38];

    // ======================================================================
    // READ DATA
    // ======================================================================

    wire [15:0] read_entry   = carrier_table[carrier_select*16 +: 16];
    wire [53:0] read_profile = profile_table[profile_number*54 +: 54];

    always @(*) begin
        acc_rdata = 32'd0;
        acc_error = 1'b0;
        if (in_low) begin
            case (acc_addr[3:2])
                2'd0: acc_rdata = ID_VALUE;
                2'd1: acc_rdata = {29'd0, status};
                2'd2: acc_rdata = {16'd0, overrun_count};
                default: acc_rdata = block_count;
            endcase
        end else if (in_carrier) begin
            acc_rdata = {read_entry[15], 12'd0, read_entry[14:12], 1'b0,
                         read_entry[11:9], 3'd0, read_entry[8:0]};
        end else if (in_profile) begin
            if (profile_b) begin
                acc_rdata = read_profile[53:22];
            end else begin
                acc_rdata = {read_profile[21:6], 10'd0, read_profile[5:0]};
            end
        end else begin
            acc_error = 1'b1;
        end
    end

endmodule
