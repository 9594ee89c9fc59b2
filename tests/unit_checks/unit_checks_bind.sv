bind inverse_engine engine_clock_check u_engine_clock_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gated_clk    (engine_clk),
    .start_req    (start_req),
    .start_grant  (start_grant),
    .readout_done (readout_done),
    .readout_busy (readout_busy)
);

bind inverse_engine slot_order_check u_slot_order_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_grant (start_grant),
    .grant_slot  (grant_slot),
    .pass_ready  (pass_ready),
    .bank_go     (bank_go),
    .issued_slot (gen_slot)
);

bind mask_lane lane_clock_check u_lane_clock_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk),
    .out_valid (out_valid)
);

bind channelizer memory_clock_check u_memory_clock_check (
    .clk         (clk),
    .engine_clk  (u_inverse_engine.engine_clk),
    .block_pins  ({u_overlap_buffer.u_ovb.u_macro.A_CLK, u_overlap_buffer.u_ovb.u_macro.B_CLK,
                   u_fwd_fft.u_fd0.u_macro.A_CLK,        u_fwd_fft.u_fd0.u_macro.B_CLK,
                   u_fwd_fft.u_fd1.u_macro.A_CLK,        u_fwd_fft.u_fd1.u_macro.B_CLK,
                   u_bin_store.u_bs0.u_macro.A_CLK,      u_bin_store.u_bs0.u_macro.B_CLK,
                   u_bin_store.u_bs1.u_macro.A_CLK,      u_bin_store.u_bs1.u_macro.B_CLK,
                   u_bin_store.u_bs2.u_macro.A_CLK,      u_bin_store.u_bs2.u_macro.B_CLK,
                   u_bin_store.u_bs3.u_macro.A_CLK,      u_bin_store.u_bs3.u_macro.B_CLK}),
    .engine_pins ({u_inverse_engine.u_iw0.u_macro.A_CLK, u_inverse_engine.u_iw0.u_macro.B_CLK,
                   u_inverse_engine.u_iw1.u_macro.A_CLK, u_inverse_engine.u_iw1.u_macro.B_CLK})
);

bind sram_2p_256x32 memory_port_check #(.ADDR_WIDTH(8)) u_memory_port_check (
    .clk    (clk),
    .a_men  (u_macro.A_MEN),
    .a_addr (u_macro.A_ADDR),
    .b_men  (u_macro.B_MEN),
    .b_addr (u_macro.B_ADDR),
    .dly    ({u_macro.A_DLY, u_macro.B_DLY}),
    .bm     ({u_macro.A_BM, u_macro.B_BM}),
    .bist   ({u_macro.A_BIST_CLK, u_macro.A_BIST_EN, u_macro.A_BIST_MEN, u_macro.A_BIST_WEN,
              u_macro.A_BIST_REN, u_macro.A_BIST_ADDR, u_macro.A_BIST_DIN, u_macro.A_BIST_BM,
              u_macro.B_BIST_CLK, u_macro.B_BIST_EN, u_macro.B_BIST_MEN, u_macro.B_BIST_WEN,
              u_macro.B_BIST_REN, u_macro.B_BIST_ADDR, u_macro.B_BIST_DIN, u_macro.B_BIST_BM})
);

bind sram_2p_512x32 memory_port_check #(.ADDR_WIDTH(9)) u_memory_port_check (
    .clk    (clk),
    .a_men  (u_macro.A_MEN),
    .a_addr (u_macro.A_ADDR),
    .b_men  (u_macro.B_MEN),
    .b_addr (u_macro.B_ADDR),
    .dly    ({u_macro.A_DLY, u_macro.B_DLY}),
    .bm     ({u_macro.A_BM, u_macro.B_BM}),
    .bist   ({u_macro.A_BIST_CLK, u_macro.A_BIST_EN, u_macro.A_BIST_MEN, u_macro.A_BIST_WEN,
              u_macro.A_BIST_REN, u_macro.A_BIST_ADDR, u_macro.A_BIST_DIN, u_macro.A_BIST_BM,
              u_macro.B_BIST_CLK, u_macro.B_BIST_EN, u_macro.B_BIST_MEN, u_macro.B_BIST_WEN,
              u_macro.B_BIST_REN, u_macro.B_BIST_ADDR, u_macro.B_BIST_DIN, u_macro.B_BIST_BM})
);
