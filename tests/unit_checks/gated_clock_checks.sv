`timescale 1ns / 1ps

module engine_clock_check (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic       gated_clk,
    input logic       start_req,
    input logic       start_grant,
    input logic       readout_done,
    input logic       readout_busy
);

    // CARRIERS NOT YET READ OUT
    // A carrier counts from the cycle after its start grant to the cycle of its last read.
    // The grant cycle itself is covered by start_req.
    int held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= 0;
        else
            held <= held + int'(start_grant) - int'(readout_done);
    end

    // PULSE DUE IN EACH CYCLE
    // The rule for a cycle is loaded at the edge that ends it, so it is compared with the
    // pulse that the gate passes at that edge.
    logic pulse_due;
    logic armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_due <= 1'b0;
            armed     <= 1'b0;
        end else begin
            pulse_due <= scan_en || start_req || readout_busy || held != 0;
            armed     <= 1'b1;
        end
    end

    // GATE AGAINST THE RULE
    // The assertions sample gated_clk just before the falling edge of clk, which is the
    // high phase of a pulse that the gate passed.
    int edges_checked;
    int edges_stopped;
    int extra_pulses;
    int missed_pulses;

    assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || !armed) pulse_due || !gated_clk)
        else begin
            extra_pulses++;
            $error("engine clock ran in a cycle with no start requested, no started carrier left to read out and no read of its memories in flight (%m)");
        end

    assert property (@(negedge clk) disable iff (rst_n !== 1'b1 || !armed) !pulse_due || gated_clk)
        else begin
            missed_pulses++;
            $error("engine clock stopped in a cycle with a start requested, a started carrier not yet read out or a read of its memories in flight (%m)");
        end

    always @(negedge clk) begin
        if (rst_n === 1'b1 && armed) begin
            edges_checked++;
            if (!pulse_due)
                edges_stopped++;
        end
    end

    final
        $display("UNIT engine_clock %m edges=%0d stopped=%0d extra=%0d missed=%0d",
                 edges_checked, edges_stopped, extra_pulses, missed_pulses);

endmodule

module lane_clock_check (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic gated_clk,
    input logic out_valid
);

    // PULSE HISTORY
    // A bin presented in a cycle loads the lane output with out_valid at the edge that ends
    // the second cycle after it. The clock is due in a cycle when out_valid is loaded at its
    // own edge or at one of the next two, so each cycle is judged two cycles later.
    logic [2:0] pulsed;
    logic [2:0] valid_after;
    logic [2:0] filled;
    logic [2:0] scanned;
    int         gated_edges;
    int         gated_edges_seen;

    // The gated clock falls in the same time step as clk, so its edges are counted
    // instead of reading its level at the falling edge of clk.
    always @(posedge gated_clk)
        gated_edges++;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulsed           <= 3'b000;
            valid_after      <= 3'b000;
            filled           <= 3'b000;
            gated_edges_seen <= gated_edges;
        end else begin
            pulsed           <= {pulsed[1:0], gated_edges != gated_edges_seen};
            gated_edges_seen <= gated_edges;
            valid_after      <= {valid_after[1:0], out_valid};
            filled           <= {filled[1:0], 1'b1};
        end
    end

    // scan_en as the gate latched it for each edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scanned <= 3'b000;
        else
            scanned <= {scanned[1:0], scan_en};
    end

    // judged cycle: its pulse is pulsed[2], and valid_after holds out_valid after its edge and the next two
    wire judged    = filled[2];
    wire pulse_due = scanned[2] || valid_after[2] || valid_after[1] || valid_after[0];

    // GATE AGAINST THE RULE
    int edges_checked;
    int edges_stopped;
    int extra_pulses;
    int missed_pulses;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) pulse_due || !pulsed[2])
        else begin
            extra_pulses++;
            $error("mask lane clock ran in a cycle with no bin presented in it or in the two cycles before (%m)");
        end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) !pulse_due || pulsed[2])
        else begin
            missed_pulses++;
            $error("mask lane clock stopped in a cycle with a bin presented in it or in the two cycles before (%m)");
        end

    always @(posedge clk) begin
        if (rst_n === 1'b1 && judged === 1'b1) begin
            edges_checked++;
            if (!pulse_due)
                edges_stopped++;
        end
    end

    final
        $display("UNIT lane_clock %m edges=%0d stopped=%0d extra=%0d missed=%0d",
                 edges_checked, edges_stopped, extra_pulses, missed_pulses);

endmodule
