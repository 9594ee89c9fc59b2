// Carrier scheduler: walks the carrier table once per block, admits carriers and requests their bins.
module carrier_scheduler (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        blk_done,
    input  wire        blk_parity,

    output wire [4:0]  cfg_carrier_index,
    input  wire [31:0] cfg_carrier_entry,
    output wire [2:0]  cfg_profile_index,
    input  wire [5:0]  cfg_profile_w,
    input  wire [15:0] cfg_profile_h1,
    input  wire [15:0] cfg_profile_h2,
    input  wire [15:0] cfg_profile_h3,
    output reg         overrun_event,
    output reg         config_error_event,

    output reg         lane_req_valid,
    output reg         lane_req_pair,
    output reg  [8:0]  lane_req_bin0,
    output reg  [8:0]  lane_req_bin1,
    output reg  [7:0]  lane_req_offset0,
    output reg  [7:0]  lane_req_offset1,
    output reg         lane_req_negate,
    output reg  [5:0]  ctx_w,
    output reg  [15:0] ctx_h1,
    output reg  [15:0] ctx_h2,
    output reg  [15:0] ctx_h3,

    output wire        start_req,
    output wire [2:0]  start_size,
    output wire [4:0]  start_tag,
    input  wire        start_grant
);

    // BLOCK TIME
    // elapsed counts cycles from R, the cycle before blk_done. A carrier
    // granted in cycle c sends its first request in c + 1, so it is
    // admitted if elapsed + N/2 <= 507.
    reg [9:0] elapsed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            elapsed <= 10'h3ff;
        else if (blk_done)
            elapsed <= 10'd2;
        else if (elapsed != 10'h3ff)
            elapsed <= elapsed + 10'd1;
    end

    // BLOCK POINTS
    // A block starts carriers only while their sizes add up to 200 points. Its work then
    // ends within the block, so an overloaded block never delays the next one.
    localparam [8:0] BLOCK_POINTS = 9'd200;

    reg [7:0] started_points;

    // TABLE READ
    // The walk scans ahead one entry a cycle and holds on an enabled entry,
    // which it then rereads every cycle until the carrier is resolved, so
    // the copy taken at the grant is at most one cycle old.
    reg        walk_on;
    reg        walk_closed;     // a newer block arrived, nothing more is admitted
    reg        walk_parity;
    reg        holding;
    reg        read_on;
    reg [4:0]  read_index;
    reg        pending;
    reg        pending_parity;

    reg        entry_valid;
    reg [4:0]  entry_index;
    reg        entry_enable;
    reg [2:0]  entry_size;
    reg [8:0]  entry_k0;
    reg [8:0]  entry_bin1;      // k0 + N/4, the second bin of the first request
    reg [5:0]  entry_w;
    reg [15:0] entry_h1;
    reg [15:0] entry_h2;
    reg [15:0] entry_h3;

    assign cfg_carrier_index = read_index;
    assign cfg_profile_index = cfg_carrier_entry[18:16];

    // ENTRY CHECKS
    wire [6:0]  entry_half  = 7'd4 << entry_size;
    wire        size_error  = entry_size > 3'd4;
    wire        mask_error  = ({1'b0, entry_w} + 7'd4) > entry_half;
    wire [10:0] entry_end   = {1'b0, elapsed} + {4'd0, entry_half};
    wire [7:0]  entry_points = {entry_half, 1'b0};
    wire [8:0]  points_end  = {1'b0, started_points} + {1'b0, entry_points};
    wire        admissible  = !walk_closed && (entry_end <= 11'd507) && (points_end <= BLOCK_POINTS);

    wire hold_check   = walk_on && holding && entry_valid;
    wire entry_good   = hold_check && entry_enable && !size_error && !mask_error;
    wire entry_skip   = hold_check && !entry_enable;
    wire entry_error  = hold_check && entry_enable && (size_error || mask_error);
    wire entry_late   = entry_good && !admissible;

    assign start_req  = entry_good && admissible;
    assign start_size = entry_size;
    assign start_tag  = entry_index;

    wire scan_stop  = walk_on && !holding && entry_valid && entry_enable;
    wire scan_end   = walk_on && !holding && entry_valid && !entry_enable && (entry_index == 5'd31);
    wire resume     = entry_skip || entry_error || (start_req && start_grant);
    wire walk_end   = scan_end || entry_late || (resume && (entry_index == 5'd31));
    wire walk_start = (blk_done && (!walk_on || walk_end)) || (pending && walk_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_on        <= 1'b0;
            walk_closed    <= 1'b0;
            walk_parity    <= 1'b0;
            holding        <= 1'b0;
            read_on        <= 1'b0;
            read_index     <= 5'd0;
            pending        <= 1'b0;
            pending_parity <= 1'b0;
            entry_valid    <= 1'b0;
            entry_index    <= 5'd0;
        end else if (walk_start) begin
            walk_on        <= 1'b1;
            walk_closed    <= 1'b0;
            walk_parity    <= blk_done ? blk_parity : pending_parity;
            holding        <= 1'b0;
            read_on        <= 1'b1;
            read_index     <= 5'd0;
            pending        <= 1'b0;
            entry_valid    <= 1'b0;
        end else if (walk_end) begin
            walk_on     <= 1'b0;
            read_on     <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            if (blk_done) begin
                pending        <= 1'b1;
                pending_parity <= blk_parity;
                walk_closed    <= 1'b1;
            end

            // The scan read issued in this cycle is dropped when the walk
            // stops on an entry or leaves one.
            if (scan_stop) begin
                holding     <= 1'b1;
                read_index  <= entry_index;
                entry_valid <= 1'b0;
            end else if (resume) begin
                holding     <= 1'b0;
                read_index  <= entry_index + 5'd1;
                entry_valid <= 1'b0;
            end else if (walk_on && read_on) begin
                entry_valid <= 1'b1;
                entry_index <= read_index;
                if (!holding) begin
                    read_index <= read_index + 5'd1;
                    read_on    <= (read_index != 5'd31);
                end
            end else begin
                entry_valid <= 1'b0;
            end

            if (scan_stop || resume)
                read_on <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_enable <= 1'b0;
            entry_size   <= 3'd0;
            entry_k0     <= 9'd0;
            entry_bin1   <= 9'd0;
            entry_w      <= 6'd0;
            entry_h1     <= 16'd0;
            entry_h2     <= 16'd0;
            entry_h3     <= 16'd0;
        end else begin
            entry_enable <= cfg_carrier_entry[31];
            entry_size   <= cfg_carrier_entry[14:12];
            entry_k0     <= cfg_carrier_entry[8:0];
            entry_bin1   <= cfg_carrier_entry[8:0] + (9'd2 << cfg_carrier_entry[14:12]);
            entry_w      <= cfg_profile_w;
            entry_h1     <= cfg_profile_h1;
            entry_h2     <= cfg_profile_h2;
            entry_h3     <= cfg_profile_h3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            started_points <= 8'd0;
        else if (walk_start)
            started_points <= 8'd0;
        else if (start_req && start_grant)
            started_points <= points_end[7:0];
    end

    // EVENTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event      <= 1'b0;
            config_error_event <= 1'b0;
        end else begin
            overrun_event      <= entry_late;
            config_error_event <= entry_error;
        end
    end

    // FIRST-PASS REQUESTS
    // Butterfly n of the first pass takes positions n and n + N/4 in one
    // cycle, then n + N/2 and n + 3N/4; position i is bin k0 + d with
    // d = i for i < N/2 and i - N above.
    reg       lane_on;
    reg [5:0] lane_index;
    reg [8:0] snap_k0;
    reg [2:0] snap_size;

    // The grant only selects between the first request, registered with
    // the entry, and the running one, which keeps it off the adders.
    wire [7:0] first_offset1 = 8'd2 << entry_size;
    wire [7:0] quarter       = 8'd2 << snap_size;
    wire [7:0] butterfly     = {3'd0, lane_index[5:1]};
    wire [7:0] next_offset0  = lane_index[0] ? butterfly - {quarter[6:0], 1'b0} : butterfly;
    wire [7:0] next_offset1  = lane_index[0] ? butterfly - quarter : butterfly + quarter;
    wire [5:0] lane_last     = (6'd4 << snap_size) - 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_on          <= 1'b0;
            lane_index       <= 6'd0;
            snap_k0          <= 9'd0;
            snap_size        <= 3'd0;
            lane_req_valid   <= 1'b0;
            lane_req_pair    <= 1'b0;
            lane_req_bin0    <= 9'd0;
            lane_req_bin1    <= 9'd0;
            lane_req_offset0 <= 8'd0;
            lane_req_offset1 <= 8'd0;
            lane_req_negate  <= 1'b0;
            ctx_w            <= 6'd0;
            ctx_h1           <= 16'd0;
            ctx_h2           <= 16'd0;
            ctx_h3           <= 16'd0;
        end else begin
            if (start_grant) begin
                lane_on         <= 1'b1;
                lane_index      <= 6'd1;
                snap_k0         <= entry_k0;
                snap_size       <= entry_size;
                lane_req_pair   <= walk_parity;
                lane_req_negate <= entry_k0[0] & walk_parity;
                ctx_w           <= entry_w;
                ctx_h1          <= entry_h1;
                ctx_h2          <= entry_h2;
                ctx_h3          <= entry_h3;
            end else if (lane_on) begin
                lane_index <= lane_index + 6'd1;
                lane_on    <= (lane_index != lane_last);
            end

            lane_req_valid <= start_grant || lane_on;
            if (start_grant) begin
                lane_req_bin0    <= entry_k0;
                lane_req_bin1    <= entry_bin1;
                lane_req_offset0 <= 8'd0;
                lane_req_offset1 <= first_offset1;
            end else if (lane_on) begin
                lane_req_bin0    <= snap_k0 + {next_offset0[7], next_offset0};
                lane_req_bin1    <= snap_k0 + {next_offset1[7], next_offset1};
                lane_req_offset0 <= next_offset0;
                lane_req_offset1 <= next_offset1;
            end
        end
    end

endmodule
