`timescale 1ns / 1ps

module gate_group_check #(
    parameter string NAME    = "gate",
    parameter int    COUNT   = 1,
    parameter bit    INDEXED = 1'b1    // name each gate with its index
) (
    input logic             clk,
    input logic             rst_n,
    input logic             scan_en,
    input logic [COUNT-1:0] gated_clk,
    input logic [COUNT-1:0] load        // reference load condition of each gate
);

    // GATED EDGES
    // A gated clock falls in the same time step as clk, so its rising edges are counted and
    // the count is read at the falling edge of clk.
    int gated_edges      [COUNT];
    int gated_edges_seen [COUNT];

    for (genvar i = 0; i < COUNT; i++) begin : g_count
        always @(posedge gated_clk[i])
            gated_edges[i]++;
    end

    // CONDITION AT EACH EDGE
    logic [COUNT-1:0] due;
    logic             scanned;
    logic             judged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due     <= '0;
            scanned <= 1'b0;
            judged  <= 1'b0;
        end else begin
            due     <= load;
            scanned <= scan_en;
            judged  <= 1'b1;
        end
    end

    // GATES AGAINST THE CONDITION
    int edges;
    int loads   [COUNT];
    int stopped [COUNT];
    int extra   [COUNT];
    int missed  [COUNT];
    int reported;
    bit ran;

    function automatic string gate_name(input int i);
        return INDEXED ? $sformatf("%s[%0d]", NAME, i) : NAME;
    endfunction

    always @(negedge clk) begin
        if (rst_n === 1'b1 && judged === 1'b1) begin
            edges++;
            for (int i = 0; i < COUNT; i++) begin
                ran = gated_edges[i] != gated_edges_seen[i];
                if (due[i] === 1'b1)
                    loads[i]++;
                if (!ran)
                    stopped[i]++;
                if (ran && due[i] !== 1'b1 && scanned !== 1'b1) begin
                    extra[i]++;
                    if (++reported <= 5)
                        $error("%0.1f ns: %s ran at an edge without its load condition (%m)",
                               $realtime, gate_name(i));
                end
                if (!ran && (due[i] === 1'b1 || scanned === 1'b1)) begin
                    missed[i]++;
                    if (++reported <= 5)
                        $error("%0.1f ns: %s stopped at an edge with its load condition (%m)",
                               $realtime, gate_name(i));
                end
            end
        end
        gated_edges_seen = gated_edges;
    end

    final
        for (int i = 0; i < COUNT; i++)
            $display("UNIT gate %s %m edges=%0d loads=%0d stopped=%0d extra=%0d missed=%0d",
                     gate_name(i), edges, loads[i], stopped[i], extra[i], missed[i]);

endmodule

module config_regs_gate_check (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        acc_valid,
    input logic        acc_write,
    input logic [11:2] acc_addr,
    input logic        overrun_event,
    input logic        blk_done,
    input logic        east_stall,
    input logic [15:0] overrun_count,
    input logic [9:0]  stall_count,
    input logic [9:0]  stall_max,
    input logic [31:0] carrier_clk,
    input logic [7:0]  staged_clk,
    input logic [7:0]  active_clk,
    input logic        block_count_clk,
    input logic        overrun_clk,
    input logic        stall_max_clk
);

    // REGISTER WRITES
    // Decoded from the byte address of the register map.
    wire [11:0] address = {acc_addr, 2'b00};
    wire        write   = acc_valid && acc_write;

    wire write_overrun = write && address == 12'h008;
    wire write_stall   = write && address == 12'h010;

    logic [31:0] write_carrier;
    logic [7:0]  write_staged;
    logic [7:0]  write_active;

    always_comb begin
        for (int n = 0; n < 32; n++)
            write_carrier[n] = write && address == 12'h100 + 12'(4 * n);
        for (int p = 0; p < 8; p++) begin
            write_staged[p] = write && address == 12'h200 + 12'(8 * p);
            write_active[p] = write && address == 12'h204 + 12'(8 * p);
        end
    end

    // MONITOR MAXIMUM
    // The maximum rises when a stall is counted with the window count at the maximum. The count
    // restarts from zero at a block end and saturates at 1023.
    wire [9:0] count_base = blk_done ? 10'd0 : stall_count;
    wire       raise      = east_stall && count_base != 10'd1023 && count_base == stall_max;

    // CHECKS
    gate_group_check #(.NAME("config_regs.carrier_clk"), .COUNT(32)) u_carrier (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(carrier_clk), .load(write_carrier));

    gate_group_check #(.NAME("config_regs.staged_clk"), .COUNT(8)) u_staged (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(staged_clk), .load(write_staged));

    gate_group_check #(.NAME("config_regs.active_clk"), .COUNT(8)) u_active (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(active_clk), .load(write_active));

    gate_group_check #(.NAME("config_regs.block_count_clk"), .INDEXED(1'b0)) u_block_count (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(block_count_clk), .load(blk_done));

    gate_group_check #(.NAME("config_regs.overrun_clk"), .INDEXED(1'b0)) u_overrun (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(overrun_clk),
        .load(write_overrun || (overrun_event && overrun_count != 16'hFFFF)));

    gate_group_check #(.NAME("config_regs.stall_max_clk"), .INDEXED(1'b0)) u_stall_max (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(stall_max_clk),
        .load(write_stall || raise));

endmodule

module output_fifo_gate_check #(
    parameter int ADDR_WIDTH = 4
) (
    input logic                       clk,
    input logic                       rst_n,
    input logic                       scan_en,
    input logic                       push,
    input logic [ADDR_WIDTH-1:0]      write_pointer,
    input logic [(1<<ADDR_WIDTH)-1:0] entry_clk
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    wire [DEPTH-1:0] write_entry = push ? DEPTH'(1) << write_pointer : '0;

    gate_group_check #(.NAME("output_fifo.entry_clk"), .COUNT(DEPTH)) u_entry (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(entry_clk), .load(write_entry));

endmodule

module bin_crossbar_gate_check (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic lane_req_valid,
    input logic valid_addr,
    input logic valid_mem,
    input logic side_clk
);

    gate_group_check #(.NAME("bin_crossbar.side_clk"), .INDEXED(1'b0)) u_side (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(side_clk),
        .load(lane_req_valid || valid_addr || valid_mem));

endmodule

module carrier_scheduler_gate_check (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic start_grant,
    input logic lane_on,
    input logic grant_clk,
    input logic request_clk
);

    gate_group_check #(.NAME("carrier_scheduler.grant_clk"), .INDEXED(1'b0)) u_grant (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(grant_clk), .load(start_grant));

    gate_group_check #(.NAME("carrier_scheduler.request_clk"), .INDEXED(1'b0)) u_request (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(request_clk),
        .load(start_grant || lane_on));

endmodule

module delay_line_check #(
    parameter int DELAY          = 64,
    parameter int EXTERNAL_DELAY = 0,
    parameter int ADDRESSED      = 0,
    parameter int ROWS           = (ADDRESSED != 0 && EXTERNAL_DELAY == 0 && DELAY >= 4) ? DELAY - 2 : 0
) (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic [31:0] feedback_data,
    input logic [31:0] returned
);

    localparam int WORDS = DELAY - 1;

    int edges;
    int single_faults;
    int order_faults;
    int word_faults;

    // RETURNED WORD
    // A shift model of the line, reset to zero, gives feedback_data of DELAY - 1 edges before.
    // A memory line holds no reset value, so only the stage's own lines are judged.
    logic [31:0] model [WORDS > 0 ? WORDS : 1];
    logic [31:0] expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < WORDS; k++)
                model[k] <= 32'd0;
        end else begin
            for (int k = 1; k < WORDS; k++)
                model[k] <= model[k - 1];
            if (WORDS > 0)
                model[0] <= feedback_data;
        end
    end

    always @(negedge clk) begin
        expected = WORDS > 0 ? model[WORDS - 1] : feedback_data;
        if (EXTERNAL_DELAY == 0 && rst_n === 1'b1) begin
            edges++;
            if (returned !== expected) begin
                word_faults++;
                if (word_faults <= 5)
                    $error("%0.1f ns: delay line returned %h, expected %h, the word of %0d edges before (%m)",
                           $realtime, returned, expected, WORDS);
            end
        end
    end

    // ROW CLOCKS
    // Row r is written at the edges r, r + ROWS, .. after the reset, one row at each edge.
    // The row clocks exist only in the stage's addressed branch, so they are reached upward
    // from here rather than through a port of the bind.
    if (ROWS > 0) begin : g_rows
        localparam int ROW_BITS = $clog2(ROWS);

        wire [ROWS-1:0] row_clk = g_addressed.row_clk;

        logic [ROW_BITS-1:0] row_due;
        logic                judged;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_due <= '0;
                judged  <= 1'b0;
            end else begin
                row_due <= row_due == ROW_BITS'(ROWS - 1) ? '0 : row_due + 1'b1;
                judged  <= 1'b1;
            end
        end

        gate_group_check #(.NAME("fwd_fft_stage.row_clk"), .COUNT(ROWS)) u_row (
            .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(row_clk),
            .load(ROWS'(1) << row_due));

        int row_edges      [ROWS];
        int row_edges_seen [ROWS];
        int rows_ran;
        int last_row;
        logic [ROW_BITS-1:0] row_judged;
        logic                scanned;

        for (genvar r = 0; r < ROWS; r++) begin : g_count
            always @(posedge row_clk[r])
                row_edges[r]++;
        end

        always @(posedge clk) begin
            row_judged <= row_due;
            scanned    <= scan_en;
        end

        // Under scan_en every row clock runs, so such edges are left out.
        always @(negedge clk) begin
            if (rst_n === 1'b1 && judged === 1'b1 && scanned !== 1'b1) begin
                rows_ran = 0;
                for (int r = 0; r < ROWS; r++)
                    if (row_edges[r] != row_edges_seen[r]) begin
                        rows_ran++;
                        last_row = r;
                    end
                if (rows_ran != 1) begin
                    single_faults++;
                    if (single_faults <= 5)
                        $error("%0.1f ns: %0d row clocks ran at one edge (%m)", $realtime, rows_ran);
                end else if (last_row != row_judged) begin
                    order_faults++;
                    if (order_faults <= 5)
                        $error("%0.1f ns: row %0d written where row %0d was due (%m)",
                               $realtime, last_row, row_judged);
                end
            end
            row_edges_seen = row_edges;
        end
    end

    final
        $display("UNIT delay_line %m delay=%0d rows=%0d edges=%0d single=%0d order=%0d word=%0d",
                 DELAY, ROWS, edges, single_faults, order_faults, word_faults);

endmodule
