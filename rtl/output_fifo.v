// Synchronous first-in first-out buffer of output samples.
module output_fifo #(
    parameter WIDTH      = 30,
    parameter ADDR_WIDTH = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head_data,
    output reg  [ADDR_WIDTH:0]   count
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [WIDTH-1:0]      store [0:DEPTH-1];
    reg [ADDR_WIDTH-1:0] write_pointer;
    reg [ADDR_WIDTH-1:0] read_pointer;
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < DEPTH; entry = entry + 1)
                store[entry] <= {WIDTH{1'b0}};
            write_pointer <= {ADDR_WIDTH{1'b0}};
            read_pointer  <= {ADDR_WIDTH{1'b0}};
            count         <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            if (push) begin
                store[write_pointer] <= push_data;
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

    assign head_data = store[read_pointer];

endmodule
