`timescale 1ns / 1ps

// The macros' own pins are read, so that a fault between a wrapper's ports and its macro
// is judged too.

module memory_clock_check (
    input logic        clk,
    input logic        engine_clk,
    input logic [13:0] block_pins,   // A_CLK and B_CLK of OVB, FD0, FD1, BS0 to BS3
    input logic [3:0]  engine_pins   // A_CLK and B_CLK of IW0 and IW1
);

    // CLOCK PINS AGAINST THEIR CLOCKS
    // Each pin is compared with its clock 1 ns after every edge of clk, when the gated copy
    // has settled too. A pin that is inverted, stuck or taken from another clock differs
    // from its clock at one of the two edges.
    int samples;
    int faults;

    always @(clk) begin
        #1;
        samples++;
        if (block_pins !== {14{clk}} || engine_pins !== {4{engine_clk}}) begin
            faults++;
            if (faults <= 5)
                $error("%0.1f ns: SRAM clock pins differ from their clock: pins %b (clk %b), IW pins %b (engine clock %b) (%m)",
                       $realtime, block_pins, clk, engine_pins, engine_clk);
        end
    end

    final
        $display("UNIT memory_clock %m samples=%0d faults=%0d", samples, faults);

endmodule

module memory_port_check #(
    parameter ADDR_WIDTH = 8
) (
    input logic                  clk,   // the wrapper's clock, gated for IW0 and IW1
    input logic                  a_men,
    input logic [ADDR_WIDTH-1:0] a_addr,
    input logic                  b_men,
    input logic [ADDR_WIDTH-1:0] b_addr,
    input logic [1:0]            dly,
    input logic [63:0]           bm,
    input logic [2*(ADDR_WIDTH+69)-1:0] bist   // every BIST input of both ports
);

    // PINS OF EACH ACCESS
    // The pins are taken 1 ns after the falling edge of the macro's clock and judged at
    // the next rising edge, which acts on them. Every pin comes from flip-flops on the
    // same clock, so the values cannot move in between.
    logic sampled;
    logic a_on;
    logic b_on;
    logic same_word;
    logic [ADDR_WIDTH-1:0] a_word;
    logic ties_ok;

    always @(negedge clk) begin
        #1;
        sampled   = 1'b1;
        a_on      = a_men === 1'b1;
        b_on      = b_men === 1'b1;
        same_word = a_addr === b_addr;
        a_word    = a_addr;
        ties_ok   = dly === 2'b11 && bm === '1 && bist === '0;
    end

    int edges;
    int both_on;
    int conflicts;
    int tie_faults;

    always @(posedge clk) begin
        if (sampled === 1'b1) begin
            edges++;
            if (a_on && b_on)
                both_on++;
            if (a_on && b_on && same_word) begin
                conflicts++;
                if (conflicts <= 5)
                    $error("%0.1f ns: both ports of the macro address word %0d in one cycle (%m)",
                           $realtime, a_word);
            end
            if (!ties_ok) begin
                tie_faults++;
                if (tie_faults <= 5)
                    $error("%0.1f ns: a tied pin of the macro left its value: DLY %b, BM %h, BIST %h (%m)",
                           $realtime, dly, bm, bist);
            end
        end
    end

    final
        $display("UNIT memory_ports %m edges=%0d both_on=%0d conflicts=%0d ties=%0d",
                 edges, both_on, conflicts, tie_faults);

endmodule
