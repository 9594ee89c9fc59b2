// One mask lane: scales a bin by its mask coefficient and applies the block sign.
module mask_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [7:0]  in_offset,   // signed bin offset d
    input  wire [5:0]  in_w,
    input  wire [15:0] in_h1,
    input  wire [15:0] in_h2,
    input  wire [15:0] in_h3,
    input  wire        in_negate,
    input  wire [31:0] in_data,     // the cycle after in_valid

    output reg         out_valid,   // three cycles after in_valid
    output reg  [31:0] out_data
);

    // VALID PIPELINE
    reg coef_valid;
    reg prod_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            prod_valid <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            coef_valid <= in_valid;
            prod_valid <= coef_valid;
            out_valid  <= prod_valid;
        end
    end

    // LANE CLOCK
    // The enable covers every stage that holds a bin, so each gated stage
    // loads exactly in the cycles where its valid bit moves.
    wire lane_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid | coef_valid | prod_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // COEFFICIENT
    // A passed bin uses 65536, which reproduces it exactly through the
    // rounding below, so every class goes through the same multiply.
    wire [7:0]  magnitude = in_offset[7] ? (~in_offset + 8'd1) : in_offset;
    wire [8:0]  excess    = {1'b0, magnitude} - {3'b000, in_w};
    reg  [16:0] coef_next;

    always @(*) begin
        if (excess[8] || excess == 9'd0)
            coef_next = 17'h10000;
        else if (excess == 9'd1)
            coef_next = {1'b0, in_h1};
        else if (excess == 9'd2)
            coef_next = {1'b0, in_h2};
        else if (excess == 9'd3)
            coef_next = {1'b0, in_h3};
        else
            coef_next = 17'd0;
    end

    reg [16:0] coef;
    reg        negate;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef   <= 17'd0;
            negate <= 1'b0;
        end else begin
            coef   <= coef_next;
            negate <= in_negate;
        end
    end

    // PARTIAL PRODUCTS
    // The sign is folded in as (~v + 1) * c = ~v * c + c. The rounding
    // constant is 32767 when negated, because -floor(q / 2^16) equals
    // floor((2^16 - 1 - q) / 2^16) for an integer q.
    wire signed [25:0] coef_high  = {17'd0, coef[16:8]};
    wire signed [25:0] coef_low   = {18'd0, coef[7:0]};
    wire signed [25:0] carry_high = negate ? coef_high : 26'sd0;
    wire signed [25:0] carry_low  = negate ? coef_low : 26'sd0;
    wire signed [25:0] round_low  = negate ? 26'sd32767 : 26'sd32768;

    wire signed [15:0] re_in = in_data[31:16] ^ {16{negate}};
    wire signed [15:0] im_in = in_data[15:0] ^ {16{negate}};

    wire signed [25:0] re_high = re_in * coef_high + carry_high;
    wire signed [25:0] im_high = im_in * coef_high + carry_high;
    wire signed [25:0] re_low  = re_in * coef_low + carry_low + round_low;
    wire signed [25:0] im_low  = im_in * coef_low + carry_low + round_low;

    reg signed [24:0] re_high_q;
    reg signed [24:0] im_high_q;
    reg signed [17:0] re_low_q;
    reg signed [17:0] im_low_q;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            re_high_q <= 25'sd0;
            im_high_q <= 25'sd0;
            re_low_q  <= 18'sd0;
            im_low_q  <= 18'sd0;
        end else begin
            re_high_q <= re_high[24:0];
            im_high_q <= im_high[24:0];
            re_low_q  <= re_low[25:8];
            im_low_q  <= im_low[25:8];
        end
    end

    // SUM AND ROUND
    wire signed [24:0] re_sum = re_high_q + re_low_q;
    wire signed [24:0] im_sum = im_high_q + im_low_q;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            out_data <= 32'd0;
        else
            out_data <= {re_sum[23:8], im_sum[23:8]};
    end

endmodule
