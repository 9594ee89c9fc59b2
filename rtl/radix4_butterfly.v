// Radix-4 butterfly sums of the inverse transform, exact in 18 bits.
module radix4_butterfly (
    input  wire [31:0]        x0,
    input  wire [31:0]        x1,
    input  wire [31:0]        x2,
    input  wire [31:0]        x3,
    output wire signed [17:0] t0_re,
    output wire signed [17:0] t0_im,
    output wire signed [17:0] t1_re,
    output wire signed [17:0] t1_im,
    output wire signed [17:0] t2_re,
    output wire signed [17:0] t2_im,
    output wire signed [17:0] t3_re,
    output wire signed [17:0] t3_im
);

    // FIRST LEVEL
    wire signed [16:0] x0_re = {x0[31], x0[31:16]};
    wire signed [16:0] x0_im = {x0[15], x0[15:0]};
    wire signed [16:0] x1_re = {x1[31], x1[31:16]};
    wire signed [16:0] x1_im = {x1[15], x1[15:0]};
    wire signed [16:0] x2_re = {x2[31], x2[31:16]};
    wire signed [16:0] x2_im = {x2[15], x2[15:0]};
    wire signed [16:0] x3_re = {x3[31], x3[31:16]};
    wire signed [16:0] x3_im = {x3[15], x3[15:0]};

    wire signed [16:0] sum02_re  = x0_re + x2_re;
    wire signed [16:0] sum02_im  = x0_im + x2_im;
    wire signed [16:0] diff02_re = x0_re - x2_re;
    wire signed [16:0] diff02_im = x0_im - x2_im;
    wire signed [16:0] sum13_re  = x1_re + x3_re;
    wire signed [16:0] sum13_im  = x1_im + x3_im;
    wire signed [16:0] diff13_re = x1_re - x3_re;
    wire signed [16:0] diff13_im = x1_im - x3_im;

    // SECOND LEVEL
    // t1 = (x0 - x2) + j (x1 - x3), t3 = (x0 - x2) - j (x1 - x3)
    assign t0_re = {sum02_re[16], sum02_re} + {sum13_re[16], sum13_re};
    assign t0_im = {sum02_im[16], sum02_im} + {sum13_im[16], sum13_im};
    assign t2_re = {sum02_re[16], sum02_re} - {sum13_re[16], sum13_re};
    assign t2_im = {sum02_im[16], sum02_im} - {sum13_im[16], sum13_im};
    assign t1_re = {diff02_re[16], diff02_re} - {diff13_im[16], diff13_im};
    assign t1_im = {diff02_im[16], diff02_im} + {diff13_re[16], diff13_re};
    assign t3_re = {diff02_re[16], diff02_re} + {diff13_im[16], diff13_im};
    assign t3_im = {diff02_im[16], diff02_im} - {diff13_re[16], diff13_re};

endmodule
