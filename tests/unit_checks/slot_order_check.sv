`timescale 1ns / 1ps

module slot_order_check (
    input logic       clk,
    input logic       rst_n,
    input logic       start_grant,
    input logic       grant_slot,
    input logic [1:0] pass_ready,
    input logic       bank_go,
    input logic       issued_slot
);

    // START ORDER
    // Each slot keeps the number of the start grant that gave it its carrier, so the slot
    // with the lower number holds the carrier started first.
    longint grants;
    longint grant_number [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grants          <= 0;
            grant_number[0] <= -1;
            grant_number[1] <= -1;
        end else if (start_grant) begin
            grants                   <= grants + 1;
            grant_number[grant_slot] <= grants;
        end
    end

    wire first_slot = grant_number[1] < grant_number[0];
    wire both_ready = bank_go && pass_ready == 2'b11;

    // ISSUE AGAINST THE RULE
    // The issued slot is read from the issue stage one edge after the choice. The engine
    // clock always runs at that edge, because both slots hold a carrier.
    int both_ready_issues;
    int order_faults;

    always @(posedge clk)
        if (rst_n === 1'b1 && both_ready === 1'b1)
            both_ready_issues++;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) both_ready |=> issued_slot == $past(first_slot))
        else begin
            order_faults++;
            $error("%0.1f ns: slot %0d issued while both slots were ready, but slot %0d holds the carrier started first (%m)",
                   $realtime, issued_slot, $past(first_slot));
        end

    final
        $display("UNIT slot_order %m grants=%0d both_ready_issues=%0d faults=%0d",
                 grants, both_ready_issues, order_faults);

endmodule
