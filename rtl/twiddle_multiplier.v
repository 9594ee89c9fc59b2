// Two-stage complex multiply by a Q15 twiddle, with a bypass for index 0.
module twiddle_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [17:0] x_re,
    input  wire signed [17:0] x_im,
    input  wire signed [15:0] cos,
    input  wire signed [15:0] sin,
    input  wire               bypass,
    output reg  signed [19:0] y_re,   // two cycles after the inputs
    output reg  signed [19:0] y_im
);

    // PARTIAL PRODUCTS
    // Each twiddle is split into a signed high byte and an unsigned low
    // byte, so the first stage holds eight 18x8 products instead of four
    // 18x16 ones and meets the clock.
    wire signed [7:0] cos_high = cos[15:8];
    wire signed [8:0] cos_low  = {1'b0, cos[7:0]};
    wire signed [7:0] sin_high = sin[15:8];
    wire signed [8:0] sin_low  = {1'b0, sin[7:0]};

    reg signed [25:0] re_cos_high;
    reg signed [26:0] re_cos_low;
    reg signed [25:0] im_sin_high;
    reg signed [26:0] im_sin_low;
    reg signed [25:0] re_sin_high;
    reg signed [26:0] re_sin_low;
    reg signed [25:0] im_cos_high;
    reg signed [26:0] im_cos_low;
    reg signed [17:0] pass_re;
    reg signed [17:0] pass_im;
    reg               pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_cos_high <= 26'sd0;
            re_cos_low  <= 27'sd0;
            im_sin_high <= 26'sd0;
            im_sin_low  <= 27'sd0;
            re_sin_high <= 26'sd0;
            re_sin_low  <= 27'sd0;
            im_cos_high <= 26'sd0;
            im_cos_low  <= 27'sd0;
            pass_re     <= 18'sd0;
            pass_im     <= 18'sd0;
            pass        <= 1'b0;
        end else begin
            re_cos_high <= x_re * cos_high;
            re_cos_low  <= x_re * cos_low;
            im_sin_high <= x_im * sin_high;
            im_sin_low  <= x_im * sin_low;
            re_sin_high <= x_re * sin_high;
            re_sin_low  <= x_re * sin_low;
            im_cos_high <= x_im * cos_high;
            im_cos_low  <= x_im * cos_low;
            pass_re     <= x_re;
            pass_im     <= x_im;
            pass        <= bypass;
        end
    end

    // SUM AND ROUND
    wire signed [34:0] re_cos = ($signed({{9{re_cos_high[25]}}, re_cos_high}) <<< 8) + re_cos_low;
    wire signed [34:0] im_sin = ($signed({{9{im_sin_high[25]}}, im_sin_high}) <<< 8) + im_sin_low;
    wire signed [34:0] re_sin = ($signed({{9{re_sin_high[25]}}, re_sin_high}) <<< 8) + re_sin_low;
    wire signed [34:0] im_cos = ($signed({{9{im_cos_high[25]}}, im_cos_high}) <<< 8) + im_cos_low;
    wire signed [34:0] sum_re = re_cos - im_sin + 35'sd16384;
    wire signed [34:0] sum_im = re_sin + im_cos + 35'sd16384;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_re <= 20'sd0;
            y_im <= 20'sd0;
        end else if (pass) begin
            y_re <= {{2{pass_re[17]}}, pass_re};
            y_im <= {{2{pass_im[17]}}, pass_im};
        end else begin
            y_re <= sum_re[34:15];
            y_im <= sum_im[34:15];
        end
    end

endmodule
