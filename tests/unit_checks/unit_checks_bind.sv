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
