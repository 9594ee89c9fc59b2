// Double-buffered store of the forward transform bins in four 256x32 banks.
module bin_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fft_valid,
    input  wire         fft_first,
    input  wire [8:0]   fft_bin,
    input  wire [31:0]  fft_data,

    output reg          blk_done,
    output reg          blk_parity,

    input  wire [3:0]   bank_a_read,   // lane 1, one bit per bank
    input  wire [31:0]  bank_a_addr,   // 8 bits per bank
    output reg  [127:0] bank_a_data,   // 32 bits per bank
    input  wire [3:0]   bank_b_read,   // lane 0, one bit per bank
    input  wire [31:0]  bank_b_addr,
    output reg  [127:0] bank_b_data
);

    // FILL PAIR
    reg         fill_pair;
    wire        block_pair = fft_first ? ~fill_pair : fill_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_pair <= 1'b1;
        else if (fft_valid && fft_first)
            fill_pair <= ~fill_pair;
    end

    // WRITE STAGE
    reg  [3:0]  write_bank;
    reg  [7:0]  write_addr;
    reg  [31:0] write_data;
    reg         write_last;
    reg         write_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 4'd0;
            write_addr <= 8'd0;
            write_data <= 32'd0;
            write_last <= 1'b0;
            write_pair <= 1'b0;
        end else begin
            write_bank <= fft_valid ? (4'd1 << {block_pair, fft_bin[8]}) : 4'd0;
            write_addr <= fft_bin[7:0];
            write_data <= fft_data;
            write_last <= fft_valid && (fft_bin == 9'd511);
            write_pair <= block_pair;
        end
    end

    // BLOCK DONE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_done   <= 1'b0;
            blk_parity <= 1'b0;
        end else begin
            blk_done <= write_last;
            if (write_last)
                blk_parity <= write_pair;
        end
    end

    // BANKS
    // Port A is shared by the fill writes and the lane 1 reads.
    wire [3:0]   a_men = write_bank | bank_a_read;
    wire [31:0]  a_addr;
    wire [127:0] a_dout;
    wire [127:0] b_dout;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_port_a
            assign a_addr[8*j +: 8] = write_bank[j] ? write_addr : bank_a_addr[8*j +: 8];
        end
    endgenerate

    sram_2p_256x32 u_bs0 (
        .clk    (clk),
        .a_men  (a_men[0]),
        .a_wen  (write_bank[0]),
        .a_ren  (bank_a_read[0]),
        .a_addr (a_addr[7:0]),
        .a_din  (write_data),
        .a_dout (a_dout[31:0]),
        .b_men  (bank_b_read[0]),
        .b_wen  (1'b0),
        .b_ren  (bank_b_read[0]),
        .b_addr (bank_b_addr[7:0]),
        .b_din  (32'd0),
        .b_dout (b_dout[31:0])
    );

    sram_2p_256x32 u_bs1 (
        .clk    (clk),
        .a_men  (a_men[1]),
        .a_wen  (write_bank[1]),
        .a_ren  (bank_a_read[1]),
        .a_addr (a_addr[15:8]),
        .a_din  (write_data),
        .a_dout (a_dout[63:32]),
        .b_men  (bank_b_read[1]),
        .b_wen  (1'b0),
        .b_ren  (bank_b_read[1]),
        .b_addr (bank_b_addr[15:8]),
        .b_din  (32'd0),
        .b_dout (b_dout[63:32])
    );

    sram_2p_256x32 u_bs2 (
        .clk    (clk),
        .a_men  (a_men[2]),
        .a_wen  (write_bank[2]),
        .a_ren  (bank_a_read[2]),
        .a_addr (a_addr[23:16]),
        .a_din  (write_data),
        .a_dout (a_dout[95:64]),
        .b_men  (bank_b_read[2]),
        .b_wen  (1'b0),
        .b_ren  (bank_b_read[2]),
        .b_addr (bank_b_addr[23:16]),
        .b_din  (32'd0),
        .b_dout (b_dout[95:64])
    );

    sram_2p_256x32 u_bs3 (
        .clk    (clk),
        .a_men  (a_men[3]),
        .a_wen  (write_bank[3]),
        .a_ren  (bank_a_read[3]),
        .a_addr (a_addr[31:24]),
        .a_din  (write_data),
        .a_dout (a_dout[127:96]),
        .b_men  (bank_b_read[3]),
        .b_wen  (1'b0),
        .b_ren  (bank_b_read[3]),
        .b_addr (bank_b_addr[31:24]),
        .b_din  (32'd0),
        .b_dout (b_dout[127:96])
    );

    // OUTPUT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_data <= 128'd0;
            bank_b_data <= 128'd0;
        end else begin
            bank_a_data <= a_dout;
            bank_b_data <= b_dout;
        end
    end

    // READ AGAINST WRITE
    // A pair is only read once it is complete, so a bank read in the cycle
    // of a fill write means an address was rewritten before its read.
    always @(posedge clk) begin
        if (rst_n) begin
            read_while_written: assert ((write_bank & (bank_a_read | bank_b_read)) == 4'd0);
        end
    end

endmodule
