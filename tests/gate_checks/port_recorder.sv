`timescale 1ns / 1ps

module port_recorder (
    input logic        clk,
    input logic        pclk,
    input logic        m_valid,
    input logic [11:0] m_data_i,
    input logic [11:0] m_data_q,
    input logic [4:0]  m_tag,
    input logic        m_first,
    input logic [31:0] prdata,
    input logic        pready,
    input logic        pslverr
);

    // OPEN THE RECORD
    string path;
    int    record;

    initial begin
        record = 0;
        if ($value$plusargs("port_record=%s", path)) begin
            record = $fopen(path, "w");
            if (record == 0)
                $error("cannot open the port record %s (%m)", path);
        end
    end

    // EDGES
    // Each line holds the outputs as they stood just before the edge, so a change made by the
    // edge itself, in whatever order the simulator runs it, shows at the next line.
    longint clk_edges;
    longint pclk_edges;

    always @(posedge clk) begin
        clk_edges++;
        if (record != 0)
            $fdisplay(record, "clk %0d %b %h %h %h %b", clk_edges, $sampled(m_valid), $sampled(m_data_i),
                      $sampled(m_data_q), $sampled(m_tag), $sampled(m_first));
    end

    always @(posedge pclk) begin
        pclk_edges++;
        if (record != 0)
            $fdisplay(record, "pclk %0d %h %b %b", pclk_edges, $sampled(prdata), $sampled(pready),
                      $sampled(pslverr));
    end

    final
        if (record != 0)
            $fclose(record);

endmodule

bind channelizer port_recorder u_port_recorder (
    .clk      (clk),
    .pclk     (pclk),
    .m_valid  (m_valid),
    .m_data_i (m_data_i),
    .m_data_q (m_data_q),
    .m_tag    (m_tag),
    .m_first  (m_first),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr)
);
