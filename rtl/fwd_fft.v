// Forward 512-point transform, radix-2^2 single-path delay feedback.
module fwd_fft #(
    parameter FWD_POINTS = 512  // only 512 is built
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ob_valid,
    input  wire        ob_first,
    input  wire [31:0] ob_data,
    output wire        fft_valid,
    output wire        fft_first,
    output wire [8:0]  fft_bin,
    output wire [31:0] fft_data
);

    // INPUT REGISTER

    reg        in_valid;
    reg [8:0]  in_pos;
    reg [31:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_pos <= 9'd0;
            in_data <= 32'd0;
        end else begin
            in_valid <= ob_valid;
            in_data <= ob_data;
            if (ob_first)
                in_pos <= 9'd0;
            else if (ob_valid)
                in_pos <= in_pos + 9'd1;
        end
    end

    // MEMORY DELAY LINES

    // Both memories are written and read every cycle. The read address runs
    // 3 ahead of the write address, which with the write register in front and
    // the read register behind gives 256 and 128 cycles round the loop.
    reg [7:0] delay_addr;
    reg [7:0] delay_read_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_addr <= 8'd0;
            delay_read_addr <= 8'd3;
        end else begin
            delay_addr <= delay_addr + 8'd1;
            delay_read_addr <= delay_read_addr + 8'd1;
        end
    end

    wire [31:0] fd0_write;
    wire [31:0] fd0_read;
    wire [31:0] fd1_write;
    wire [31:0] fd1_read;
    reg  [31:0] fd0_return;
    reg  [31:0] fd1_return;

    sram_2p_256x32 u_fd0 (
        .clk    (clk),
        .a_men  (1'b1),
        .a_wen  (1'b1),
        .a_ren  (1'b0),
        .a_addr (delay_addr),
        .a_din  (fd0_write),
        .a_dout (),
        .b_men  (1'b1),
        .b_wen  (1'b0),
        .b_ren  (1'b1),
        .b_addr (delay_read_addr),
        .b_din  (32'd0),
        .b_dout (fd0_read)
    );

    sram_2p_256x32 u_fd1 (
        .clk    (clk),
        .a_men  (1'b1),
        .a_wen  (1'b1),
        .a_ren  (1'b0),
        .a_addr ({1'b0, delay_addr[6:0]}),
        .a_din  (fd1_write),
        .a_dout (),
        .b_men  (1'b1),
        .b_wen  (1'b0),
        .b_ren  (1'b1),
        .b_addr ({1'b0, delay_read_addr[6:0]}),
        .b_din  (32'd0),
        .b_dout (fd1_read)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd0_return <= 32'd0;
            fd1_return <= 32'd0;
        end else begin
            fd0_return <= fd0_read;
            fd1_return <= fd1_read;
        end
    end

    // STAGE CHAIN

    wire        stage1_valid;
    wire [8:0]  stage1_pos;
    wire [31:0] stage1_data;
    wire        stage2_valid;
    wire [8:0]  stage2_pos;
    wire [31:0] stage2_data;
    wire        twiddle1_valid;
    wire [8:0]  twiddle1_pos;
    wire [31:0] twiddle1_data;
    wire        stage3_valid;
    wire [8:0]  stage3_pos;
    wire [31:0] stage3_data;
    wire        stage4_valid;
    wire [8:0]  stage4_pos;
    wire [31:0] stage4_data;
    wire        twiddle2_valid;
    wire [8:0]  twiddle2_pos;
    wire [31:0] twiddle2_data;
    wire        stage5_valid;
    wire [8:0]  stage5_pos;
    wire [31:0] stage5_data;
    wire        stage6_valid;
    wire [8:0]  stage6_pos;
    wire [31:0] stage6_data;
    wire        twiddle3_valid;
    wire [8:0]  twiddle3_pos;
    wire [31:0] twiddle3_data;
    wire        stage7_valid;
    wire [8:0]  stage7_pos;
    wire [31:0] stage7_data;
    wire        stage8_valid;
    wire [8:0]  stage8_pos;
    wire [31:0] stage8_data;
    wire        twiddle4_valid;
    wire [8:0]  twiddle4_pos;
    wire [31:0] twiddle4_data;
    wire        stage9_valid;
    wire        stage9_first;
    wire [8:0]  stage9_pos;
    wire [31:0] stage9_data;

    // L = 512
    fwd_fft_stage #(.DELAY(256), .ROTATE(0), .EXTERNAL_DELAY(1)) u_stage1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_pos          (in_pos),
        .in_data         (in_data),
        .out_valid       (stage1_valid),
        .out_first       (),
        .out_pos         (stage1_pos),
        .out_data        (stage1_data),
        .feedback_data   (fd0_write),
        .feedback_return (fd0_return)
    );

    fwd_fft_stage #(.DELAY(128), .ROTATE(1), .EXTERNAL_DELAY(1)) u_stage2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (stage1_valid),
        .in_pos          (stage1_pos),
        .in_data         (stage1_data),
        .out_valid       (stage2_valid),
        .out_first       (),
        .out_pos         (stage2_pos),
        .out_data        (stage2_data),
        .feedback_data   (fd1_write),
        .feedback_return (fd1_return)
    );

    fwd_fft_twiddle #(.QUARTER(128)) u_twiddle1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (stage2_valid),
        .in_pos    (stage2_pos),
        .in_data   (stage2_data),
        .out_valid (twiddle1_valid),
        .out_first (),
        .out_pos   (twiddle1_pos),
        .out_data  (twiddle1_data)
    );

    // L = 128
    fwd_fft_stage #(.DELAY(64), .ROTATE(0)) u_stage3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (twiddle1_valid),
        .in_pos          (twiddle1_pos),
        .in_data         (twiddle1_data),
        .out_valid       (stage3_valid),
        .out_first       (),
        .out_pos         (stage3_pos),
        .out_data        (stage3_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_stage #(.DELAY(32), .ROTATE(1)) u_stage4 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (stage3_valid),
        .in_pos          (stage3_pos),
        .in_data         (stage3_data),
        .out_valid       (stage4_valid),
        .out_first       (),
        .out_pos         (stage4_pos),
        .out_data        (stage4_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_twiddle #(.QUARTER(32)) u_twiddle2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (stage4_valid),
        .in_pos    (stage4_pos),
        .in_data   (stage4_data),
        .out_valid (twiddle2_valid),
        .out_first (),
        .out_pos   (twiddle2_pos),
        .out_data  (twiddle2_data)
    );

    // L = 32
    fwd_fft_stage #(.DELAY(16), .ROTATE(0)) u_stage5 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (twiddle2_valid),
        .in_pos          (twiddle2_pos),
        .in_data         (twiddle2_data),
        .out_valid       (stage5_valid),
        .out_first       (),
        .out_pos         (stage5_pos),
        .out_data        (stage5_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_stage #(.DELAY(8), .ROTATE(1)) u_stage6 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (stage5_valid),
        .in_pos          (stage5_pos),
        .in_data         (stage5_data),
        .out_valid       (stage6_valid),
        .out_first       (),
        .out_pos         (stage6_pos),
        .out_data        (stage6_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_twiddle #(.QUARTER(8)) u_twiddle3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (stage6_valid),
        .in_pos    (stage6_pos),
        .in_data   (stage6_data),
        .out_valid (twiddle3_valid),
        .out_first (),
        .out_pos   (twiddle3_pos),
        .out_data  (twiddle3_data)
    );

    // L = 8
    fwd_fft_stage #(.DELAY(4), .ROTATE(0)) u_stage7 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (twiddle3_valid),
        .in_pos          (twiddle3_pos),
        .in_data         (twiddle3_data),
        .out_valid       (stage7_valid),
        .out_first       (),
        .out_pos         (stage7_pos),
        .out_data        (stage7_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_stage #(.DELAY(2), .ROTATE(1)) u_stage8 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (stage7_valid),
        .in_pos          (stage7_pos),
        .in_data         (stage7_data),
        .out_valid       (stage8_valid),
        .out_first       (),
        .out_pos         (stage8_pos),
        .out_data        (stage8_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    fwd_fft_twiddle #(.QUARTER(2)) u_twiddle4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (stage8_valid),
        .in_pos    (stage8_pos),
        .in_data   (stage8_data),
        .out_valid (twiddle4_valid),
        .out_first (),
        .out_pos   (twiddle4_pos),
        .out_data  (twiddle4_data)
    );

    // last radix-2
    fwd_fft_stage #(.DELAY(1), .ROTATE(0)) u_stage9 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (twiddle4_valid),
        .in_pos          (twiddle4_pos),
        .in_data         (twiddle4_data),
        .out_valid       (stage9_valid),
        .out_first       (stage9_first),
        .out_pos         (stage9_pos),
        .out_data        (stage9_data),
        .feedback_data   (),
        .feedback_return (32'd0)
    );

    // BIN ORDER

    // Positions leave in order 0 to 511, and position p holds bin bitreverse(p).
    assign fft_valid = stage9_valid;
    assign fft_first = stage9_first;
    assign fft_data = stage9_data;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_bin
            assign fft_bin[bit_index] = stage9_pos[8 - bit_index];
        end
    endgenerate

endmodule
