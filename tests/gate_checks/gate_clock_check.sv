`timescale 1ns / 1ps
`default_nettype none

// Clock pin of every clock-gate cell against the block's clk port.
//
// Every gate of the design sits in the clk domain and takes clk unchanged through the
// clock_gate wrapper, so its CLK pin must rise only while clk is high and fall only while
// clk is low. A gate clocked from anything else (an inverted or a delayed copy of clk, or
// another net) loads its registers at other edges, which the ports need not show when the
// data is held then. The check is bound into the cell, not into a module of the design, so
// that it stays attached where the design is read flat, as in the sign-off's mutant runs.
module gate_clock_check (
    input wire CLK
);

    int reported = 0;

    always @(posedge CLK)
        if (channelizer_tb.dut.clk !== 1'b1) begin
            reported = reported + 1;
            if (reported <= 3)
                $error("%0.1f ns: clock gate's CLK rose while clk is %b (%m)",
                       $realtime, channelizer_tb.dut.clk);
        end

    always @(negedge CLK)
        if (channelizer_tb.dut.clk !== 1'b0) begin
            reported = reported + 1;
            if (reported <= 3)
                $error("%0.1f ns: clock gate's CLK fell while clk is %b (%m)",
                       $realtime, channelizer_tb.dut.clk);
        end

endmodule

bind sg13g2_slgcp_1 gate_clock_check u_gate_clock_check (.CLK(CLK));

`default_nettype wire
