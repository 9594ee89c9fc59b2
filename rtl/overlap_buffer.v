// Sample store that replays each 512-sample window, advancing by 256 samples.
module overlap_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        s_valid,
    input  wire [11:0] s_data_i,
    input  wire [11:0] s_data_q,
    output reg         ob_valid,
    output reg         ob_first,
    output reg  [31:0] ob_data,
    output reg         input_error_event
);

    // INPUT CAPTURE

    reg        sample_valid;
    reg [11:0] sample_i;
    reg [11:0] sample_q;
    reg        accepted_last;  // a sample was accepted in the previous cycle

    wire accept = sample_valid & ~accepted_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_i <= 12'd0;
            sample_q <= 12'd0;
            accepted_last <= 1'b0;
            input_error_event <= 1'b0;
        end else begin
            sample_valid <= s_valid;
            sample_i <= s_data_i;
            sample_q <= s_data_q;
            accepted_last <= accept;
            input_error_event <= sample_valid & accepted_last;
        end
    end

    // WRITE SIDE

    reg  [8:0] write_addr;
    reg        primed;  // the first 512 samples are in

    wire window_done = accept & (write_addr[7:0] == 8'hff) & (primed | write_addr[8]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            primed <= 1'b0;
        end else if (accept) begin
            write_addr <= write_addr + 9'd1;
            if (write_addr == 9'd511)
                primed <= 1'b1;
        end
    end

    // READ SIDE

    // A window is read from the cycle after its last sample is written, one
    // word per cycle. Sample 256b + m is overwritten no earlier than 2m + 2
    // cycles after that write and read m + 1 cycles after it, and the next
    // window completes at least 512 cycles later, when this read has ended.
    // So a write never overtakes a read, and two reads never overlap.
    reg       read_active;
    reg [8:0] read_addr;
    reg [8:0] read_count;
    reg       read_first;
    reg       data_valid;  // SRAM output holds a window word
    reg       data_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_addr <= 9'd0;
            read_count <= 9'd0;
            read_first <= 1'b0;
        end else if (window_done) begin
            read_active <= 1'b1;
            read_addr <= write_addr + 9'd1;
            read_count <= 9'd0;
            read_first <= 1'b1;
        end else if (read_active) begin
            read_addr <= read_addr + 9'd1;
            read_count <= read_count + 9'd1;
            read_first <= 1'b0;
            if (read_count == 9'd511)
                read_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_first <= 1'b0;
            ob_valid <= 1'b0;
            ob_first <= 1'b0;
        end else begin
            data_valid <= read_active;
            data_first <= read_active & read_first;
            ob_valid <= data_valid;
            ob_first <= data_first;
        end
    end

    // OVB MEMORY

    wire [31:0] write_word = {sample_i[11], sample_i, 3'b000, sample_q[11], sample_q, 3'b000};
    wire [31:0] read_word;

    sram_2p_512x32 u_ovb (
        .clk    (clk),
        .a_men  (accept),
        .a_wen  (accept),
        .a_ren  (1'b0),
        .a_addr (write_addr),
        .a_din  (write_word),
        .a_dout (),
        .b_men  (read_active),
        .b_wen  (1'b0),
        .b_ren  (read_active),
        .b_addr (read_addr),
        .b_din  (32'd0),
        .b_dout (read_word)
    );

    // Sampled every cycle, with no enable, to keep the macro output path short.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ob_data <= 32'd0;
        else
            ob_data <= read_word;
    end

endmodule
