// Radix-2 butterfly stage of the forward single-path delay feedback pipeline.
module fwd_fft_stage #(
    parameter DELAY = 64,          // feedback length in words, a power of two
    parameter ROTATE = 0,          // 1 in stage B of a pair: -j on the second half
    parameter EXTERNAL_DELAY = 0   // 1 when the delay line is a memory outside
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [8:0]  in_pos,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg         out_first,
    output reg  [8:0]  out_pos,
    output reg  [31:0] out_data,
    output reg  [31:0] feedback_data,  // delay line input
    input  wire [31:0] feedback_return // memory output, feedback_data of DELAY - 1 cycles before
);

    wire [31:0] returned;

    // BUTTERFLY CONTROL

    localparam [8:0] DELAY_BIT = DELAY;
    localparam [8:0] HALF_BIT = 2 * DELAY;

    wire butterfly = in_valid & (|(in_pos & DELAY_BIT));
    wire rotate = (ROTATE != 0) & (|(in_pos & HALF_BIT));

    // ARITHMETIC

    // In a butterfly the delay line returns x[n] and the input is x[n + DELAY].
    // Under rotate the input is taken times -j, (re, im) becoming (im, -re),
    // inside the adders, so that -re never needs a 17th bit.
    wire signed [15:0] upper_re = returned[31:16];
    wire signed [15:0] upper_im = returned[15:0];
    wire signed [15:0] lower_re = in_data[31:16];
    wire signed [15:0] lower_im = in_data[15:0];

    wire signed [15:0] operand_re = rotate ? lower_im : lower_re;
    wire signed [15:0] operand_im = rotate ? lower_re : lower_im;

    wire signed [17:0] sum_re = upper_re + operand_re + 18'sd1;
    wire signed [17:0] diff_re = upper_re - operand_re + 18'sd1;
    wire signed [17:0] sum_im = rotate ? (upper_im - operand_im + 18'sd1) : (upper_im + operand_im + 18'sd1);
    wire signed [17:0] diff_im = rotate ? (upper_im + operand_im + 18'sd1) : (upper_im - operand_im + 18'sd1);

    wire [31:0] sum_word = {sum_re[16:1], sum_im[16:1]};
    wire [31:0] diff_word = {diff_re[16:1], diff_im[16:1]};

    // DATA REGISTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 32'd0;
            feedback_data <= 32'd0;
        end else if (butterfly) begin
            out_data <= sum_word;
            feedback_data <= diff_word;
        end else begin
            out_data <= returned;
            feedback_data <= in_data;
        end
    end

    // OUTPUT SEQUENCE

    // The output block starts with the first butterfly and then runs for 512
    // cycles, draining the delay line whatever arrives at the input.
    wire start = in_valid & (in_pos == DELAY_BIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_pos <= 9'd0;
        end else begin
            out_first <= start;
            if (start) begin
                out_valid <= 1'b1;
                out_pos <= 9'd0;
            end else if (out_valid) begin
                out_pos <= out_pos + 9'd1;
                if (out_pos == 9'd511)
                    out_valid <= 1'b0;
            end
        end
    end

    // DELAY LINE

    generate
        if (EXTERNAL_DELAY != 0) begin : g_external
            assign returned = feedback_return;
        end else if (DELAY > 2) begin : g_shift
            reg [32*(DELAY-1)-1:0] line;  // newest word in the low bits

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    line <= {32*(DELAY-1){1'b0}};
                else
                    line <= {line[32*(DELAY-2)-1:0], feedback_data};
            end

            assign returned = line[32*(DELAY-1)-1:32*(DELAY-2)];
        end else if (DELAY == 2) begin : g_single
            reg [31:0] line;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    line <= 32'd0;
                else
                    line <= feedback_data;
            end

            assign returned = line;
        end else begin : g_direct
            assign returned = feedback_data;
        end
    endgenerate

endmodule
