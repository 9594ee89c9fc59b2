// Inverse transform engine: two carrier slots sharing one radix-4 datapath and the working memories.
module inverse_engine #(
    parameter LANE_LATENCY = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start_req,
    input  wire [2:0]  start_size,
    input  wire [4:0]  start_tag,
    output wire        start_grant,

    input  wire        lane_out_valid,
    input  wire [31:0] lane_out_data0,
    input  wire [31:0] lane_out_data1,

    output wire        head_valid,
    output wire        head_slot,
    output wire [2:0]  head_size,
    output wire [4:0]  head_tag,
    input  wire        rd_req,
    input  wire        rd_bank,
    input  wire [7:0]  rd_addr,
    output wire        rd_grant,
    output wire [31:0] rd_data0,    // three cycles after rd_grant
    output wire [31:0] rd_data1,
    input  wire        readout_done,
    input  wire        readout_busy
);

    // A granted carrier's lane data reaches the read-data stage LANE_LATENCY
    // cycles after its first request, so its pass enters the issue stage
    // LANE_LEAD + 1 cycles after the grant. LANE_LATENCY must be 4 or more.
    localparam LANE_LEAD = LANE_LATENCY - 3;

    // ENGINE CLOCK
    // Every carrier stays in the start queue until its readout is done, so a
    // non-empty queue covers all passes in flight.
    reg  [2:0] queue_count;
    wire       engine_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start_req | readout_busy | (queue_count != 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // SIZE HELPERS
    function [6:0] half_of;
        input [2:0] size;
        half_of = 7'd4 << size;
    endfunction

    function [1:0] last_pass_of;
        input [2:0] size;
        last_pass_of = (size == 3'd4) ? 2'd3 : (size >= 3'd2) ? 2'd2 : 2'd1;
    endfunction

    function bank_of;
        input [2:0] size;
        input [6:0] position;
        bank_of = size[0] ? (position[0] ^ position[2] ^ position[4])
                          : (position[0] ^ position[1] ^ position[3] ^ position[5]);
    endfunction

    function keep_of;
        input [2:0] size;
        input [6:0] position;
        keep_of = size[0] ? (position[0] ^ position[1]) : (position[0] ^ position[2]);
    endfunction

    function [6:0] insert_digit;
        input [4:0] butterfly;
        input [1:0] digit;
        input [2:0] shift;
        case (shift)
            3'd0:    insert_digit = {butterfly, digit};
            3'd1:    insert_digit = {butterfly[4:1], digit, butterfly[0]};
            3'd2:    insert_digit = {butterfly[4:2], digit, butterfly[1:0]};
            3'd3:    insert_digit = {butterfly[4:3], digit, butterfly[2:0]};
            3'd4:    insert_digit = {butterfly[4], digit, butterfly[3:0]};
            default: insert_digit = {digit, butterfly};
        endcase
    endfunction

    // SLOT STATE
    reg  [1:0] work_active;
    reg  [1:0] in_flight;
    reg  [1:0] out_busy;
    reg  [1:0] out_ready;
    reg  [2:0] slot0_size;
    reg  [2:0] slot1_size;
    reg  [1:0] slot0_pass;
    reg  [1:0] slot1_pass;
    reg        older;           // slot of the earlier started work carrier

    reg  [6:0] reserve;         // issue cycles committed after this one
    reg        lane_pending;
    reg  [2:0] lane_count;
    reg        lane_slot;
    reg  [2:0] lane_size;

    // pass completion, seen one cycle before its final write
    wire        done_valid;
    wire        done_slot;
    wire        done_last;

    // PASS SELECTION
    wire [1:0] finishing  = (done_valid && !done_last) ? (done_slot ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] next_last  = {slot1_pass == last_pass_of(slot1_size), slot0_pass == last_pass_of(slot0_size)};
    wire [1:0] pass_ready = work_active & ~(in_flight & ~finishing) & (~next_last | ~out_busy);

    // The older carrier's pass goes first. A memory pass is issued once the
    // datapath is free, a first pass up to LANE_LEAD cycles before that.
    wire       bank_go     = (reserve == 7'd0) && (pass_ready != 2'b00);
    wire       pick        = pass_ready[older] ? older : ~older;
    wire [2:0] pick_size   = pick ? slot1_size : slot0_size;
    wire [1:0] pick_pass   = pick ? slot1_pass : slot0_pass;

    // CARRIER START
    reg  [8:0] queue_entry [0:3];   // {slot, size, tag}
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;

    wire [1:0] work_free  = ~work_active;
    wire       head_slot_q = queue_entry[queue_head][8];
    wire       both_pick  = (out_busy == 2'b01) ? 1'b1 :
                            (out_busy == 2'b10) ? 1'b0 :
                            (out_busy == 2'b11) ? head_slot_q : 1'b0;
    wire       grant_slot = (work_free == 2'b11) ? both_pick : work_free[1];

    assign start_grant = start_req && (reserve <= LANE_LEAD) && (work_free != 2'b00) && !bank_go;

    wire lane_load = lane_pending && (lane_count == 3'd1);

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve      <= 7'd0;
            lane_pending <= 1'b0;
            lane_count   <= 3'd0;
            lane_slot    <= 1'b0;
            lane_size    <= 3'd0;
        end else begin
            if (bank_go)
                reserve <= half_of(pick_size) - 7'd1;
            else if (start_grant)
                reserve <= half_of(start_size) + LANE_LEAD - 7'd1;
            else if (reserve != 7'd0)
                reserve <= reserve - 7'd1;

            if (start_grant) begin
                lane_pending <= 1'b1;
                lane_count   <= LANE_LEAD;
                lane_slot    <= grant_slot;
                lane_size    <= start_size;
            end else if (lane_pending) begin
                lane_pending <= (lane_count != 3'd1);
                lane_count   <= lane_count - 3'd1;
            end
        end
    end

    // SLOT BOOKKEEPING
    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_active <= 2'b00;
            in_flight   <= 2'b00;
            out_busy    <= 2'b00;
            out_ready   <= 2'b00;
            slot0_size  <= 3'd0;
            slot1_size  <= 3'd0;
            slot0_pass  <= 2'd0;
            slot1_pass  <= 2'd0;
            older       <= 1'b0;
        end else begin
            if (done_valid) begin
                if (done_last)
                    out_ready[done_slot] <= 1'b1;
                else
                    in_flight[done_slot] <= 1'b0;
            end

            if (readout_done) begin
                out_ready[head_slot_q] <= 1'b0;
                out_busy[head_slot_q]  <= 1'b0;
            end

            if (bank_go) begin
                if (pick)
                    slot1_pass <= slot1_pass + 2'd1;
                else
                    slot0_pass <= slot0_pass + 2'd1;
                if (next_last[pick]) begin
                    work_active[pick] <= 1'b0;
                    out_busy[pick]    <= 1'b1;
                end else begin
                    in_flight[pick] <= 1'b1;
                end
            end

            if (start_grant) begin
                work_active[grant_slot] <= 1'b1;
                in_flight[grant_slot]   <= 1'b1;
                if (grant_slot) begin
                    slot1_pass <= 2'd1;
                    slot1_size <= start_size;
                end else begin
                    slot0_pass <= 2'd1;
                    slot0_size <= start_size;
                end
                older <= work_active[~grant_slot] ? ~grant_slot : grant_slot;
            end
        end
    end

    // START QUEUE
    integer entry;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1)
                queue_entry[entry] <= 9'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (start_grant) begin
                queue_entry[queue_tail] <= {grant_slot, start_size, start_tag};
                queue_tail <= queue_tail + 2'd1;
            end
            if (readout_done)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, start_grant} - {2'd0, readout_done};
        end
    end

    assign head_slot  = head_slot_q;
    assign head_size  = queue_entry[queue_head][7:5];
    assign head_tag   = queue_entry[queue_head][4:0];
    assign head_valid = (queue_count != 3'd0) && out_ready[head_slot_q];

    // PASS ISSUE
    reg       gen_valid;
    reg       gen_slot;
    reg       gen_lane;
    reg       gen_last;
    reg [2:0] gen_size;
    reg [1:0] gen_pass;
    reg [5:0] gen_index;

    wire [6:0] gen_end   = half_of(gen_size) - 7'd1;
    wire       gen_final = gen_valid && ({1'b0, gen_index} == gen_end);

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_valid <= 1'b0;
            gen_slot  <= 1'b0;
            gen_lane  <= 1'b0;
            gen_last  <= 1'b0;
            gen_size  <= 3'd0;
            gen_pass  <= 2'd0;
            gen_index <= 6'd0;
        end else if (bank_go) begin
            gen_valid <= 1'b1;
            gen_slot  <= pick;
            gen_lane  <= 1'b0;
            gen_last  <= next_last[pick];
            gen_size  <= pick_size;
            gen_pass  <= pick_pass;
            gen_index <= 6'd0;
        end else if (lane_load) begin
            gen_valid <= 1'b1;
            gen_slot  <= lane_slot;
            gen_lane  <= 1'b1;
            gen_last  <= 1'b0;
            gen_size  <= lane_size;
            gen_pass  <= 2'd0;
            gen_index <= 6'd0;
        end else if (gen_final) begin
            gen_valid <= 1'b0;
        end else if (gen_valid) begin
            gen_index <= gen_index + 6'd1;
        end
    end

    // POSITIONS OF THE ISSUED PAIR
    // Radix-4 pass j works on the digit at bit size + 1 - 2j. Its butterfly
    // issues x0, x1 and then x2, x3; the radix-2 pass issues one pair a cycle.
    wire [2:0] digit_shift = gen_size + 3'd1 - {gen_pass, 1'b0};
    wire       radix2      = !gen_size[0] && (gen_pass == last_pass_of(gen_size));
    wire [4:0] butterfly   = gen_index[5:1];
    wire       second_half = gen_index[0];
    wire [4:0] rotation    = butterfly & ~(5'h1f << digit_shift);
    wire [6:0] twiddle1    = {2'b00, rotation} << (3'd5 - digit_shift);
    wire [6:0] twiddle2    = {1'b0, rotation, 1'b0} << (3'd5 - digit_shift);
    wire [6:0] twiddle3    = twiddle1 + twiddle2;

    reg  [6:0] position0;
    reg  [6:0] position1;
    reg  [6:0] twiddle_index0;
    reg  [6:0] twiddle_index1;

    always @(*) begin
        if (radix2) begin
            position0      = {gen_index, 1'b0};
            position1      = {gen_index, 1'b1};
            twiddle_index0 = 7'd0;
            twiddle_index1 = 7'd0;
        end else if (!second_half) begin
            position0      = insert_digit(butterfly, 2'd0, digit_shift);
            position1      = insert_digit(butterfly, 2'd1, digit_shift);
            twiddle_index0 = 7'd0;
            twiddle_index1 = twiddle1;
        end else begin
            position0      = insert_digit(butterfly, 2'd2, digit_shift);
            position1      = insert_digit(butterfly, 2'd3, digit_shift);
            twiddle_index0 = twiddle2;
            twiddle_index1 = twiddle3;
        end
    end

    // Each pair has one point in each bank. Slot s works in words s*128 to
    // s*128 + 63 of both banks, and its last pass writes only the middle half
    // to the output region in the 64 words above.
    wire       swap       = bank_of(gen_size, position0);
    wire [5:0] word_bank0 = swap ? position1[6:1] : position0[6:1];
    wire [5:0] word_bank1 = swap ? position0[6:1] : position1[6:1];
    wire       keep0      = keep_of(gen_size, position0);
    wire       keep1      = keep_of(gen_size, position1);
    wire       write0     = !gen_last || (swap ? keep1 : keep0);
    wire       write1     = !gen_last || (swap ? keep0 : keep1);
    wire       gen_reads  = gen_valid && !gen_lane;

    assign rd_grant = rd_req && !gen_reads;

    // READ PORTS
    reg       read_en0;
    reg       read_en1;
    reg [7:0] read_addr0;
    reg [7:0] read_addr1;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en0   <= 1'b0;
            read_en1   <= 1'b0;
            read_addr0 <= 8'd0;
            read_addr1 <= 8'd0;
        end else begin
            read_en0   <= gen_reads || (rd_grant && !rd_bank);
            read_en1   <= gen_reads || (rd_grant && rd_bank);
            read_addr0 <= gen_reads ? {gen_slot, 1'b0, word_bank0} : rd_addr;
            read_addr1 <= gen_reads ? {gen_slot, 1'b0, word_bank1} : rd_addr;
        end
    end

    // PAIR TAGS
    // ctl: valid, lane, slot, radix2, second_half, swap, last, final,
    // write0, write1, write address bank0, write address bank1
    localparam CTL_WIDTH = 26;

    reg [CTL_WIDTH-1:0] ctl [0:7];
    reg [13:0]          tw  [0:4];
    integer stage;

    wire [CTL_WIDTH-1:0] ctl_issue = {gen_valid, gen_lane, gen_slot, radix2, second_half, swap,
                                      gen_last, gen_final, write0, write1,
                                      gen_slot, gen_last, word_bank0,
                                      gen_slot, gen_last, word_bank1};

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < 8; stage = stage + 1)
                ctl[stage] <= {CTL_WIDTH{1'b0}};
            for (stage = 0; stage < 5; stage = stage + 1)
                tw[stage] <= 14'd0;
        end else begin
            ctl[0] <= ctl_issue;
            for (stage = 1; stage < 8; stage = stage + 1)
                ctl[stage] <= ctl[stage - 1];
            tw[0] <= {twiddle_index0, twiddle_index1};
            for (stage = 1; stage < 5; stage = stage + 1)
                tw[stage] <= tw[stage - 1];
        end
    end

    wire ctl2_lane  = ctl[2][24];
    wire ctl2_swap  = ctl[2][20];
    wire ctl4_r2    = ctl[4][22];
    wire ctl4_half  = ctl[4][21];
    wire ctl7_valid = ctl[7][25];
    wire ctl7_swap  = ctl[7][20];

    assign done_valid = ctl7_valid && ctl[7][18];
    assign done_slot  = ctl[7][23];
    assign done_last  = ctl[7][19];

    // WORKING MEMORIES
    wire [31:0] dout0;
    wire [31:0] dout1;
    reg         write_en0;
    reg         write_en1;
    reg  [7:0]  write_addr0;
    reg  [7:0]  write_addr1;
    reg  [31:0] write_data0;
    reg  [31:0] write_data1;

    sram_2p_256x32 u_iw0 (
        .clk    (engine_clk),
        .a_men  (read_en0),
        .a_wen  (1'b0),
        .a_ren  (read_en0),
        .a_addr (read_addr0),
        .a_din  (32'd0),
        .a_dout (dout0),
        .b_men  (write_en0),
        .b_wen  (write_en0),
        .b_ren  (1'b0),
        .b_addr (write_addr0),
        .b_din  (write_data0),
        .b_dout ()
    );

    sram_2p_256x32 u_iw1 (
        .clk    (engine_clk),
        .a_men  (read_en1),
        .a_wen  (1'b0),
        .a_ren  (read_en1),
        .a_addr (read_addr1),
        .a_din  (32'd0),
        .a_dout (dout1),
        .b_men  (write_en1),
        .b_wen  (write_en1),
        .b_ren  (1'b0),
        .b_addr (write_addr1),
        .b_din  (write_data1),
        .b_dout ()
    );

    // READ DATA AND OPERANDS
    reg [31:0] read_data0;
    reg [31:0] read_data1;
    reg [63:0] operand_new;     // {first point, second point}
    reg [63:0] operand_old;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data0  <= 32'd0;
            read_data1  <= 32'd0;
            operand_new <= 64'd0;
            operand_old <= 64'd0;
        end else begin
            read_data0  <= dout0;
            read_data1  <= dout1;
            if (ctl2_lane)
                operand_new <= {lane_out_data0, lane_out_data1};
            else if (ctl2_swap)
                operand_new <= {read_data1, read_data0};
            else
                operand_new <= {read_data0, read_data1};
            operand_old <= operand_new;
        end
    end

    assign rd_data0 = read_data0;
    assign rd_data1 = read_data1;

    // BUTTERFLY
    wire signed [17:0] t0_re;
    wire signed [17:0] t0_im;
    wire signed [17:0] t1_re;
    wire signed [17:0] t1_im;
    wire signed [17:0] t2_re;
    wire signed [17:0] t2_im;
    wire signed [17:0] t3_re;
    wire signed [17:0] t3_im;

    radix4_butterfly u_butterfly (
        .x0    (operand_old[63:32]),
        .x1    (operand_old[31:0]),
        .x2    (operand_new[63:32]),
        .x3    (operand_new[31:0]),
        .t0_re (t0_re),
        .t0_im (t0_im),
        .t1_re (t1_re),
        .t1_im (t1_im),
        .t2_re (t2_re),
        .t2_im (t2_im),
        .t3_re (t3_re),
        .t3_im (t3_im)
    );

    wire signed [16:0] pair0_re = {operand_old[63], operand_old[63:48]};
    wire signed [16:0] pair0_im = {operand_old[47], operand_old[47:32]};
    wire signed [16:0] pair1_re = {operand_old[31], operand_old[31:16]};
    wire signed [16:0] pair1_im = {operand_old[15], operand_old[15:0]};
    wire signed [16:0] sum_re   = pair0_re + pair1_re;
    wire signed [16:0] sum_im   = pair0_im + pair1_im;
    wire signed [16:0] diff_re  = pair0_re - pair1_re;
    wire signed [16:0] diff_im  = pair0_im - pair1_im;

    reg signed [17:0] mul0_re;
    reg signed [17:0] mul0_im;
    reg signed [17:0] mul1_re;
    reg signed [17:0] mul1_im;
    reg signed [17:0] hold2_re;
    reg signed [17:0] hold2_im;
    reg signed [17:0] hold3_re;
    reg signed [17:0] hold3_im;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul0_re  <= 18'sd0;
            mul0_im  <= 18'sd0;
            mul1_re  <= 18'sd0;
            mul1_im  <= 18'sd0;
            hold2_re <= 18'sd0;
            hold2_im <= 18'sd0;
            hold3_re <= 18'sd0;
            hold3_im <= 18'sd0;
        end else if (ctl4_r2) begin
            mul0_re <= {sum_re[16], sum_re};
            mul0_im <= {sum_im[16], sum_im};
            mul1_re <= {diff_re[16], diff_re};
            mul1_im <= {diff_im[16], diff_im};
        end else if (!ctl4_half) begin
            mul0_re  <= t0_re;
            mul0_im  <= t0_im;
            mul1_re  <= t1_re;
            mul1_im  <= t1_im;
            hold2_re <= t2_re;
            hold2_im <= t2_im;
            hold3_re <= t3_re;
            hold3_im <= t3_im;
        end else begin
            mul0_re <= hold2_re;
            mul0_im <= hold2_im;
            mul1_re <= hold3_re;
            mul1_im <= hold3_im;
        end
    end

    // TWIDDLES
    wire [15:0] rom0_cos;
    wire [15:0] rom0_sin;
    wire [15:0] rom1_cos;
    wire [15:0] rom1_sin;

    inv_twiddle_rom u_rom0 (
        .index (tw[4][13:7]),
        .cos   (rom0_cos),
        .sin   (rom0_sin)
    );

    inv_twiddle_rom u_rom1 (
        .index (tw[4][6:0]),
        .cos   (rom1_cos),
        .sin   (rom1_sin)
    );

    reg [15:0] cos0;
    reg [15:0] sin0;
    reg [15:0] cos1;
    reg [15:0] sin1;
    reg        bypass0;
    reg        bypass1;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            cos0    <= 16'd0;
            sin0    <= 16'd0;
            cos1    <= 16'd0;
            sin1    <= 16'd0;
            bypass0 <= 1'b1;
            bypass1 <= 1'b1;
        end else begin
            cos0    <= rom0_cos;
            sin0    <= rom0_sin;
            cos1    <= rom1_cos;
            sin1    <= rom1_sin;
            bypass0 <= (tw[4][13:7] == 7'd0);
            bypass1 <= (tw[4][6:0] == 7'd0);
        end
    end

    wire signed [19:0] product0_re;
    wire signed [19:0] product0_im;
    wire signed [19:0] product1_re;
    wire signed [19:0] product1_im;

    twiddle_multiplier u_multiplier0 (
        .clk    (engine_clk),
        .rst_n  (rst_n),
        .x_re   (mul0_re),
        .x_im   (mul0_im),
        .cos    (cos0),
        .sin    (sin0),
        .bypass (bypass0),
        .y_re   (product0_re),
        .y_im   (product0_im)
    );

    twiddle_multiplier u_multiplier1 (
        .clk    (engine_clk),
        .rst_n  (rst_n),
        .x_re   (mul1_re),
        .x_im   (mul1_im),
        .cos    (cos1),
        .sin    (sin1),
        .bypass (bypass1),
        .y_re   (product1_re),
        .y_im   (product1_im)
    );

    // SATURATION AND WRITE
    function [15:0] saturate16;
        input signed [19:0] value;
        if (value > 20'sd32767)
            saturate16 = 16'h7fff;
        else if (value < -20'sd32768)
            saturate16 = 16'h8000;
        else
            saturate16 = value[15:0];
    endfunction

    wire [31:0] result0 = {saturate16(product0_re), saturate16(product0_im)};
    wire [31:0] result1 = {saturate16(product1_re), saturate16(product1_im)};

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en0   <= 1'b0;
            write_en1   <= 1'b0;
            write_addr0 <= 8'd0;
            write_addr1 <= 8'd0;
            write_data0 <= 32'd0;
            write_data1 <= 32'd0;
        end else begin
            write_en0   <= ctl7_valid && ctl[7][17];
            write_en1   <= ctl7_valid && ctl[7][16];
            write_addr0 <= ctl[7][15:8];
            write_addr1 <= ctl[7][7:0];
            write_data0 <= ctl7_swap ? result1 : result0;
            write_data1 <= ctl7_swap ? result0 : result1;
        end
    end

endmodule
