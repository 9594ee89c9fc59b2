// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // scan_mode hands the reset pin straight to the flip-flops, so that scan controls it
    assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
