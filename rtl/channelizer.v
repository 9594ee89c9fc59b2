// Fast-convolution channelizer top: sample path, carrier path, register bridge and reset.
module channelizer #(
    parameter FWD_POINTS = 512
) (
    // core clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // west port
    input  wire        s_valid,
    input  wire [11:0] s_data_i,
    input  wire [11:0] s_data_q,

    // east port
    output wire        m_valid,
    input  wire        m_ready,
    output wire [11:0] m_data_i,
    output wire [11:0] m_data_q,
    output wire [4:0]  m_tag,
    output wire        m_first,

    // APB
    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // test
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched in the layout flow, which drives scan_out and
    // reads scan_in. The RTL ties the outputs low.
    assign scan_out = 8'b0;

    // ======================================================================
    // CORE RESET
    // ======================================================================

    wire core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    // ======================================================================
    // NETS
    // ======================================================================

    // overlap buffer to forward transform
    wire        ob_valid;
    wire        ob_first;
    wire [31:0] ob_data;

    // forward transform to bin store
    wire        fft_valid;
    wire        fft_first;
    wire [8:0]  fft_bin;
    wire [31:0] fft_data;

    // block events
    wire        blk_done;
    wire        blk_parity;
    wire        input_error_event;
    wire        overrun_event;
    wire        config_error_event;

    // bin store banks, bank b serves lane 0 and bank a lane 1
    wire [3:0]   bank_a_read;
    wire [31:0]  bank_a_addr;
    wire [127:0] bank_a_data;
    wire [3:0]   bank_b_read;
    wire [31:0]  bank_b_addr;
    wire [127:0] bank_b_data;

    // lane requests
    wire        lane_req_valid;
    wire        lane_req_pair;
    wire [8:0]  lane_req_bin0;
    wire [8:0]  lane_req_bin1;
    wire [7:0]  lane_req_offset0;
    wire [7:0]  lane_req_offset1;
    wire        lane_req_negate;
    wire [5:0]  ctx_w;
    wire [15:0] ctx_h1;
    wire [15:0] ctx_h2;
    wire [15:0] ctx_h3;

    // crossbar to mask lanes
    wire        mask_valid;
    wire [7:0]  mask_offset0;
    wire [7:0]  mask_offset1;
    wire        mask_negate;
    wire [5:0]  mask_w;
    wire [15:0] mask_h1;
    wire [15:0] mask_h2;
    wire [15:0] mask_h3;
    wire [31:0] mask_data0;
    wire [31:0] mask_data1;

    // mask lanes to inverse engine
    wire        lane_out_valid;
    wire        lane1_out_valid;  // same timing as lane 0
    wire [31:0] lane_out_data0;
    wire [31:0] lane_out_data1;

    // scheduler to inverse engine
    wire        start_req;
    wire [2:0]  start_size;
    wire [4:0]  start_tag;
    wire        start_grant;

    // inverse engine to output formatter
    wire        head_valid;
    wire        head_slot;
    wire [2:0]  head_size;
    wire [4:0]  head_tag;
    wire        rd_req;
    wire        rd_bank;
    wire [7:0]  rd_addr;
    wire        rd_grant;
    wire [31:0] rd_data0;
    wire [31:0] rd_data1;
    wire        readout_done;
    wire        readout_busy;

    // scheduler reads of the registers
    wire [4:0]  cfg_carrier_index;
    wire [31:0] cfg_carrier_entry;
    wire [2:0]  cfg_profile_index;
    wire [5:0]  cfg_profile_w;
    wire [15:0] cfg_profile_h1;
    wire [15:0] cfg_profile_h2;
    wire [15:0] cfg_profile_h3;

    // register access
    wire        acc_valid;
    wire        acc_write;
    wire [11:2] acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    wire        acc_error;

    // ======================================================================
    // REGISTERS
    // ======================================================================

    apb_bridge u_apb_bridge (
        .pclk      (pclk),
        .presetn   (presetn),
        .scan_mode (scan_mode),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .clk       (clk),
        .rst_n     (core_rst_n),
        .acc_valid (acc_valid),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_rdata (acc_rdata),
        .acc_error (acc_error)
    );

    config_regs u_config_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .acc_valid          (acc_valid),
        .acc_write          (acc_write),
        .acc_addr           (acc_addr),
        .acc_wdata          (acc_wdata),
        .acc_rdata          (acc_rdata),
        .acc_error          (acc_error),
        .input_error_event  (input_error_event),
        .overrun_event      (overrun_event),
        .config_error_event (config_error_event),
        .blk_done           (blk_done),
        .cfg_carrier_index  (cfg_carrier_index),
        .cfg_carrier_entry  (cfg_carrier_entry),
        .cfg_profile_index  (cfg_profile_index),
        .cfg_profile_w      (cfg_profile_w),
        .cfg_profile_h1     (cfg_profile_h1),
        .cfg_profile_h2     (cfg_profile_h2),
        .cfg_profile_h3     (cfg_profile_h3)
    );

    // ======================================================================
    // FRONT
    // ======================================================================

    overlap_buffer u_overlap_buffer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .s_valid           (s_valid),
        .s_data_i          (s_data_i),
        .s_data_q          (s_data_q),
        .ob_valid          (ob_valid),
        .ob_first          (ob_first),
        .ob_data           (ob_data),
        .input_error_event (input_error_event)
    );

    fwd_fft #(
        .FWD_POINTS (FWD_POINTS)
    ) u_fwd_fft (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .ob_valid  (ob_valid),
        .ob_first  (ob_first),
        .ob_data   (ob_data),
        .fft_valid (fft_valid),
        .fft_first (fft_first),
        .fft_bin   (fft_bin),
        .fft_data  (fft_data)
    );

    // ======================================================================
    // BIN PATH
    // ======================================================================

    bin_store u_bin_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .fft_valid   (fft_valid),
        .fft_first   (fft_first),
        .fft_bin     (fft_bin),
        .fft_data    (fft_data),
        .blk_done    (blk_done),
        .blk_parity  (blk_parity),
        .bank_a_read (bank_a_read),
        .bank_a_addr (bank_a_addr),
        .bank_a_data (bank_a_data),
        .bank_b_read (bank_b_read),
        .bank_b_addr (bank_b_addr),
        .bank_b_data (bank_b_data)
    );

    bin_crossbar u_bin_crossbar (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .lane_req_valid   (lane_req_valid),
        .lane_req_pair    (lane_req_pair),
        .lane_req_bin0    (lane_req_bin0),
        .lane_req_bin1    (lane_req_bin1),
        .lane_req_offset0 (lane_req_offset0),
        .lane_req_offset1 (lane_req_offset1),
        .lane_req_negate  (lane_req_negate),
        .ctx_w            (ctx_w),
        .ctx_h1           (ctx_h1),
        .ctx_h2           (ctx_h2),
        .ctx_h3           (ctx_h3),
        .bank_a_read      (bank_a_read),
        .bank_a_addr      (bank_a_addr),
        .bank_a_data      (bank_a_data),
        .bank_b_read      (bank_b_read),
        .bank_b_addr      (bank_b_addr),
        .bank_b_data      (bank_b_data),
        .mask_valid       (mask_valid),
        .mask_offset0     (mask_offset0),
        .mask_offset1     (mask_offset1),
        .mask_negate      (mask_negate),
        .mask_w           (mask_w),
        .mask_h1          (mask_h1),
        .mask_h2          (mask_h2),
        .mask_h3          (mask_h3),
        .mask_data0       (mask_data0),
        .mask_data1       (mask_data1)
    );

    mask_lane u_mask_lane0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (mask_valid),
        .in_offset (mask_offset0),
        .in_w      (mask_w),
        .in_h1     (mask_h1),
        .in_h2     (mask_h2),
        .in_h3     (mask_h3),
        .in_negate (mask_negate),
        .in_data   (mask_data0),
        .out_valid (lane_out_valid),
        .out_data  (lane_out_data0)
    );

    mask_lane u_mask_lane1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (mask_valid),
        .in_offset (mask_offset1),
        .in_w      (mask_w),
        .in_h1     (mask_h1),
        .in_h2     (mask_h2),
        .in_h3     (mask_h3),
        .in_negate (mask_negate),
        .in_data   (mask_data1),
        .out_valid (lane1_out_valid),
        .out_data  (lane_out_data1)
    );

    // ======================================================================
    // BACK
    // ======================================================================

    carrier_scheduler u_carrier_scheduler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .blk_done           (blk_done),
        .blk_parity         (blk_parity),
        .cfg_carrier_index  (cfg_carrier_index),
        .cfg_carrier_entry  (cfg_carrier_entry),
        .cfg_profile_index  (cfg_profile_index),
        .cfg_profile_w      (cfg_profile_w),
        .cfg_profile_h1     (cfg_profile_h1),
        .cfg_profile_h2     (cfg_profile_h2),
        .cfg_profile_h3     (cfg_profile_h3),
        .overrun_event      (overrun_event),
        .config_error_event (config_error_event),
        .lane_req_valid     (lane_req_valid),
        .lane_req_pair      (lane_req_pair),
        .lane_req_bin0      (lane_req_bin0),
        .lane_req_bin1      (lane_req_bin1),
        .lane_req_offset0   (lane_req_offset0),
        .lane_req_offset1   (lane_req_offset1),
        .lane_req_negate    (lane_req_negate),
        .ctx_w              (ctx_w),
        .ctx_h1             (ctx_h1),
        .ctx_h2             (ctx_h2),
        .ctx_h3             (ctx_h3),
        .start_req          (start_req),
        .start_size         (start_size),
        .start_tag          (start_tag),
        .start_grant        (start_grant)
    );

    inverse_engine u_inverse_engine (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start_req      (start_req),
        .start_size     (start_size),
        .start_tag      (start_tag),
        .start_grant    (start_grant),
        .lane_out_valid (lane_out_valid),
        .lane_out_data0 (lane_out_data0),
        .lane_out_data1 (lane_out_data1),
        .head_valid     (head_valid),
        .head_slot      (head_slot),
        .head_size      (head_size),
        .head_tag       (head_tag),
        .rd_req         (rd_req),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .rd_grant       (rd_grant),
        .rd_data0       (rd_data0),
        .rd_data1       (rd_data1),
        .readout_done   (readout_done),
        .readout_busy   (readout_busy)
    );

    output_formatter u_output_formatter (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .head_valid   (head_valid),
        .head_slot    (head_slot),
        .head_size    (head_size),
        .head_tag     (head_tag),
        .rd_req       (rd_req),
        .rd_bank      (rd_bank),
        .rd_addr      (rd_addr),
        .rd_grant     (rd_grant),
        .rd_data0     (rd_data0),
        .rd_data1     (rd_data1),
        .readout_done (readout_done),
        .readout_busy (readout_busy),
        .m_valid      (m_valid),
        .m_ready      (m_ready),
        .m_data_i     (m_data_i),
        .m_data_q     (m_data_q),
        .m_tag        (m_tag),
        .m_first      (m_first)
    );

endmodule
