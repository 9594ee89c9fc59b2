// Twiddle multiplier between the stage pairs of the forward transform.
module fwd_fft_twiddle #(
    parameter QUARTER = 128  // quarter length L/4 of the sub-transform
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [8:0]  in_pos,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg         out_first,
    output reg  [8:0]  out_pos,
    output reg  [31:0] out_data
);

    localparam [8:0] QUARTER_MASK = QUARTER - 1;
    localparam [8:0] STEP = 128 / QUARTER;  // 512 / L

    // TWIDDLE INDEX

    // Position h L/2 + g L/4 + n takes index n (h + 2g) 512 / L.
    wire [8:0] offset = in_pos & QUARTER_MASK;
    wire [8:0] quarter_bit = QUARTER;
    wire [8:0] half_bit = 2 * QUARTER;
    wire       upper_half = |(in_pos & half_bit);
    wire       upper_quarter = |(in_pos & quarter_bit);
    wire [8:0] offset_scaled = offset * STEP;
    wire [8:0] index_next = (upper_half ? offset_scaled : 9'd0) + (upper_quarter ? {offset_scaled[7:0], 1'b0} : 9'd0);

    reg  [8:0]  index;
    reg  [31:0] index_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 9'd0;
            index_data <= 32'd0;
        end else begin
            index <= index_next;
            index_data <= in_data;
        end
    end

    // TABLE LOOKUP

    wire [15:0] rom_cos;
    wire [15:0] rom_sin;

    fwd_twiddle_rom u_rom (
        .index (index),
        .cos   (rom_cos),
        .sin   (rom_sin)
    );

    // Index 0 takes cos = 32768 in 17 bits and sin = 0 instead of the table
    // entry, so the value passes exactly, because (32768 x + 16384) >>> 15 = x.
    reg signed [16:0] coef_cos;
    reg signed [15:0] coef_sin;
    reg signed [15:0] operand_re;
    reg signed [15:0] operand_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_cos <= 17'sd0;
            coef_sin <= 16'sd0;
            operand_re <= 16'sd0;
            operand_im <= 16'sd0;
        end else begin
            coef_cos <= (index == 9'd0) ? 17'sd32768 : {rom_cos[15], rom_cos};
            coef_sin <= (index == 9'd0) ? 16'sd0 : rom_sin;
            operand_re <= index_data[31:16];
            operand_im <= index_data[15:0];
        end
    end

    // PARTIAL PRODUCTS

    // Each coefficient is cut into four 5-bit signed digits (unsigned nibbles
    // below a signed top digit), so that a cycle holds only 16x5 multiplies.
    wire signed [4:0] cos_digit0 = {1'b0, coef_cos[3:0]};
    wire signed [4:0] cos_digit1 = {1'b0, coef_cos[7:4]};
    wire signed [4:0] cos_digit2 = {1'b0, coef_cos[11:8]};
    wire signed [4:0] cos_digit3 = coef_cos[16:12];
    wire signed [4:0] sin_digit0 = {1'b0, coef_sin[3:0]};
    wire signed [4:0] sin_digit1 = {1'b0, coef_sin[7:4]};
    wire signed [4:0] sin_digit2 = {1'b0, coef_sin[11:8]};
    wire signed [4:0] sin_digit3 = {coef_sin[15], coef_sin[15:12]};

    reg signed [20:0] re_cos0;
    reg signed [20:0] re_cos1;
    reg signed [20:0] re_cos2;
    reg signed [20:0] re_cos3;
    reg signed [20:0] im_sin0;
    reg signed [20:0] im_sin1;
    reg signed [20:0] im_sin2;
    reg signed [20:0] im_sin3;
    reg signed [20:0] re_sin0;
    reg signed [20:0] re_sin1;
    reg signed [20:0] re_sin2;
    reg signed [20:0] re_sin3;
    reg signed [20:0] im_cos0;
    reg signed [20:0] im_cos1;
    reg signed [20:0] im_cos2;
    reg signed [20:0] im_cos3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_cos0 <= 21'sd0;
            re_cos1 <= 21'sd0;
            re_cos2 <= 21'sd0;
            re_cos3 <= 21'sd0;
            im_sin0 <= 21'sd0;
            im_sin1 <= 21'sd0;
            im_sin2 <= 21'sd0;
            im_sin3 <= 21'sd0;
            re_sin0 <= 21'sd0;
            re_sin1 <= 21'sd0;
            re_sin2 <= 21'sd0;
            re_sin3 <= 21'sd0;
            im_cos0 <= 21'sd0;
            im_cos1 <= 21'sd0;
            im_cos2 <= 21'sd0;
            im_cos3 <= 21'sd0;
        end else begin
            re_cos0 <= operand_re * cos_digit0;
            re_cos1 <= operand_re * cos_digit1;
            re_cos2 <= operand_re * cos_digit2;
            re_cos3 <= operand_re * cos_digit3;
            im_sin0 <= operand_im * sin_digit0;
            im_sin1 <= operand_im * sin_digit1;
            im_sin2 <= operand_im * sin_digit2;
            im_sin3 <= operand_im * sin_digit3;
            re_sin0 <= operand_re * sin_digit0;
            re_sin1 <= operand_re * sin_digit1;
            re_sin2 <= operand_re * sin_digit2;
            re_sin3 <= operand_re * sin_digit3;
            im_cos0 <= operand_im * cos_digit0;
            im_cos1 <= operand_im * cos_digit1;
            im_cos2 <= operand_im * cos_digit2;
            im_cos3 <= operand_im * cos_digit3;
        end
    end

    // PARTIAL SUMS

    reg signed [26:0] real_low;
    reg signed [26:0] real_high;
    reg signed [26:0] imag_low;
    reg signed [26:0] imag_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_low <= 27'sd0;
            real_high <= 27'sd0;
            imag_low <= 27'sd0;
            imag_high <= 27'sd0;
        end else begin
            real_low <= re_cos0 - im_sin0 + ((re_cos1 - im_sin1) <<< 4) + 27'sd16384;
            real_high <= re_cos2 - im_sin2 + ((re_cos3 - im_sin3) <<< 4);
            imag_low <= re_sin0 + im_cos0 + ((re_sin1 + im_cos1) <<< 4) + 27'sd16384;
            imag_high <= re_sin2 + im_cos2 + ((re_sin3 + im_cos3) <<< 4);
        end
    end

    // ROUNDED RESULT

    wire signed [34:0] real_full = (real_high <<< 8) + real_low;
    wire signed [34:0] imag_full = (imag_high <<< 8) + imag_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_data <= 32'd0;
        else
            out_data <= {real_full[30:15], imag_full[30:15]};
    end

    // SEQUENCE

    reg [3:0] valid_pipe;
    reg [3:0] first_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
            first_pipe <= 4'd0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_pos <= 9'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
            first_pipe <= {first_pipe[2:0], in_valid & (in_pos == 9'd0)};
            out_valid <= valid_pipe[3];
            out_first <= first_pipe[3];
            if (first_pipe[3])
                out_pos <= 9'd0;
            else if (valid_pipe[3])
                out_pos <= out_pos + 9'd1;
        end
    end

endmodule
