// Routes the two lane reads to the bin store banks and returns the selected bins.
module bin_crossbar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         lane_req_valid,
    input  wire         lane_req_pair,
    input  wire [8:0]   lane_req_bin0,
    input  wire [8:0]   lane_req_bin1,
    input  wire [7:0]   lane_req_offset0,
    input  wire [7:0]   lane_req_offset1,
    input  wire         lane_req_negate,
    input  wire [5:0]   ctx_w,
    input  wire [15:0]  ctx_h1,
    input  wire [15:0]  ctx_h2,
    input  wire [15:0]  ctx_h3,

    output reg  [3:0]   bank_a_read,
    output reg  [31:0]  bank_a_addr,
    input  wire [127:0] bank_a_data,
    output reg  [3:0]   bank_b_read,
    output reg  [31:0]  bank_b_addr,
    input  wire [127:0] bank_b_data,

    output reg          mask_valid,   // third cycle after the request
    output reg  [7:0]   mask_offset0,
    output reg  [7:0]   mask_offset1,
    output reg          mask_negate,
    output reg  [5:0]   mask_w,
    output reg  [15:0]  mask_h1,
    output reg  [15:0]  mask_h2,
    output reg  [15:0]  mask_h3,
    output reg  [31:0]  mask_data0,   // one cycle after mask_valid
    output reg  [31:0]  mask_data1
);

    localparam SIDE = 8 + 8 + 1 + 6 + 16 + 16 + 16;

    // BANK SELECT
    wire [3:0] hit0 = lane_req_valid ? (4'd1 << {lane_req_pair, lane_req_bin0[8]}) : 4'd0;
    wire [3:0] hit1 = lane_req_valid ? (4'd1 << {lane_req_pair, lane_req_bin1[8]}) : 4'd0;

    // ADDRESS STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_b_read <= 4'd0;
            bank_a_read <= 4'd0;
        end else begin
            bank_b_read <= hit0;
            bank_a_read <= hit1;
        end
    end

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_addr
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_b_addr[8*j +: 8] <= 8'd0;
                    bank_a_addr[8*j +: 8] <= 8'd0;
                end else begin
                    if (hit0[j])
                        bank_b_addr[8*j +: 8] <= lane_req_bin0[7:0];
                    if (hit1[j])
                        bank_a_addr[8*j +: 8] <= lane_req_bin1[7:0];
                end
            end
        end
    endgenerate

    // SELECT DELAY
    // The macro reads at the edge after the address stage and the bin store
    // registers its outputs one edge later.
    reg [3:0] select0_mem;
    reg [3:0] select1_mem;
    reg [3:0] select0_pin;
    reg [3:0] select1_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select0_mem <= 4'd0;
            select1_mem <= 4'd0;
            select0_pin <= 4'd0;
            select1_pin <= 4'd0;
        end else begin
            select0_mem <= bank_b_read;
            select1_mem <= bank_a_read;
            select0_pin <= select0_mem;
            select1_pin <= select1_mem;
        end
    end

    // SIDE INFORMATION DELAY
    wire [SIDE-1:0] side_req = {lane_req_offset0, lane_req_offset1, lane_req_negate,
                                ctx_w, ctx_h1, ctx_h2, ctx_h3};
    reg  [SIDE-1:0] side_addr;
    reg  [SIDE-1:0] side_mem;
    reg             valid_addr;
    reg             valid_mem;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_addr   <= 1'b0;
            valid_mem    <= 1'b0;
            mask_valid   <= 1'b0;
            side_addr    <= {SIDE{1'b0}};
            side_mem     <= {SIDE{1'b0}};
            mask_offset0 <= 8'd0;
            mask_offset1 <= 8'd0;
            mask_negate  <= 1'b0;
            mask_w       <= 6'd0;
            mask_h1      <= 16'd0;
            mask_h2      <= 16'd0;
            mask_h3      <= 16'd0;
        end else begin
            valid_addr <= lane_req_valid;
            valid_mem  <= valid_addr;
            mask_valid <= valid_mem;
            if (lane_req_valid)
                side_addr <= side_req;
            if (valid_addr)
                side_mem <= side_addr;
            if (valid_mem)
                {mask_offset0, mask_offset1, mask_negate, mask_w, mask_h1, mask_h2, mask_h3} <= side_mem;
        end
    end

    // DATA SELECT
    // An idle select gives zero, so unread banks never reach the lanes.
    reg [31:0] data0;
    reg [31:0] data1;
    integer k;

    always @(*) begin
        data0 = 32'd0;
        data1 = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
            data0 = data0 | ({32{select0_pin[k]}} & bank_b_data[32*k +: 32]);
            data1 = data1 | ({32{select1_pin[k]}} & bank_a_data[32*k +: 32]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_data0 <= 32'd0;
            mask_data1 <= 32'd0;
        end else begin
            mask_data0 <= data0;
            mask_data1 <= data1;
        end
    end

endmodule
