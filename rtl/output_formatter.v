// Output formatter: reads each finished carrier's valid half, rounds it to 12 bits and drives the east port.
module output_formatter #(
    parameter FIFO_ADDR_WIDTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        head_valid,
    input  wire        head_slot,
    input  wire [2:0]  head_size,
    input  wire [4:0]  head_tag,
    output wire        rd_req,
    output wire        rd_bank,
    output wire [7:0]  rd_addr,
    input  wire        rd_grant,
    input  wire [31:0] rd_data0,
    input  wire [31:0] rd_data1,
    output wire        readout_done,
    output wire        readout_busy,

    output reg         m_valid,
    input  wire        m_ready,
    output reg  [11:0] m_data_i,
    output reg  [11:0] m_data_q,
    output reg  [4:0]  m_tag,
    output reg         m_first
);

    localparam FIFO_DEPTH = 1 << FIFO_ADDR_WIDTH;

    // READOUT STATE
    reg       active;
    reg       slot;
    reg [2:0] size;
    reg [4:0] tag;
    reg [6:0] index;        // output index m
    reg [6:0] last_index;
    reg       first;

    // reads in flight, one stage a cycle until the data register
    reg [2:0] flight_valid;
    reg [2:0] flight_bank;
    reg [2:0] flight_first;
    reg [4:0] flight_tag0;
    reg [4:0] flight_tag1;
    reg [4:0] flight_tag2;

    wire [FIFO_ADDR_WIDTH:0] fifo_count;
    wire [1:0] flight_count = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]} + {1'b0, flight_valid[2]};

    // Space is reserved for every read in flight, so a granted read always
    // finds room when its data arrives.
    assign rd_req       = active && (fifo_count + flight_count < FIFO_DEPTH);
    assign readout_done = rd_req && rd_grant && (index == last_index);
    assign readout_busy = active || (flight_valid != 3'b000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            slot       <= 1'b0;
            size       <= 3'd0;
            tag        <= 5'd0;
            index      <= 7'd0;
            last_index <= 7'd0;
            first      <= 1'b0;
        end else if (!active) begin
            if (head_valid) begin
                active     <= 1'b1;
                slot       <= head_slot;
                size       <= head_size;
                tag        <= head_tag;
                index      <= 7'd2 << head_size;
                last_index <= (7'd6 << head_size) - 7'd1;
                first      <= 1'b1;
            end
        end else if (rd_req && rd_grant) begin
            index  <= index + 7'd1;
            first  <= 1'b0;
            active <= (index != last_index);
        end
    end

    // OUTPUT ADDRESS
    // Invert the digit reversal of the last pass, then place the point as
    // the engine does: bank from the digit parity, word from position / 2.
    reg [6:0] position;

    always @(*) begin
        case (size)
            3'd0:    position = {4'd0, index[1:0], index[2]};
            3'd1:    position = {3'd0, index[1:0], index[3:2]};
            3'd2:    position = {2'd0, index[1:0], index[3:2], index[4]};
            3'd3:    position = {1'd0, index[1:0], index[3:2], index[5:4]};
            default: position = {index[1:0], index[3:2], index[5:4], index[6]};
        endcase
    end

    assign rd_bank = size[0] ? (position[0] ^ position[2] ^ position[4])
                             : (position[0] ^ position[1] ^ position[3] ^ position[5]);
    assign rd_addr = {slot, 1'b1, position[6:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 3'b000;
            flight_bank  <= 3'b000;
            flight_first <= 3'b000;
            flight_tag0  <= 5'd0;
            flight_tag1  <= 5'd0;
            flight_tag2  <= 5'd0;
        end else begin
            flight_valid <= {flight_valid[1:0], rd_req && rd_grant};
            flight_bank  <= {flight_bank[1:0], rd_bank};
            flight_first <= {flight_first[1:0], first};
            flight_tag0  <= tag;
            flight_tag1  <= flight_tag0;
            flight_tag2  <= flight_tag1;
        end
    end

    // ROUNDING
    function [11:0] round12;
        input [15:0] value;
        reg signed [16:0] biased;
        reg signed [13:0] scaled;
        begin
            biased = {value[15], value} + 17'sd4;
            scaled = biased[16:3];
            if (scaled > 14'sd2047)
                round12 = 12'h7ff;
            else if (scaled < -14'sd2048)
                round12 = 12'h800;
            else
                round12 = scaled[11:0];
        end
    endfunction

    wire [31:0] word = flight_bank[2] ? rd_data1 : rd_data0;

    // FIFO AND EAST PORT
    wire [29:0] fifo_head;
    wire        fifo_pop = (fifo_count != 0) && (!m_valid || m_ready);

    output_fifo #(
        .WIDTH      (30),
        .ADDR_WIDTH (FIFO_ADDR_WIDTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (flight_valid[2]),
        .push_data ({flight_tag2, flight_first[2], round12(word[31:16]), round12(word[15:0])}),
        .pop       (fifo_pop),
        .head_data (fifo_head),
        .count     (fifo_count)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid  <= 1'b0;
            m_tag    <= 5'd0;
            m_first  <= 1'b0;
            m_data_i <= 12'd0;
            m_data_q <= 12'd0;
        end else if (fifo_pop) begin
            m_valid  <= 1'b1;
            m_tag    <= fifo_head[29:25];
            m_first  <= fifo_head[24];
            m_data_i <= fifo_head[23:12];
            m_data_q <= fifo_head[11:0];
        end else if (m_ready) begin
            m_valid <= 1'b0;
        end
    end

endmodule
