// Twiddle multiplier between the stage pairs of the forward transform.
module fwd_fft_twiddle #(
    parameter QUARTER = 128  // quarter length L/4 of the sub-transform
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [8:0]  in_pos,
    input  wire [31:0] in_data,
    output wire        out_valid,
    output wire        out_first,
    output wire [8:0]  out_pos,
    output wire [31:0] out_data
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
    wire [8:0] index = (upper_half ? offset_scaled : 9'd0) + (upper_quarter ? {offset_scaled[7:0], 1'b0} : 9'd0);

    wire signed [15:0] in_re = in_data[31:16];
    wire signed [15:0] in_im = in_data[15:0];

    generate
        if (QUARTER == 2) begin : g_diagonal

            // DIAGONAL ROTATION

            // Only indices 0, 64, 128 and 192 occur. The two diagonal ones reduce to
            // 23170 (the table value at 64) times re + im and im - re, which is exact
            // before the rounding, so they round like the full multiply.
            localparam signed [15:0] DIAGONAL = 16'sd23170;

            wire [1:0] turn = index[7:6];

            wire signed [16:0] sum = in_re + in_im;
            wire signed [16:0] difference = in_im - in_re;
            wire signed [17:0] first_operand = turn[1] ? difference : sum;
            wire signed [17:0] second_operand = turn[1] ? -sum : difference;
            wire signed [30:0] first_product = first_operand * DIAGONAL + 31'sd16384;
            wire signed [30:0] second_product = second_operand * DIAGONAL + 31'sd16384;
            wire [15:0] negated_re = -in_data[31:16];

            reg [31:0] result;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    result <= 32'd0;
                else if (turn == 2'd0)
                    result <= in_data;
                else if (turn == 2'd2)
                    result <= {in_data[15:0], negated_re};
                else
                    result <= {first_product[30:15], second_product[30:15]};
            end

            // SEQUENCE

            reg       valid_delayed;
            reg       first_delayed;
            reg [8:0] pos_delayed;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_delayed <= 1'b0;
                    first_delayed <= 1'b0;
                    pos_delayed <= 9'd0;
                end else begin
                    valid_delayed <= in_valid;
                    first_delayed <= in_valid & (in_pos == 9'd0);
                    pos_delayed <= in_pos;
                end
            end

            assign out_valid = valid_delayed;
            assign out_first = first_delayed;
            assign out_pos = pos_delayed;
            assign out_data = result;

        end else begin : g_table

            // COEFFICIENT LOOKUP

            // Every index off the quarter points is rebuilt from the first octant by
            // mirroring, swapping and negating, which the table generator checks.
            wire [1:0] quadrant = index[8:7];
            wire [6:0] rest = index[6:0];
            wire       mirror = rest[6] & (|rest[5:0]);
            wire [6:0] octant = mirror ? (7'd0 - rest) : rest;

            wire [15:0] rom_cos;
            wire [15:0] rom_sin;

            fwd_twiddle_rom u_rom (
                .index (octant),
                .cos   (rom_cos),
                .sin   (rom_sin)
            );

            wire        swap = mirror ^ quadrant[0];
            wire        negate_cos = mirror ^ quadrant[1];
            wire        negate_sin = mirror ^ quadrant[1] ^ quadrant[0];
            wire [15:0] cos_magnitude = swap ? rom_sin : rom_cos;
            wire [15:0] sin_magnitude = swap ? rom_cos : rom_sin;
            wire [15:0] cos_next = negate_cos ? -cos_magnitude : cos_magnitude;
            wire [15:0] sin_next = negate_sin ? -sin_magnitude : sin_magnitude;

            // Index 128 has sin = -32768, one past the negated octant entry.
            wire        quarter_turn = (index == 9'd128);
            wire [15:0] sin_final = quarter_turn ? 16'h8000 : sin_next;

            // Three-multiply form, exact up to the rounding
            wire signed [16:0] coef_difference_next = $signed(sin_final) - $signed(cos_next);
            wire signed [16:0] coef_sum_next = $signed(cos_next) + $signed(sin_final);
            wire signed [16:0] operand_sum_next = in_re + in_im;

            reg signed [15:0] coef_cos;
            reg signed [16:0] coef_difference;  // sin - cos
            reg signed [16:0] coef_sum;         // cos + sin
            reg               bypass;           // index 0
            reg signed [15:0] operand_re;
            reg signed [15:0] operand_im;
            reg signed [16:0] operand_sum;      // re + im

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coef_cos <= 16'sd0;
                    coef_difference <= 17'sd0;
                    coef_sum <= 17'sd0;
                    bypass <= 1'b0;
                    operand_re <= 16'sd0;
                    operand_im <= 16'sd0;
                    operand_sum <= 17'sd0;
                end else begin
                    coef_cos <= cos_next;
                    coef_difference <= coef_difference_next;
                    coef_sum <= coef_sum_next;
                    bypass <= (index == 9'd0);
                    operand_re <= in_re;
                    operand_im <= in_im;
                    operand_sum <= operand_sum_next;
                end
            end

            // COMPLEX MULTIPLY

            wire signed [30:0] common = operand_sum * coef_cos;
            wire signed [30:0] real_sum = common - operand_im * coef_sum + 31'sd16384;
            wire signed [30:0] imag_sum = common + operand_re * coef_difference + 31'sd16384;

            reg [31:0] result;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    result <= 32'd0;
                else if (bypass)
                    result <= {operand_re, operand_im};
                else
                    result <= {real_sum[30:15], imag_sum[30:15]};
            end

            // SEQUENCE

            reg [1:0] valid_pipe;
            reg [1:0] first_pipe;
            reg [8:0] pos_pipe;
            reg [8:0] pos_delayed;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_pipe <= 2'd0;
                    first_pipe <= 2'd0;
                    pos_pipe <= 9'd0;
                    pos_delayed <= 9'd0;
                end else begin
                    valid_pipe <= {valid_pipe[0], in_valid};
                    first_pipe <= {first_pipe[0], in_valid & (in_pos == 9'd0)};
                    pos_pipe <= in_pos;
                    pos_delayed <= pos_pipe;
                end
            end

            assign out_valid = valid_pipe[1];
            assign out_first = first_pipe[1];
            assign out_pos = pos_delayed;
            assign out_data = result;

        end
    endgenerate

endmodule
